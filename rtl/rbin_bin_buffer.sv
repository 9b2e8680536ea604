module rbin_bin_buffer
  import rbin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  bb_wr_en,
  input  logic [BIN_DATA_W-1:0] bb_wr_data,
  input  logic                  bb_wr_last,
  output logic                  bb_wr_space,

  output logic                  bb_avail,
  output logic                  bb_head_last,
  input  logic                  bb_rd_req,
  output logic                  bb_rd_grant,
  output logic                  bb_rd_valid,
  output logic [BIN_DATA_W-1:0] bb_rd_data,
  output logic                  bb_rd_last
);

  logic [BIN_ADDR_W-1:0] write_ptr;
  logic [BIN_ADDR_W-1:0] read_ptr;
  logic [BIN_ADDR_W-1:0] read_ptr_next;
  logic [BIN_ADDR_W:0]   count;
  logic [BIN_ADDR_W:0]   count_next;
  logic [BIN_DEPTH-1:0]  last_flags;

  logic                  ram_ce;
  logic [BIN_ADDR_W-1:0] ram_addr;
  logic [BIN_DATA_W-1:0] ram_rdata;

  logic                  read_pending;
  logic                  read_pending_last;
  logic                  data_gclk;

  // a write always wins the single port
  assign bb_rd_grant = bb_rd_req && bb_avail && !bb_wr_en;

  assign count_next    = count + (BIN_ADDR_W + 1)'(bb_wr_en) - (BIN_ADDR_W + 1)'(bb_rd_grant);
  assign read_ptr_next = bb_rd_grant ? read_ptr + 1'b1 : read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      bb_avail    <= 1'b0;
      bb_wr_space <= 1'b1;
    end else begin
      if (bb_wr_en) begin
        write_ptr <= write_ptr + 1'b1;
      end
      read_ptr    <= read_ptr_next;
      count       <= count_next;
      bb_avail    <= count_next != '0;
      bb_wr_space <= count_next != (BIN_ADDR_W + 1)'(BIN_DEPTH);
    end
  end

  // last-word flags beside the pointers, the head flag registered for the merger
  always_ff @(posedge clk) begin
    if (bb_wr_en) begin
      last_flags[write_ptr] <= bb_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bb_wr_en && write_ptr == read_ptr_next) begin
      bb_head_last <= bb_wr_last;
    end else begin
      bb_head_last <= last_flags[read_ptr_next];
    end
  end

  // macro
  assign ram_ce   = bb_wr_en || bb_rd_grant;
  assign ram_addr = bb_wr_en ? write_ptr : read_ptr;

  rbin_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (bb_wr_en),
    .addr  (ram_addr),
    .wdata (bb_wr_data),
    .rdata (ram_rdata)
  );

  // read register next to the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      read_pending_last <= 1'b0;
      bb_rd_valid       <= 1'b0;
      bb_rd_last        <= 1'b0;
    end else begin
      read_pending      <= bb_rd_grant;
      read_pending_last <= bb_rd_grant && bb_head_last;
      bb_rd_valid       <= read_pending;
      bb_rd_last        <= read_pending_last;
    end
  end

  rbin_clock_gate u_data_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    bb_rd_data <= ram_rdata;
  end

endmodule
