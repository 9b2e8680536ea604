module rbin_coeff_buffer
  import rbin_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic                    cb_free,
  output logic                    cb_release,
  input  logic                    cb_hdr_en,
  input  tu_header_t              cb_hdr,
  input  logic                    cb_wr_en,
  input  logic [COEFF_ADDR_W-1:0] cb_wr_addr,
  input  logic [COEFF_DATA_W-1:0] cb_wr_data,
  input  logic                    cb_commit,

  output logic                    tu_valid,
  output tu_header_t              tu_hdr,
  output logic [63:0]             tu_cg_nz,
  input  logic                    rd_en,
  input  logic [COEFF_ADDR_W-1:0] rd_addr,
  output logic [COEFF_DATA_W-1:0] rd_data,
  input  logic                    tu_release
);

  logic                         fill_sel;
  logic                         read_sel;
  logic                         read_sel_q;
  logic [1:0]                   used;
  logic [1:0]                   used_next;
  logic [1:0]                   committed;

  logic [5:0]                   write_cg;
  logic [63:0]                  write_flag;

  tu_header_t                   header [2];
  logic [63:0]                  cg_nz [2];
  logic [1:0]                   ram_write;
  logic [1:0]                   ram_read;
  logic [1:0]                   ram_ce;
  logic [1:0][COEFF_ADDR_W-1:0] ram_addr;
  logic [1:0][COEFF_DATA_W-1:0] ram_rdata;

  // buffer pair
  assign used_next = used + {1'b0, cb_hdr_en} - {1'b0, tu_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sel   <= 1'b0;
      read_sel   <= 1'b0;
      used       <= '0;
      committed  <= '0;
      cb_free    <= 1'b0;
      cb_release <= 1'b0;
    end else begin
      used       <= used_next;
      cb_free    <= used_next != 2'd2;
      cb_release <= tu_release;
      if (cb_commit) begin
        fill_sel <= !fill_sel;
      end
      if (tu_release) begin
        read_sel <= !read_sel;
      end
      for (int b = 0; b < 2; b++) begin
        if (cb_commit && fill_sel == b[0]) begin
          committed[b] <= 1'b1;
        end else if (tu_release && read_sel == b[0]) begin
          committed[b] <= 1'b0;
        end
      end
    end
  end

  // nonzero flag of the cg a beat falls in
  assign write_cg = {cb_wr_addr[7:5], cb_wr_addr[2:0]};

  always_comb begin
    write_flag = '0;
    if (cb_wr_en && cb_wr_data != '0) begin
      write_flag[write_cg] = 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    logic        load;
    logic        gclk;
    tu_header_t  header_q;
    logic [63:0] cg_nz_q;

    assign load = (cb_hdr_en || cb_wr_en) && fill_sel == b[0];

    rbin_clock_gate u_header_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (cb_hdr_en) begin
        header_q <= cb_hdr;
        cg_nz_q  <= write_flag;
      end else begin
        cg_nz_q <= cg_nz_q | write_flag;
      end
    end

    assign header[b] = header_q;
    assign cg_nz[b]  = cg_nz_q;

    assign ram_write[b] = cb_wr_en && fill_sel == b[0];
    assign ram_read[b]  = rd_en && read_sel == b[0];
    assign ram_ce[b]    = ram_write[b] || ram_read[b];
    assign ram_addr[b]  = ram_write[b] ? cb_wr_addr : rd_addr;
  end

  // macros
  rbin_sram_256x64 u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_write[0]),
    .addr  (ram_addr[0]),
    .wdata (cb_wr_data),
    .rdata (ram_rdata[0])
  );

  rbin_sram_256x64 u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_write[1]),
    .addr  (ram_addr[1]),
    .wdata (cb_wr_data),
    .rdata (ram_rdata[1])
  );

  // engine side
  assign tu_valid = committed[read_sel];
  assign tu_hdr   = header[read_sel];
  assign tu_cg_nz = cg_nz[read_sel];

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_sel_q <= read_sel;
    end
  end

  assign rd_data = ram_rdata[read_sel_q];

endmodule
