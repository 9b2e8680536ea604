`timescale 1ns/1ps

module xreset_tb;

  // +period_ns sets core_clk for a speed grade
  real core_half_ns = 0.625;

  // hclk a little off twice the core period, so that the two clocks drift against each other
  localparam real FABRIC_HALF_NS = 1.263;
  localparam real FABRIC_PHASE_NS = 0.29;

  localparam int START_RESET_CYCLES = 8;
  localparam int CORE_PULSE_CYCLES = 8;
  localparam int FABRIC_PULSE_CYCLES = 4;
  localparam int WORDS_BEFORE_PULSE = 20;
  localparam int WAIT_LIMIT = 4000;
  localparam int PRINT_LIMIT = 8;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_RC = 1024;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CTU_NUMBER = 12'h00c;
  localparam logic [11:0] ADDR_CTU_BINS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5242_0100;

  // +idle: the revised design, with STATUS.IDLE and its own ID
  localparam logic [31:0] IDLE_ID_VALUE = 32'h5242_0101;
  localparam int IDLE_BIT = 3;

  typedef enum int {
    KNOWN_IN_START_RESET,
    CORE_CONTROLS,
    FABRIC_CONTROLS,
    CLOSED_IN_RESET,
    AC_DATA_KNOWN,
    RC_DATA_KNOWN,
    READ_DATA_KNOWN,
    ID_READ,
    READY_AFTER_RESET,
    CLEAN_STREAM,
    CORE_RESET_STREAM,
    FABRIC_RESET_STREAM,
    STATUS_AFTER_RESET,
    IDLE_AFTER_FABRIC_RESET,
    IDLE_IN_CORE_RESET,
    CHECK_COUNT
  } check_t;

  // ports, with every input at its idle value
  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         q_valid = 1'b0;
  wire          q_ready;
  logic [63:0]  q_data = '0;
  logic         q_first = 1'b0;
  logic [2:0]   q_tu_log2w = '0;
  logic [2:0]   q_tu_log2h = '0;
  logic [2:0]   q_tu_log2zw = '0;
  logic [2:0]   q_tu_log2zh = '0;
  logic         q_tu_chroma = 1'b0;
  logic         q_tu_dq = 1'b0;
  logic [4:0]   q_tu_last_x = '0;
  logic [4:0]   q_tu_last_y = '0;
  logic         q_tu_ctu_end = 1'b0;
  logic         q_tu_empty = 1'b0;

  wire          ac_valid;
  logic         ac_ready = 1'b1;
  wire  [255:0] ac_data;
  wire          ac_tu_last;
  wire          rc_valid;
  wire  [31:0]  rc_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  real core_period_ns;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      core_half_ns = 0.5 * core_period_ns;
    forever #(core_half_ns * 1ns) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE_NS * 1ns);
    forever #(FABRIC_HALF_NS * 1ns) hclk = ~hclk;
  end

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

  // check bookkeeping
  string check_name [CHECK_COUNT];
  bit    applies [CHECK_COUNT];
  int    samples [CHECK_COUNT];
  int    faults [CHECK_COUNT];
  int    printed = 0;

  bit          idle_design = 1'b0;
  logic [31:0] id_value = ID_VALUE;

  initial begin
    idle_design = $test$plusargs("idle");
    if (idle_design) begin
      id_value = IDLE_ID_VALUE;
    end
    for (int check = 0; check < CHECK_COUNT; check++) begin
      applies[check] = 1'b1;
    end
    applies[IDLE_AFTER_FABRIC_RESET] = idle_design;
    applies[IDLE_IN_CORE_RESET] = idle_design;
    check_name[KNOWN_IN_START_RESET] = "controls known before the start reset ends";
    check_name[CORE_CONTROLS]       = "q_ready, ac_valid, ac_tu_last, rc_valid known";
    check_name[FABRIC_CONTROLS]     = "ahb_hreadyout, ahb_hresp known";
    check_name[CLOSED_IN_RESET]     = "q_ready, ac_valid, rc_valid low in core reset";
    check_name[AC_DATA_KNOWN]       = "ac_data known while ac_valid";
    check_name[RC_DATA_KNOWN]       = "rc_data known while rc_valid";
    check_name[READ_DATA_KNOWN]     = "ahb_hrdata known in every read";
    check_name[ID_READ]             = $sformatf("ID reads 0x%08h", id_value);
    check_name[READY_AFTER_RESET]   = "q_ready rises after each core reset";
    check_name[CLEAN_STREAM]        = "case stream after the start reset";
    check_name[CORE_RESET_STREAM]   = "case stream around a core reset";
    check_name[FABRIC_RESET_STREAM] = "case stream across a fabric reset";
    check_name[STATUS_AFTER_RESET]  = "STATUS known after each reset";
    check_name[IDLE_AFTER_FABRIC_RESET] = "IDLE 0 in the first access after the fabric reset";
    check_name[IDLE_IN_CORE_RESET]  = "IDLE 1 once the core reset has been held";
  end

  function automatic void record(check_t check, bit good, string text);
    samples[check]++;
    if (!good) begin
      faults[check]++;
      if (printed < PRINT_LIMIT) begin
        $display("FAULT at %0.3f ns: %s: %s", $realtime, check_name[check], text);
      end
      printed++;
    end
  endfunction

  // case data
  string       case_base;
  logic [95:0] beat_memory [MAX_BEATS];
  logic [259:0] word_memory [MAX_WORDS];
  logic [31:0] rc_memory [MAX_RC];
  int          beat_total;
  int          word_total;
  int          rc_total;

  task automatic load_case();
    int file;
    int tu_total;
    int nonzero;
    int levels;
    if (!$value$plusargs("case=%s", case_base)) begin
      $fatal(1, "no +case=PATH given");
    end
    file = $fopen({case_base, ".len"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.len", case_base);
    end
    if ($fscanf(file, "%d %d %d %d %d %d", beat_total, word_total, rc_total, tu_total, nonzero, levels) != 6) begin
      $fatal(1, "cannot read %s.len", case_base);
    end
    $fclose(file);
    if (beat_total > MAX_BEATS || word_total > MAX_WORDS || rc_total > MAX_RC) begin
      $fatal(1, "case %s is larger than the bench's storage", case_base);
    end
    $readmemh({case_base, ".in.hex"}, beat_memory, 0, beat_total - 1);
    $readmemh({case_base, ".ac.hex"}, word_memory, 0, word_total - 1);
    if (rc_total > 0) begin
      $readmemh({case_base, ".rc.hex"}, rc_memory, 0, rc_total - 1);
    end
    $display("case %s: %0d beats, %0d words, %0d rc_ words, %0d TUs", case_base, beat_total, word_total, rc_total,
             tu_total);
  endtask

  // Data-path flops load through clock gates held open in reset, so from an
  // unknown start some outputs settle a few edges into the start reset. The
  // bench measures that edge, and checks every cycle from the release on.
  bit  checks_on = 1'b0;
  int  core_edges = 0;
  int  fabric_edges = 0;
  int  core_unknown_edge = 0;
  int  fabric_unknown_edge = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (!checks_on && $isunknown({q_ready, ac_valid, ac_tu_last, rc_valid})) begin
      core_unknown_edge <= core_edges + 1;
    end
  end

  always @(posedge hclk) begin
    fabric_edges <= fabric_edges + 1;
    if (!checks_on && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fabric_unknown_edge <= fabric_edges + 1;
    end
  end

  // known outputs in every cycle
  always @(posedge core_clk) begin
    if (checks_on) begin
      record(CORE_CONTROLS, !$isunknown({q_ready, ac_valid, ac_tu_last, rc_valid}),
             $sformatf("q_ready %b ac_valid %b ac_tu_last %b rc_valid %b", q_ready, ac_valid, ac_tu_last, rc_valid));
    end
    if (core_rst_n === 1'b0) begin
      record(CLOSED_IN_RESET, q_ready === 1'b0 && ac_valid === 1'b0 && rc_valid === 1'b0,
             $sformatf("q_ready %b ac_valid %b rc_valid %b", q_ready, ac_valid, rc_valid));
    end
    if (ac_valid !== 1'b0) begin
      record(AC_DATA_KNOWN, !$isunknown(ac_data), $sformatf("ac_valid %b ac_data %h", ac_valid, ac_data));
    end
    if (rc_valid !== 1'b0) begin
      record(RC_DATA_KNOWN, !$isunknown(rc_data), $sformatf("rc_valid %b rc_data %h", rc_valid, rc_data));
    end
  end

  always @(posedge hclk) begin
    if (checks_on) begin
      record(FABRIC_CONTROLS, !$isunknown({ahb_hreadyout, ahb_hresp}),
             $sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // words on ac_ and rc_, against the case
  check_t stream_check = CLEAN_STREAM;
  int     expect_word = 0;
  int     expect_rc = 0;

  always @(posedge core_clk) begin
    logic [259:0] expected;
    if (core_rst_n === 1'b0) begin
      // the next word after a core reset is the first word of the first TU taken after it
      expect_word <= 0;
      expect_rc <= 0;
    end else begin
      if (ac_valid === 1'b1 && ac_ready === 1'b1) begin
        expected = expect_word < word_total ? word_memory[expect_word] : 'x;
        record(stream_check, expect_word < word_total && ac_data === expected[255:0] && ac_tu_last === expected[256],
               $sformatf("word %0d: ac_tu_last %b ac_data %h", expect_word, ac_tu_last, ac_data));
        expect_word <= expect_word + 1;
      end
      if (rc_valid === 1'b1) begin
        record(stream_check, expect_rc < rc_total && rc_data === rc_memory[expect_rc],
               $sformatf("rc_ word %0d: %h", expect_rc, rc_data));
        expect_rc <= expect_rc + 1;
      end
    end
  end

  // q_ source
  bit feed_stop = 1'b0;

  task automatic feed_case();
    logic [95:0] beat;
    int          waited;
    for (int index = 0; index < beat_total && !feed_stop; index++) begin
      beat = beat_memory[index];
      q_valid <= 1'b1;
      q_data <= beat[63:0];
      {q_first, q_tu_log2w, q_tu_log2h, q_tu_log2zw, q_tu_log2zh, q_tu_chroma, q_tu_dq,
       q_tu_last_x, q_tu_last_y, q_tu_ctu_end, q_tu_empty} <= beat[90:64];
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!(q_ready === 1'b1 && core_rst_n === 1'b1) && !feed_stop && waited < WAIT_LIMIT);
      if (waited >= WAIT_LIMIT) begin
        $error("beat %0d not taken in %0d cycles", index, WAIT_LIMIT);
        break;
      end
    end
    q_valid <= 1'b0;
    q_data <= '0;
    {q_first, q_tu_log2w, q_tu_log2h, q_tu_log2zw, q_tu_log2zh, q_tu_chroma, q_tu_dq,
     q_tu_last_x, q_tu_last_y, q_tu_ctu_end, q_tu_empty} <= '0;
  endtask

  task automatic wait_words(int words);
    int waited = 0;
    while (expect_word < words && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // the whole case back, counted once as a sample of its stream check
  task automatic expect_stream(check_t check);
    wait_words(word_total);
    repeat (8) @(posedge core_clk);
    record(check, expect_word == word_total && expect_rc == rc_total,
           $sformatf("%0d of %0d words, %0d of %0d rc_ words", expect_word, word_total, expect_rc, rc_total));
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (q_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    record(READY_AFTER_RESET, q_ready === 1'b1, $sformatf("q_ready %b after %0d cycles", q_ready, waited));
  endtask

  // AHB-Lite read: address phase, then the data phase sampled at its end
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    data = ahb_hrdata;
    record(READ_DATA_KNOWN, !$isunknown(data), $sformatf("read of %03h gives %h", address, data));
    if (address == ADDR_ID) begin
      record(ID_READ, data === id_value, $sformatf("ID reads %h", data));
    end
  endtask

  task automatic read_all();
    logic [31:0] data;
    ahb_read(ADDR_ID, data);
    ahb_read(ADDR_CONFIG, data);
    ahb_read(ADDR_STATUS, data);
    ahb_read(ADDR_CTU_NUMBER, data);
    ahb_read(ADDR_CTU_BINS, data);
  endtask

  task automatic read_status(string when, output logic [31:0] data);
    ahb_read(ADDR_STATUS, data);
    record(STATUS_AFTER_RESET, !$isunknown(data), $sformatf("STATUS reads %h %s", data, when));
  endtask

  // IDLE reads 1 once one core and three hclk cycles have passed since the
  // first edge of the core reset
  task automatic core_reset_pulse();
    logic [31:0] data;
    realtime     reset_ns;
    feed_stop = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    reset_ns = $realtime + 2.0 * core_half_ns;
    ahb_read(ADDR_STATUS, data);
    while ($realtime < reset_ns + 2.0 * core_half_ns + 4.0 * FABRIC_HALF_NS) begin
      @(posedge hclk);
    end
    read_status("during the core reset", data);
    if (idle_design) begin
      record(IDLE_IN_CORE_RESET, data[IDLE_BIT] === 1'b1, $sformatf("STATUS reads %h during the core reset", data));
    end
    repeat (CORE_PULSE_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    read_status("after the core reset", data);
  endtask

  // the first access after the fabric reset: its address phase ends at the
  // first hclk edge with hresetn high
  task automatic fabric_reset_pulse();
    logic [31:0] data;
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (FABRIC_PULSE_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= ADDR_STATUS;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    data = ahb_hrdata;
    record(READ_DATA_KNOWN, !$isunknown(data), $sformatf("read of %03h gives %h", ADDR_STATUS, data));
    record(STATUS_AFTER_RESET, !$isunknown(data), $sformatf("STATUS reads %h after the fabric reset", data));
    if (idle_design) begin
      record(IDLE_AFTER_FABRIC_RESET, data[IDLE_BIT] === 1'b0,
             $sformatf("STATUS reads %h in the first access after the fabric reset", data));
    end
  endtask

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int check = 0; check < CHECK_COUNT; check++) begin
      bit good;
      if (!applies[check]) begin
        continue;
      end
      good = samples[check] > 0 && faults[check] == 0;
      $display("%s: %0d samples, %0d faults, %s", check_name[check], samples[check], faults[check],
               good ? "passed" : "FAILED");
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("four-state reset check failed");
    end
  endtask

  initial begin
    logic [31:0] data;

    load_case();

    // both resets from an unknown start
    repeat (START_RESET_CYCLES) @(posedge core_clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    checks_on <= 1'b1;
    @(negedge core_clk);
    $display("resets released at %0.3f ns, after %0d core and %0d hclk edges", $realtime, core_edges, fabric_edges);
    $display("controls known after core_clk edge %0d and hclk edge %0d of the start reset", core_unknown_edge,
             fabric_unknown_edge);
    record(KNOWN_IN_START_RESET, core_unknown_edge < core_edges && fabric_unknown_edge < fabric_edges,
           $sformatf("unknown until core edge %0d and hclk edge %0d", core_unknown_edge, fabric_unknown_edge));
    read_status("after the start reset", data);
    read_all();
    wait_ready();

    // the case once, with reads alongside
    stream_check = CLEAN_STREAM;
    fork
      feed_case();
      repeat (4) read_all();
    join
    expect_stream(CLEAN_STREAM);
    $display("clean stream done at %0.3f ns", $realtime);

    // core reset alone in mid-traffic, then the case again from its start
    stream_check = CORE_RESET_STREAM;
    @(posedge core_clk);
    expect_word <= 0;
    expect_rc <= 0;
    @(posedge core_clk);
    fork
      feed_case();
      begin
        wait_words(WORDS_BEFORE_PULSE);
        $display("core reset after %0d words at %0.3f ns", expect_word, $realtime);
        core_reset_pulse();
      end
    join
    feed_stop = 1'b0;
    wait_ready();
    fork
      feed_case();
      read_all();
    join
    expect_stream(CORE_RESET_STREAM);

    // fabric reset alone in mid-traffic, with the stream running on
    stream_check = FABRIC_RESET_STREAM;
    @(posedge core_clk);
    expect_word <= 0;
    expect_rc <= 0;
    @(posedge core_clk);
    fork
      feed_case();
      begin
        ahb_read(ADDR_STATUS, data);
        wait_words(WORDS_BEFORE_PULSE);
        $display("fabric reset after %0d words at %0.3f ns", expect_word, $realtime);
        fabric_reset_pulse();
        read_all();
        read_all();
      end
    join
    expect_stream(FABRIC_RESET_STREAM);

    repeat (16) @(posedge hclk);
    report();
    $finish;
  end

  initial begin
    #(200us);
    $display("time limit reached");
    report();
    $error("four-state reset check ran out of time");
    $finish;
  end

endmodule
