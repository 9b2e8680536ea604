module whitefish_rbin
  import rbin_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [63:0]  q_data,
  input  logic         q_first,
  input  logic [2:0]   q_tu_log2w,
  input  logic [2:0]   q_tu_log2h,
  input  logic [2:0]   q_tu_log2zw,
  input  logic [2:0]   q_tu_log2zh,
  input  logic         q_tu_chroma,
  input  logic         q_tu_dq,
  input  logic [4:0]   q_tu_last_x,
  input  logic [4:0]   q_tu_last_y,
  input  logic         q_tu_ctu_end,
  input  logic         q_tu_empty,

  output logic         ac_valid,
  input  logic         ac_ready,
  output logic [255:0] ac_data,
  output logic         ac_tu_last,

  output logic         rc_valid,
  output logic [31:0]  rc_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched in the layout flow
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // registered core reset, one copy for each unit
  logic                          dist_rst_n;
  logic [NUM_ENGINES-1:0]        engine_rst_n;
  logic                          merger_rst_n;
  logic                          counter_rst_n;
  logic                          cross_rst_n;

  logic                          q_ready_q;
  logic                          ac_valid_q;
  logic                          rc_valid_q;

  logic                          cfg_ready;
  logic                          cfg_rc_en;
  logic [3:0]                    cfg_engine_mask;

  logic [NUM_ENGINES-1:0][7:0]   cb_space;
  logic [NUM_ENGINES-1:0]        cb_release;
  logic [NUM_ENGINES-1:0][WORK_W-1:0] cb_release_work;
  logic [NUM_ENGINES-1:0][WORK_W-1:0] cb_work;
  logic [NUM_ENGINES-1:0]        cb_hdr_en;
  tu_header_t [NUM_ENGINES-1:0]  cb_hdr;
  logic [NUM_ENGINES-1:0]        cb_wr_en;
  logic [NUM_ENGINES-1:0][7:0]   cb_wr_addr;
  logic [NUM_ENGINES-1:0][63:0]  cb_wr_data;
  logic [NUM_ENGINES-1:0]        cb_commit;

  logic                          order_push;
  logic [2:0]                    order_engine;
  logic                          order_full;

  logic [NUM_ENGINES-1:0]        bb_avail;
  logic [NUM_ENGINES-1:0]        bb_head_last;
  logic [NUM_ENGINES-1:0]        bb_rd_req;
  logic [NUM_ENGINES-1:0]        bb_rd_grant;
  logic [NUM_ENGINES-1:0]        bb_rd_valid;
  logic [NUM_ENGINES-1:0][255:0] bb_rd_data;
  logic [NUM_ENGINES-1:0]        bb_rd_last;

  logic                          trail_valid;
  logic [31:0]                   trail_record;

  logic                          cfg_send;
  logic [4:0]                    cfg_data;
  logic                          cfg_idle;
  logic                          cfg_busy;
  logic                          cfg_in_reset;
  logic                          cfg_valid;
  logic [4:0]                    cfg_value;

  logic                          snap_send;
  logic [47:0]                   snap_data;
  logic                          snap_idle;
  // verilator lint_off UNUSEDSIGNAL
  // the counter sends on idle alone
  logic                          snap_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic                          snap_in_reset;
  logic                          snap_valid;
  logic [47:0]                   snap_value;

  logic                          core_running;
  logic                          core_in_reset;

  always_ff @(posedge core_clk) begin
    dist_rst_n    <= core_rst_n;
    engine_rst_n  <= {NUM_ENGINES{core_rst_n}};
    merger_rst_n  <= core_rst_n;
    counter_rst_n <= core_rst_n;
    cross_rst_n   <= core_rst_n;
  end

  // The pin closes the handshakes at the first edge of a reset, and the
  // registered copy keeps them closed in the cycle after a one-cycle pulse,
  // while the units still take their reset.
  assign q_ready  = q_ready_q && core_rst_n && dist_rst_n;
  assign ac_valid = ac_valid_q && core_rst_n && merger_rst_n;
  assign rc_valid = rc_valid_q && core_rst_n && counter_rst_n;
  assign scan_out = '0;

  // distributor
  rbin_tu_distributor #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dist (
    .clk             (core_clk),
    .rst_n           (dist_rst_n),
    .scan_en         (scan_en),
    .q_valid         (q_valid),
    .q_ready_q       (q_ready_q),
    .q_data          (q_data),
    .q_first         (q_first),
    .q_tu_log2w      (q_tu_log2w),
    .q_tu_log2h      (q_tu_log2h),
    .q_tu_log2zw     (q_tu_log2zw),
    .q_tu_log2zh     (q_tu_log2zh),
    .q_tu_chroma     (q_tu_chroma),
    .q_tu_dq         (q_tu_dq),
    .q_tu_last_x     (q_tu_last_x),
    .q_tu_last_y     (q_tu_last_y),
    .q_tu_ctu_end    (q_tu_ctu_end),
    .q_tu_empty      (q_tu_empty),
    .cfg_ready       (cfg_ready),
    .cfg_engine_mask (cfg_engine_mask),
    .cb_space        (cb_space),
    .cb_release      (cb_release),
    .cb_release_work (cb_release_work),
    .cb_hdr_en       (cb_hdr_en),
    .cb_hdr          (cb_hdr),
    .cb_wr_en        (cb_wr_en),
    .cb_wr_addr      (cb_wr_addr),
    .cb_wr_data      (cb_wr_data),
    .cb_commit       (cb_commit),
    .cb_work         (cb_work),
    .order_push      (order_push),
    .order_engine    (order_engine),
    .order_full      (order_full)
  );

  // engines with their buffers
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    logic         tu_valid;
    tu_header_t   tu_hdr;
    logic [5:0]   tu_base;
    logic [63:0]  tu_cg_nz;
    logic         rd_en;
    logic [7:0]   rd_addr;
    logic         rd_grant;
    logic [63:0]  rd_data;
    logic         tu_release;
    logic         bb_wr_en;
    logic [255:0] bb_wr_data;
    logic         bb_wr_last;
    logic         bb_wr_space;

    rbin_coeff_buffer u_cbuf (
      .clk             (core_clk),
      .rst_n           (engine_rst_n[e]),
      .scan_en         (scan_en),
      .cb_space        (cb_space[e]),
      .cb_release      (cb_release[e]),
      .cb_release_work (cb_release_work[e]),
      .cb_hdr_en       (cb_hdr_en[e]),
      .cb_hdr          (cb_hdr[e]),
      .cb_wr_en        (cb_wr_en[e]),
      .cb_wr_addr      (cb_wr_addr[e]),
      .cb_wr_data      (cb_wr_data[e]),
      .cb_commit       (cb_commit[e]),
      .cb_work         (cb_work[e]),
      .tu_valid        (tu_valid),
      .tu_hdr          (tu_hdr),
      .tu_base         (tu_base),
      .tu_cg_nz        (tu_cg_nz),
      .rd_en           (rd_en),
      .rd_addr         (rd_addr),
      .rd_grant        (rd_grant),
      .rd_data         (rd_data),
      .tu_release      (tu_release)
    );

    rbin_engine u_engine (
      .clk         (core_clk),
      .rst_n       (engine_rst_n[e]),
      .scan_en     (scan_en),
      .tu_valid    (tu_valid),
      .tu_hdr      (tu_hdr),
      .tu_base     (tu_base),
      .tu_cg_nz    (tu_cg_nz),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_grant    (rd_grant),
      .rd_data     (rd_data),
      .tu_release  (tu_release),
      .bb_wr_en    (bb_wr_en),
      .bb_wr_data  (bb_wr_data),
      .bb_wr_last  (bb_wr_last),
      .bb_wr_space (bb_wr_space)
    );

    rbin_bin_buffer u_bbuf (
      .clk          (core_clk),
      .rst_n        (engine_rst_n[e]),
      .scan_en      (scan_en),
      .bb_wr_en     (bb_wr_en),
      .bb_wr_data   (bb_wr_data),
      .bb_wr_last   (bb_wr_last),
      .bb_wr_space  (bb_wr_space),
      .bb_avail     (bb_avail[e]),
      .bb_head_last (bb_head_last[e]),
      .bb_rd_req    (bb_rd_req[e]),
      .bb_rd_grant  (bb_rd_grant[e]),
      .bb_rd_valid  (bb_rd_valid[e]),
      .bb_rd_data   (bb_rd_data[e]),
      .bb_rd_last   (bb_rd_last[e])
    );
  end

  // ordered merge
  rbin_merger #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_merger (
    .clk          (core_clk),
    .rst_n        (merger_rst_n),
    .scan_en      (scan_en),
    .order_push   (order_push),
    .order_engine (order_engine),
    .order_full   (order_full),
    .bb_avail     (bb_avail),
    .bb_head_last (bb_head_last),
    .bb_rd_req    (bb_rd_req),
    .bb_rd_grant  (bb_rd_grant),
    .bb_rd_valid  (bb_rd_valid),
    .bb_rd_data   (bb_rd_data),
    .bb_rd_last   (bb_rd_last),
    .ac_valid_q   (ac_valid_q),
    .ac_data      (ac_data),
    .ac_tu_last   (ac_tu_last),
    .ac_ready     (ac_ready),
    .trail_valid  (trail_valid),
    .trail_record (trail_record)
  );

  // ctu counts
  rbin_ctu_counter u_ctu (
    .clk           (core_clk),
    .rst_n         (counter_rst_n),
    .trail_valid   (trail_valid),
    .trail_record  (trail_record),
    .cfg_rc_en     (cfg_rc_en),
    .rc_valid_q    (rc_valid_q),
    .rc_data       (rc_data),
    .snap_send     (snap_send),
    .snap_data     (snap_data),
    .snap_idle     (snap_idle),
    .snap_in_reset (snap_in_reset)
  );

  // control port
  rbin_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_send      (cfg_send),
    .cfg_data      (cfg_data),
    .cfg_idle      (cfg_idle),
    .cfg_busy      (cfg_busy),
    .cfg_in_reset  (cfg_in_reset),
    .core_in_reset (core_in_reset),
    .snap_valid    (snap_valid),
    .snap_data     (snap_value)
  );

  // crossings
  rbin_cdc_handshake #(
    .WIDTH (5)
  ) u_cfg_cdc (
    .src_clk      (hclk),
    .src_rst_n    (hresetn),
    .src_send     (cfg_send),
    .src_data     (cfg_data),
    .src_idle     (cfg_idle),
    .src_busy     (cfg_busy),
    .src_in_reset (cfg_in_reset),
    .dst_clk      (core_clk),
    .dst_rst_n    (cross_rst_n),
    .dst_valid    (cfg_valid),
    .dst_data     (cfg_value)
  );

  rbin_cdc_handshake #(
    .WIDTH (48)
  ) u_snap_cdc (
    .src_clk      (core_clk),
    .src_rst_n    (counter_rst_n),
    .src_send     (snap_send),
    .src_data     (snap_data),
    .src_idle     (snap_idle),
    .src_busy     (snap_busy),
    .src_in_reset (snap_in_reset),
    .dst_clk      (hclk),
    .dst_rst_n    (hresetn),
    .dst_valid    (snap_valid),
    .dst_data     (snap_value)
  );

  rbin_cdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cross_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // configuration held in the core
  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      cfg_ready       <= 1'b0;
      cfg_rc_en       <= 1'b1;
      cfg_engine_mask <= 4'hF;
    end else if (cfg_valid) begin
      cfg_ready       <= 1'b1;
      cfg_rc_en       <= cfg_value[0];
      cfg_engine_mask <= cfg_value[4:1];
    end
  end

endmodule
