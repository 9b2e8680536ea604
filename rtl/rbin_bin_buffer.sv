module rbin_bin_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bb_wr_en,
  input  logic [255:0] bb_wr_data,
  input  logic         bb_wr_last,
  output logic         bb_wr_space,

  output logic         bb_avail,
  output logic         bb_head_last,
  input  logic         bb_rd_req,
  output logic         bb_rd_grant,
  output logic         bb_rd_valid,
  output logic [255:0] bb_rd_data,
  output logic         bb_rd_last
);

  logic [5:0]   write_ptr;
  logic [5:0]   read_ptr;
  logic [6:0]   count;
  logic [6:0]   count_next;
  logic [63:0]  last_flags;

  logic         ram_ce;
  logic [5:0]   ram_addr;
  logic [255:0] ram_rdata;

  logic         read_pending;
  logic         read_pending_last;
  logic         data_gclk;

  // a write always wins the single port
  assign bb_rd_grant  = bb_rd_req && bb_avail && !bb_wr_en;
  assign bb_head_last = last_flags[read_ptr];

  assign count_next = count + {6'd0, bb_wr_en} - {6'd0, bb_rd_grant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      bb_avail    <= 1'b0;
      bb_wr_space <= 1'b1;
    end else begin
      if (bb_wr_en) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (bb_rd_grant) begin
        read_ptr <= read_ptr + 6'd1;
      end
      count       <= count_next;
      bb_avail    <= count_next != 7'd0;
      bb_wr_space <= count_next != 7'd64;
    end
  end

  // last-word flags beside the pointers
  always_ff @(posedge clk) begin
    if (bb_wr_en) begin
      last_flags[write_ptr] <= bb_wr_last;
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
