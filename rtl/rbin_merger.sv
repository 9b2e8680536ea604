module rbin_merger
  import rbin_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  // A credit takes six cycles from a grant to the output register and back,
  // so six words of output stage let the merger read one word a cycle.
  parameter int OUT_DEPTH   = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              order_push,
  input  logic [2:0]                        order_engine,
  output logic                              order_full,

  // verilator lint_off UNUSEDSIGNAL
  // the grant already holds it, and a request that waits for it would cross the die twice
  input  logic [NUM_ENGINES-1:0]            bb_avail,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [NUM_ENGINES-1:0]            bb_head_last,
  output logic [NUM_ENGINES-1:0]            bb_rd_req,
  input  logic [NUM_ENGINES-1:0]            bb_rd_grant,
  input  logic [NUM_ENGINES-1:0]            bb_rd_valid,
  input  logic [NUM_ENGINES-1:0][255:0]     bb_rd_data,
  input  logic [NUM_ENGINES-1:0]            bb_rd_last,

  output logic                              ac_valid_q,
  output logic [255:0]                      ac_data,
  output logic                              ac_tu_last,
  input  logic                              ac_ready,

  output logic                              trail_valid,
  output logic [31:0]                       trail_record
);

  localparam int WEST_COUNT  = NUM_ENGINES < 3 ? NUM_ENGINES : 3;
  localparam int SKID_DEPTH  = OUT_DEPTH - 1;
  localparam int SKID_PTR_W  = $clog2(SKID_DEPTH);
  localparam int CREDIT_W    = $clog2(OUT_DEPTH + 1);

  logic                  order_pop;
  logic [2:0]            order_head;
  logic                  order_empty;

  logic                  active;
  logic [2:0]            engine;
  logic                  tu_done;
  logic [CREDIT_W-1:0]   credits;
  logic                  word_granted;
  logic                  word_taken;

  logic                  west_load;
  logic [255:0]          west_next;
  logic                  west_last_next;
  logic                  west_valid;
  logic [255:0]          west_data;
  logic                  west_last;
  logic                  west_gclk;

  logic                  south_valid;
  logic [255:0]          south_data;
  logic                  south_last;

  logic                  corner_load;
  logic                  corner_valid;
  logic [255:0]          corner_data;
  logic                  corner_last;
  logic                  corner_gclk;

  logic [SKID_DEPTH-1:0][256:0] skid;
  logic [SKID_DEPTH-1:0] skid_load;
  logic [SKID_PTR_W-1:0] skid_write_ptr;
  logic [SKID_PTR_W-1:0] skid_read_ptr;
  logic [SKID_PTR_W:0]   skid_count;
  logic                  skid_empty;
  logic                  skid_push;
  logic                  skid_pop;
  logic [256:0]          skid_head;

  logic                  out_load;
  logic                  out_take;
  logic                  out_gclk;

  // tu order
  rbin_order_fifo #(
    .DEPTH (ORDER_DEPTH),
    .WIDTH (3)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_engine),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full)
  );

  // read requests
  assign tu_done      = active && |(bb_rd_grant & bb_head_last);
  assign order_pop    = (!active || tu_done) && !order_empty;
  assign word_granted = |bb_rd_grant;
  assign word_taken   = ac_valid_q && ac_ready;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      bb_rd_req[e] = active && (engine == 3'(e)) && (credits != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      engine <= '0;
    end else if (!active || tu_done) begin
      active <= !order_empty;
      if (!order_empty) begin
        engine <= order_head;
      end
    end
  end

  // one credit for each word the output stage can still hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OUT_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(word_granted) + CREDIT_W'(word_taken);
    end
  end

  // west leg
  always_comb begin
    west_load      = 1'b0;
    west_next      = '0;
    west_last_next = 1'b0;
    for (int e = 0; e < WEST_COUNT; e++) begin
      west_load      = west_load | bb_rd_valid[e];
      west_next      = west_next | ({256{bb_rd_valid[e]}} & bb_rd_data[e]);
      west_last_next = west_last_next | (bb_rd_valid[e] & bb_rd_last[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= west_load;
    end
  end

  rbin_clock_gate u_west_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (west_load),
    .scan_en (scan_en),
    .gclk    (west_gclk)
  );

  always_ff @(posedge west_gclk) begin
    west_data <= west_next;
    west_last <= west_last_next;
  end

  // south leg
  if (NUM_ENGINES > 3) begin : gen_south
    logic         south_load;
    logic [255:0] south_next;
    logic         south_last_next;
    logic         south_gclk;

    always_comb begin
      south_load      = 1'b0;
      south_next      = '0;
      south_last_next = 1'b0;
      for (int e = 3; e < NUM_ENGINES; e++) begin
        south_load      = south_load | bb_rd_valid[e];
        south_next      = south_next | ({256{bb_rd_valid[e]}} & bb_rd_data[e]);
        south_last_next = south_last_next | (bb_rd_valid[e] & bb_rd_last[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        south_valid <= 1'b0;
      end else begin
        south_valid <= south_load;
      end
    end

    rbin_clock_gate u_south_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (south_load),
      .scan_en (scan_en),
      .gclk    (south_gclk)
    );

    always_ff @(posedge south_gclk) begin
      south_data <= south_next;
      south_last <= south_last_next;
    end
  end else begin : gen_no_south
    assign south_valid = 1'b0;
    assign south_data  = '0;
    assign south_last  = 1'b0;
  end

  // corner
  assign corner_load = west_valid || south_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= corner_load;
    end
  end

  rbin_clock_gate u_corner_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (corner_load),
    .scan_en (scan_en),
    .gclk    (corner_gclk)
  );

  always_ff @(posedge corner_gclk) begin
    corner_data <= west_valid ? west_data : south_data;
    corner_last <= west_valid ? west_last : south_last;
  end

  // output stage, loaded straight from ac_ready
  assign out_load   = !ac_valid_q || ac_ready;
  assign skid_empty = skid_count == '0;
  assign skid_pop   = out_load && !skid_empty;
  assign skid_push  = corner_valid && (!skid_empty || !out_load);
  assign out_take   = out_load && (!skid_empty || corner_valid);

  // select by compare so that no read reaches past the last entry
  always_comb begin
    skid_head = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (skid_read_ptr == SKID_PTR_W'(entry)) begin
        skid_head = skid[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= '0;
      skid_read_ptr  <= '0;
      skid_count     <= '0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == SKID_PTR_W'(SKID_DEPTH - 1)) ? '0 : skid_write_ptr + 1'b1;
      end
      if (skid_pop) begin
        skid_read_ptr <= (skid_read_ptr == SKID_PTR_W'(SKID_DEPTH - 1)) ? '0 : skid_read_ptr + 1'b1;
      end
      skid_count <= skid_count + (SKID_PTR_W + 1)'(skid_push) - (SKID_PTR_W + 1)'(skid_pop);
    end
  end

  for (genvar s = 0; s < SKID_DEPTH; s++) begin : gen_skid
    logic         entry_gclk;
    logic [256:0] entry;

    assign skid_load[s] = skid_push && (skid_write_ptr == SKID_PTR_W'(s));

    rbin_clock_gate u_entry_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (skid_load[s]),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= {corner_last, corner_data};
    end

    assign skid[s] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ac_valid_q <= 1'b0;
    end else if (out_load) begin
      ac_valid_q <= !skid_empty || corner_valid;
    end
  end

  rbin_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (out_take),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (skid_empty) begin
      ac_data    <= corner_data;
      ac_tu_last <= corner_last;
    end else begin
      ac_data    <= skid_head[255:0];
      ac_tu_last <= skid_head[256];
    end
  end

  // trailer of each tu taken
  assign trail_valid  = word_taken && ac_tu_last;
  assign trail_record = ac_data[255:224];

endmodule
