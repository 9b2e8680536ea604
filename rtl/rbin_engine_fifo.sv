module rbin_engine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0,
  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;

  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1))
      return '0;
    return ptr + 1'b1;
  endfunction

  // entries of a gated FIFO each have their own clock gate in place of a load enable
  if (GATED) begin : gen_gated
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      logic gclk_entry;

      rbin_clock_gate u_gate_entry (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (push && wr_ptr == PTR_W'(i)),
        .scan_en (scan_en),
        .gclk    (gclk_entry)
      );

      logic [WIDTH-1:0] entry_q;

      always_ff @(posedge gclk_entry) begin
        entry_q <= push_data;
      end

      assign entry[i] = entry_q;
    end
  end else begin : gen_plain
    always_ff @(posedge clk) begin
      if (push)
        entry[wr_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        wr_ptr <= step(wr_ptr);
      if (pop)
        rd_ptr <= step(rd_ptr);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      if (rd_ptr == PTR_W'(i))
        head = entry[i];
  end

endmodule
