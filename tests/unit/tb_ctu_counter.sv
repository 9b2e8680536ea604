module tb_ctu_counter;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trail_valid = 1'b0;
  logic [31:0] trail_record = '0;
  logic        rc_en = 1'b1;
  logic        rc_valid;
  logic [31:0] rc_data;
  logic        snap_send;
  logic [47:0] snap_data;
  logic        snap_idle = 1'b1;
  logic        snap_in_reset = 1'b0;

  int          errors = 0;
  int          rc_words = 0;
  int          snaps = 0;
  int          context_sum = 0;
  int          bypass_sum = 0;
  int          ctus = 0;
  logic        expect_rc = 1'b0;
  logic [31:0] expect_rc_data;
  logic [47:0] last_snap;

  rbin_ctu_counter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .trail_valid   (trail_valid),
    .trail_record  (trail_record),
    .cfg_rc_en     (rc_en),
    .rc_valid_q    (rc_valid),
    .rc_data       (rc_data),
    .snap_send     (snap_send),
    .snap_data     (snap_data),
    .snap_idle     (snap_idle),
    .snap_in_reset (snap_in_reset)
  );

  always #5 clk = !clk;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rc_valid !== expect_rc || (rc_valid && rc_data !== expect_rc_data)) begin
        $display("FAIL rc_ %b %h, expected %b %h", rc_valid, rc_data, expect_rc, expect_rc_data);
        errors++;
      end
      if (snap_send) begin
        if (!snap_idle || snap_in_reset) begin
          $display("FAIL snapshot sent while the crossing is busy");
          errors++;
        end
        last_snap <= snap_data;
        snaps     <= snaps + 1;
      end
    end
  end

  // one trailer, with the model's sums; rc_ follows in the next cycle
  task automatic trailer(input int context_bins, input int bypass_bins, input logic ctu_end);
    @(negedge clk);
    trail_valid  = 1'b1;
    trail_record = {4'd7, ctu_end, 11'(context_bins), 16'(bypass_bins)};
    context_sum  = context_sum + context_bins > 65535 ? 65535 : context_sum + context_bins;
    bypass_sum   = bypass_sum + bypass_bins > 65535 ? 65535 : bypass_sum + bypass_bins;
    @(negedge clk);
    trail_valid = 1'b0;
    expect_rc   = ctu_end && rc_en;
    expect_rc_data = {16'(context_sum), 16'(bypass_sum)};
    if (ctu_end) begin
      ctus++;
      if (rc_data !== expect_rc_data) begin
        $display("FAIL rc_data %h, expected %h", rc_data, expect_rc_data);
        errors++;
      end
      context_sum = 0;
      bypass_sum  = 0;
    end
    @(negedge clk);
    expect_rc = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    trailer(5, 7, 1'b0);
    trailer(2047, 65535, 1'b0);
    trailer(1, 1, 1'b1);
    trailer(0, 0, 1'b1);
    for (int i = 0; i < 80; i++) begin
      trailer(2047, 1000, 1'b0);
    end
    trailer(3, 3, 1'b1);
    rc_en = 1'b0;
    trailer(9, 9, 1'b1);
    rc_en = 1'b1;
    if (snaps != 4 || last_snap !== {16'd4, 16'd9, 16'd9}) begin
      $display("FAIL %0d snapshots, last %h", snaps, last_snap);
      errors++;
    end

    // a busy crossing keeps the latest snapshot
    snap_idle = 1'b0;
    trailer(1, 2, 1'b1);
    trailer(3, 4, 1'b1);
    snap_idle = 1'b1;
    @(negedge clk);
    if (snaps != 5 || last_snap !== {16'd6, 16'd3, 16'd4}) begin
      $display("FAIL pending snapshot %h after %0d", last_snap, snaps);
      errors++;
    end

    // a crossing reset drops it
    snap_idle = 1'b0;
    trailer(1, 1, 1'b1);
    snap_in_reset = 1'b1;
    @(negedge clk);
    snap_in_reset = 1'b0;
    snap_idle = 1'b1;
    repeat (3) @(negedge clk);
    if (snaps != 5) begin
      $display("FAIL snapshot sent after a crossing reset");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_ctu_counter");
    end else begin
      $display("FAIL tb_ctu_counter with %0d errors", errors);
    end
    $finish;
  end

endmodule
