module rbin_engine_stage #(
  parameter int DEPTH = 20,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int HALF = DEPTH / 2,
  localparam int INDEX_W = $clog2(HALF),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         wr_count,
  input  logic [31:0]        wr_rec0,
  input  logic [31:0]        wr_rec1,

  input  logic [1:0]         rd_count,
  output logic [31:0]        rd_rec0,
  output logic [31:0]        rd_rec1,

  output logic [COUNT_W-1:0] count
);

  // two banks of even and odd entries, so that two neighbours are written and read in one cycle
  logic [31:0]        bank0 [HALF];
  logic [31:0]        bank1 [HALF];
  logic [PTR_W-1:0]   wr_ptr;
  logic [PTR_W-1:0]   rd_ptr;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr, input logic [1:0] step);
    logic [PTR_W:0] sum;
    sum = {1'b0, ptr} + (PTR_W+1)'(step);
    if (sum >= (PTR_W+1)'(DEPTH))
      sum = sum - (PTR_W+1)'(DEPTH);
    return sum[PTR_W-1:0];
  endfunction

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(HALF - 1))
      return '0;
    return index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      wr_ptr <= advance(wr_ptr, wr_count);
      rd_ptr <= advance(rd_ptr, rd_count);
      count <= count + COUNT_W'(wr_count) - COUNT_W'(rd_count);
    end
  end

  // each bank takes at most one record a cycle
  logic [INDEX_W-1:0] wr_index;
  logic               wr_odd;
  logic [31:0]        even_data;
  logic [31:0]        odd_data;
  logic [HALF-1:0]    even_load;
  logic [HALF-1:0]    odd_load;

  assign wr_index = wr_ptr[PTR_W-1:1];
  assign wr_odd = wr_ptr[0];
  assign even_data = wr_odd ? wr_rec1 : wr_rec0;
  assign odd_data = wr_odd ? wr_rec0 : wr_rec1;

  always_comb begin
    for (int j = 0; j < HALF; j++) begin
      if (wr_odd) begin
        even_load[j] = wr_count == 2'd2 && next_index(wr_index) == INDEX_W'(j);
        odd_load[j] = wr_count != 2'd0 && wr_index == INDEX_W'(j);
      end else begin
        even_load[j] = wr_count != 2'd0 && wr_index == INDEX_W'(j);
        odd_load[j] = wr_count == 2'd2 && wr_index == INDEX_W'(j);
      end
    end
  end

  for (genvar j = 0; j < HALF; j++) begin : gen_entry
    logic gclk_even;
    logic gclk_odd;

    rbin_clock_gate u_gate_even (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (even_load[j]),
      .scan_en (scan_en),
      .gclk    (gclk_even)
    );

    rbin_clock_gate u_gate_odd (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (odd_load[j]),
      .scan_en (scan_en),
      .gclk    (gclk_odd)
    );

    logic [31:0] even_entry;
    logic [31:0] odd_entry;

    always_ff @(posedge gclk_even) begin
      even_entry <= even_data;
    end

    always_ff @(posedge gclk_odd) begin
      odd_entry <= odd_data;
    end

    assign bank0[j] = even_entry;
    assign bank1[j] = odd_entry;
  end

  logic [INDEX_W-1:0] rd_index;
  logic               rd_odd;
  logic [31:0]        even_head;
  logic [31:0]        odd_head;

  assign rd_index = rd_ptr[PTR_W-1:1];
  assign rd_odd = rd_ptr[0];
  logic [INDEX_W-1:0] even_index;

  assign even_index = rd_odd ? next_index(rd_index) : rd_index;

  always_comb begin
    even_head = '0;
    odd_head = '0;
    for (int j = 0; j < HALF; j++) begin
      if (even_index == INDEX_W'(j))
        even_head = bank0[j];
      if (rd_index == INDEX_W'(j))
        odd_head = bank1[j];
    end
  end
  assign rd_rec0 = rd_odd ? odd_head : even_head;
  assign rd_rec1 = rd_odd ? even_head : odd_head;

endmodule
