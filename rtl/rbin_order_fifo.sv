module rbin_order_fifo #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;

  assign count_next = count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
  assign empty      = count == '0;
  assign head       = entries[read_ptr];

  // Full leaves one entry for the push still on its way from the distributor.
  // It ignores the pop of the same cycle, which arrives late from the bin
  // buffers, and so may clear one cycle later than it could.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      full      <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      full  <= count + (PTR_W + 1)'(push) >= (PTR_W + 1)'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

endmodule
