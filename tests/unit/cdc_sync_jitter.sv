module rbin_cdc_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // A changing input is taken one cycle late at random, as a metastable
  // first flop may resolve, so that crossing tests see both outcomes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] == meta[i] || $urandom_range(1) == 0) begin
          meta[i] <= d[i];
        end
      end
      q <= meta;
    end
  end

endmodule
