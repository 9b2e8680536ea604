module tb_merger;

  localparam int ENGINES = 4;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;

  logic                          order_push;
  logic [2:0]                    order_engine;
  logic                          order_full;

  logic [ENGINES-1:0]            wr_en;
  logic [ENGINES-1:0][255:0]     wr_data;
  logic [ENGINES-1:0]            wr_last;
  logic [ENGINES-1:0]            wr_space;
  logic [ENGINES-1:0]            avail;
  logic [ENGINES-1:0]            head_last;
  logic [ENGINES-1:0]            rd_req;
  logic [ENGINES-1:0]            rd_grant;
  logic [ENGINES-1:0]            rd_valid;
  logic [ENGINES-1:0][255:0]     rd_data;
  logic [ENGINES-1:0]            rd_last;

  logic                          ac_valid;
  logic [255:0]                  ac_data;
  logic                          ac_tu_last;
  logic                          ac_ready;
  logic                          trail_valid;
  logic [31:0]                   trail_record;

  int                            errors = 0;
  int                            tus_made = 0;
  int                            words_taken = 0;
  int                            tus_taken = 0;
  int                            stall_cycles = 0;
  int                            ready_percent = 70;
  int                            write_percent = 40;
  int                            tu_percent = 30;
  logic                          push_decided = 1'b0;
  logic                          force_short_tu = 1'b0;
  logic [2:0]                    push_engine_decided;

  // per-engine queues of words still to write: {last, data}
  logic [256:0]                  pending [ENGINES][$];
  logic [256:0]                  expected [$];
  logic [ENGINES-1:0]            wrote_last_cycle = '0;
  logic                          held_valid = 1'b0;
  logic [256:0]                  held_word;

  for (genvar e = 0; e < ENGINES; e++) begin : gen_buffer
    rbin_bin_buffer u_bbuf (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .bb_wr_en     (wr_en[e]),
      .bb_wr_data   (wr_data[e]),
      .bb_wr_last   (wr_last[e]),
      .bb_wr_space  (wr_space[e]),
      .bb_avail     (avail[e]),
      .bb_head_last (head_last[e]),
      .bb_rd_req    (rd_req[e]),
      .bb_rd_grant  (rd_grant[e]),
      .bb_rd_valid  (rd_valid[e]),
      .bb_rd_data   (rd_data[e]),
      .bb_rd_last   (rd_last[e])
    );
  end

  rbin_merger #(
    .NUM_ENGINES (ENGINES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .order_push   (order_push),
    .order_engine (order_engine),
    .order_full   (order_full),
    .bb_avail     (avail),
    .bb_head_last (head_last),
    .bb_rd_req    (rd_req),
    .bb_rd_grant  (rd_grant),
    .bb_rd_valid  (rd_valid),
    .bb_rd_data   (rd_data),
    .bb_rd_last   (rd_last),
    .ac_valid_q   (ac_valid),
    .ac_data      (ac_data),
    .ac_tu_last   (ac_tu_last),
    .ac_ready     (ac_ready),
    .trail_valid  (trail_valid),
    .trail_record (trail_record)
  );

  always #5 clk = !clk;

  function automatic logic [255:0] word_of(int tu, int index, int engine, logic last);
    logic [255:0] w;
    w = {8{tu[15:0], index[7:0], engine[3:0], 3'd0, last}};
    w[255:224] = {4'd7, last, tu[10:0], index[15:0]};
    return w;
  endfunction

  // new tus, pushed one cycle after the decision as the distributor does
  always @(posedge clk) begin
    order_push   <= push_decided;
    order_engine <= push_engine_decided;
    push_decided <= 1'b0;
    if (rst_n && !order_full && !push_decided && (force_short_tu || $urandom_range(99) < tu_percent)) begin
      int engine;
      int words;
      engine = $urandom_range(ENGINES - 1);
      words  = $urandom_range(99) < 10 ? $urandom_range(70, 20) : $urandom_range(4, 1);
      if (force_short_tu) begin
        words = $urandom_range(4, 1);
      end
      for (int i = 0; i < words; i++) begin
        logic [256:0] w;
        w = {i == words - 1, word_of(tus_made, i, engine, i == words - 1)};
        pending[engine].push_back(w);
        expected.push_back(w);
      end
      push_decided        <= 1'b1;
      push_engine_decided <= 3'(engine);
      tus_made            <= tus_made + 1;
    end
  end

  // engine-like writers
  always @(negedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      wr_en[e]   <= 1'b0;
      wr_data[e] <= 'x;
      wr_last[e] <= 1'bx;
      if (rst_n && wr_space[e] && !wrote_last_cycle[e] && pending[e].size() != 0
          && $urandom_range(99) < write_percent) begin
        logic [256:0] w;
        w = pending[e].pop_front();
        wr_en[e]   <= 1'b1;
        wr_data[e] <= w[255:0];
        wr_last[e] <= w[256];
      end
    end
  end

  always @(negedge clk) begin
    ac_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    wrote_last_cycle <= wr_en;
    if (rst_n) begin
      if (held_valid && (!ac_valid || {ac_tu_last, ac_data} !== held_word)) begin
        $display("FAIL ac_ word changed while stalled");
        errors++;
      end
      held_valid <= ac_valid && !ac_ready;
      held_word  <= {ac_tu_last, ac_data};
      if (ac_valid && !ac_ready) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (ac_valid && ac_ready) begin
        logic [256:0] want;
        if (expected.size() == 0) begin
          $display("FAIL word taken with none expected");
          errors++;
        end else begin
          want = expected.pop_front();
          if ({ac_tu_last, ac_data} !== want) begin
            $display("FAIL word %h last %b, expected %h last %b", ac_data[31:0], ac_tu_last, want[31:0], want[256]);
            errors++;
          end
        end
        words_taken <= words_taken + 1;
      end
      if (trail_valid !== (ac_valid && ac_ready && ac_tu_last) || (trail_valid && trail_record !== ac_data[255:224])) begin
        $display("FAIL trail output");
        errors++;
      end
      if (trail_valid) begin
        tus_taken <= tus_taken + 1;
      end
      if ($countones(rd_req) > 1) begin
        $display("FAIL requests to two bin buffers at once");
        errors++;
      end
    end
  end

  task automatic drain();
    tu_percent    = 0;
    ready_percent = 100;
    write_percent = 100;
    repeat (2000) @(posedge clk);
  endtask

  initial begin
    int start_words;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // random traffic with stalls
    repeat (20000) @(posedge clk);

    // full speed: write short tus with ac_ready low, then drain with it high
    drain();
    tu_percent    = 0;
    ready_percent = 0;
    write_percent = 100;
    repeat (40) begin
      @(posedge clk);
      force_short_tu = 1'b1;
    end
    @(posedge clk);
    force_short_tu = 1'b0;
    repeat (300) @(posedge clk);
    start_words   = words_taken;
    ready_percent = 100;
    repeat (expected.size() + 8) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL %0d words left after a drain at one word a cycle", expected.size());
      errors++;
    end

    // long stalls
    tu_percent    = 30;
    ready_percent = 5;
    repeat (10000) @(posedge clk);
    drain();

    if (expected.size() != 0) begin
      $display("FAIL %0d words never came out", expected.size());
      errors++;
    end
    $display("merger: %0d tus, %0d words, %0d stall cycles", tus_taken, words_taken, stall_cycles);
    if (errors == 0) begin
      $display("PASS tb_merger");
    end else begin
      $display("FAIL tb_merger with %0d errors", errors);
    end
    $finish;
  end

endmodule
