module whitefish_rbin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // case storage
  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_TUS = 16384;
  localparam int MAX_CTUS = 16384;

  // hclk runs slightly off 2.5 ns so that its edges walk across core_clk
  localparam real FABRIC_HALF_NS = 1.257;
  localparam real FABRIC_PHASE_NS = 0.411;

  // run limits
  localparam int RESET_CYCLES = 12;
  localparam int RESET_SETTLE = 8;
  localparam int OVERLAP_RESET_CYCLES = 24;
  localparam int DRAIN_CYCLES = 64;
  localparam int PROGRESS_LIMIT = 5000;
  localparam int READY_LIMIT = 256;
  localparam int POLL_LIMIT = 64;
  localparam int ERROR_PRINT_LIMIT = 25;
  localparam int FABRIC_HOLD_CYCLES = 96;

  // an isolated 4x4 TU holding one level at (0, 0)
  localparam int QUIET_CYCLES = 40;
  localparam int LONE_TU_LATENCY_LIMIT = 26;

  // queue_pause: X is long, H closes a CTU, and W, written after H, stops
  // for QUEUE_PAUSE_CYCLES after its first QUEUE_PAUSE_AFTER_BEATS beats
  localparam int QUEUE_X = 0;
  localparam int QUEUE_H = 1;
  localparam int QUEUE_W = 2;
  localparam int QUEUE_PAUSE_CYCLES = 1500;
  localparam int QUEUE_PAUSE_AFTER_BEATS = 4;

  // idle_swap: P and E are 4x4 TUs that reach an idle engine, L and M fill a
  // whole buffer, L follows P at once and M follows G, which is written behind
  // F while F is the front TU in the filling buffer
  localparam int SWAP_P = 0;
  localparam int SWAP_L = 1;
  localparam int SWAP_E = 2;
  localparam int SWAP_F = 3;
  localparam int SWAP_G = 4;
  localparam int SWAP_M = 5;

  // The configuration is sent again only once the control port has seen the
  // core reset end through a two-flop synchronizer on hclk, and it then
  // passes two core flops, so no beat can be taken earlier than this.
  localparam int FIRST_BEAT_FLOOR = 4;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CTU_NUMBER = 12'h00c;
  localparam logic [11:0] ADDR_CTU_BINS = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h5242_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_00f1;

  localparam int CORE_RESET_BIT = 0;
  localparam int CONFIG_BUSY_BIT = 1;
  localparam int CTU_SEEN_BIT = 2;

  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  typedef enum logic [1:0] {RC_ON, RC_OFF, RC_EITHER} rc_mode_t;
  typedef enum logic [1:0] {SINK_OPEN, SINK_HELD, SINK_RANDOM} sink_mode_t;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic q_valid = 1'b0;
  logic q_ready;
  logic [63:0] q_data = '0;
  logic q_first = 1'b0;
  logic [2:0] q_tu_log2w = '0;
  logic [2:0] q_tu_log2h = '0;
  logic [2:0] q_tu_log2zw = '0;
  logic [2:0] q_tu_log2zh = '0;
  logic q_tu_chroma = 1'b0;
  logic q_tu_dq = 1'b0;
  logic [4:0] q_tu_last_x = '0;
  logic [4:0] q_tu_last_y = '0;
  logic q_tu_ctu_end = 1'b0;
  logic q_tu_empty = 1'b0;

  logic ac_valid;
  logic ac_ready = 1'b0;
  logic [255:0] ac_data;
  logic ac_tu_last;

  logic rc_valid;
  logic [31:0] rc_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  whitefish_rbin dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_data        (q_data),
    .q_first       (q_first),
    .q_tu_log2w    (q_tu_log2w),
    .q_tu_log2h    (q_tu_log2h),
    .q_tu_log2zw   (q_tu_log2zw),
    .q_tu_log2zh   (q_tu_log2zh),
    .q_tu_chroma   (q_tu_chroma),
    .q_tu_dq       (q_tu_dq),
    .q_tu_last_x   (q_tu_last_x),
    .q_tu_last_y   (q_tu_last_y),
    .q_tu_ctu_end  (q_tu_ctu_end),
    .q_tu_empty    (q_tu_empty),
    .ac_valid      (ac_valid),
    .ac_ready      (ac_ready),
    .ac_data       (ac_data),
    .ac_tu_last    (ac_tu_last),
    .rc_valid      (rc_valid),
    .rc_data       (rc_data),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real core_period_ns = 1.25;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns * 0.5 * 1ns) core_clk = ~core_clk;
  end

  initial begin : fabric_clock
    #(FABRIC_PHASE_NS * 1ns);
    forever #(FABRIC_HALF_NS * 1ns) hclk = ~hclk;
  end

  // case data
  logic [95:0] beat_memory [MAX_BEATS];
  logic [259:0] word_memory [MAX_WORDS];
  logic [31:0] rc_memory [MAX_CTUS];
  int tu_first_beat [MAX_TUS];
  int tu_beat_count [MAX_TUS];
  int tu_first_word [MAX_TUS];
  int tu_word_count [MAX_TUS];
  int tu_rc_index [MAX_TUS];
  int tu_next_rc [MAX_TUS + 1];
  int beat_total = 0;
  int word_total = 0;
  int rc_total = 0;
  int tu_total = 0;
  int nonzero_total = 0;
  int level_total = 0;

  // errors and the end of a run
  int error_count = 0;
  int core_cycle = 0;
  logic run_ended = 1'b0;

  function automatic void report_error(input string text);
    if (run_ended)
      return;
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // control from the test sequence
  logic source_enable = 1'b0;
  int source_stop = MAX_BEATS;
  logic source_random = 1'b0;
  logic source_scramble = 1'b0;
  sink_mode_t sink_mode = SINK_OPEN;
  rc_mode_t rc_mode = RC_ON;
  int rc_strict_tu = 0;
  int restart_tu = 0;

  // pseudo-random streams, the same in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] source_state = 32'h1234_5678;
  logic [31:0] sink_state = 32'h9abc_def1;
  logic [31:0] junk_state = 32'h0f1e_2d3c;

  // source
  int source_offered = 0;
  int source_gap = 0;
  int tu_taken_next = 0;
  int levels_taken = 0;
  int nonzero_taken = 0;
  int first_take_cycle = -1;
  int last_take_cycle = -1;
  int tu_first_take [MAX_TUS];
  int tu_last_take [MAX_TUS];

  // core cycles from the first edge out of a core reset to the first beat taken
  logic source_in_reset = 1'b0;
  logic awaiting_first_take = 1'b0;
  int reset_release_cycle = 0;
  int first_take_delay = -1;

  function automatic int nonzero_levels(input logic [63:0] data);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++)
      if (data[16 * i +: 16] != 16'd0)
        count++;
    return count;
  endfunction

  function automatic int draw_gap(input logic [31:0] value);
    int pick;
    pick = int'(value[9:0]);
    if (pick < 620)
      return 0;
    if (pick < 980)
      return 1 + int'(value[13:12]);
    if (pick < 1014)
      return 5 + int'(value[20:16]);
    return 50 + int'(value[23:16]) % 150;
  endfunction

  always @(posedge core_clk) begin : source
    int next;
    int gap;
    logic [95:0] beat;
    logic [31:0] draw;
    logic [31:0] junk;
    logic hold;

    next = source_offered;
    gap = source_gap;
    hold = 1'b0;
    draw = next_random(source_state);
    junk = next_random(junk_state);
    source_state <= draw;
    junk_state <= junk;

    source_in_reset <= !core_rst_n;
    if (!core_rst_n)
      awaiting_first_take <= 1'b1;
    else if (source_in_reset)
      reset_release_cycle <= core_cycle;

    // the beat taken at this edge
    if (q_valid && q_ready === 1'b1 && core_rst_n) begin
      beat = beat_memory[source_offered];
      if (first_take_cycle < 0)
        first_take_cycle <= core_cycle;
      last_take_cycle <= core_cycle;
      if (awaiting_first_take) begin
        first_take_delay <= source_in_reset ? 0 : core_cycle - reset_release_cycle;
        awaiting_first_take <= 1'b0;
      end
      if (beat[90])
        tu_first_take[tu_taken_next] <= core_cycle;
      tu_last_take[beat[90] ? tu_taken_next : tu_taken_next - 1] <= core_cycle;
      if (!(beat[90] && beat[64])) begin
        levels_taken <= levels_taken + 4;
        nonzero_taken <= nonzero_taken + nonzero_levels(beat[63:0]);
      end
      if (beat[90])
        tu_taken_next <= tu_taken_next + 1;
      next = source_offered + 1;
      gap = source_random ? draw_gap(draw) : 0;
    end else if (q_valid && core_rst_n) begin
      hold = 1'b1;
    end

    // a core reset drops the offered beat; the source restarts at a TU boundary
    if (!core_rst_n) begin
      next = tu_first_beat[restart_tu];
      tu_taken_next <= restart_tu;
      gap = 0;
    end

    if (!hold) begin
      source_offered <= next;
      beat = beat_memory[next];
      if (source_enable && next < beat_total && next < source_stop && gap == 0) begin
        q_valid <= 1'b1;
        q_data <= beat[63:0];
        q_first <= beat[90];
        q_tu_log2w <= beat[89:87];
        q_tu_log2h <= beat[86:84];
        q_tu_log2zw <= beat[83:81];
        q_tu_log2zh <= beat[80:78];
        q_tu_chroma <= beat[77];
        q_tu_dq <= beat[76];
        q_tu_last_x <= beat[75:71];
        q_tu_last_y <= beat[70:66];
        q_tu_ctu_end <= beat[65];
        q_tu_empty <= beat[64];

        // fields the block must ignore carry junk in scrambled runs
        if (source_scramble && !beat[90])
          {q_tu_log2w, q_tu_log2h, q_tu_log2zw, q_tu_log2zh, q_tu_chroma, q_tu_dq,
           q_tu_last_x, q_tu_last_y, q_tu_ctu_end, q_tu_empty} <= junk[25:0];
        if (source_scramble && beat[90] && beat[64])
          q_data <= {junk, draw};
      end else begin
        if (gap > 0)
          gap--;
        q_valid <= 1'b0;
        q_data <= {junk, draw};
        q_first <= junk[31];
        {q_tu_log2w, q_tu_log2h, q_tu_log2zw, q_tu_log2zh, q_tu_chroma, q_tu_dq,
         q_tu_last_x, q_tu_last_y, q_tu_ctu_end, q_tu_empty} <= draw[25:0];
      end
    end
    source_gap <= gap;
  end

  // sink
  int sink_stall = 0;

  always @(posedge core_clk) begin : sink
    logic [31:0] draw;
    int pick;

    draw = next_random(sink_state);
    sink_state <= draw;
    pick = int'(draw[9:0]);

    case (sink_mode)
      SINK_OPEN: ac_ready <= 1'b1;
      SINK_HELD: ac_ready <= 1'b0;
      default: begin
        if (sink_stall > 0) begin
          sink_stall <= sink_stall - 1;
          ac_ready <= 1'b0;
        end else if (pick < 6) begin
          // long stall
          sink_stall <= 40 + int'(draw[27:20]);
          ac_ready <= 1'b0;
        end else if (pick < 60) begin
          sink_stall <= int'(draw[22:20]);
          ac_ready <= 1'b0;
        end else if (pick < 260 && ac_valid === 1'b1) begin
          // single-cycle drop while a word is presented
          ac_ready <= 1'b0;
        end else begin
          ac_ready <= 1'b1;
        end
      end
    endcase
  end

  // core edges from the take of a timed TU's last beat to the first ac_valid
  int timed_last_beat = -1;
  int timed_take_cycle = -1;
  int timed_valid_cycle = -1;

  always @(posedge core_clk) begin : latency_probe
    if (timed_last_beat >= 0 && core_rst_n) begin
      if (timed_take_cycle < 0 && q_valid && q_ready === 1'b1 && source_offered == timed_last_beat)
        timed_take_cycle <= core_cycle;
      if (timed_valid_cycle < 0 && ac_valid === 1'b1)
        timed_valid_cycle <= core_cycle;
    end
  end

  // queue_pause events
  logic queue_probe_on = 1'b0;
  int pause_take_cycle = -1;
  int resume_take_cycle = -1;
  int w_last_take_cycle = -1;
  int x_last_word_cycle = -1;
  int h_word_cycle = -1;
  int h_rc_cycle = -1;

  // output checks
  int expect_word = 0;
  int expect_tu = 0;
  int words_checked = 0;
  int ctus_closed = 0;
  int rc_checked = 0;
  int rc_skipped = 0;
  logic rc_due = 1'b0;
  int rc_due_index = 0;
  int rc_due_tu = 0;
  logic hold_pending = 1'b0;
  logic [255:0] hold_data = '0;
  logic hold_last = 1'b0;
  int reset_edges = 0;
  logic reset_before = 1'b1;
  logic core_checks_on = 1'b0;
  int q_stall_cycles = 0;
  int idle_cycles = 0;
  int cycle_limit = 200000;

  function automatic string tu_text(input int tu);
    logic [95:0] beat;
    beat = beat_memory[tu_first_beat[tu]];
    if (beat[64])
      return $sformatf("TU %0d (empty, ctu_end %0d)", tu, beat[65]);
    return $sformatf("TU %0d (%0dx%0d, coded %0dx%0d, chroma %0d, dq %0d, last %0d,%0d, ctu_end %0d)",
                     tu, 1 << beat[89:87], 1 << beat[86:84], 1 << beat[83:81], 1 << beat[80:78],
                     beat[77], beat[76], beat[75:71], beat[70:66], beat[65]);
  endfunction

  function automatic void check_word(input int word, input int tu);
    logic [259:0] expected;
    expected = word_memory[word];
    if (ac_data === expected[255:0] && ac_tu_last === expected[256])
      return;
    report_error($sformatf("case %s %s word %0d of %0d (stream word %0d): ac_tu_last %b, expected %b",
                           case_name, tu_text(tu), word - tu_first_word[tu], tu_word_count[tu], word,
                           ac_tu_last, expected[256]));
    if (error_count <= ERROR_PRINT_LIMIT)
      for (int slot = 0; slot < 8; slot++)
        if (ac_data[32 * slot +: 32] !== expected[32 * slot +: 32])
          $display("  record %0d: got %08h expected %08h", slot, ac_data[32 * slot +: 32], expected[32 * slot +: 32]);
  endfunction

  always @(posedge core_clk) begin : monitor
    rc_mode_t mode;

    core_cycle <= core_cycle + 1;

    reset_before <= !core_rst_n;
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= RESET_SETTLE)
        core_checks_on <= 1'b1;
    end else begin
      reset_edges <= 0;
    end

    if (core_checks_on && $isunknown({q_ready, ac_valid, ac_tu_last, rc_valid}))
      report_error($sformatf("X on an output: q_ready %b ac_valid %b ac_tu_last %b rc_valid %b",
                             q_ready, ac_valid, ac_tu_last, rc_valid));

    if (!core_rst_n) begin
      if (core_checks_on && (q_ready !== 1'b0 || ac_valid !== 1'b0 || rc_valid !== 1'b0))
        report_error($sformatf("handshake open during core reset: q_ready %b ac_valid %b rc_valid %b",
                               q_ready, ac_valid, rc_valid));
      expect_word <= tu_first_word[restart_tu];
      expect_tu <= restart_tu;
      ctus_closed <= 0;
      rc_due <= 1'b0;
      hold_pending <= 1'b0;
      idle_cycles <= 0;
    end else begin
      // the registered reset still gates the first cycle after it
      if (reset_before && core_checks_on && (q_ready !== 1'b0 || ac_valid !== 1'b0 || rc_valid !== 1'b0))
        report_error($sformatf("handshake open in the first cycle after a core reset: q_ready %b ac_valid %b rc_valid %b",
                               q_ready, ac_valid, rc_valid));

      // a presented word stays until taken
      if (hold_pending && (ac_valid !== 1'b1 || ac_data !== hold_data || ac_tu_last !== hold_last))
        report_error($sformatf("ac_ word changed or withdrawn before it was taken (stream word %0d)", expect_word));
      hold_pending <= ac_valid === 1'b1 && ac_ready === 1'b0;
      hold_data <= ac_data;
      hold_last <= ac_tu_last;

      // rc_ follows the last word of a CTU by one cycle
      mode = rc_due_tu >= rc_strict_tu ? rc_mode : RC_EITHER;
      if (rc_valid === 1'b1) begin
        if (!rc_due)
          report_error($sformatf("rc_valid with no CTU closed in the previous cycle, rc_data %08h", rc_data));
        else if (mode == RC_OFF)
          report_error($sformatf("rc_valid while CONFIG.RC_EN is 0, CTU %0d", rc_due_index));
        else if (rc_data !== rc_memory[rc_due_index])
          report_error($sformatf("case %s rc_ word %0d (closing %s): got %08h expected %08h",
                                 case_name, rc_due_index, tu_text(rc_due_tu), rc_data, rc_memory[rc_due_index]));
        else
          rc_checked <= rc_checked + 1;
      end else if (rc_due) begin
        if (mode == RC_ON)
          report_error($sformatf("case %s rc_ word %0d missing after %s", case_name, rc_due_index, tu_text(rc_due_tu)));
        else
          rc_skipped <= rc_skipped + 1;
      end
      rc_due <= 1'b0;

      // ac_ transfer
      if (ac_valid === 1'b1 && ac_ready === 1'b1) begin
        if (expect_word >= word_total) begin
          report_error($sformatf("case %s extra ac_ word after the end of the stream: %064h", case_name, ac_data));
        end else begin
          check_word(expect_word, expect_tu);
          words_checked <= words_checked + 1;
          if (expect_word == tu_first_word[expect_tu] + tu_word_count[expect_tu] - 1) begin
            if (tu_rc_index[expect_tu] >= 0) begin
              rc_due <= 1'b1;
              rc_due_index <= tu_rc_index[expect_tu];
              rc_due_tu <= expect_tu;
              ctus_closed <= ctus_closed + 1;
            end
            expect_tu <= expect_tu + 1;
          end
          expect_word <= expect_word + 1;
        end
      end

      // throughput and progress
      if (first_take_cycle >= 0 && q_valid && q_ready === 1'b0)
        q_stall_cycles <= q_stall_cycles + 1;
      if ((q_valid && q_ready === 1'b1) || (ac_valid === 1'b1 && ac_ready === 1'b1))
        idle_cycles <= 0;
      else
        idle_cycles <= idle_cycles + 1;
    end

    if (idle_cycles > PROGRESS_LIMIT) begin
      report_error($sformatf("watchdog: no q_ or ac_ transfer for %0d core cycles (stream word %0d of %0d)",
                             PROGRESS_LIMIT, expect_word, word_total));
      end_run();
    end
    if (core_cycle > cycle_limit) begin
      report_error($sformatf("watchdog: run passed %0d core cycles (stream word %0d of %0d)",
                             cycle_limit, expect_word, word_total));
      end_run();
    end
  end

  always @(posedge core_clk) begin : queue_probe
    if (queue_probe_on && core_rst_n) begin
      if (q_valid && q_ready === 1'b1) begin
        if (source_offered == tu_first_beat[QUEUE_W] + QUEUE_PAUSE_AFTER_BEATS - 1)
          pause_take_cycle <= core_cycle;
        if (source_offered == tu_first_beat[QUEUE_W] + QUEUE_PAUSE_AFTER_BEATS)
          resume_take_cycle <= core_cycle;
        if (source_offered == tu_first_beat[QUEUE_W] + tu_beat_count[QUEUE_W] - 1)
          w_last_take_cycle <= core_cycle;
      end
      if (ac_valid === 1'b1 && ac_ready === 1'b1) begin
        if (expect_word == tu_first_word[QUEUE_X] + tu_word_count[QUEUE_X] - 1)
          x_last_word_cycle <= core_cycle;
        if (expect_word == tu_first_word[QUEUE_H])
          h_word_cycle <= core_cycle;
      end
      if (rc_valid === 1'b1 && rc_due && rc_due_index == tu_rc_index[QUEUE_H])
        h_rc_cycle <= core_cycle;
    end
  end

  // idle_swap events
  logic swap_probe_on = 1'b0;
  int e_word_cycle = -1;

  always @(posedge core_clk) begin : swap_probe
    if (swap_probe_on && core_rst_n && ac_valid === 1'b1 && ac_ready === 1'b1 && expect_word == tu_first_word[SWAP_E])
      e_word_cycle <= core_cycle;
  end

  // time of the latest rising hclk edge, to place core reset pulses against it
  realtime hclk_rise_ns = 0.0;

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  // fabric checks, and the read data at the end of every data phase
  logic fabric_checks_on = 1'b0;
  logic data_phase = 1'b0;
  logic [31:0] captured_rdata [16];
  int captured_count = 0;

  always @(posedge hclk) begin : fabric_monitor
    if (!hresetn)
      fabric_checks_on <= 1'b1;
    if (fabric_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      report_error($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    if (data_phase) begin
      captured_rdata[captured_count % 16] <= ahb_hrdata;
      captured_count <= captured_count + 1;
    end
    data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready;
  end

  // AHB-Lite master: queued transfers go out back to back, each address
  // phase overlapping the data phase of the one before
  logic [11:0] transfer_addr [8];
  logic transfer_write [8];
  logic [2:0] transfer_size [8];
  logic [31:0] transfer_wdata [8];
  logic [31:0] transfer_rdata [8];
  int transfer_count = 0;

  function automatic void queue_transfer(input logic write, input logic [11:0] addr,
                                         input logic [31:0] data, input logic [2:0] size);
    transfer_addr[transfer_count] = addr;
    transfer_write[transfer_count] = write;
    transfer_wdata[transfer_count] = data;
    transfer_size[transfer_count] = size;
    transfer_rdata[transfer_count] = '0;
    transfer_count++;
  endfunction

  // the caller stands on a falling hclk edge; the first address phase
  // is sampled at the next rising edge
  task automatic run_transfers();
    int base;
    base = captured_count;
    for (int i = 0; i <= transfer_count; i++) begin
      if (i < transfer_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = TRANS_NONSEQ;
        ahb_haddr = transfer_addr[i];
        ahb_hwrite = transfer_write[i];
        ahb_hsize = transfer_size[i];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
      end
      if (i > 0)
        ahb_hwdata = transfer_write[i - 1] ? transfer_wdata[i - 1] : 32'hdead_beef;
      @(negedge hclk);
    end
    if (captured_count != base + transfer_count)
      report_error($sformatf("AHB-Lite monitor saw %0d data phases for %0d transfers", captured_count - base, transfer_count));
    for (int i = 0; i < transfer_count; i++) begin
      transfer_rdata[i] = captured_rdata[(base + i) % 16];
      if (!transfer_write[i] && $isunknown(transfer_rdata[i]))
        report_error($sformatf("X on ahb_hrdata reading %03h", transfer_addr[i]));
    end
    transfer_count = 0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge hclk);
    queue_transfer(1'b0, addr, '0, SIZE_WORD);
    run_transfers();
    data = transfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    @(negedge hclk);
    queue_transfer(1'b1, addr, data, size);
    run_transfers();
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
    if (status[31:3] !== '0)
      report_error($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  // snapshot pairs against the rc_ stream since the last core reset
  int snapshot_last = 0;
  int snapshot_reads = 0;

  task automatic check_snapshot(output int number, input logic [2:0] number_size = SIZE_WORD);
    logic [31:0] counts;
    int index;

    @(negedge hclk);
    queue_transfer(1'b0, ADDR_CTU_NUMBER, '0, number_size);
    queue_transfer(1'b0, ADDR_CTU_BINS, '0, SIZE_WORD);
    run_transfers();
    number = int'(transfer_rdata[0][15:0]);
    counts = transfer_rdata[1];
    snapshot_reads++;

    if (transfer_rdata[0][31:16] !== '0)
      report_error($sformatf("CTU_NUMBER upper bits set: %08h", transfer_rdata[0]));
    if (number == 0) begin
      if (counts !== '0)
        report_error($sformatf("CTU_BINS %08h with CTU_NUMBER 0", counts));
    end else begin
      index = tu_next_rc[restart_tu] + number - 1;
      if (index >= rc_total)
        report_error($sformatf("CTU_NUMBER %0d beyond the %0d CTUs of the case", number, rc_total));
      else if (counts !== rc_memory[index])
        report_error($sformatf("CTU_NUMBER %0d with CTU_BINS %08h, expected %08h", number, counts, rc_memory[index]));
      if (number > ctus_closed)
        report_error($sformatf("CTU_NUMBER %0d ahead of the %0d CTUs closed on ac_", number, ctus_closed));
    end
    if (number < snapshot_last)
      report_error($sformatf("CTU_NUMBER went back from %0d to %0d", snapshot_last, number));
    snapshot_last = number;
  endtask

  // once traffic stops, the snapshot names the last CTU closed
  task automatic expect_final_snapshot();
    int number;
    int polls;
    polls = 0;
    do begin
      check_snapshot(number);
      polls++;
    end while (number != ctus_closed && polls < POLL_LIMIT);
    if (number != ctus_closed)
      report_error($sformatf("CTU_NUMBER %0d once traffic stopped, with %0d CTUs closed since the core reset", number, ctus_closed));
  endtask

  // CONFIG write, followed across the crossing until the core has it
  logic config_rc_en = 1'b1;

  task automatic write_config(input logic [31:0] value, input logic core_running);
    logic [31:0] status;
    logic changed;
    int polls;

    changed = value[0] !== config_rc_en;
    if (changed)
      rc_mode = RC_EITHER;
    @(negedge hclk);
    queue_transfer(1'b1, ADDR_CONFIG, value, SIZE_WORD);
    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
    queue_transfer(1'b0, ADDR_CONFIG, '0, SIZE_WORD);
    run_transfers();
    if (transfer_rdata[1][CONFIG_BUSY_BIT] !== 1'b1)
      report_error($sformatf("STATUS.CONFIG_BUSY clear in the read after a CONFIG write (STATUS %08h)", transfer_rdata[1]));
    if (transfer_rdata[2] !== value)
      report_error($sformatf("CONFIG reads %08h after writing %08h", transfer_rdata[2], value));
    config_rc_en = value[0];
    if (!core_running)
      return;

    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[CONFIG_BUSY_BIT] !== 1'b0 && polls < POLL_LIMIT);
    if (status[CONFIG_BUSY_BIT] !== 1'b0)
      report_error($sformatf("STATUS.CONFIG_BUSY still set after %0d reads", polls));

    // TUs whose first beat is taken from here on use the new value
    if (changed) begin
      rc_mode = value[0] ? RC_ON : RC_OFF;
      rc_strict_tu = tu_taken_next;
    end
  endtask

  // case files
  // the caller never resumes
  task automatic abort_run(input string text);
    report_error(text);
    end_run();
    forever @(negedge core_clk);
  endtask

  task automatic open_check(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      abort_run($sformatf("cannot read %s", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string base;
    int fd;
    int count;
    int rc_next;
    int tu_ctu_end;

    case_name = name;
    base = {"tests/cases/", name};
    open_check({base, ".len"});
    open_check({base, ".tus"});
    open_check({base, ".in.hex"});
    open_check({base, ".ac.hex"});

    fd = $fopen({base, ".len"}, "r");
    count = $fscanf(fd, "%d %d %d %d %d %d", beat_total, word_total, rc_total, tu_total, nonzero_total, level_total);
    $fclose(fd);
    if (count != 6)
      abort_run($sformatf("%s.len holds %0d of its 6 counts", base, count));
    if (beat_total < 1 || beat_total > MAX_BEATS || word_total < 1 || word_total > MAX_WORDS
        || tu_total < 1 || tu_total > MAX_TUS || rc_total < 0 || rc_total > MAX_CTUS)
      abort_run($sformatf("%s.len counts out of the bench's range: %0d beats %0d words %0d rc %0d TUs",
                          base, beat_total, word_total, rc_total, tu_total));

    $readmemh({base, ".in.hex"}, beat_memory, 0, beat_total - 1);
    $readmemh({base, ".ac.hex"}, word_memory, 0, word_total - 1);
    if (rc_total > 0) begin
      open_check({base, ".rc.hex"});
      $readmemh({base, ".rc.hex"}, rc_memory, 0, rc_total - 1);
    end

    fd = $fopen({base, ".tus"}, "r");
    for (int tu = 0; tu < tu_total; tu++) begin
      count = $fscanf(fd, "%d %d %d %d %d %d", tu_first_beat[tu], tu_beat_count[tu], tu_first_word[tu],
                      tu_word_count[tu], tu_rc_index[tu], tu_ctu_end);
      if (count != 6)
        abort_run($sformatf("%s.tus ends at TU %0d of %0d", base, tu, tu_total));
    end
    $fclose(fd);

    // the files must agree with each other
    rc_next = 0;
    for (int tu = 0; tu < tu_total; tu++) begin
      if (tu_first_beat[tu] != (tu == 0 ? 0 : tu_first_beat[tu - 1] + tu_beat_count[tu - 1])
          || tu_first_word[tu] != (tu == 0 ? 0 : tu_first_word[tu - 1] + tu_word_count[tu - 1])
          || tu_beat_count[tu] < 1 || tu_word_count[tu] < 1)
        abort_run($sformatf("%s.tus: TU %0d does not follow its predecessor", base, tu));
      if (beat_memory[tu_first_beat[tu]][90] !== 1'b1
          || word_memory[tu_first_word[tu] + tu_word_count[tu] - 1][256] !== 1'b1)
        abort_run($sformatf("case %s: TU %0d has no first beat or no last word where .tus puts them", name, tu));
      if (tu_rc_index[tu] >= 0) begin
        if (tu_rc_index[tu] != rc_next)
          abort_run($sformatf("%s.tus: TU %0d closes CTU %0d, expected %0d", base, tu, tu_rc_index[tu], rc_next));
        rc_next++;
      end
    end
    if (tu_first_beat[tu_total - 1] + tu_beat_count[tu_total - 1] != beat_total
        || tu_first_word[tu_total - 1] + tu_word_count[tu_total - 1] != word_total || rc_next != rc_total)
      abort_run($sformatf("%s.tus does not add up to the counts of %s.len", base, base));

    tu_next_rc[tu_total] = rc_total;
    for (int tu = tu_total - 1; tu >= 0; tu--)
      tu_next_rc[tu] = tu_rc_index[tu] >= 0 ? tu_rc_index[tu] : tu_next_rc[tu + 1];

    cycle_limit = 30000 + 8 * beat_total + 8 * word_total;
    $display("case %s: %0d TUs, %0d beats, %0d words, %0d rc_ words", name, tu_total, beat_total, word_total, rc_total);
  endtask

  function automatic int first_ctu_start(input int from);
    int tu;
    tu = from;
    while (tu > 0 && tu < tu_total && tu_rc_index[tu - 1] < 0)
      tu++;
    return tu;
  endfunction

  function automatic int first_closing_tu(input int from);
    int tu;
    tu = from;
    while (tu < tu_total - 1 && tu_rc_index[tu] < 0)
      tu++;
    return tu;
  endfunction

  // first TU of the CTU with the fewest beats
  function automatic int smallest_ctu_start();
    int start;
    int best;
    int best_beats;
    start = 0;
    best = 0;
    best_beats = beat_total + 1;
    for (int tu = 0; tu < tu_total; tu++)
      if (tu_rc_index[tu] >= 0) begin
        if (tu_first_beat[tu] + tu_beat_count[tu] - tu_first_beat[start] < best_beats) begin
          best = start;
          best_beats = tu_first_beat[tu] + tu_beat_count[tu] - tu_first_beat[start];
        end
        start = tu + 1;
      end
    return best;
  endfunction

  // run steps
  //
  // The test sequence acts on falling edges. Verilator runs a nonblocking
  // assignment in an initial block as a blocking one, so a write at a
  // rising edge would race the design.
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (q_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (q_ready !== 1'b1)
      report_error($sformatf("q_ready still 0 %0d cycles after the core reset ended", cycles));
    else
      $display("q_ready rose %0d core cycles after the core reset ended", cycles);
  endtask

  // both resets, then the core starts with the source already offering
  task automatic release_resets();
    wait_core(RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    source_enable = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    wait_ready();
  endtask

  task automatic start_run(input string name);
    load_case(name);
    release_resets();
  endtask

  task automatic wait_tus_started(input int count);
    while (tu_taken_next < count && expect_word < word_total)
      @(negedge core_clk);
  endtask

  task automatic finish_traffic();
    while (expect_word < word_total)
      @(negedge core_clk);
    sink_mode = SINK_OPEN;
    wait_core(DRAIN_CYCLES);
    if (q_valid || source_offered != beat_total)
      report_error($sformatf("source stopped at beat %0d of %0d", source_offered, beat_total));
    if (ac_valid !== 1'b0)
      report_error("ac_valid still 1 after the last expected word");
  endtask

  task automatic end_run();
    if (run_ended)
      return;
    run_ended = 1'b1;
    $display("run %s: %0d words and %0d rc_ words checked, %0d rc_ words not required, %0d snapshot reads, %0d core cycles",
             test_name, words_checked, rc_checked, rc_skipped, snapshot_reads, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // tests
  task automatic test_stream(input string name);
    start_run(name);
    finish_traffic();
  endtask

  // Every TU size, and a 32x32 TU with sub-block transform zero-out (coded
  // 16x16, so 64 beats) followed at once by the next TU.
  task automatic test_sizes();
    logic [95:0] beat;
    int pairs;
    int tu;

    start_run("sizes");
    finish_traffic();

    pairs = 0;
    for (tu = 0; tu < tu_total - 1; tu++) begin
      beat = beat_memory[tu_first_beat[tu]];
      if (beat[64] || beat[89:87] != 3'd5 || beat[86:84] != 3'd5 || beat[83:81] != 3'd4 || beat[80:78] != 3'd4)
        continue;
      pairs++;
      if (tu_beat_count[tu] != 64)
        report_error($sformatf("case sizes: %s spans %0d beats, expected 64", tu_text(tu), tu_beat_count[tu]));
      $display("sizes: %s, %0d beats and %0d words, then %s; its first beat taken %0d cycles after the last one",
               tu_text(tu), tu_beat_count[tu], tu_word_count[tu], tu_text(tu + 1),
               tu_first_take[tu + 1] - tu_last_take[tu]);
    end
    if (pairs == 0)
      report_error("case sizes holds no 32x32 TU coded as 16x16 that another TU follows");
  endtask

  function automatic logic lone_dc_tu(input int tu);
    logic [95:0] beat;
    beat = beat_memory[tu_first_beat[tu]];
    return !beat[64] && beat[89:87] == 3'd2 && beat[86:84] == 3'd2 && beat[75:71] == 5'd0 && beat[70:66] == 5'd0
           && tu_word_count[tu] == 1;
  endfunction

  // The source holds TU tu back until every earlier word is taken and the
  // block has been idle for QUIET_CYCLES, then offers it and the beats up to
  // stop. Returns the core edges from the edge that takes the TU's last beat
  // to the first edge at which ac_valid is 1, or -1.
  task automatic time_lone_tu(input int tu, input int stop, input string where, output int cycles);
    int waited;

    cycles = -1;
    while (expect_word < tu_first_word[tu])
      @(negedge core_clk);
    wait_core(QUIET_CYCLES);
    if (ac_valid !== 1'b0 || q_valid || expect_word != tu_first_word[tu])
      report_error($sformatf("%s: block not idle before %s (ac_valid %b, q_valid %b, stream word %0d)",
                             where, tu_text(tu), ac_valid, q_valid, expect_word));

    timed_take_cycle = -1;
    timed_valid_cycle = -1;
    timed_last_beat = tu_first_beat[tu] + tu_beat_count[tu] - 1;
    source_stop = stop;
    waited = 0;
    while ((timed_take_cycle < 0 || timed_valid_cycle < 0) && waited < READY_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    timed_last_beat = -1;
    if (timed_take_cycle < 0 || timed_valid_cycle < 0) begin
      report_error($sformatf("%s: %s offered to an idle block, no word within %0d core cycles", where, tu_text(tu), waited));
      return;
    end

    cycles = timed_valid_cycle - timed_take_cycle;
    $display("%s: %s, its word offered %0d core edges after the edge that took its last beat", where, tu_text(tu), cycles);
    if (cycles > LONE_TU_LATENCY_LIMIT)
      report_error($sformatf("%s: %s offered to an idle block with ac_ready 1 gave its word %0d core edges after its last beat, limit %0d",
                             where, tu_text(tu), cycles, LONE_TU_LATENCY_LIMIT));
  endtask

  // Each 4x4 TU of the case whose only level is at (0, 0) is timed on an
  // idle block within the stream. The engines do not all answer in the same
  // number of cycles, and which one took the TU cannot be seen at the ports,
  // so the first of them is then replayed after a core reset with
  // ENGINE_MASK naming one engine at a time.
  task automatic test_directed();
    int lone [$];
    int cycles;
    int worst;
    int tu;

    load_case("directed");
    for (tu = 0; tu < tu_total; tu++)
      if (lone_dc_tu(tu))
        lone.push_back(tu);
    if (lone.size() == 0)
      abort_run("case directed holds no 4x4 TU with its only nonzero level at (0, 0)");
    source_stop = tu_first_beat[lone[0]];
    release_resets();

    worst = -1;
    for (int i = 0; i < lone.size(); i++) begin
      time_lone_tu(lone[i], i + 1 < lone.size() ? tu_first_beat[lone[i + 1]] : MAX_BEATS, "directed", cycles);
      worst = cycles > worst ? cycles : worst;
    end
    finish_traffic();

    // replay on each engine
    tu = lone[0];
    for (int engine = 0; engine < 4; engine++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      restart_tu = tu;
      rc_strict_tu = tu;
      source_stop = tu_first_beat[tu];
      write_config({24'd0, 4'(1 << engine), 4'h1}, 1'b0);
      while (reset_edges < RESET_CYCLES)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge core_clk);
      wait_ready();
      time_lone_tu(tu, tu_first_beat[tu] + tu_beat_count[tu], $sformatf("directed, engine %0d alone", engine), cycles);
      worst = cycles > worst ? cycles : worst;
      while (expect_word < tu_first_word[tu] + tu_word_count[tu])
        @(negedge core_clk);
    end
    wait_core(QUIET_CYCLES);
    if (ac_valid !== 1'b0)
      report_error("directed: ac_valid 1 after the replayed TUs");

    if (worst >= 0)
      $display("FIGURE isolated_tu_latency_cycles %0d", worst);
  endtask

  task automatic test_workload();
    real span_ns;
    start_run("workload");
    finish_traffic();
    span_ns = real'(last_take_cycle - first_take_cycle) * core_period_ns;
    if (span_ns <= 0.0) begin
      report_error("workload: no time between the first and the last beat");
      return;
    end
    if (levels_taken != level_total || nonzero_taken != nonzero_total)
      $display("note: %0d levels with %0d nonzero taken, the case file lists %0d and %0d",
               levels_taken, nonzero_taken, level_total, nonzero_total);
    $display("FIGURE gcoeff_per_s %0.4f", real'(levels_taken) / span_ns);
    $display("FIGURE nonzero_pct %0.2f", 100.0 * real'(nonzero_taken) / real'(levels_taken));
    $display("FIGURE q_ready_drops %0d", q_stall_cycles);
  endtask

  task automatic test_stalls();
    source_state = next_random(32'h2545_f491 ^ (seed * 32'h9e37_79b9));
    sink_state = next_random(32'h6c07_8965 ^ (seed * 32'h85eb_ca6b));
    source_random = 1'b1;
    source_scramble = 1'b1;
    sink_mode = SINK_RANDOM;
    start_run("stalls");
    finish_traffic();
  endtask

  task automatic test_long_short();
    start_run("long_short");
    finish_traffic();
    $display("FIGURE long_short_stall_cycles %0d", q_stall_cycles);
  endtask

  // two 32x32 TUs and then a run of 8x8 TUs, each a quarter nonzero, offered every cycle
  task automatic test_large_small();
    start_run("large_small");
    finish_traffic();
    $display("FIGURE large_small_q_ready_drops %0d", q_stall_cycles);
    if (q_stall_cycles != 0)
      report_error($sformatf("large_small: q_ready dropped in %0d cycles of the offered stream", q_stall_cycles));
  endtask

  // X, a long TU, is coded from one buffer of a single engine while H, which
  // closes a CTU, waits committed in the other and W is written behind H.
  // The source stops inside W for QUEUE_PAUSE_CYCLES, far longer than X and H
  // take, so H's first word and its CTU's rc_ word must come before W's last
  // beat is taken. The case runs once for each engine alone.
  task automatic test_queue_pause();
    int word_after;
    int rc_after;
    int gap;
    int worst_word;
    int worst_rc;
    int shortest_gap;
    int waited;

    load_case("queue_pause");
    if (tu_total < 4 || tu_beat_count[QUEUE_X] != 256 || tu_rc_index[QUEUE_X] >= 0 || tu_rc_index[QUEUE_H] < 0
        || tu_beat_count[QUEUE_H] != 16 || tu_beat_count[QUEUE_W] != 64)
      abort_run("case queue_pause does not start with a 32x32 TU, an 8x8 TU closing its CTU and a 16x16 TU");
    $display("queue_pause: X %s", tu_text(QUEUE_X));
    $display("queue_pause: H %s", tu_text(QUEUE_H));
    $display("queue_pause: W %s, paused for %0d cycles after %0d beats", tu_text(QUEUE_W), QUEUE_PAUSE_CYCLES,
             QUEUE_PAUSE_AFTER_BEATS);
    source_stop = 0;
    release_resets();

    worst_word = -MAX_BEATS;
    worst_rc = -MAX_BEATS;
    shortest_gap = MAX_BEATS;
    for (int engine = 0; engine < 4; engine++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      restart_tu = 0;
      rc_strict_tu = 0;
      source_stop = tu_first_beat[QUEUE_W] + QUEUE_PAUSE_AFTER_BEATS;
      write_config({24'd0, 4'(1 << engine), 4'h1}, 1'b0);
      pause_take_cycle = -1;
      resume_take_cycle = -1;
      w_last_take_cycle = -1;
      x_last_word_cycle = -1;
      h_word_cycle = -1;
      h_rc_cycle = -1;
      queue_probe_on = 1'b1;
      while (reset_edges < RESET_CYCLES)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge core_clk);
      wait_ready();

      // pause inside W
      waited = 0;
      while (pause_take_cycle < 0 && waited < PROGRESS_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (pause_take_cycle < 0)
        abort_run($sformatf("queue_pause, engine %0d alone: beat %0d of W not taken", engine, QUEUE_PAUSE_AFTER_BEATS));
      while (core_cycle < pause_take_cycle + QUEUE_PAUSE_CYCLES)
        @(negedge core_clk);
      source_stop = beat_total;

      while (expect_word < word_total)
        @(negedge core_clk);
      wait_core(DRAIN_CYCLES);
      queue_probe_on = 1'b0;
      if (q_valid || source_offered != beat_total)
        report_error($sformatf("queue_pause, engine %0d alone: source stopped at beat %0d of %0d", engine,
                               source_offered, beat_total));
      if (ac_valid !== 1'b0)
        report_error($sformatf("queue_pause, engine %0d alone: ac_valid still 1 after the last expected word", engine));
      if (resume_take_cycle < 0 || w_last_take_cycle < 0 || x_last_word_cycle < 0 || h_word_cycle < 0 || h_rc_cycle < 0) begin
        report_error($sformatf("queue_pause, engine %0d alone: events missing (resume %0d, W last beat %0d, X last word %0d, H first word %0d, H rc_ %0d)",
                               engine, resume_take_cycle, w_last_take_cycle, x_last_word_cycle, h_word_cycle, h_rc_cycle));
        continue;
      end

      gap = resume_take_cycle - pause_take_cycle - 1;
      word_after = h_word_cycle - w_last_take_cycle;
      rc_after = h_rc_cycle - w_last_take_cycle;
      $display("queue_pause, engine %0d alone: no beat for %0d cycles inside W; X's last word %0d cycles before the pause ended; H's first word %0d and its rc_ word %0d cycles after W's last beat",
               engine, gap, resume_take_cycle - x_last_word_cycle, word_after, rc_after);

      // the check means nothing unless X is done while W is paused
      if (x_last_word_cycle >= resume_take_cycle)
        report_error($sformatf("queue_pause, engine %0d alone: X's last word came %0d cycles after the pause in W ended, so the pause is too short to show a wait for W",
                               engine, x_last_word_cycle - resume_take_cycle));
      if (word_after > 0)
        report_error($sformatf("queue_pause, engine %0d alone: H's first word taken %0d cycles after W's last beat, so the committed H waited for W's input",
                               engine, word_after));
      if (rc_after > 0)
        report_error($sformatf("queue_pause, engine %0d alone: rc_ word of the CTU that H closes %0d cycles after W's last beat, so it waited for W's input",
                               engine, rc_after));
      // a pause carries no beat, so H must be out before the source resumes
      if (h_word_cycle >= resume_take_cycle)
        report_error($sformatf("queue_pause, engine %0d alone: H's first word taken %0d cycles after the source resumed inside W, so H waited through the pause",
                               engine, h_word_cycle - resume_take_cycle));
      if (h_rc_cycle >= resume_take_cycle)
        report_error($sformatf("queue_pause, engine %0d alone: rc_ word of the CTU that H closes %0d cycles after the source resumed inside W, so it waited through the pause",
                               engine, h_rc_cycle - resume_take_cycle));
      worst_word = word_after > worst_word ? word_after : worst_word;
      worst_rc = rc_after > worst_rc ? rc_after : worst_rc;
      shortest_gap = gap < shortest_gap ? gap : shortest_gap;
    end

    if (shortest_gap < MAX_BEATS) begin
      $display("FIGURE queue_pause_cycles %0d", shortest_gap);
      $display("FIGURE queue_pause_h_word_after_w_cycles %0d", worst_word);
      $display("FIGURE queue_pause_h_rc_after_w_cycles %0d", worst_rc);
    end
  endtask

  // P commits into an empty queue, so the buffers swap at its last beat and L
  // is written into the other buffer. E does the same, F and G follow it into
  // the other buffer, and E's release leaves F at the front in the filling
  // buffer, so the buffers swap again at G's last beat. Neither swap may come
  // later than the other, so L may wait no longer than M for room. P's and E's
  // words must come as soon as an isolated TU's, because the later beats go
  // into the other buffer. The case runs once for each engine alone.
  task automatic test_idle_swap();
    int latency;
    int l_wait;
    int m_wait;
    int worst_latency;
    int worst_l_wait;
    int worst_m_wait;
    string where;

    load_case("idle_swap");
    if (tu_total != 6 || !lone_dc_tu(SWAP_P) || !lone_dc_tu(SWAP_E) || tu_beat_count[SWAP_F] != 4
        || tu_beat_count[SWAP_G] != 64 || tu_beat_count[SWAP_L] != 256 || tu_beat_count[SWAP_M] != 256)
      abort_run("case idle_swap does not hold P, L, E, F, G and M as the bench expects");
    $display("idle_swap: P %s, L %s", tu_text(SWAP_P), tu_text(SWAP_L));
    $display("idle_swap: E %s, F %s, G %s, M %s", tu_text(SWAP_E), tu_text(SWAP_F), tu_text(SWAP_G),
             tu_text(SWAP_M));
    source_stop = 0;
    release_resets();

    worst_latency = -1;
    worst_l_wait = -1;
    worst_m_wait = -1;
    for (int engine = 0; engine < 4; engine++) begin
      where = $sformatf("idle_swap, engine %0d alone", engine);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      restart_tu = 0;
      rc_strict_tu = 0;
      source_stop = 0;
      write_config({24'd0, 4'(1 << engine), 4'h1}, 1'b0);
      e_word_cycle = -1;
      swap_probe_on = 1'b1;
      while (reset_edges < RESET_CYCLES)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge core_clk);
      wait_ready();

      time_lone_tu(SWAP_P, tu_first_beat[SWAP_E], where, latency);
      worst_latency = latency > worst_latency ? latency : worst_latency;
      time_lone_tu(SWAP_E, beat_total, where, latency);
      worst_latency = latency > worst_latency ? latency : worst_latency;
      while (expect_word < word_total)
        @(negedge core_clk);
      wait_core(DRAIN_CYCLES);
      swap_probe_on = 1'b0;
      if (q_valid || source_offered != beat_total)
        report_error($sformatf("%s: source stopped at beat %0d of %0d", where, source_offered, beat_total));
      if (ac_valid !== 1'b0)
        report_error($sformatf("%s: ac_valid still 1 after the last expected word", where));

      // M's wait is a reference only if E was released before G's last beat
      if (e_word_cycle < 0 || e_word_cycle >= tu_last_take[SWAP_G]) begin
        report_error($sformatf("%s: E's word taken at cycle %0d, not before G's last beat at %0d, so F did not lead the queue when G was committed",
                               where, e_word_cycle, tu_last_take[SWAP_G]));
        continue;
      end

      l_wait = tu_last_take[SWAP_L] - tu_last_take[SWAP_P] - tu_beat_count[SWAP_L];
      m_wait = tu_last_take[SWAP_M] - tu_last_take[SWAP_G] - tu_beat_count[SWAP_M];
      $display("%s: q_ready low for %0d cycles while L followed P, and for %0d while M followed G", where,
               l_wait, m_wait);
      if (l_wait > m_wait)
        report_error($sformatf("%s: q_ready low for %0d cycles while L followed P, more than the %0d while M followed G, so the buffers did not swap at P's last beat",
                               where, l_wait, m_wait));
      worst_l_wait = l_wait > worst_l_wait ? l_wait : worst_l_wait;
      worst_m_wait = m_wait > worst_m_wait ? m_wait : worst_m_wait;
    end

    if (worst_latency >= 0)
      $display("FIGURE idle_swap_latency_cycles %0d", worst_latency);
    $display("FIGURE idle_swap_l_wait_cycles %0d", worst_l_wait);
    $display("FIGURE idle_swap_m_wait_cycles %0d", worst_m_wait);
  endtask

  // core cycles from the end of a core reset to the first beat taken
  task automatic report_first_take(input string figure);
    int cycles;
    cycles = 0;
    while (awaiting_first_take && cycles < READY_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (awaiting_first_take) begin
      report_error($sformatf("no beat taken %0d core cycles after q_ready rose", cycles));
      return;
    end
    $display("FIGURE %s %0d", figure, first_take_delay);
    if (first_take_delay < FIRST_BEAT_FLOOR)
      report_error($sformatf("first beat taken %0d core cycles after the core reset, before the configuration can have crossed (%0d)",
                             first_take_delay, FIRST_BEAT_FLOOR));
  endtask

  task automatic wait_ctus_closed(input int count, input string what);
    while (ctus_closed < count && expect_word < word_total)
      @(negedge core_clk);
    if (ctus_closed < count)
      report_error($sformatf("%s: %0d of %0d CTUs closed before the stream ended", what, ctus_closed, count));
  endtask

  // One-cycle core resets at four successive core cycles after a rising hclk
  // edge, with RC_EN 0 in the core before each. The core must get RC_EN 0
  // again before it takes a beat, and both crossings must work afterwards.
  // Each phase is pulsed twice, the second time after one more CONFIG write,
  // so that the two pulses meet the configuration crossing's toggle in
  // opposite states; a pulse that the control port misses shows only in one.
  task automatic core_reset_pulses(input int restart);
    logic [31:0] status;
    realtime pulse_start;
    logic between;
    string place;
    int phase;
    int between_count;
    int polls;
    int rc_before;
    int first_number;
    int number;

    between_count = 0;
    for (int pulse = 0; pulse < 8; pulse++) begin
      phase = pulse / 2;
      if (config_rc_en)
        write_config(32'h0000_00f0, 1'b1);
      if (pulse % 2 == 1)
        write_config(32'h0000_0070, 1'b1);

      // the first core cycle after a rising hclk edge lies wholly before the next one
      @(posedge hclk);
      @(negedge core_clk);
      wait_core(phase);
      pulse_start = $realtime;
      core_rst_n = 1'b0;
      restart_tu = restart;
      rc_strict_tu = restart;
      snapshot_last = 0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      between = hclk_rise_ns < pulse_start;
      place = "across a rising hclk edge";
      if (between) begin
        between_count++;
        place = "between two rising hclk edges";
      end
      $display("core reset pulse %0d at %0.3f ns, %0d core cycles after a rising hclk edge, %s, restart at TU %0d",
               pulse, pulse_start, phase, place, restart);
      wait_ready();

      // configuration sent again
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while ((status[CONFIG_BUSY_BIT] !== 1'b0 || status[CORE_RESET_BIT] !== 1'b0) && polls < POLL_LIMIT);
      if (status[CONFIG_BUSY_BIT] !== 1'b0 || status[CORE_RESET_BIT] !== 1'b0)
        report_error($sformatf("STATUS %08h after %0d reads following core reset pulse %0d", status, polls, pulse));
      wait_ctus_closed(2, $sformatf("core reset pulse %0d", pulse));

      // rc_ words and snapshots resume
      write_config(CONFIG_RESET, 1'b1);
      rc_before = rc_checked;
      while (rc_checked == rc_before && expect_word < word_total)
        @(negedge core_clk);
      if (rc_checked == rc_before)
        report_error($sformatf("no rc_ word after RC_EN was set again following core reset pulse %0d", pulse));
      first_number = 0;
      while (first_number == 0 && expect_word < word_total)
        check_snapshot(first_number);
      number = first_number;
      while (number <= first_number && expect_word < word_total)
        check_snapshot(number);
      if (first_number == 0 || number <= first_number)
        report_error($sformatf("CTU_NUMBER read %0d then %0d after core reset pulse %0d, expected it to advance",
                               first_number, number, pulse));
      $display("core reset pulse %0d: CONFIG_BUSY clear in read %0d, CTU_NUMBER %0d then %0d", pulse, polls,
               first_number, number);
    end
    if (between_count == 0)
      report_error("core_reset: no reset pulse fell wholly between two rising hclk edges");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int restart;
    int held;
    int ready_cycles;
    int polls;

    start_run("reset");
    read_status(status);
    if (status[CORE_RESET_BIT] !== 1'b0)
      report_error($sformatf("STATUS.CORE_RESET set while the core runs (STATUS %08h)", status));

    // RC_EN off before the reset
    wait_tus_started(tu_total / 5);
    write_config(32'h0000_00f0, 1'b1);
    wait_tus_started(tu_total * 2 / 5);

    // stall the coder until the engines back up
    @(negedge core_clk);
    sink_mode = SINK_HELD;
    held = 0;
    while (held < 400 && !(q_valid && q_ready === 1'b0 && held >= 150)) begin
      @(negedge core_clk);
      held++;
    end
    if (!q_valid)
      abort_run("core_reset: the source ran dry before the reset; the case is too short");

    // The source restarts at a TU that closes a CTU by itself, so that a CTU
    // closes as early as the core allows. Its counts then differ from the
    // case file, which does no harm while RC_EN is 0.
    restart = first_closing_tu(tu_total * 2 / 5);
    if (restart >= tu_total - 8)
      abort_run("core_reset: no CTU-closing TU left to restart at");
    $display("core reset after %0d words with TU %0d offered, restart at TU %0d", expect_word, tu_taken_next, restart);

    // ac_ready rises with the reset so that its first edge sees a word offered
    sink_mode = SINK_OPEN;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    restart_tu = restart;
    rc_strict_tu = restart;
    rc_mode = RC_OFF;
    wait_core(16);
    read_status(status);
    if (status[CORE_RESET_BIT] !== 1'b1)
      report_error($sformatf("STATUS.CORE_RESET clear during the core reset (STATUS %08h)", status));
    while (reset_edges < 40)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    wait_ready();
    report_first_take("long_core_reset_first_beat_cycles");

    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[CORE_RESET_BIT] !== 1'b0 && polls < POLL_LIMIT);
    if (status[CORE_RESET_BIT] !== 1'b0)
      report_error("STATUS.CORE_RESET still set after the core reset");

    // no rc_ word for the CTUs closed after it
    wait_ctus_closed(3, "core_reset after the long reset");

    // a reset of three cycles with the source offering throughout
    $display("short core reset after %0d words, restart at TU %0d", expect_word, restart);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    restart_tu = restart;
    rc_strict_tu = restart;
    wait_core(3);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    wait_ready();
    report_first_take("short_core_reset_first_beat_cycles");
    wait_ctus_closed(3, "core_reset after the short reset");

    // A core reset that ends inside a fabric reset. The control port sends
    // nothing until its own reset ends, so q_ready stays 0 until then, and
    // the core can only use CONFIG's reset value.
    restart = first_ctu_start(restart);
    $display("core reset ending inside a fabric reset, restart at TU %0d", restart);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    restart_tu = restart;
    rc_strict_tu = restart;
    wait_core(RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b0;
    rc_mode = RC_ON;
    repeat (4) @(negedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ready_cycles = 0;
    for (int cycle = 0; cycle < FABRIC_HOLD_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (q_ready !== 1'b0)
        ready_cycles++;
    end
    if (ready_cycles > 0)
      report_error($sformatf("q_ready 1 in %0d of the %0d core cycles after a core reset that ended inside a fabric reset",
                             ready_cycles, FABRIC_HOLD_CYCLES));
    @(negedge hclk);
    hresetn = 1'b1;
    config_rc_en = 1'b1;
    wait_ready();
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the fabric reset");
    wait_ctus_closed(3, "core_reset after the fabric reset");

    // one-cycle pulses, restarting at a CTU start for the snapshot checks
    core_reset_pulses(restart);

    // a reset pulse of one cycle while words flow, with RC_EN 1
    restart = first_ctu_start(tu_total * 3 / 4);
    if (restart >= tu_total - 1)
      abort_run("core_reset: no CTU boundary left for the reset pulse");
    $display("core reset pulse after %0d words, restart at TU %0d", expect_word, restart);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    restart_tu = restart;
    rc_strict_tu = restart;
    rc_mode = RC_ON;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    wait_ready();
    finish_traffic();

    // the snapshot counts CTUs from the core reset on
    snapshot_last = 0;
    expect_final_snapshot();
  endtask

  // fabric reset timed just after a CTU closes, while its snapshot crosses;
  // returns on the hclk edge where the reset may end
  task automatic fabric_reset_after_ctu(input int delay, input logic try_write);
    int seen;
    seen = rc_checked;
    while (rc_checked == seen && expect_word < word_total)
      @(negedge hclk);
    if (expect_word >= word_total)
      abort_run("fabric_reset: traffic ended before the reset");
    repeat (delay) @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    if (try_write) begin
      queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_0031, SIZE_WORD);
      run_transfers();
    end
    repeat (4) @(negedge hclk);
  endtask

  // the first snapshot after a fabric reset names a CTU closed after it
  task automatic expect_later_snapshot(input int floor);
    logic [31:0] status;
    int number;
    snapshot_last = 0;
    number = 0;
    while (number == 0 && expect_word < word_total)
      check_snapshot(number);
    $display("fabric reset ended with %0d CTUs closed; the next snapshot names CTU %0d", floor, number);
    if (number == 0)
      report_error("fabric_reset: traffic ended with no snapshot after the reset");
    else if (number <= floor)
      report_error($sformatf("CTU_NUMBER %0d after the fabric reset, but %0d CTUs had closed before it ended", number, floor));
    read_status(status);
    if (status[CTU_SEEN_BIT] !== 1'b1)
      report_error($sformatf("STATUS.CTU_SEEN clear after a snapshot arrived (STATUS %08h)", status));
  endtask

  // core reset that rewinds the source to the CTU starting at TU first,
  // which alone is offered again
  task automatic start_replay(input int first);
    int last;
    last = first;
    while (tu_rc_index[last] < 0)
      last++;
    source_stop = tu_first_beat[last] + tu_beat_count[last];
    @(negedge core_clk);
    core_rst_n = 1'b0;
    restart_tu = first;
    rc_strict_tu = first;
    snapshot_last = 0;
  endtask

  // the configuration arrives and the CTU's snapshot follows
  task automatic finish_replay();
    wait_ready();
    while (ctus_closed < 1)
      @(negedge core_clk);
    expect_final_snapshot();
  endtask

  // A reset of one side while the other side is still leaving its own reset,
  // at several core cycles after that reset ends: neither the configuration
  // nor the snapshot may be lost.
  task automatic overlapping_resets();
    int first;
    logic [31:0] value;

    first = smallest_ctu_start();
    $display("reset overlap: CTU from TU %0d replayed after each reset", first);

    // fabric reset just after a core reset, which ends at three phases
    // against hclk; the fabric reset follows it by zero or one core cycle
    rc_mode = RC_ON;
    for (int lag = 0; lag < 3; lag++)
      for (int delay = 0; delay < 2; delay++) begin
        start_replay(first);
        wait_core(OVERLAP_RESET_CYCLES);
        @(negedge hclk);
        @(negedge core_clk);
        wait_core(lag);
        core_rst_n = 1'b1;
        wait_core(delay);
        hresetn = 1'b0;
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        config_rc_en = 1'b1;
        finish_replay();
      end

    // core reset just after a fabric reset, with a CONFIG write during the
    // core reset that the replayed CTU must already use
    for (int delay = 0; delay < 3; delay++) begin
      value = delay == 1 ? 32'h0000_00f1 : 32'h0000_0030 + (delay << 6);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (3) @(negedge hclk);
      hresetn = 1'b1;
      config_rc_en = 1'b1;
      wait_core(delay);
      start_replay(first);
      write_config(value, 1'b0);
      rc_mode = value[0] ? RC_ON : RC_OFF;
      while (reset_edges < OVERLAP_RESET_CYCLES)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      finish_replay();
    end
  endtask

  // A fabric reset alone, held for the given hclk cycles, while the core
  // runs with RC_EN 0. CONFIG's reset value must reach the core, and every
  // CTU taken wholly after STATUS.CONFIG_BUSY reads 0 gives its rc_ word.
  task automatic fabric_reset_config(input int hold);
    logic [31:0] status;
    int first;
    int stop;
    int polls;
    int strict;
    int rc_before;

    // replay part of the case with RC_EN 0 in the core
    first = first_ctu_start(tu_total * 2 / 5);
    stop = first_ctu_start(tu_total * 3 / 4);
    write_config(32'h0000_00f0, 1'b1);
    @(negedge core_clk);
    source_stop = tu_first_beat[stop];
    core_rst_n = 1'b0;
    restart_tu = first;
    rc_strict_tu = first;
    snapshot_last = 0;
    wait_core(RESET_CYCLES);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    wait_ready();
    while (ctus_closed < 1 && expect_word < tu_first_word[stop])
      @(negedge core_clk);
    if (ctus_closed < 1)
      abort_run("fabric_reset: no CTU closed with RC_EN 0 before the fabric reset");

    // fabric reset alone
    @(negedge hclk);
    hresetn = 1'b0;
    rc_mode = RC_EITHER;
    repeat (hold) @(negedge hclk);
    hresetn = 1'b1;
    config_rc_en = 1'b1;
    queue_transfer(1'b0, ADDR_CONFIG, '0, SIZE_WORD);
    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
    run_transfers();
    if (transfer_rdata[0] !== CONFIG_RESET)
      report_error($sformatf("CONFIG %08h after a fabric reset of %0d hclk cycles, expected its reset value",
                             transfer_rdata[0], hold));
    status = transfer_rdata[1];
    polls = 1;
    while (status[CONFIG_BUSY_BIT] !== 1'b0 && polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
    end
    if (status[CONFIG_BUSY_BIT] !== 1'b0)
      report_error($sformatf("STATUS.CONFIG_BUSY still set %0d reads after a fabric reset of %0d hclk cycles",
                             polls, hold));

    // strict from the first CTU that starts after the read
    strict = first_ctu_start(tu_taken_next);
    rc_strict_tu = strict;
    rc_mode = RC_ON;
    if (strict >= stop)
      report_error($sformatf("fabric_reset: no CTU left after CONFIG_BUSY cleared (TU %0d, stop at TU %0d)", strict, stop));
    rc_before = rc_checked;
    while (expect_word < tu_first_word[stop])
      @(negedge core_clk);
    wait_core(DRAIN_CYCLES);
    $display("fabric reset of %0d hclk cycles with RC_EN 0 in the core: CONFIG_BUSY clear in read %0d, %0d rc_ words required from TU %0d, %0d checked",
             hold, polls, tu_next_rc[stop] - tu_next_rc[strict], strict, rc_checked - rc_before);
  endtask

  task automatic test_fabric_reset();
    int floor;
    int number;

    start_run("reset");
    write_config(32'h0000_0051, 1'b1);
    repeat (4)
      check_snapshot(number);

    // a write while the reset is asserted is not taken, and the registers
    // read their reset values from the first cycle after it
    fabric_reset_after_ctu(0, 1'b1);
    floor = ctus_closed;
    hresetn = 1'b1;
    queue_transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD);
    queue_transfer(1'b0, ADDR_CTU_NUMBER, '0, SIZE_WORD);
    queue_transfer(1'b0, ADDR_CTU_BINS, '0, SIZE_WORD);
    queue_transfer(1'b0, ADDR_ID, '0, SIZE_WORD);
    queue_transfer(1'b0, ADDR_CONFIG, '0, SIZE_WORD);
    run_transfers();
    config_rc_en = 1'b1;
    if (transfer_rdata[0] !== '0 && transfer_rdata[0] !== 32'h0000_0002)
      report_error($sformatf("STATUS %08h in the first cycle after the fabric reset", transfer_rdata[0]));
    if (transfer_rdata[1] !== '0 || transfer_rdata[2] !== '0)
      report_error($sformatf("CTU_NUMBER %08h CTU_BINS %08h right after the fabric reset", transfer_rdata[1], transfer_rdata[2]));
    if (transfer_rdata[3] !== ID_VALUE)
      report_error($sformatf("ID %08h after the fabric reset", transfer_rdata[3]));
    if (transfer_rdata[4] !== CONFIG_RESET)
      report_error($sformatf("CONFIG %08h after the fabric reset, expected its reset value", transfer_rdata[4]));
    expect_later_snapshot(floor);

    // a write in the first cycle after the reset is taken; the later resets
    // fall at other points of the snapshot crossing
    for (int delay = 1; delay < 4; delay++) begin
      fabric_reset_after_ctu(delay, 1'b0);
      floor = ctus_closed;
      hresetn = 1'b1;
      queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_0011 + (delay << 5), SIZE_WORD);
      run_transfers();
      expect_register(ADDR_CONFIG, 32'h0000_0011 + (delay << 5), "write in the first cycle after the fabric reset");
      expect_later_snapshot(floor);
    end

    finish_traffic();
    expect_final_snapshot();
    fabric_reset_config(8);
    fabric_reset_config(1);
    overlapping_resets();
  endtask

  task automatic test_empty_ctu();
    int closing;
    start_run("empty_ctu");
    finish_traffic();
    closing = 0;
    for (int tu = 0; tu < tu_total; tu++)
      if (tu_rc_index[tu] >= 0 && beat_memory[tu_first_beat[tu]][64])
        closing++;
    $display("empty_ctu: %0d of %0d CTUs closed by empty TUs", closing, rc_total);
    if (rc_checked != rc_total)
      report_error($sformatf("empty_ctu: %0d rc_ words checked, expected %0d", rc_checked, rc_total));
  endtask

  // register map, then traffic through changing configurations
  task automatic test_regs();
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    int number;
    logic [31:0] phases [4];
    int boundary;

    load_case("regs");
    wait_core(RESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b1;

    // core still in reset
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[CORE_RESET_BIT] !== 1'b1 && polls < POLL_LIMIT);
    if (status[CORE_RESET_BIT] !== 1'b1 || status[CTU_SEEN_BIT] !== 1'b0)
      report_error($sformatf("STATUS %08h with the core in reset after the fabric reset", status));
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG reset value");
    expect_register(ADDR_CTU_NUMBER, 32'h0, "CTU_NUMBER reset value");
    expect_register(ADDR_CTU_BINS, 32'h0, "CTU_BINS reset value");

    // sizes, read-only and unmapped addresses
    @(negedge hclk);
    queue_transfer(1'b0, ADDR_ID, '0, SIZE_BYTE);
    queue_transfer(1'b0, ADDR_ID, '0, SIZE_HALF);
    queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_0030, SIZE_BYTE);
    queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_0030, SIZE_HALF);
    queue_transfer(1'b1, ADDR_ID, 32'h0000_0000, SIZE_WORD);
    queue_transfer(1'b1, 12'h014, 32'h0000_0030, SIZE_WORD);
    queue_transfer(1'b1, 12'h804, 32'h0000_0030, SIZE_WORD);
    queue_transfer(1'b1, 12'h404, 32'h0000_0030, SIZE_WORD);
    run_transfers();
    if (transfer_rdata[0] !== ID_VALUE || transfer_rdata[1] !== ID_VALUE)
      report_error($sformatf("byte and halfword reads of ID give %08h and %08h", transfer_rdata[0], transfer_rdata[1]));
    expect_register(ADDR_CONFIG, CONFIG_RESET, "CONFIG after writes of other sizes and to other addresses");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    @(negedge hclk);
    queue_transfer(1'b0, 12'h014, '0, SIZE_WORD);
    queue_transfer(1'b0, 12'h018, '0, SIZE_WORD);
    queue_transfer(1'b0, 12'h0fc, '0, SIZE_WORD);
    queue_transfer(1'b0, 12'h404, '0, SIZE_WORD);
    queue_transfer(1'b0, 12'h800, '0, SIZE_WORD);
    queue_transfer(1'b0, 12'hffc, '0, SIZE_WORD);
    run_transfers();
    for (int i = 0; i < 6; i++)
      if (transfer_rdata[i] !== '0)
        report_error($sformatf("unmapped read %0d gives %08h", i, transfer_rdata[i]));

    // a write and the read of the same register back to back
    @(negedge hclk);
    queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_0000, SIZE_WORD);
    queue_transfer(1'b0, ADDR_CONFIG, '0, SIZE_WORD);
    queue_transfer(1'b1, ADDR_CONFIG, 32'h0000_00a1, SIZE_WORD);
    queue_transfer(1'b0, ADDR_CONFIG, '0, SIZE_WORD);
    run_transfers();
    if (transfer_rdata[1] !== 32'h0 || transfer_rdata[3] !== 32'h0000_00a1)
      report_error($sformatf("CONFIG read right after its write gives %08h and %08h, expected 00000000 and 000000a1",
                             transfer_rdata[1], transfer_rdata[3]));

    // written during the core reset, in force from the first beat
    write_config(32'h0000_0030, 1'b0);
    rc_mode = RC_OFF;
    rc_strict_tu = 0;
    @(negedge core_clk);
    source_enable = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    wait_ready();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[CORE_RESET_BIT] !== 1'b0 || status[CONFIG_BUSY_BIT] !== 1'b0) && polls < POLL_LIMIT);
    if (status[CORE_RESET_BIT] !== 1'b0 || status[CONFIG_BUSY_BIT] !== 1'b0)
      report_error($sformatf("STATUS %08h after the core left reset", status));

    // ENGINE_MASK 0x3, 0x1, 0x0 (as 0x1), then all four; each quarter of
    // the case drains before the next value is written
    phases[0] = 32'h0000_0030;
    phases[1] = 32'h0000_0011;
    phases[2] = 32'h0000_0001;
    phases[3] = 32'h0000_00f1;
    for (int phase = 0; phase < 4; phase++) begin
      boundary = phase == 3 ? tu_total : tu_total * (phase + 1) / 4;
      if (phase > 0)
        write_config(phases[phase], 1'b1);
      source_stop = boundary < tu_total ? tu_first_beat[boundary] : beat_total;
      while (expect_word < (boundary < tu_total ? tu_first_word[boundary] : word_total)) begin
        check_snapshot(number, phase[0] ? SIZE_BYTE : SIZE_WORD);
        repeat (5) @(negedge hclk);
      end
      $display("regs: CONFIG %08h carried TUs up to %0d, %0d rc_ words checked so far", phases[phase], boundary, rc_checked);
      expect_final_snapshot();
    end
    finish_traffic();
    read_status(status);
    if (status[CTU_SEEN_BIT] !== 1'b1)
      report_error($sformatf("STATUS.CTU_SEEN clear at the end (STATUS %08h)", status));
  endtask

  initial begin : test_sequence
    if (!$value$plusargs("test=%s", test_name))
      abort_run("no +test given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $display("test %s, seed %0d, core_clk %0.3f ns, hclk %0.3f ns", test_name, seed, core_period_ns, 2.0 * FABRIC_HALF_NS);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "sizes": test_sizes();
      "budget": test_stream("budget");
      "directed": test_directed();
      "long_short": test_long_short();
      "large_small": test_large_small();
      "queue_pause": test_queue_pause();
      "idle_swap": test_idle_swap();
      "queues": begin
        test_large_small();
        test_queue_pause();
        test_idle_swap();
      end
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "empty_ctu": test_empty_ctu();
      "regs": test_regs();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
