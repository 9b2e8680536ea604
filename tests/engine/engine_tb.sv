module engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rbin_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_TUS = 16384;
  localparam int STALL_LIMIT = 20000;
  localparam int RESET_CYCLES = 3;

  // case storage
  logic [90:0]  beat_memory [MAX_BEATS];
  logic [256:0] word_memory [MAX_WORDS];
  int           tu_first_beat [MAX_TUS];
  int           tu_beat_count [MAX_TUS];
  int           tu_first_word [MAX_TUS];
  int           tu_word_count [MAX_TUS];
  int           beat_total;
  int           word_total;
  int           rc_total;
  int           tu_total;
  int           nonzero_total;
  int           level_total;

  // run options
  string case_dir;
  string case_name;
  int    seed;
  int    space_pct;
  int    fill_gap;
  int    reset_at;
  int    refuse_pct;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // engine
  logic         tu_valid;
  tu_header_t   tu_hdr;
  logic [5:0]   tu_base;
  logic [63:0]  tu_cg_nz;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic         rd_grant;
  logic [63:0]  rd_data;
  logic         tu_release;
  logic         bb_wr_en;
  logic [255:0] bb_wr_data;
  logic         bb_wr_last;
  logic         bb_wr_space;

  rbin_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tu_valid    (tu_valid),
    .tu_hdr      (tu_hdr),
    .tu_base     (tu_base),
    .tu_cg_nz    (tu_cg_nz),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_grant    (rd_grant),
    .rd_data     (rd_data),
    .tu_release  (tu_release),
    .bb_wr_en    (bb_wr_en),
    .bb_wr_data  (bb_wr_data),
    .bb_wr_last  (bb_wr_last),
    .bb_wr_space (bb_wr_space)
  );

  // behavioural coefficient buffer pair
  logic [63:0] buffer [2][256];
  tu_header_t  buffer_hdr [2];
  logic [5:0]  buffer_base [2];
  logic [63:0] buffer_nz [2];
  logic        buffer_full [2];
  int          buffer_tu [2];
  int          read_side;
  int          write_side;
  int          next_tu;
  int          fill_wait;
  int          offset_tus [4];

  function automatic tu_header_t header_of(input logic [90:0] beat);
    tu_header_t h;
    h.log2w = beat[89:87];
    h.log2h = beat[86:84];
    h.log2zw = beat[83:81];
    h.log2zh = beat[80:78];
    h.chroma = beat[77];
    h.dq = beat[76];
    h.last_x = beat[75:71];
    h.last_y = beat[70:66];
    h.ctu_end = beat[65];
    h.empty = beat[64];
    return h;
  endfunction

  // unrelated words and flags from a hash, which leaves the random space pattern as it was
  function automatic logic [63:0] filler(input int tu, input int address);
    logic [63:0] x;
    x = 64'h9E37_79B9_7F4A_7C15 * (64'(tu) * 64'd1031 + 64'(address) + 64'd1);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // base of a TU in coefficient groups, aligned to its size: the first of
  // three TUs at 0, the second at the last place that fits, the third anywhere
  function automatic logic [5:0] place(input int tu, input tu_header_t h);
    int size;
    int places;
    if (h.empty)
      return 6'(filler(tu, 300));
    size = grid_log2(h.log2zw) + grid_log2(h.log2zh);
    places = 64 >> size;
    case (tu % 3)
      0: return 6'd0;
      1: return 6'((places - 1) << size);
      default: return 6'((filler(tu, 301) % places) << size);
    endcase
  endfunction

  // a TU goes into the free buffer in one step, after fill_gap idle cycles;
  // the rest of the buffer holds other data and flags, as other TUs would
  task automatic fill_buffer(input int tu);
    tu_header_t h;
    logic [5:0] base;
    int shift;
    int size;
    int width_beats;
    int beat;
    int row;
    int column;
    h = header_of(beat_memory[tu_first_beat[tu]]);
    base = place(tu, h);
    buffer_hdr[write_side] = h;
    buffer_base[write_side] = base;
    buffer_tu[write_side] = tu;
    for (int address = 0; address < 256; address++)
      buffer[write_side][address] = filler(tu, address);
    buffer_nz[write_side] = filler(tu, 256);
    if (!h.empty) begin
      shift = grid_log2(h.log2zw);
      size = shift + grid_log2(h.log2zh);
      width_beats = 1 << shift;
      for (int group = 0; group < (1 << size); group++)
        buffer_nz[write_side][int'(base) + group] = 1'b0;
      for (int k = 0; k < tu_beat_count[tu]; k++) begin
        beat = tu_first_beat[tu] + k;
        row = k / width_beats;
        column = k % width_beats;
        buffer[write_side][4 * int'(base) + (row << shift) + column] = beat_memory[beat][63:0];
        if (beat_memory[beat][63:0] != 64'd0)
          buffer_nz[write_side][int'(base) + ((row / 4) << shift) + column] = 1'b1;
      end
      if (base != 6'd0)
        offset_tus[shift]++;
    end
    buffer_full[write_side] = 1'b1;
    write_side = 1 - write_side;
  endtask

  assign tu_valid = buffer_full[read_side];
  assign tu_hdr = buffer_hdr[read_side];
  assign tu_base = buffer_base[read_side];
  assign tu_cg_nz = buffer_nz[read_side];

  // a refused read leaves unrelated data on the read port
  always_ff @(posedge clk) begin
    if (rd_en && rd_grant)
      rd_data <= buffer[read_side][rd_addr];
    else if (rd_en)
      rd_data <= filler(cycle, 302);
  end

  // refusals from a hash of the seed and the cycle, apart from the space pattern
  function automatic logic refused(input int at);
    logic [63:0] x;
    x = filler(-seed, at + 303);
    return int'(x % 64'd100) < refuse_pct;
  endfunction

  // record text for reports
  function automatic string describe(input logic [31:0] rec);
    string text;
    int count;
    case (rec[31:28])
      REC_NULL: return "NULL";
      REC_LAST: return $sformatf("LAST x_prefix=%0d y_prefix=%0d x_zero=%0d y_zero=%0d x_suffix=%0d y_suffix=%0d log2w=%0d log2h=%0d chroma=%0d",
                                 rec[27:24], rec[23:20], rec[19], rec[18], rec[17:15], rec[14:12], rec[11:9], rec[8:6], rec[5]);
      REC_SBF:  return $sformatf("SBF flag=%0d ctx=%0d", rec[27], rec[26:25]);
      REC_ZRUN: begin
        count = rec[27:26] + 1;
        text = "ZRUN ctx=";
        for (int i = 0; i < count; i++)
          text = {text, $sformatf("%0d ", rec[23-6*i -: 6])};
        return text;
      end
      REC_COEF: return $sformatf("COEF sig_coded=%0d sig_ctx=%0d gtx_ctx=%0d gt1=%0d par=%0d gt3=%0d",
                                 rec[27], rec[26:21], rec[20:16], rec[15], rec[14], rec[13]);
      REC_BYP, REC_SIGN: begin
        count = rec[27:23];
        text = (rec[31:28] == REC_BYP) ? "BYP " : "SIGN ";
        for (int i = 0; i < count && i < 23; i++)
          text = {text, rec[22-i] ? "1" : "0"};
        return text;
      end
      REC_TRAIL: return $sformatf("TRAIL ctu_end=%0d context=%0d bypass=%0d", rec[27], rec[26:16], rec[15:0]);
      default: return $sformatf("TYPE%0d %08x", rec[31:28], rec);
    endcase
  endfunction

  // checking
  int    next_word;
  int    word_tu;
  int    errors;
  int    cycle;
  int    last_progress;
  int    restart_tu;
  logic  wrote_before;
  longint first_cycle;
  longint done_cycle;

  function automatic int tu_of_word(input int word);
    for (int tu = 0; tu < tu_total; tu++)
      if (word >= tu_first_word[tu] && word < tu_first_word[tu] + tu_word_count[tu])
        return tu;
    return -1;
  endfunction

  task automatic report_mismatch(input logic [256:0] got, input logic [256:0] want);
    int tu;
    tu = tu_of_word(next_word);
    $display("MISMATCH case %s at word %0d: TU %0d word %0d of %0d, tu_last got %0d want %0d",
             case_name, next_word, tu, next_word - tu_first_word[tu], tu_word_count[tu], got[256], want[256]);
    for (int s = 0; s < 8; s++) begin
      if (got[32*s +: 32] !== want[32*s +: 32]) begin
        $display("  first differing slot %0d", s);
        $display("    got  %08x %s", got[32*s +: 32], describe(got[32*s +: 32]));
        $display("    want %08x %s", want[32*s +: 32], describe(want[32*s +: 32]));
        break;
      end
    end
    for (int s = 0; s < 8; s++)
      $display("  slot %0d got %08x want %08x  %s", s, got[32*s +: 32], want[32*s +: 32], describe(want[32*s +: 32]));
  endtask

  always @(posedge clk) begin
    if (rst_n && $isunknown({bb_wr_en, rd_en, tu_release})) begin
      $display("ERROR cycle %0d: engine control output unknown", cycle);
      errors++;
    end
    if (rst_n && bb_wr_en) begin
      if (!bb_wr_space) begin
        $display("ERROR cycle %0d: bin buffer write without space", cycle);
        errors++;
      end
      if (wrote_before) begin
        $display("ERROR cycle %0d: bin buffer writes in two consecutive cycles", cycle);
        errors++;
      end
      if (next_word >= word_total) begin
        $display("ERROR cycle %0d: word beyond the %0d expected", cycle, word_total);
        errors++;
      end else begin
        if ({bb_wr_last, bb_wr_data} !== word_memory[next_word]) begin
          if (errors < 3)
            report_mismatch({bb_wr_last, bb_wr_data}, word_memory[next_word]);
          errors++;
        end
        next_word++;
        last_progress = cycle;
        done_cycle = cycle;
      end
    end
    wrote_before <= rst_n && bb_wr_en;
  end

  always @(posedge clk) begin
    if (rd_en && !tu_valid) begin
      $display("ERROR cycle %0d: read with no TU", cycle);
      errors++;
    end
  end

  // a refused read is presented again in the next cycle, at the same address
  int          refusals;
  logic        retry_due;
  logic [7:0]  retry_addr;

  always @(posedge clk) begin
    if (rst_n && retry_due && (rd_en !== 1'b1 || rd_addr !== retry_addr)) begin
      $display("ERROR cycle %0d: refused read of word %0d not repeated", cycle, retry_addr);
      errors++;
    end
    if (rst_n && rd_en && !rd_grant)
      refusals++;
    retry_due <= rst_n && rd_en && !rd_grant;
    retry_addr <= rd_addr;
  end

  // bin buffer space and buffer refills, changed between clock edges
  always @(negedge clk) begin
    cycle++;
    bb_wr_space = ($urandom_range(99) < space_pct);
    rd_grant = !refused(cycle);
    if (rst_n && tu_release && !tu_valid) begin
      $display("ERROR cycle %0d: release with no TU", cycle);
      errors++;
    end
    if (rst_n && tu_release) begin
      buffer_full[read_side] = 1'b0;
      read_side = 1 - read_side;
    end
    if (fill_wait > 0)
      fill_wait--;
    if (rst_n && !buffer_full[write_side] && next_tu < tu_total && fill_wait == 0) begin
      if (first_cycle < 0)
        first_cycle = cycle;
      fill_buffer(next_tu);
      next_tu++;
      fill_wait = fill_gap;
    end
  end

  task automatic load_case();
    string base;
    int fd;
    int count;
    base = {case_dir, "/", case_name};
    fd = $fopen({base, ".len"}, "r");
    if (fd == 0)
      $fatal(1, "cannot read %s.len", base);
    count = $fscanf(fd, "%d %d %d %d %d %d", beat_total, word_total, rc_total, tu_total, nonzero_total, level_total);
    $fclose(fd);
    if (count != 6 || beat_total > MAX_BEATS || word_total > MAX_WORDS || tu_total > MAX_TUS)
      $fatal(1, "%s.len is not usable", base);
    $readmemh({base, ".in.hex"}, beat_memory, 0, beat_total - 1);
    $readmemh({base, ".ac.hex"}, word_memory, 0, word_total - 1);
    fd = $fopen({base, ".tus"}, "r");
    if (fd == 0)
      $fatal(1, "cannot read %s.tus", base);
    for (int tu = 0; tu < tu_total; tu++) begin
      int rc_index;
      int ctu_end;
      count = $fscanf(fd, "%d %d %d %d %d %d", tu_first_beat[tu], tu_beat_count[tu], tu_first_word[tu],
                      tu_word_count[tu], rc_index, ctu_end);
      if (count != 6)
        $fatal(1, "%s.tus ends at TU %0d", base, tu);
    end
    $fclose(fd);
  endtask

  // the first TU whose last word has not yet come out
  function automatic int unfinished_tu();
    for (int tu = 0; tu < tu_total; tu++)
      if (tu_first_word[tu] + tu_word_count[tu] > next_word)
        return tu;
    return tu_total;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "sizes";
    if (!$value$plusargs("dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("space=%d", space_pct))
      space_pct = 70;
    if (!$value$plusargs("gap=%d", fill_gap))
      fill_gap = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("refuse=%d", refuse_pct))
      refuse_pct = 0;
    void'($urandom(seed));

    load_case();
    $display("case %s: %0d TUs, %0d beats, %0d words, space %0d%%, gap %0d, refusals %0d%%, seed %0d",
             case_name, tu_total, beat_total, word_total, space_pct, fill_gap, refuse_pct, seed);

    errors = 0;
    refusals = 0;
    retry_due = 1'b0;
    rd_grant = 1'b1;
    next_word = 0;
    next_tu = 0;
    read_side = 0;
    write_side = 0;
    buffer_full[0] = 1'b0;
    buffer_full[1] = 1'b0;
    fill_wait = 0;
    offset_tus = '{default: 0};
    first_cycle = -1;
    cycle = 0;
    last_progress = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      rst_n <= 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      restart_tu = unfinished_tu();
      $display("reset at cycle %0d: %0d words out, restart from TU %0d", cycle, next_word, restart_tu);
      buffer_full[0] = 1'b0;
      buffer_full[1] = 1'b0;
      read_side = 0;
      write_side = 0;
      next_tu = restart_tu;
      next_word = (restart_tu < tu_total) ? tu_first_word[restart_tu] : word_total;
      rst_n <= 1'b1;
    end

    while (next_word < word_total && cycle - last_progress < STALL_LIMIT)
      @(posedge clk);
    repeat (200) @(posedge clk);

    if (next_word < word_total) begin
      $display("ERROR: stalled at word %0d of %0d (TU %0d)", next_word, word_total, tu_of_word(next_word));
      errors++;
    end
    $display("TUs at a nonzero base by coded width 4, 8, 16, 32: %0d, %0d, %0d, %0d",
             offset_tus[0], offset_tus[1], offset_tus[2], offset_tus[3]);
    $display("refused reads %0d", refusals);
    if (refuse_pct > 0 && refusals == 0) begin
      $display("ERROR: no read refused");
      errors++;
    end
    $display("FIGURE cycles %0d", done_cycle - first_cycle);
    $display("FIGURE cycles_per_tu %0.2f", real'(done_cycle - first_cycle) / tu_total);
    $display("FIGURE levels_per_cycle %0.3f", real'(level_total) / real'(done_cycle - first_cycle));
    if (errors == 0)
      $display("PASS case %s: %0d words", case_name, word_total);
    else
      $display("FAIL case %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
