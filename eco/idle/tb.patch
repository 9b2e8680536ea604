diff -ruN a/tb/whitefish_rbin_tb.sv b/tb/whitefish_rbin_tb.sv
--- a/tb/whitefish_rbin_tb.sv
+++ b/tb/whitefish_rbin_tb.sv
@@ -46,6 +46,18 @@
   localparam int SWAP_G = 4;
   localparam int SWAP_M = 5;
 
+  // idle_empty: A and B alone, then A, B and C, where B is an empty TU that
+  // closes no CTU and C closes the CTU
+  localparam int EMPTY_A_ALONE = 0;
+  localparam int EMPTY_B_ALONE = 1;
+  localparam int EMPTY_A = 2;
+  localparam int EMPTY_B = 3;
+  localparam int EMPTY_C = 4;
+
+  // idle_resets: each reset alone, held long enough for IDLE to settle
+  localparam int IDLE_CORE_RESET_CYCLES = 24;
+  localparam int IDLE_FABRIC_RESET_CYCLES = 6;
+
   // The configuration is sent again only once the control port has seen the
   // core reset end through a two-flop synchronizer on hclk, and it then
   // passes two core flops, so no beat can be taken earlier than this.
@@ -58,12 +70,13 @@
   localparam logic [11:0] ADDR_CTU_NUMBER = 12'h00c;
   localparam logic [11:0] ADDR_CTU_BINS = 12'h010;
 
-  localparam logic [31:0] ID_VALUE = 32'h5242_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5242_0101;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_00f1;
 
   localparam int CORE_RESET_BIT = 0;
   localparam int CONFIG_BUSY_BIT = 1;
   localparam int CTU_SEEN_BIT = 2;
+  localparam int IDLE_BIT = 3;
 
   localparam logic [2:0] SIZE_BYTE = 3'b000;
   localparam logic [2:0] SIZE_HALF = 3'b001;
@@ -585,6 +598,57 @@
     end
   end
 
+  // STATUS.IDLE scoreboard: the times at which each TU's first beat and last
+  // word were taken, in stream order, and the CTU closes since the core reset.
+  // A core reset ends every TU in flight at its first edge.
+  localparam int IDLE_HISTORY = 1024;
+
+  realtime tu_start_ns [IDLE_HISTORY];
+  realtime tu_end_ns [IDLE_HISTORY];
+  realtime ctu_close_ns [IDLE_HISTORY];
+  int tus_started = 0;
+  int tus_ended = 0;
+  int ctus_since_reset = 0;
+  realtime core_reset_ns = -1.0;
+  int first_tu_after_reset = 0;
+  logic idle_reset_seen = 1'b0;
+
+  // the number of the last CTU that CTU_NUMBER must have reached, after a
+  // STATUS read with IDLE 1 at ctu_floor_ns
+  int ctu_floor = 0;
+  realtime ctu_floor_ns = 0.0;
+
+  always @(posedge core_clk) begin : idle_scoreboard
+    if (!core_rst_n) begin
+      if (!idle_reset_seen) begin
+        core_reset_ns = $realtime;
+        for (int tu = tus_ended; tu < tus_started; tu++)
+          tu_end_ns[tu % IDLE_HISTORY] = $realtime;
+        tus_ended = tus_started;
+        first_tu_after_reset = tus_started;
+        ctus_since_reset = 0;
+        ctu_floor = 0;
+      end
+      idle_reset_seen <= 1'b1;
+    end else begin
+      idle_reset_seen <= 1'b0;
+      if (ac_valid === 1'b1 && ac_ready === 1'b1 && ac_tu_last === 1'b1) begin
+        if (tus_ended < tus_started) begin
+          tu_end_ns[tus_ended % IDLE_HISTORY] = $realtime;
+          tus_ended++;
+        end
+        if (expect_tu < tu_total && tu_rc_index[expect_tu] >= 0) begin
+          ctus_since_reset++;
+          ctu_close_ns[ctus_since_reset % IDLE_HISTORY] = $realtime;
+        end
+      end
+      if (q_valid && q_ready === 1'b1 && q_first) begin
+        tu_start_ns[tus_started % IDLE_HISTORY] = $realtime;
+        tus_started++;
+      end
+    end
+  end
+
   // idle_swap events
   logic swap_probe_on = 1'b0;
   int e_word_cycle = -1;
@@ -600,12 +664,146 @@
   always @(posedge hclk)
     hclk_rise_ns = $realtime;
 
+  // time of the latest rising core_clk edge
+  realtime core_rise_ns = 0.0;
+
+  always @(posedge core_clk)
+    core_rise_ns = $realtime;
+
+  // Lag of STATUS.IDLE after the first beat of a TU is taken (rise) and
+  // after the last word of the last TU in flight (fall), at the bench's own
+  // periods. The fall is shorter when no snapshot is owed, that is when no
+  // CTU has closed within the longer lag. A read inside the lag may return
+  // either value.
+  function automatic realtime idle_rise_ns();
+    return 3.0 * core_period_ns + 6.0 * FABRIC_HALF_NS;
+  endfunction
+
+  function automatic realtime idle_settle_ns();
+    return 2.0 * core_period_ns + 6.0 * FABRIC_HALF_NS;
+  endfunction
+
+  function automatic realtime idle_fall_ns();
+    return 8.0 * core_period_ns + 22.0 * FABRIC_HALF_NS;
+  endfunction
+
+  // newest CTU closed since the core reset at or before the given time, or 0
+  function automatic int ctu_closed_by(input realtime at);
+    int ctu;
+    ctu = ctus_since_reset;
+    while (ctu > 0 && ctu > ctus_since_reset - IDLE_HISTORY && ctu_close_ns[ctu % IDLE_HISTORY] > at)
+      ctu--;
+    return ctu;
+  endfunction
+
+  // newest TU whose first beat was taken at or before the given time, or -1
+  function automatic int tu_started_by(input realtime at);
+    int tu;
+    tu = tus_started - 1;
+    while (tu >= 0 && tu > tus_started - IDLE_HISTORY && tu_start_ns[tu % IDLE_HISTORY] > at)
+      tu--;
+    return tu;
+  endfunction
+
+  function automatic logic tu_in_flight(input int tu, input realtime at);
+    return tu >= 0 && (tu >= tus_ended || tu_end_ns[tu % IDLE_HISTORY] >= at);
+  endfunction
+
+  // STATUS.IDLE read at the end of an address phase at time at; edges counts
+  // the rising hclk edges since the fabric reset ended, -1 during it
+  function automatic void check_idle(input logic idle, input realtime at, input int edges);
+    int tu;
+    int ctu;
+
+    if ($isunknown(idle)) begin
+      report_error($sformatf("STATUS.IDLE unknown in the read at %0.3f ns", at));
+      return;
+    end
+
+    // the fabric reset value, in the first access after the reset
+    if (edges <= 0) begin
+      if (idle !== 1'b0)
+        report_error($sformatf("STATUS.IDLE 1 in the read at %0.3f ns, %s", at,
+                               edges < 0 ? "during the fabric reset" : "the first access after the fabric reset"));
+      return;
+    end
+
+    if (idle === 1'b1) begin
+      tu = tu_started_by(at - idle_rise_ns());
+      if (tu_in_flight(tu, at))
+        report_error($sformatf("STATUS.IDLE 1 in the read at %0.3f ns, with the TU whose first beat was taken at %0.3f ns %s",
+                               at, tu_start_ns[tu % IDLE_HISTORY],
+                               tu >= tus_ended ? "still in flight" : $sformatf("in flight until %0.3f ns", tu_end_ns[tu % IDLE_HISTORY])));
+
+      // CTU_NUMBER must have reached the last CTU closed before the lag,
+      // unless it closed before the fabric reset ended, which may have
+      // dropped its snapshot
+      ctu = ctu_closed_by(at - idle_rise_ns());
+      if (ctu > ctu_floor && ctu_close_ns[ctu % IDLE_HISTORY] > fabric_release_ns) begin
+        ctu_floor = ctu;
+        ctu_floor_ns = at;
+      end
+      return;
+    end
+
+    // the second access after a fabric reset may still read the reset value
+    if (edges == 1)
+      return;
+
+    if (core_reset_ns >= 0.0 && at >= core_reset_ns + core_period_ns + 6.0 * FABRIC_HALF_NS
+        && (first_tu_after_reset >= tus_started || tu_start_ns[first_tu_after_reset % IDLE_HISTORY] > at)) begin
+      report_error($sformatf("STATUS.IDLE 0 in the read at %0.3f ns, after the core reset at %0.3f ns with no first beat taken since",
+                             at, core_reset_ns));
+      return;
+    end
+    tu = tu_started_by(at);
+    ctu = ctu_closed_by(at);
+    if (!tu_in_flight(tu, at - idle_settle_ns()) && (ctu == 0 || ctu_close_ns[ctu % IDLE_HISTORY] < at - idle_fall_ns()))
+      report_error($sformatf("STATUS.IDLE 0 in the read at %0.3f ns, with no TU in flight since %0.3f ns (the last ended at %0.3f ns) and no CTU closed since %0.3f ns",
+                             at, at - idle_settle_ns(), tu >= 0 ? tu_end_ns[tu % IDLE_HISTORY] : 0.0, at - idle_fall_ns()));
+  endfunction
+
+  function automatic void check_ctu_floor(input logic [31:0] number);
+    if (number[15:0] < ctu_floor)
+      report_error($sformatf("CTU_NUMBER %0d after STATUS.IDLE read 1 at %0.3f ns, by when CTU %0d had closed",
+                             number[15:0], ctu_floor_ns, ctu_floor));
+  endfunction
+
   // fabric checks, and the read data at the end of every data phase
   logic fabric_checks_on = 1'b0;
   logic data_phase = 1'b0;
   logic [31:0] captured_rdata [16];
   int captured_count = 0;
 
+  // address phase of the transfer in its data phase
+  logic [11:0] data_phase_addr = '0;
+  logic data_phase_write = 1'b0;
+  realtime data_phase_address_ns = 0.0;
+  int data_phase_fabric_edges = -1;
+  int fabric_edges = 0;
+  realtime fabric_release_ns = -1.0;
+
+  // latest STATUS and CTU_NUMBER reads, for the tests that poll
+  int status_seen_count = 0;
+  int idle_seen_count = 0;
+  logic [31:0] status_seen_data = '0;
+  realtime status_seen_ns = -1.0;
+  int number_seen_count = 0;
+  logic [31:0] number_seen_data = '0;
+
+  // CTUs closed on ac_ before the core can drop the snapshot that it owes for
+  // the latest fabric reset. The core sees the reset through a two-flop
+  // synchronizer on core_clk, so a CTU whose last word is taken more than 2C
+  // after the first hclk edge with hresetn = 0 may still reach the registers
+  // after the reset.
+  realtime fabric_low_ns = -1.0;
+  int ctus_before_fabric_reset = 0;
+
+  always @(negedge core_clk) begin : fabric_floor
+    if (hresetn === 1'b1 || fabric_low_ns < 0.0 || core_rise_ns < fabric_low_ns + 2.0 * core_period_ns + 0.001)
+      ctus_before_fabric_reset = ctus_closed;
+  end
+
   always @(posedge hclk) begin : fabric_monitor
     if (!hresetn)
       fabric_checks_on <= 1'b1;
@@ -614,8 +812,37 @@
     if (data_phase) begin
       captured_rdata[captured_count % 16] <= ahb_hrdata;
       captured_count <= captured_count + 1;
+      if (!data_phase_write && data_phase_addr[11:2] == ADDR_STATUS[11:2]) begin
+        check_idle(ahb_hrdata[IDLE_BIT], data_phase_address_ns, data_phase_fabric_edges);
+        status_seen_data = ahb_hrdata;
+        status_seen_ns = data_phase_address_ns;
+        status_seen_count++;
+        if (ahb_hrdata[IDLE_BIT] === 1'b1)
+          idle_seen_count++;
+      end
+      if (!data_phase_write && data_phase_addr[11:2] == ADDR_CTU_NUMBER[11:2]) begin
+        check_ctu_floor(ahb_hrdata);
+        number_seen_data = ahb_hrdata;
+        number_seen_count++;
+      end
     end
     data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready;
+    data_phase_addr <= ahb_haddr;
+    data_phase_write <= ahb_hwrite;
+    data_phase_address_ns <= $realtime;
+    data_phase_fabric_edges <= hresetn ? fabric_edges : -1;
+
+    // a fabric reset clears the snapshot registers
+    if (!hresetn) begin
+      if (fabric_edges > 0)
+        fabric_low_ns = $realtime;
+      fabric_edges <= 0;
+      ctu_floor = 0;
+    end else begin
+      if (fabric_edges == 0)
+        fabric_release_ns = $realtime;
+      fabric_edges <= fabric_edges + 1;
+    end
   end
 
   // AHB-Lite master: queued transfers go out back to back, each address
@@ -690,7 +917,7 @@
 
   task automatic read_status(output logic [31:0] status);
     ahb_read(ADDR_STATUS, status);
-    if (status[31:3] !== '0)
+    if (status[31:4] !== '0)
       report_error($sformatf("STATUS reserved bits set: %08h", status));
   endtask
 
@@ -962,6 +1189,7 @@
     run_ended = 1'b1;
     $display("run %s: %0d words and %0d rc_ words checked, %0d rc_ words not required, %0d snapshot reads, %0d core cycles",
              test_name, words_checked, rc_checked, rc_skipped, snapshot_reads, core_cycle);
+    $display("run %s: STATUS.IDLE checked in %0d reads, %0d of them 1", test_name, status_seen_count, idle_seen_count);
     $display("FIGURE cycles %0d", core_cycle);
     if (error_count == 0)
       $display("BENCH PASS");
@@ -1101,9 +1329,13 @@
   endtask
 
   task automatic test_workload();
-    real span_ns;
     start_run("workload");
     finish_traffic();
+    workload_figures();
+  endtask
+
+  task automatic workload_figures();
+    real span_ns;
     span_ns = real'(last_take_cycle - first_take_cycle) * core_period_ns;
     if (span_ns <= 0.0) begin
       report_error("workload: no time between the first and the last beat");
@@ -1600,11 +1832,12 @@
     number = 0;
     while (number == 0 && expect_word < word_total)
       check_snapshot(number);
-    $display("fabric reset ended with %0d CTUs closed; the next snapshot names CTU %0d", floor, number);
+    $display("fabric reset with %0d CTUs closed before the core could see it; the next snapshot names CTU %0d", floor, number);
     if (number == 0)
       report_error("fabric_reset: traffic ended with no snapshot after the reset");
     else if (number <= floor)
-      report_error($sformatf("CTU_NUMBER %0d after the fabric reset, but %0d CTUs had closed before it ended", number, floor));
+      report_error($sformatf("CTU_NUMBER %0d after the fabric reset, but %0d CTUs had closed before the core could see it",
+                             number, floor));
     read_status(status);
     if (status[CTU_SEEN_BIT] !== 1'b1)
       report_error($sformatf("STATUS.CTU_SEEN clear after a snapshot arrived (STATUS %08h)", status));
@@ -1761,7 +1994,7 @@
     // a write while the reset is asserted is not taken, and the registers
     // read their reset values from the first cycle after it
     fabric_reset_after_ctu(0, 1'b1);
-    floor = ctus_closed;
+    floor = ctus_before_fabric_reset;
     hresetn = 1'b1;
     queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
     queue_transfer(1'b0, ADDR_CTU_NUMBER, '0, SIZE_WORD);
@@ -1784,7 +2017,7 @@
     // fall at other points of the snapshot crossing
     for (int delay = 1; delay < 4; delay++) begin
       fabric_reset_after_ctu(delay, 1'b0);
-      floor = ctus_closed;
+      floor = ctus_before_fabric_reset;
       hresetn = 1'b1;
       queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_0011 + (delay << 5), SIZE_WORD);
       run_transfers();
@@ -1919,6 +2152,700 @@
       report_error($sformatf("STATUS.CTU_SEEN clear at the end (STATUS %08h)", status));
   endtask
 
+  // STATUS.IDLE runs
+  //
+  // Both resets again, with the bench's run state cleared, so that a run can
+  // take a new case as if from power-up.
+  task automatic reset_both();
+    @(negedge hclk);
+    hresetn = 1'b0;
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    source_enable = 1'b0;
+    source_stop = MAX_BEATS;
+    sink_mode = SINK_OPEN;
+    restart_tu = 0;
+    rc_strict_tu = 0;
+    rc_mode = RC_ON;
+    config_rc_en = 1'b1;
+    snapshot_last = 0;
+    first_take_cycle = -1;
+    last_take_cycle = -1;
+    levels_taken = 0;
+    nonzero_taken = 0;
+    q_stall_cycles = 0;
+  endtask
+
+  // one hclk cycle of a read of addr, back to back with the one before;
+  // the caller stands on a falling hclk edge
+  task automatic poll_step(input logic [11:0] addr);
+    ahb_hsel = 1'b1;
+    ahb_htrans = TRANS_NONSEQ;
+    ahb_haddr = addr;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = SIZE_WORD;
+    @(negedge hclk);
+  endtask
+
+  task automatic poll_end();
+    ahb_hsel = 1'b0;
+    ahb_htrans = TRANS_IDLE;
+    @(negedge hclk);
+  endtask
+
+  // STATUS read back to back while polling is set
+  logic polling = 1'b0;
+
+  task automatic poll_status();
+    @(negedge hclk);
+    while (polling)
+      poll_step(ADDR_STATUS);
+    poll_end();
+  endtask
+
+  // Polls STATUS until IDLE reads 1 in a read whose address phase ended
+  // after since, which must come within the fall lag. Returns the lag.
+  task automatic wait_idle(input realtime since, input string where, output realtime lag);
+    lag = -1.0;
+    while (lag < 0.0 && status_seen_ns <= since + idle_fall_ns()) begin
+      poll_step(ADDR_STATUS);
+      if (status_seen_ns > since && status_seen_data[IDLE_BIT] === 1'b1)
+        lag = status_seen_ns - since;
+    end
+    if (lag < 0.0)
+      report_error($sformatf("%s: STATUS.IDLE not read 1 within %0.3f ns of the last word taken at %0.3f ns",
+                             where, idle_fall_ns(), since));
+  endtask
+
+  function automatic realtime last_word_ns();
+    return tus_ended > 0 ? tu_end_ns[(tus_ended - 1) % IDLE_HISTORY] : 0.0;
+  endfunction
+
+  // STATUS read back to back for the given hclk cycles, none of which may
+  // return IDLE 1
+  task automatic expect_busy(input int cycles, input string where);
+    int ones;
+    ones = idle_seen_count;
+    repeat (cycles)
+      poll_step(ADDR_STATUS);
+    if (idle_seen_count != ones)
+      report_error($sformatf("%s: STATUS.IDLE read 1 in %0d of %0d reads with %0d TUs in flight", where,
+                             idle_seen_count - ones, cycles, tus_started - tus_ended));
+  endtask
+
+  // the source offers the TUs before stop with ac_ready low, and the
+  // engines are given time to code them before any word may leave
+  task automatic fill_core(input int stop, input string where);
+    int waited;
+    sink_mode = SINK_HELD;
+    source_stop = stop < tu_total ? tu_first_beat[stop] : beat_total;
+    waited = 0;
+    while ((source_offered < source_stop || q_valid) && waited < PROGRESS_LIMIT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (source_offered < source_stop || q_valid)
+      abort_run($sformatf("%s: beats up to TU %0d not taken with ac_ready held low", where, stop));
+    wait_core(4 * QUIET_CYCLES);
+  endtask
+
+  // ac_ready rises until the word before the given one is taken, so that
+  // the given word is presented and held
+  task automatic hold_word(input int word);
+    sink_mode = SINK_OPEN;
+    while (expect_word < word - 1)
+      @(negedge core_clk);
+    sink_mode = SINK_HELD;
+    wait_core(2);
+    if (expect_word != word || ac_valid !== 1'b1)
+      report_error($sformatf("stream word %0d not held (next word %0d, ac_valid %b)", word, expect_word, ac_valid));
+  endtask
+
+  // R28: an empty TU that closes no CTU leaves only with its TRAIL word.
+  // A and the empty B alone, then A, B and C, where ac_ready falls again once
+  // B's word is taken, so that C alone is in flight. Each last word is also
+  // held while presented, which must not count as taken.
+  task automatic test_idle_empty();
+    realtime lag;
+
+    reset_both();
+    load_case("idle_empty");
+    if (tu_total != 5 || !beat_memory[tu_first_beat[EMPTY_B_ALONE]][64] || !beat_memory[tu_first_beat[EMPTY_B]][64]
+        || tu_rc_index[EMPTY_B_ALONE] >= 0 || tu_rc_index[EMPTY_B] >= 0 || tu_rc_index[EMPTY_C] < 0 || tu_word_count[EMPTY_C] < 8)
+      abort_run("case idle_empty does not hold A and B, then A, B and C, as the bench expects");
+    $display("idle_empty: A %s, B %s", tu_text(EMPTY_A_ALONE), tu_text(EMPTY_B_ALONE));
+    $display("idle_empty: A %s, B %s, C %s", tu_text(EMPTY_A), tu_text(EMPTY_B), tu_text(EMPTY_C));
+    source_stop = 0;
+    release_resets();
+
+    // B alone behind A
+    fill_core(EMPTY_A, "idle_empty, A and B");
+    @(negedge hclk);
+    expect_busy(64, "idle_empty, A and B held");
+    hold_word(tu_first_word[EMPTY_B_ALONE]);
+    @(negedge hclk);
+    expect_busy(64, "idle_empty, B's word presented and held");
+    sink_mode = SINK_OPEN;
+    while (expect_tu < EMPTY_A)
+      poll_step(ADDR_STATUS);
+    wait_idle(last_word_ns(), "idle_empty, after B alone", lag);
+    if (lag >= 0.0)
+      $display("idle_empty: IDLE read 1 %0.3f ns after B's word, alone behind A", lag);
+    repeat (32)
+      poll_step(ADDR_STATUS);
+    poll_end();
+
+    // A, B and C, then C alone
+    fill_core(tu_total, "idle_empty, A, B and C");
+    @(negedge hclk);
+    expect_busy(64, "idle_empty, A, B and C held");
+    sink_mode = SINK_OPEN;
+    while (expect_tu < EMPTY_C)
+      poll_step(ADDR_STATUS);
+    sink_mode = SINK_HELD;
+    poll_step(ADDR_STATUS);
+    poll_step(ADDR_STATUS);
+    if (expect_word >= word_total)
+      report_error("idle_empty: C left at once after B's word");
+    expect_busy(64, "idle_empty, C held after B's word");
+    poll_end();
+    hold_word(word_total - 1);
+    @(negedge hclk);
+    expect_busy(64, "idle_empty, C's last word presented and held");
+    sink_mode = SINK_OPEN;
+    while (expect_word < word_total)
+      poll_step(ADDR_STATUS);
+    wait_idle(last_word_ns(), "idle_empty, after C", lag);
+    if (lag >= 0.0)
+      $display("idle_empty: IDLE read 1 %0.3f ns after C's last word", lag);
+    poll_end();
+    finish_traffic();
+  endtask
+
+  // R29: the stream ends in CTU closes on back-to-back words. STATUS and
+  // CTU_NUMBER alternate on the bus, and the CTU_NUMBER read that follows the
+  // first STATUS read with IDLE 1 must name the last CTU closed. The reads go
+  // on for a while after it. The second pass starts with CTU_NUMBER, so that
+  // the STATUS reads take the other cycles.
+  task automatic test_idle_close();
+    realtime since;
+    realtime lag;
+    int number_base;
+    logic found;
+    logic done;
+    int step;
+    int after;
+
+    for (int pass = 0; pass < 2; pass++) begin
+      reset_both();
+      load_case("idle_close");
+      if (tu_total < 4 || tu_rc_index[tu_total - 1] < 0 || tu_rc_index[tu_total - 2] < 0 || tu_rc_index[tu_total - 3] < 0)
+        abort_run("case idle_close does not end in three CTU closes");
+      source_stop = 0;
+      release_resets();
+      fill_core(tu_total, "idle_close");
+
+      @(negedge hclk);
+      sink_mode = SINK_OPEN;
+      since = -1.0;
+      found = 1'b0;
+      done = 1'b0;
+      number_base = 0;
+      lag = 0.0;
+      step = pass;
+      after = 0;
+      while (after < 16) begin
+        if (done)
+          after++;
+        poll_step(step % 2 == 0 ? ADDR_STATUS : ADDR_CTU_NUMBER);
+        step++;
+        if (since < 0.0 && expect_word >= word_total)
+          since = last_word_ns();
+        if (!found && since >= 0.0 && status_seen_ns > since && status_seen_data[IDLE_BIT] === 1'b1) begin
+          found = 1'b1;
+          lag = status_seen_ns - since;
+          number_base = number_seen_count;
+        end
+        if (found && !done && number_seen_count > number_base) begin
+          done = 1'b1;
+          if (number_seen_data[15:0] != ctus_closed)
+            report_error($sformatf("idle_close: CTU_NUMBER %0d in the read after the first STATUS.IDLE of 1, with %0d CTUs closed",
+                                   number_seen_data[15:0], ctus_closed));
+          $display("idle_close, pass %0d: IDLE read 1 %0.3f ns after the last word; CTU_NUMBER %0d of %0d CTUs closed",
+                   pass, lag, number_seen_data[15:0], ctus_closed);
+        end
+        if (since >= 0.0 && !found && !done && status_seen_ns > since + idle_fall_ns()) begin
+          report_error($sformatf("idle_close: STATUS.IDLE not read 1 within %0.3f ns of the last word", idle_fall_ns()));
+          done = 1'b1;
+        end
+      end
+      poll_end();
+      finish_traffic();
+      if (ctu_close_ns[ctus_since_reset % IDLE_HISTORY] - ctu_close_ns[(ctus_since_reset - 2) % IDLE_HISTORY]
+          > 2.5 * core_period_ns)
+        report_error("idle_close: the last three CTUs did not close on back-to-back words");
+    end
+  endtask
+
+  // Each reset alone in mid-traffic, the core reset and then the fabric
+  // reset, with STATUS read back to back around and during them and in the
+  // first access after each ends.
+  task automatic test_idle_resets();
+    int restart;
+    int ones;
+    realtime release_ns;
+    realtime lag;
+
+    reset_both();
+    start_run("reset");
+
+    // core reset
+    wait_tus_started(tu_total / 4);
+    restart = first_ctu_start(tu_total / 2);
+    if (restart >= tu_total - 8)
+      abort_run("idle_resets: no CTU boundary left to restart at");
+    polling = 1'b1;
+    fork
+      poll_status();
+      begin
+        wait_core(16);
+        $display("idle_resets: core reset after %0d words with %0d TUs in flight, restart at TU %0d", expect_word,
+                 tus_started - tus_ended, restart);
+        @(negedge core_clk);
+        core_rst_n = 1'b0;
+        restart_tu = restart;
+        rc_strict_tu = restart;
+        snapshot_last = 0;
+        ones = idle_seen_count;
+        wait_core(IDLE_CORE_RESET_CYCLES);
+        core_rst_n = 1'b1;
+        release_ns = $realtime;
+        if (idle_seen_count == ones)
+          report_error("idle_resets: STATUS.IDLE never read 1 during the core reset");
+        while (status_seen_ns <= release_ns)
+          @(negedge hclk);
+        if (status_seen_data[IDLE_BIT] !== 1'b1)
+          report_error($sformatf("idle_resets: STATUS %08h in the first access after the core reset", status_seen_data));
+        wait_core(32);
+        polling = 1'b0;
+      end
+    join
+    wait_ready();
+
+    // fabric reset
+    wait_tus_started(restart + 8);
+    polling = 1'b1;
+    fork
+      poll_status();
+      begin
+        repeat (8) @(negedge hclk);
+        $display("idle_resets: fabric reset after %0d words with %0d TUs in flight", expect_word, tus_started - tus_ended);
+        hresetn = 1'b0;
+        repeat (IDLE_FABRIC_RESET_CYCLES) @(negedge hclk);
+        polling = 1'b0;
+      end
+    join
+    hresetn = 1'b1;
+    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_CTU_NUMBER, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_CTU_BINS, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_ID, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_CONFIG, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
+    run_transfers();
+    if (transfer_rdata[0][IDLE_BIT] !== 1'b0)
+      report_error($sformatf("idle_resets: STATUS %08h in the first access after the fabric reset", transfer_rdata[0]));
+    if (transfer_rdata[1] !== '0 || transfer_rdata[2] !== '0)
+      report_error($sformatf("idle_resets: CTU_NUMBER %08h CTU_BINS %08h right after the fabric reset", transfer_rdata[1],
+                             transfer_rdata[2]));
+    if (transfer_rdata[3] !== ID_VALUE)
+      report_error($sformatf("idle_resets: ID %08h after the fabric reset", transfer_rdata[3]));
+    if (transfer_rdata[4] !== CONFIG_RESET)
+      report_error($sformatf("idle_resets: CONFIG %08h after the fabric reset, expected its reset value", transfer_rdata[4]));
+    if (expect_word >= word_total)
+      report_error("idle_resets: traffic ended before the fabric reset did");
+
+    // to the end of the stream
+    @(negedge hclk);
+    while (expect_word < word_total)
+      poll_step(ADDR_STATUS);
+    wait_idle(last_word_ns(), "idle_resets, at the end", lag);
+    poll_end();
+    finish_traffic();
+    expect_final_snapshot();
+  endtask
+
+  // The workload with STATUS read back to back throughout, and its figures
+  task automatic test_idle_poll();
+    realtime lag;
+    int reads;
+    int ones;
+
+    reset_both();
+    start_run("workload");
+    reads = status_seen_count;
+    ones = idle_seen_count;
+    @(negedge hclk);
+    while (expect_word < word_total)
+      poll_step(ADDR_STATUS);
+    wait_idle(last_word_ns(), "idle_poll", lag);
+    poll_end();
+    $display("idle_poll: %0d STATUS reads, %0d with IDLE 1; IDLE read 1 %0.3f ns after the last word (bound %0.3f ns)",
+             status_seen_count - reads, idle_seen_count - ones, lag, idle_fall_ns());
+    finish_traffic();
+    workload_figures();
+  endtask
+
+  // Records left in the packer's slots by a one-cycle core reset
+  //
+  // Case padding holds a group of four TUs of 8x8 to 16x16 that closes a CTU,
+  // then PAD_SMALL TUs of one word each: four empty TUs that close no CTU, one
+  // for each engine when all are on, and four 4x4 TUs with a DC level of 1, the
+  // last closing a CTU. Each trial starts the group after a core reset, and a
+  // one-cycle core reset a given number of core cycles after the group's first
+  // beat was taken makes the source restart at the small TUs. Their words must
+  // hold NULL in every slot between the TU's last record and the TRAIL.
+  localparam int PAD_GROUP = 4;
+  localparam int PAD_SMALL = 8;
+
+  // the quiet form of wait_ready, for runs of many resets
+  task automatic wait_ready_quiet(input string where);
+    int cycles;
+    cycles = 0;
+    while (q_ready !== 1'b1 && cycles < READY_LIMIT) begin
+      @(negedge core_clk);
+      cycles++;
+    end
+    if (q_ready !== 1'b1)
+      abort_run($sformatf("%s: q_ready still 0 %0d cycles after the core reset ended", where, cycles));
+  endtask
+
+  // One trial. A core reset restarts the source at the group, with CONFIG
+  // written during it when mask is not 0. With pulse > 0 core_rst_n is then 0
+  // at exactly one core edge, pulse edges after the edge that took the group's
+  // first beat, and the small TUs follow. With pulse 0 the group runs alone,
+  // and span returns the core edges from its first beat to the last word of
+  // TU through.
+  task automatic padding_trial(input int pulse, input int through, input logic [3:0] mask, input string where,
+                               output int span);
+    int waited;
+
+    span = -1;
+    // a STATUS read soon after the reset would still see the snapshot owed
+    // before it, which the bench forgets at the reset
+    if (mask != 4'h0)
+      wait_core(DRAIN_CYCLES);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    restart_tu = 0;
+    rc_strict_tu = 0;
+    snapshot_last = 0;
+    source_stop = tu_first_beat[PAD_GROUP];
+    if (mask != 4'h0)
+      write_config({24'd0, mask, 4'h1}, 1'b0);
+    while (reset_edges < RESET_CYCLES)
+      @(negedge core_clk);
+    core_rst_n = 1'b1;
+    @(negedge core_clk);
+    wait_ready_quiet(where);
+    while (tu_taken_next < 1)
+      @(negedge core_clk);
+    if (expect_word != 0 || tu_taken_next != 1)
+      abort_run($sformatf("%s: the source did not restart at the group", where));
+
+    if (pulse <= 0) begin
+      waited = 0;
+      while (expect_word < tu_first_word[through] + tu_word_count[through] && waited < PROGRESS_LIMIT) begin
+        @(negedge core_clk);
+        waited++;
+      end
+      if (expect_word < tu_first_word[through] + tu_word_count[through])
+        abort_run($sformatf("%s: TU %0d of the group not out", where, through));
+      span = core_cycle - 1 - tu_first_take[0];
+      while (expect_word < tu_first_word[PAD_GROUP])
+        @(negedge core_clk);
+      return;
+    end
+
+    // core_rst_n is 0 at the edge that the monitor counts as core cycle
+    // tu_first_take[0] + pulse
+    while (core_cycle < tu_first_take[0] + pulse)
+      @(negedge core_clk);
+    core_rst_n = 1'b0;
+    restart_tu = PAD_GROUP;
+    rc_strict_tu = PAD_GROUP;
+    source_stop = beat_total;
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    wait_ready_quiet(where);
+    waited = 0;
+    while (expect_word < word_total && waited < PROGRESS_LIMIT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (expect_word < word_total)
+      abort_run($sformatf("%s: the small TUs after the reset %0d edges after the first beat did not all come out",
+                          where, pulse));
+    wait_core(8);
+    if (ac_valid !== 1'b0 || q_valid || source_offered != beat_total)
+      report_error($sformatf("%s: after the reset %0d edges after the first beat: ac_valid %b, source at beat %0d of %0d",
+                             where, pulse, ac_valid, source_offered, beat_total));
+  endtask
+
+  // A one-cycle core reset at every core edge from the group's first beat
+  // until its last word with every engine on, as CONFIG's reset value has it,
+  // and until the last word of the group's first TU with each engine alone.
+  task automatic test_padding_pulse();
+    int span;
+    int ignored;
+    int checked;
+    int pulses;
+    logic [3:0] mask;
+    string where;
+    string swept;
+
+    reset_both();
+    load_case("padding");
+    if (tu_total != PAD_GROUP + PAD_SMALL || tu_rc_index[PAD_GROUP - 1] < 0 || tu_rc_index[tu_total - 1] < 0
+        || !beat_memory[tu_first_beat[PAD_GROUP]][64] || beat_memory[tu_first_beat[PAD_GROUP]][65])
+      abort_run("case padding does not hold a group of four TUs that closes a CTU, then small TUs from an empty one that closes none");
+    for (int tu = 0; tu < tu_total; tu++)
+      if (tu < PAD_GROUP ? (tu_beat_count[tu] < 16 || tu_beat_count[tu] > 64) : tu_word_count[tu] != 1)
+        abort_run($sformatf("case padding: %s is not as the bench expects", tu_text(tu)));
+    for (int tu = 0; tu < tu_total; tu++)
+      $display("padding_pulse: %s, %0d words", tu_text(tu), tu_word_count[tu]);
+    source_stop = 0;
+    release_resets();
+
+    pulses = 0;
+    for (int pass = 0; pass < 5; pass++) begin
+      mask = pass == 0 ? 4'hf : 4'(1 << (pass - 1));
+      where = $sformatf("padding_pulse, ENGINE_MASK %h", mask);
+      padding_trial(0, pass == 0 ? PAD_GROUP - 1 : 0, pass == 0 ? 4'h0 : mask, where, span);
+      cycle_limit = core_cycle + (span + 2) * (span + 400) + 30000;
+      checked = words_checked;
+      for (int pulse = 1; pulse <= span; pulse++)
+        padding_trial(pulse, 0, 4'h0, where, ignored);
+      pulses += span;
+      swept = "the group";
+      if (pass > 0)
+        swept = "its first TU";
+      $display("%s: %s out %0d core edges after its first beat with no reset; a one-cycle core reset at each of edges 1 to %0d after the first beat, %0d words checked in these trials",
+               where, swept, span, span, words_checked - checked);
+    end
+    $display("padding_pulse: %0d one-cycle core resets", pulses);
+  endtask
+
+  // A CTU that closes just after a fabric reset
+  //
+  // Case fabric_close is one 4x4 TU with a DC level of 1 that closes a CTU.
+  // Each trial offers it after a core reset with ac_ready held at 0, so that its
+  // one word waits on ac_. hresetn is then 0 for 1 to 6 hclk cycles, and the
+  // word is taken at a chosen core edge: edge n >= 1 is the n-th core edge
+  // after h, the first hclk edge at which hresetn is 1, edge 0 the last one at
+  // or before h, and edges below that lie a core cycle or more before h, where
+  // hresetn is still 0 (the bench raises it half an hclk cycle before h).
+  // STATUS, CTU_NUMBER and CTU_BINS are read in turn from h on. No STATUS read
+  // after the word may show IDLE = 1 before CTU_SEEN = 1, and the CTU_NUMBER
+  // and CTU_BINS reads that follow the first read of IDLE = 1, and the three
+  // reads made L_fall after the word, must give CTU 1 and its counts.
+  //
+  // The core learns of the fabric reset through a two-flop synchronizer and
+  // drops the snapshot that it owes in the next cycle, so a CTU whose word is
+  // taken within 3C of the first hclk edge with hresetn = 0 may be dropped with
+  // it; such a word is checked only for counts that are right if they arrive.
+  localparam int FCLOSE_FIRST_EDGE = -4;
+  localparam int FCLOSE_LAST_EDGE = 9;
+  localparam int FCLOSE_LONGEST_RESET = 6;
+
+  task automatic fabric_close_trial(input int hold, input int edge_after, output logic ran);
+    realtime fall_ns;
+    realtime first_low_ns;
+    realtime release_ns;
+    realtime take_plan_ns;
+    realtime take_ns;
+    logic [11:0] addr [3];
+    logic [11:0] issued;
+    realtime issued_ns;
+    logic [31:0] data;
+    logic strict;
+    string held;
+    logic taken;
+    logic idle_found;
+    int number_due;
+    int bins_due;
+    int step;
+    int ended;
+    string where;
+
+    ran = 1'b0;
+    where = $sformatf("fabric_close, hresetn 0 for %0d hclk cycles, word at core edge %0d", hold, edge_after);
+
+    // the TU after a core reset, its word held on ac_
+    sink_mode = SINK_HELD;
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    restart_tu = 0;
+    rc_strict_tu = 0;
+    snapshot_last = 0;
+    source_stop = beat_total;
+    while (reset_edges < RESET_CYCLES)
+      @(negedge core_clk);
+    core_rst_n = 1'b1;
+    @(negedge core_clk);
+    wait_ready_quiet(where);
+    while (ac_valid !== 1'b1)
+      @(negedge core_clk);
+    wait_core(QUIET_CYCLES);
+    ended = tus_ended;
+
+    // when the reset ends, and the core edge of the take
+    @(negedge hclk);
+    fall_ns = $realtime;
+    first_low_ns = fall_ns + FABRIC_HALF_NS;
+    release_ns = first_low_ns + 2.0 * FABRIC_HALF_NS * hold;
+    take_plan_ns = core_rise_ns + core_period_ns * ($floor((release_ns - core_rise_ns) / core_period_ns + 0.0001) + 1.0)
+                   + core_period_ns * (edge_after - 1);
+    if (take_plan_ns - 1.5 * core_period_ns < fall_ns + 0.01)
+      return;
+    ran = 1'b1;
+    strict = take_plan_ns > release_ns - 0.001 || take_plan_ns > first_low_ns + 3.0 * core_period_ns - 0.001;
+    hresetn = 1'b0;
+
+    addr[0] = ADDR_STATUS;
+    addr[1] = ADDR_CTU_NUMBER;
+    addr[2] = ADDR_CTU_BINS;
+    idle_found = 1'b0;
+    number_due = -1;
+    bins_due = -1;
+    taken = 1'b0;
+    take_ns = -1.0;
+    fork
+      begin
+        repeat (hold) @(negedge hclk);
+        hresetn = 1'b1;
+        step = 0;
+        issued = '0;
+        issued_ns = -1.0;
+        while (!taken || issued_ns <= take_ns + idle_fall_ns() + 4.0 * FABRIC_HALF_NS) begin
+          poll_step(addr[step % 3]);
+          // the read issued one step earlier has ended its data phase
+          if (step > 0) begin
+            data = captured_rdata[(captured_count - 1) % 16];
+            if (issued == ADDR_STATUS && taken && issued_ns > take_ns && data[IDLE_BIT] === 1'b1 && !idle_found) begin
+              idle_found = 1'b1;
+              number_due = step + 1;
+              bins_due = step + 2;
+              $display("%s: IDLE first read 1 %0.3f ns after the word (STATUS %08h)", where, issued_ns - take_ns, data);
+              if (strict && data[CTU_SEEN_BIT] !== 1'b1)
+                report_error($sformatf("%s: STATUS %08h at %0.3f ns, IDLE 1 with CTU_SEEN 0, %0.3f ns after the word that closed a CTU %0.3f ns after the fabric reset ended",
+                                       where, data, issued_ns, issued_ns - take_ns, take_ns - release_ns));
+            end
+            if (step == number_due && strict && data !== 32'd1)
+              report_error($sformatf("%s: CTU_NUMBER %08h in the read after the first STATUS.IDLE of 1, expected 1", where, data));
+            if (step == bins_due && strict && data !== rc_memory[0])
+              report_error($sformatf("%s: CTU_BINS %08h two reads after the first STATUS.IDLE of 1, expected %08h",
+                                     where, data, rc_memory[0]));
+          end
+          issued = addr[step % 3];
+          issued_ns = hclk_rise_ns;
+          step++;
+          if (!taken && tus_ended > ended) begin
+            taken = 1'b1;
+            take_ns = tu_end_ns[(tus_ended - 1) % IDLE_HISTORY];
+          end
+        end
+        poll_end();
+      end
+      begin
+        while ($realtime < take_plan_ns - 1.5 * core_period_ns - 0.001)
+          @(negedge core_clk);
+        sink_mode = SINK_OPEN;
+      end
+    join
+
+    if (take_ns < take_plan_ns - 0.001 || take_ns > take_plan_ns + 0.001)
+      report_error($sformatf("%s: word taken at %0.3f ns, planned for %0.3f ns", where, take_ns, take_plan_ns));
+    if (!idle_found)
+      report_error($sformatf("%s: STATUS.IDLE never read 1 after the word", where));
+
+    // L_fall after the word
+    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_CTU_NUMBER, '0, SIZE_WORD);
+    queue_transfer(1'b0, ADDR_CTU_BINS, '0, SIZE_WORD);
+    run_transfers();
+    held = "strict";
+    if (!strict)
+      held = "may drop the CTU";
+    $display("%s: taken %0.3f ns after the reset's end (%s); STATUS %08h CTU_NUMBER %08h CTU_BINS %08h after L_fall",
+             where, take_ns - release_ns, held, transfer_rdata[0], transfer_rdata[1], transfer_rdata[2]);
+    if (!(transfer_rdata[0] === 32'h0000_000c && transfer_rdata[1] === 32'd1 && transfer_rdata[2] === rc_memory[0])
+        && (strict || !(transfer_rdata[0] === 32'h0000_0008 && transfer_rdata[1] === '0 && transfer_rdata[2] === '0)))
+      report_error($sformatf("%s: STATUS %08h CTU_NUMBER %08h CTU_BINS %08h %0.3f ns after the word, expected 0000000c, 00000001 and %08h",
+                             where, transfer_rdata[0], transfer_rdata[1], transfer_rdata[2],
+                             hclk_rise_ns - take_ns, rc_memory[0]));
+  endtask
+
+  task automatic test_fabric_close();
+    logic ran;
+    int trials;
+
+    reset_both();
+    load_case("fabric_close");
+    if (tu_total != 1 || !lone_dc_tu(0) || tu_rc_index[0] != 0)
+      abort_run("case fabric_close is not one 4x4 TU with a DC level that closes a CTU");
+    $display("fabric_close: %s", tu_text(0));
+    source_stop = 0;
+    release_resets();
+    cycle_limit = core_cycle + 400 * FCLOSE_LONGEST_RESET * (FCLOSE_LAST_EDGE - FCLOSE_FIRST_EDGE + 1) + 30000;
+    trials = 0;
+    for (int hold = 1; hold <= FCLOSE_LONGEST_RESET; hold++)
+      for (int edge_after = FCLOSE_FIRST_EDGE; edge_after <= FCLOSE_LAST_EDGE; edge_after++) begin
+        fabric_close_trial(hold, edge_after, ran);
+        trials += ran;
+      end
+    $display("fabric_close: %0d fabric resets", trials);
+  endtask
+
+  // Sustained rate on levels spread evenly
+  //
+  // Case spread: TUs of 8x8 to 32x32, luma and chroma, dependent quantization
+  // on and off, each level of the coded region nonzero with a chance of 0.25.
+  // The stream is checked as in workload, and the rate is printed, not judged.
+  int q_drops = 0;
+  logic q_dropped = 1'b0;
+
+  always @(posedge core_clk) begin : drop_count
+    if (core_rst_n && first_take_cycle >= 0 && q_valid && q_ready === 1'b0) begin
+      if (!q_dropped)
+        q_drops <= q_drops + 1;
+      q_dropped <= 1'b1;
+    end else begin
+      q_dropped <= 1'b0;
+    end
+  end
+
+  task automatic test_rate_spread();
+    int cycles;
+    start_run("spread");
+    finish_traffic();
+    workload_figures();
+    cycles = last_take_cycle - first_take_cycle + 1;
+    $display("rate_spread: %0d beats taken in %0d core cycles from the first to the last, q_ready low in %0d cycles in %0d drops",
+             beat_total, cycles, q_stall_cycles, q_drops);
+    $display("rate_spread: %0.4f G levels/s, %0.3f of the full rate of 4 levels a cycle",
+             real'(levels_taken) / (real'(last_take_cycle - first_take_cycle) * core_period_ns),
+             real'(levels_taken) / (4.0 * real'(last_take_cycle - first_take_cycle)));
+  endtask
+
+  task automatic test_idle();
+    test_idle_empty();
+    test_idle_close();
+    test_idle_resets();
+    test_idle_poll();
+  endtask
+
   initial begin : test_sequence
     if (!$value$plusargs("test=%s", test_name))
       abort_run("no +test given");
@@ -1941,10 +2868,27 @@
         test_queue_pause();
         test_idle_swap();
       end
-      "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_padding_pulse();
+      end
+      "fabric_reset": begin
+        test_fabric_reset();
+        test_fabric_close();
+      end
       "empty_ctu": test_empty_ctu();
-      "regs": test_regs();
+      "regs": begin
+        test_regs();
+        test_idle();
+      end
+      "idle": test_idle();
+      "idle_empty": test_idle_empty();
+      "idle_close": test_idle_close();
+      "idle_resets": test_idle_resets();
+      "idle_poll": test_idle_poll();
+      "padding_pulse": test_padding_pulse();
+      "fabric_close": test_fabric_close();
+      "rate_spread": test_rate_spread();
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     end_run();
