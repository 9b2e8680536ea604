`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;

  logic              tester_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               q_ready;
  wire               ac_valid;
  wire  [255:0]      ac_data;
  wire               ac_tu_last;
  wire               rc_valid;
  wire  [31:0]       rc_data;
  wire  [31:0]       ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;

  int                expected_length [CHAINS];
  bit                expected_invert [CHAINS];
  bit                stimulus [CHAINS][];
  logic              observed [CHAINS][];

  int                longest;
  int                marker_at;
  int                pattern_bits;
  int                total;
  int                passed;
  int                failed;

  always #5 tester_clk = ~tester_clk;

  // both clocks on the tester clock, resets held off
  whitefish_rbin dut (
    .core_clk      (tester_clk),
    .core_rst_n    (1'b1),
    .hclk          (tester_clk),
    .hresetn       (1'b1),
    .q_valid       (1'b0),
    .q_ready       (q_ready),
    .q_data        (64'd0),
    .q_first       (1'b0),
    .q_tu_log2w    (3'd0),
    .q_tu_log2h    (3'd0),
    .q_tu_log2zw   (3'd0),
    .q_tu_log2zh   (3'd0),
    .q_tu_chroma   (1'b0),
    .q_tu_dq       (1'b0),
    .q_tu_last_x   (5'd0),
    .q_tu_last_y   (5'd0),
    .q_tu_ctu_end  (1'b0),
    .q_tu_empty    (1'b0),
    .ac_valid      (ac_valid),
    .ac_ready      (1'b1),
    .ac_data       (ac_data),
    .ac_tu_last    (ac_tu_last),
    .rc_valid      (rc_valid),
    .rc_data       (rc_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain lengths from the stitching report
  function automatic void read_lengths();
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "expected +chains=%0d from the stitching report", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || expected_length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      // every flop gives its scan input back on QN
      expected_invert[chain] = expected_length[chain] % 2;
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
  endfunction

  // a flush of zeros, a single one as the marker, a random pattern, then zeros
  function automatic void make_stimulus();
    marker_at = longest + MARGIN;
    pattern_bits = longest;
    total = marker_at + 1 + pattern_bits + longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stimulus[chain] = new[total];
      observed[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) begin
        stimulus[chain][cycle] = 1'b0;
      end
      stimulus[chain][marker_at] = 1'b1;
      for (int bit_index = 1; bit_index <= pattern_bits; bit_index++) begin
        stimulus[chain][marker_at + bit_index] = $urandom_range(1);
      end
    end
  endfunction

  function automatic void judge(int chain);
    logic steady;
    int   unknown_at = -1;
    int   unknown_count = 0;
    int   flush_wrong = 0;
    int   arrival = -1;
    int   length;
    bit   inverts;
    int   returned = 0;
    int   wrong = 0;
    int   first_wrong = -1;
    bit   good;

    // after the longest chain's length every flop holds a shifted bit
    for (int cycle = longest + 1; cycle < total; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown_count++;
        if (unknown_at < 0) begin
          unknown_at = cycle;
        end
      end
    end

    steady = observed[chain][marker_at];
    for (int cycle = longest + 1; cycle <= marker_at; cycle++) begin
      if (observed[chain][cycle] !== expected_invert[chain]) begin
        flush_wrong++;
      end
    end

    for (int cycle = marker_at + 1; cycle < total; cycle++) begin
      if (observed[chain][cycle] !== steady) begin
        arrival = cycle;
        break;
      end
    end

    if (arrival < 0) begin
      length = -1;
      inverts = expected_invert[chain];
    end else begin
      length = arrival - marker_at;
      inverts = observed[chain][arrival] === 1'b0;
      for (int bit_index = 0; bit_index <= pattern_bits && arrival + bit_index < total; bit_index++) begin
        returned++;
        if (observed[chain][arrival + bit_index] !== (stimulus[chain][marker_at + bit_index] ^ expected_invert[chain])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = bit_index;
          end
        end
      end
    end

    good = length == expected_length[chain] && inverts == expected_invert[chain] && unknown_count == 0
           && flush_wrong == 0 && returned == pattern_bits + 1 && wrong == 0;
    $display("chain %0d: %s flops measured, %0d in the report, %s, %0d of %0d bits returned, %0d wrong: %s",
             chain, length < 0 ? "no" : $sformatf("%0d", length), expected_length[chain],
             inverts ? "inverting" : "not inverting", returned, pattern_bits + 1, wrong, good ? "passed" : "FAILED");
    if (unknown_count > 0) begin
      $display("  scan_out[%0d] unknown in %0d cycles, first in cycle %0d", chain, unknown_count, unknown_at);
    end
    if (flush_wrong > 0) begin
      $display("  scan_out[%0d] not %0b in %0d cycles of the flush", chain, expected_invert[chain], flush_wrong);
    end
    if (arrival < 0) begin
      $display("  the marker never reached scan_out[%0d] in %0d cycles", chain, total - marker_at - 1);
    end
    if (inverts != expected_invert[chain]) begin
      $display("  the chain %s, but %0d flops with QN %s", inverts ? "inverts" : "does not invert",
               expected_length[chain], expected_invert[chain] ? "invert" : "do not invert");
    end
    if (first_wrong >= 0) begin
      $display("  first wrong bit is pattern bit %0d", first_wrong);
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
    end
  endfunction

  initial begin
    read_lengths();
    make_stimulus();
    $display("shifting %0d cycles of 10 ns through %0d chains of up to %0d flops", total, CHAINS, longest);

    // sample scan_out and drive scan_in away from the shifting edge
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
