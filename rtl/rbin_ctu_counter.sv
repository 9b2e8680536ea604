module rbin_ctu_counter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        trail_valid,
  // verilator lint_off UNUSEDSIGNAL
  // the record type is always TRAIL in slot 7 of a last word
  input  logic [31:0] trail_record,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_rc_en,

  output logic        rc_valid_q,
  output logic [31:0] rc_data,

  output logic        snap_send,
  output logic [47:0] snap_data,
  input  logic        snap_idle,
  input  logic        snap_in_reset
);

  logic        trail_ctu_end;
  logic [10:0] trail_context_bins;
  logic [15:0] trail_bypass_bins;

  logic [15:0] context_sum;
  logic [15:0] bypass_sum;
  logic [16:0] context_total;
  logic [16:0] bypass_total;
  logic [15:0] context_next;
  logic [15:0] bypass_next;

  logic [15:0] ctu_number;
  logic        snap_pending;

  assign trail_ctu_end      = trail_record[27];
  assign trail_context_bins = trail_record[26:16];
  assign trail_bypass_bins  = trail_record[15:0];

  // saturating sums
  assign context_total = {1'b0, context_sum} + {6'd0, trail_context_bins};
  assign bypass_total  = {1'b0, bypass_sum} + {1'b0, trail_bypass_bins};
  assign context_next  = context_total[16] ? 16'hFFFF : context_total[15:0];
  assign bypass_next   = bypass_total[16] ? 16'hFFFF : bypass_total[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_sum <= '0;
      bypass_sum  <= '0;
    end else if (trail_valid) begin
      if (trail_ctu_end) begin
        context_sum <= '0;
        bypass_sum  <= '0;
      end else begin
        context_sum <= context_next;
        bypass_sum  <= bypass_next;
      end
    end
  end

  // rate control word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid_q <= 1'b0;
      rc_data    <= '0;
      ctu_number <= '0;
    end else begin
      rc_valid_q <= trail_valid && trail_ctu_end && cfg_rc_en;
      if (trail_valid && trail_ctu_end) begin
        rc_data    <= {context_next, bypass_next};
        ctu_number <= ctu_number + 16'd1;
      end
    end
  end

  // status snapshot, latest closed CTU
  always_ff @(posedge clk) begin
    if (!rst_n || snap_in_reset) begin
      snap_pending <= 1'b0;
    end else if (trail_valid && trail_ctu_end) begin
      snap_pending <= 1'b1;
    end else if (snap_idle) begin
      snap_pending <= 1'b0;
    end
  end

  assign snap_send = snap_pending && snap_idle;
  assign snap_data = {ctu_number, rc_data};

endmodule
