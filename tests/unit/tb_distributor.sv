module tb_distributor;

  import rbin_pkg::*;

  localparam int ENGINES = 4;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;

  logic                           q_valid = 1'b0;
  logic                           q_ready;
  logic [63:0]                    q_data;
  logic                           q_first;
  tu_header_t                     q_hdr;
  logic                           cfg_ready = 1'b0;
  logic [3:0]                     cfg_mask = 4'hF;

  logic [ENGINES-1:0][7:0]        cb_space;
  logic [ENGINES-1:0]             cb_release;
  logic [ENGINES-1:0][WORK_W-1:0] cb_release_work;
  logic [ENGINES-1:0]             cb_hdr_en;
  tu_header_t [ENGINES-1:0]       cb_hdr;
  logic [ENGINES-1:0]             cb_wr_en;
  logic [ENGINES-1:0][7:0]        cb_wr_addr;
  logic [ENGINES-1:0][63:0]       cb_wr_data;
  logic [ENGINES-1:0]             cb_commit;
  logic [ENGINES-1:0][WORK_W-1:0] cb_work;
  logic                           order_push;
  logic [2:0]                     order_engine;
  logic                           order_full;
  logic                           order_pop = 1'b0;
  logic [2:0]                     order_head;
  logic                           order_empty;

  logic [ENGINES-1:0]             tu_valid;
  tu_header_t [ENGINES-1:0]       tu_hdr;
  logic [ENGINES-1:0][5:0]        tu_base;
  logic [ENGINES-1:0][63:0]       tu_cg_nz;
  logic [ENGINES-1:0]             rd_en;
  logic [ENGINES-1:0][7:0]        rd_addr;
  logic [ENGINES-1:0]             rd_grant;
  logic [ENGINES-1:0][63:0]       rd_data;
  logic [ENGINES-1:0]             tu_release;
  logic [ENGINES-1:0]             read_done;

  // taps inside the buffers
  logic [ENGINES-1:0][1:0]        macro_write;
  logic [ENGINES-1:0][1:0]        macro_read;
  logic [ENGINES-1:0][1:0][7:0]   macro_addr;
  logic [ENGINES-1:0]             swap;
  logic [ENGINES-1:0][6:0]        placement;
  logic [ENGINES-1:0]             fill_macro;
  logic [ENGINES-1:0]             head_macro;
  logic [ENGINES-1:0]             queue_used;
  logic [ENGINES-1:0]             head_empty;
  logic [ENGINES-1:0]             head_in_fill;

  // a TU may carry a pause of the quantizer before one of its beats
  typedef struct {
    tu_header_t  hdr;
    logic [15:0] level [32][32];
    int          pause_beat;
    int          pause_cycles;
  } tu_t;

  tu_t                            tus [$];
  tu_t                            directed [$];
  logic                           pausing = 1'b0;
  int                             beats_offered = 0;
  int                             beats_taken = 0;
  int                             tus_pushed = 0;
  int                             tus_checked = 0;
  int                             errors = 0;
  int                             reports = 0;
  int                             reports_shown = 20;
  int                             valid_percent = 90;
  int                             release_delay = 3;
  int                             order_pop_percent = 50;
  int                             largest_log2 = 5;
  int                             empty_percent = 10;
  logic                           input_on = 1'b1;
  logic                           input_idle = 1'b1;
  logic [2:0]                     last_push_engine = 3'(ENGINES - 1);
  int                             choice_errors = 0;
  int                             choices_checked = 0;
  int                             choices_passing_over = 0;
  logic                           check_choice = 1'b0;
  logic [ENGINES-1:0][7:0]        space_before;
  int                             held_work [ENGINES][$];
  int                             cycles_since_push = 0;
  int                             cycles_since_release = 0;

  // where each TU went and what became of it, by TU number
  int                             tu_macro [int];
  int                             tu_place [int];
  bit                             tu_written [int];

  // per engine
  int                             start_tus [ENGINES][$];
  int                             engine_tus [ENGINES][$];
  int                             live_tus [ENGINES][$];
  int                             writing_tu [ENGINES];
  int                             beats_written [ENGINES];
  int                             holding_tu [ENGINES];
  int                             released_tu [ENGINES];
  logic [ENGINES-1:0]             hold = '0;
  logic [ENGINES-1:0]             keep = '0;
  int                             refusals [ENGINES];
  int                             refusal_run [ENGINES];
  int                             longest_refusal_run [ENGINES];
  int                             released_at [int];
  int                             committed_at [int];
  int                             cycle = 0;
  int                             most_entries [ENGINES];
  int                             swaps [ENGINES];
  int                             swaps_under_read [ENGINES];
  int                             fill_model [ENGINES];
  int                             offer_wait [ENGINES];
  int                             longest_offer_wait [ENGINES];
  int                             offer_wait_run [ENGINES];

  // coverage of the queue
  int                             offset_places [4];
  int                             queue_full_stops = 0;
  int                             room_stops = 0;
  int                             work_checks = 0;
  int                             drains = 0;
  int                             front_in_fill_reads = 0;

  rbin_tu_distributor #(
    .NUM_ENGINES (ENGINES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .q_valid         (q_valid),
    .q_ready_q       (q_ready),
    .q_data          (q_data),
    .q_first         (q_first),
    .q_tu_log2w      (q_hdr.log2w),
    .q_tu_log2h      (q_hdr.log2h),
    .q_tu_log2zw     (q_hdr.log2zw),
    .q_tu_log2zh     (q_hdr.log2zh),
    .q_tu_chroma     (q_hdr.chroma),
    .q_tu_dq         (q_hdr.dq),
    .q_tu_last_x     (q_hdr.last_x),
    .q_tu_last_y     (q_hdr.last_y),
    .q_tu_ctu_end    (q_hdr.ctu_end),
    .q_tu_empty      (q_hdr.empty),
    .cfg_ready       (cfg_ready),
    .cfg_engine_mask (cfg_mask),
    .cb_space        (cb_space),
    .cb_release      (cb_release),
    .cb_release_work (cb_release_work),
    .cb_hdr_en       (cb_hdr_en),
    .cb_hdr          (cb_hdr),
    .cb_wr_en        (cb_wr_en),
    .cb_wr_addr      (cb_wr_addr),
    .cb_wr_data      (cb_wr_data),
    .cb_commit       (cb_commit),
    .cb_work         (cb_work),
    .order_push      (order_push),
    .order_engine    (order_engine),
    .order_full      (order_full)
  );

  rbin_order_fifo #(
    .DEPTH (ORDER_DEPTH),
    .WIDTH (3)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_engine),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full)
  );

  always #5 clk = !clk;

  task automatic fail(input string message);
    if (reports < reports_shown) begin
      $display("FAIL %s", message);
    end
    reports++;
    errors++;
  endtask

  function automatic tu_t random_tu();
    tu_t tu;
    int  density;
    tu.hdr.log2zw  = 3'($urandom_range(largest_log2, 2));
    tu.hdr.log2zh  = 3'($urandom_range(largest_log2, 2));
    tu.hdr.log2w   = tu.hdr.log2zw + 3'($urandom_range(1));
    tu.hdr.log2h   = tu.hdr.log2zh + 3'($urandom_range(1));
    tu.hdr.chroma  = 1'($urandom_range(1));
    tu.hdr.dq      = 1'($urandom_range(1));
    tu.hdr.last_x  = 5'($urandom_range((1 << tu.hdr.log2zw) - 1));
    tu.hdr.last_y  = 5'($urandom_range((1 << tu.hdr.log2zh) - 1));
    tu.hdr.ctu_end = $urandom_range(3) == 0;
    tu.hdr.empty   = $urandom_range(99) < empty_percent;
    tu.pause_beat   = -1;
    tu.pause_cycles = 0;
    density = $urandom_range(60);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        tu.level[y][x] = ($urandom_range(99) < density && (x < 8 || y < 8)) ? 16'($urandom) : 16'd0;
      end
    end
    return tu;
  endfunction

  function automatic tu_t sized_tu(int log2z);
    tu_t tu;
    tu = random_tu();
    tu.hdr.log2zw = 3'(log2z);
    tu.hdr.log2zh = 3'(log2z);
    tu.hdr.log2w  = 3'(log2z);
    tu.hdr.log2h  = 3'(log2z);
    tu.hdr.last_x = 5'($urandom_range((1 << log2z) - 1));
    tu.hdr.last_y = 5'($urandom_range((1 << log2z) - 1));
    tu.hdr.empty  = 1'b0;
    return tu;
  endfunction

  function automatic logic [63:0] row_word(int index, int y, int x);
    return {tus[index].level[y][x + 3], tus[index].level[y][x + 2], tus[index].level[y][x + 1], tus[index].level[y][x]};
  endfunction

  // log2 of the TU's coefficient groups, 7 for an empty TU as in cb_space
  function automatic int size_class(tu_header_t hdr);
    if (hdr.empty) begin
      return 7;
    end
    return int'(grid_log2(hdr.log2zw)) + int'(grid_log2(hdr.log2zh));
  endfunction

  // coefficient groups from the first up to the one holding the last position, in diagonal scan
  function automatic int scan_groups(tu_header_t hdr);
    int columns;
    int rows;
    int count;
    if (hdr.empty) begin
      return 0;
    end
    columns = 1 << (hdr.log2zw - 2);
    rows    = 1 << (hdr.log2zh - 2);
    count   = 0;
    for (int diagonal = 0; diagonal < columns + rows - 1; diagonal++) begin
      for (int y = rows - 1; y >= 0; y--) begin
        if (diagonal - y >= 0 && diagonal - y < columns) begin
          count++;
          if (diagonal - y == hdr.last_x / 4 && y == hdr.last_y / 4) begin
            return count;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic int queued_work(int e);
    int sum;
    sum = 0;
    for (int i = 0; i < held_work[e].size(); i++) begin
      sum += held_work[e][i];
    end
    return sum;
  endfunction

  function automatic int rotation_step(int e, int previous);
    return (e - previous - 1 + ENGINES) % ENGINES;
  endfunction

  // a live TU of the same macro whose groups meet those of the given one
  function automatic int overlapping(int e, int index);
    int first;
    int last;
    first = tu_place[index];
    last  = first + (1 << size_class(tus[index].hdr)) - 1;
    for (int i = 0; i < live_tus[e].size(); i++) begin
      int other;
      other = live_tus[e][i];
      if (!tus[other].hdr.empty && tu_macro[other] == tu_macro[index]
          && tu_place[other] <= last && first < tu_place[other] + (1 << size_class(tus[other].hdr))) begin
        return other;
      end
    end
    return -1;
  endfunction

  // quantizer: holds each beat until taken
  initial begin
    @(posedge rst_n);
    forever begin
      tu_t tu;
      int  width;
      int  height;
      @(negedge clk);
      while (!input_on && directed.size() == 0) begin
        q_valid    = 1'b0;
        q_data     = 'x;
        q_first    = 1'bx;
        input_idle = 1'b1;
        @(negedge clk);
      end
      input_idle = 1'b0;
      tu = (directed.size() != 0) ? directed.pop_front() : random_tu();
      width  = 1 << tu.hdr.log2zw;
      height = 1 << tu.hdr.log2zh;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x += 4) begin
          if (x != 0 || y != 0) begin
            @(negedge clk);
          end
          if ((y * width + x) / 4 == tu.pause_beat) begin
            q_valid = 1'b0;
            q_data  = 'x;
            q_first = 1'bx;
            pausing = 1'b1;
            repeat (tu.pause_cycles) @(negedge clk);
            pausing = 1'b0;
          end
          while ($urandom_range(99) >= valid_percent) begin
            q_valid = 1'b0;
            q_data  = 'x;
            q_first = 1'bx;
            @(negedge clk);
          end
          q_valid = 1'b1;
          q_first = (x == 0 && y == 0);
          q_hdr   = q_first ? tu.hdr : tu_header_t'('x);
          q_data  = (q_first && tu.hdr.empty) ? 64'hDEAD_DEAD_DEAD_DEAD :
                    {tu.level[y][x + 3], tu.level[y][x + 2], tu.level[y][x + 1], tu.level[y][x]};
          if (q_first) begin
            tus.push_back(tu);
          end
          beats_offered++;
          @(posedge clk);
          while (!q_ready) begin
            @(posedge clk);
          end
          if (tu.hdr.empty) begin
            break;
          end
        end
        if (tu.hdr.empty) begin
          break;
        end
      end
    end
  end

  always @(negedge clk) begin
    order_pop = !order_empty && $urandom_range(99) < order_pop_percent;
  end

  // pick, write side and release side, in the order of a cycle
  always @(posedge clk) begin
    int index;
    int size;
    int settled;

    // the distributor's queued work against the TUs held, once settled
    settled = cycles_since_push >= 3 && cycles_since_release >= 4;
    if (rst_n && settled) begin
      work_checks++;
      for (int e = 0; e < ENGINES; e++) begin
        if (int'(dut.queued[e]) != queued_work(e)) begin
          fail($sformatf("engine %0d queued work %0d, its tus hold %0d", e, dut.queued[e], queued_work(e)));
        end
      end
    end

    if (q_valid && q_ready) begin
      beats_taken <= beats_taken + 1;
      if (!cfg_ready) begin
        fail("beat taken before the configuration arrived");
      end
    end

    if (order_push) begin
      index = tus_pushed;
      size  = size_class(tus[index].hdr);
      engine_tus[order_engine].push_back(index);
      start_tus[order_engine].push_back(index);
      tus_pushed++;
      if (!(cfg_mask == 4'h0 ? order_engine == 3'd0 : cfg_mask[order_engine])) begin
        fail($sformatf("tu given to engine %0d outside mask %h", order_engine, cfg_mask));
      end
      if (!space_before[order_engine][size]) begin
        fail($sformatf("tu %0d of size class %0d given to engine %0d, whose cb_space was %b",
                       index, size, order_engine, space_before[order_engine]));
      end
      // the engine taken has the least queued work of those with room, ties
      // going to the first after the previous one; checked once the counts
      // have settled (a start counts from three cycles after its push, a
      // release from four cycles after it)
      if (check_choice && cycles_since_push >= 3 && cycles_since_release >= 4) begin
        int chosen;
        int chosen_work;
        chosen = int'(order_engine);
        chosen_work = queued_work(chosen);
        choices_checked++;
        for (int other = 0; other < ENGINES; other++) begin
          if (other != chosen && cfg_mask[other] && space_before[other][size]) begin
            if (rotation_step(other, last_push_engine) < rotation_step(chosen, last_push_engine)) begin
              choices_passing_over++;
            end
            if (queued_work(other) < chosen_work
                || (queued_work(other) == chosen_work
                    && rotation_step(other, last_push_engine) < rotation_step(chosen, last_push_engine))) begin
              choice_errors++;
              fail($sformatf("tu %0d to engine %0d with work %0d, engine %0d had room with work %0d",
                             index, chosen, chosen_work, other, queued_work(other)));
            end
          end
        end
      end
      held_work[order_engine].push_back(scan_groups(tus[index].hdr));
      last_push_engine <= order_engine;
    end

    for (int e = 0; e < ENGINES; e++) begin
      // swap only between TUs on both sides
      if (rst_n && swap[e]) begin
        swaps[e]++;
        fill_model[e] = 0;
        if (writing_tu[e] >= 0 && !cb_commit[e]) begin
          fail($sformatf("engine %0d buffers swap with tu %0d written up to beat %0d",
                         e, writing_tu[e], beats_written[e]));
        end
        // the other macro, whose flags are cleared, holds no live TU
        foreach (live_tus[e][i]) begin
          if (!tus[live_tus[e][i]].hdr.empty && tu_macro[live_tus[e][i]] != int'(fill_macro[e])) begin
            fail($sformatf("engine %0d buffers swap with live tu %0d in macro %0d, the filling one is %0d",
                           e, live_tus[e][i], tu_macro[live_tus[e][i]], fill_macro[e]));
          end
        end
        if (holding_tu[e] >= 0 && !tus[holding_tu[e]].hdr.empty) begin
          swaps_under_read[e]++;
        end
      end

      // work returned one cycle after each release
      if (cb_release[e] != (released_tu[e] >= 0)) begin
        fail($sformatf("engine %0d cb_release %0d, tu_release a cycle earlier %0d",
                       e, cb_release[e], released_tu[e] >= 0));
      end else if (cb_release[e] && int'(cb_release_work[e]) != scan_groups(tus[released_tu[e]].hdr)) begin
        fail($sformatf("engine %0d released tu %0d with work %0d, expected %0d",
                       e, released_tu[e], cb_release_work[e], scan_groups(tus[released_tu[e]].hdr)));
      end
      released_tu[e] = -1;
      if (tu_release[e]) begin
        if (live_tus[e].size() == 0) begin
          fail($sformatf("engine %0d releases with no tu written", e));
        end else begin
          released_tu[e] = live_tus[e].pop_front();
          if (released_tu[e] != holding_tu[e]) begin
            fail($sformatf("engine %0d releases tu %0d, its oldest written tu is %0d",
                           e, holding_tu[e], released_tu[e]));
          end
        end
        void'(held_work[e].pop_front());
      end

      // a start takes the next TU picked for the engine; its first beat shows the place
      if (cb_hdr_en[e]) begin
        if (writing_tu[e] >= 0) begin
          fail($sformatf("engine %0d starts a tu while tu %0d is written", e, writing_tu[e]));
        end
        if (start_tus[e].size() == 0) begin
          fail($sformatf("engine %0d starts a tu that was never picked for it", e));
          index = -1;
        end else begin
          index = start_tus[e].pop_front();
          if (cb_hdr[e] !== tus[index].hdr) begin
            fail($sformatf("engine %0d tu %0d header at the buffer %h, expected %h", e, index, cb_hdr[e], tus[index].hdr));
          end
        end
        if (live_tus[e].size() + 1 > COEFF_QUEUE_DEPTH) begin
          fail($sformatf("engine %0d takes tu %0d with %0d tus already queued", e, index, live_tus[e].size()));
        end
        if (index >= 0 && !tus[index].hdr.empty) begin
          size = size_class(tus[index].hdr);
          writing_tu[e]    = index;
          beats_written[e] = 0;
          if (macro_write[e] == 2'b01 || macro_write[e] == 2'b10) begin
            tu_macro[index] = macro_write[e][1] ? 1 : 0;
            tu_place[index] = int'(macro_addr[e][tu_macro[index]]) / 4;
          end else begin
            fail($sformatf("engine %0d tu %0d first beat writes macros %b", e, index, macro_write[e]));
            tu_macro[index] = 0;
            tu_place[index] = int'(placement[e]);
          end
          // the first base aligned to the size at or above the fill pointer
          if (int'(placement[e]) != ((fill_model[e] + (1 << size) - 1) & ~((1 << size) - 1))) begin
            fail($sformatf("engine %0d tu %0d of %0d groups placed at group %0d with the fill pointer at %0d",
                           e, index, 1 << size, placement[e], fill_model[e]));
          end
          fill_model[e] = int'(placement[e]) + (1 << size);
          if (int'(placement[e]) % (1 << size) != 0) begin
            fail($sformatf("engine %0d tu %0d of %0d groups placed at group %0d, not aligned to its size",
                           e, index, 1 << size, placement[e]));
          end
          if (int'(placement[e]) + (1 << size) > 64) begin
            fail($sformatf("engine %0d tu %0d of %0d groups placed at group %0d, past the end of the buffer",
                           e, index, 1 << size, placement[e]));
          end
          if (int'(placement[e][5:0]) != tu_place[index]) begin
            fail($sformatf("engine %0d tu %0d placed at group %0d, first beat at word %0d",
                           e, index, placement[e], macro_addr[e][tu_macro[index]]));
          end
          if (overlapping(e, index) >= 0) begin
            fail($sformatf("engine %0d tu %0d at groups %0d to %0d of macro %0d overlaps live tu %0d at group %0d",
                           e, index, tu_place[index], tu_place[index] + (1 << size) - 1, tu_macro[index],
                           overlapping(e, index), tu_place[overlapping(e, index)]));
          end
          if (tu_place[index] != 0) begin
            offset_places[grid_log2(tus[index].hdr.log2zw)]++;
          end
        end
        if (index >= 0 && tus[index].hdr.empty && !cb_commit[e]) begin
          fail($sformatf("engine %0d empty tu %0d not handed over with its header", e, index));
        end
      end

      // each beat at its address in the coded region and in the macro
      if (cb_wr_en[e]) begin
        index = writing_tu[e];
        if (index < 0) begin
          fail($sformatf("engine %0d beat written outside a tu", e));
        end else begin
          int shift;
          int row;
          int column;
          int word;
          shift  = int'(grid_log2(tus[index].hdr.log2zw));
          row    = beats_written[e] >> shift;
          column = beats_written[e] % (1 << shift);
          word   = 4 * tu_place[index] + (row << shift) + column;
          if (cb_wr_addr[e] !== {5'(row), 3'(column)}) begin
            fail($sformatf("engine %0d tu %0d beat %0d at row %0d column %0d, expected row %0d column %0d",
                           e, index, beats_written[e], cb_wr_addr[e][7:3], cb_wr_addr[e][2:0], row, column));
          end
          if (cb_wr_data[e] !== row_word(index, row, 4 * column)) begin
            fail($sformatf("engine %0d tu %0d beat %0d data %h", e, index, beats_written[e], cb_wr_data[e]));
          end
          if (macro_write[e] != (2'b01 << tu_macro[index])) begin
            fail($sformatf("engine %0d tu %0d beat %0d writes macros %b, the tu lies in macro %0d",
                           e, index, beats_written[e], macro_write[e], tu_macro[index]));
          end else if (int'(macro_addr[e][tu_macro[index]]) != word) begin
            fail($sformatf("engine %0d tu %0d beat %0d written at word %0d, expected %0d",
                           e, index, beats_written[e], macro_addr[e][tu_macro[index]], word));
          end
          beats_written[e]++;
        end
      end else if (macro_write[e] != '0) begin
        fail($sformatf("engine %0d macros %b written with no beat", e, macro_write[e]));
      end

      // the last beat hands the TU over with its work
      if (cb_commit[e]) begin
        if (cb_hdr_en[e] && index >= 0 && tus[index].hdr.empty) begin
          tu_written[index] = 1'b1;
          live_tus[e].push_back(index);
        end else if (writing_tu[e] < 0) begin
          fail($sformatf("engine %0d commit outside a tu", e));
        end else begin
          index = writing_tu[e];
          if (beats_written[e] != (1 << (tus[index].hdr.log2zw + tus[index].hdr.log2zh - 2))) begin
            fail($sformatf("engine %0d tu %0d committed after %0d beats", e, index, beats_written[e]));
          end
          if (int'(cb_work[e]) != scan_groups(tus[index].hdr)) begin
            fail($sformatf("engine %0d tu %0d committed with work %0d, expected %0d",
                           e, index, cb_work[e], scan_groups(tus[index].hdr)));
          end
          tu_written[index] = 1'b1;
          committed_at[index] = cycle;
          live_tus[e].push_back(index);
          writing_tu[e] = -1;
        end
      end

      // queue entries in use
      if (live_tus[e].size() + (writing_tu[e] >= 0 ? 1 : 0) > most_entries[e]) begin
        most_entries[e] = live_tus[e].size() + (writing_tu[e] >= 0 ? 1 : 0);
        if (most_entries[e] > COEFF_QUEUE_DEPTH) begin
          fail($sformatf("engine %0d holds %0d tus, more than its %0d queue entries",
                         e, most_entries[e], COEFF_QUEUE_DEPTH));
        end
      end

      // reads only from the macro of the TU being read
      if (macro_read[e] != '0) begin
        if (holding_tu[e] < 0 || tus[holding_tu[e]].hdr.empty) begin
          fail($sformatf("engine %0d macros %b read with no tu taken", e, macro_read[e]));
        end else if (macro_read[e] != (2'b01 << tu_macro[holding_tu[e]])) begin
          fail($sformatf("engine %0d tu %0d read from macros %b, the tu lies in macro %0d",
                         e, holding_tu[e], macro_read[e], tu_macro[holding_tu[e]]));
        end
      end

      // a read of a TU is refused exactly when its macro is written, and a
      // granted read is served by that macro
      read_done[e] = rst_n && rd_en[e] && rd_grant[e];
      if (rst_n && head_in_fill[e] != (queue_used[e] && head_macro[e] == fill_macro[e])) begin
        fail($sformatf("engine %0d front tu in the filling buffer %0d, queue used %0d, macro %0d, filling %0d",
                       e, head_in_fill[e], queue_used[e], head_macro[e], fill_macro[e]));
      end
      if (rst_n && queue_used[e] && !head_empty[e] && rd_grant[e] != !macro_write[e][head_macro[e]]) begin
        fail($sformatf("engine %0d grant %0d with macros %b written and the front tu in macro %0d",
                       e, rd_grant[e], macro_write[e], head_macro[e]));
      end
      if (rst_n && macro_read[e] != (read_done[e] ? 2'b01 << head_macro[e] : 2'b00)) begin
        fail($sformatf("engine %0d macros %b read, read %0d grant %0d for macro %0d",
                       e, macro_read[e], rd_en[e], rd_grant[e], head_macro[e]));
      end
      if (rst_n && rd_en[e] && !rd_grant[e]) begin
        refusals[e]++;
        refusal_run[e]++;
        if (refusal_run[e] > longest_refusal_run[e]) begin
          longest_refusal_run[e] = refusal_run[e];
        end
      end else begin
        refusal_run[e] = 0;
      end

      // a written TU that the engine could take but is not offered
      if (!hold[e] && holding_tu[e] < 0 && live_tus[e].size() != 0 && !tu_valid[e]) begin
        offer_wait[e]++;
        offer_wait_run[e]++;
        if (offer_wait_run[e] > longest_offer_wait[e]) begin
          longest_offer_wait[e] = offer_wait_run[e];
        end
      end else begin
        offer_wait_run[e] = 0;
      end
    end

    cycle++;
    cycles_since_push    <= order_push ? 0 : cycles_since_push + 1;
    cycles_since_release <= tu_release != '0 ? 0 : cycles_since_release + 1;
    space_before         <= cb_space;
  end

  // buffers and engines: each engine reads the whole coded region of every TU offered
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    rbin_coeff_buffer u_cbuf (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .cb_space        (cb_space[e]),
      .cb_release      (cb_release[e]),
      .cb_release_work (cb_release_work[e]),
      .cb_hdr_en       (cb_hdr_en[e]),
      .cb_hdr          (cb_hdr[e]),
      .cb_wr_en        (cb_wr_en[e]),
      .cb_wr_addr      (cb_wr_addr[e]),
      .cb_wr_data      (cb_wr_data[e]),
      .cb_commit       (cb_commit[e]),
      .cb_work         (cb_work[e]),
      .tu_valid        (tu_valid[e]),
      .tu_hdr          (tu_hdr[e]),
      .tu_base         (tu_base[e]),
      .tu_cg_nz        (tu_cg_nz[e]),
      .rd_en           (rd_en[e]),
      .rd_addr         (rd_addr[e]),
      .rd_grant        (rd_grant[e]),
      .rd_data         (rd_data[e]),
      .tu_release      (tu_release[e])
    );

    assign macro_write[e] = u_cbuf.ram_write;
    assign macro_read[e]  = u_cbuf.ram_read;
    assign macro_addr[e]  = u_cbuf.ram_addr;
    assign swap[e]        = u_cbuf.swap;
    assign placement[e]   = u_cbuf.new_base;
    assign fill_macro[e]  = u_cbuf.fill_sel;
    assign head_macro[e]  = u_cbuf.head.sel;
    assign queue_used[e]  = u_cbuf.count != '0;
    assign head_empty[e]  = u_cbuf.head.hdr.empty;
    assign head_in_fill[e] = u_cbuf.head_in_fill;

    // a single-port macro cannot serve a write and a read in one cycle
    for (genvar b = 0; b < 2; b++) begin : gen_macro
      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(u_cbuf.ram_write[b] && u_cbuf.ram_read[b]))
          else begin
            fail($sformatf("engine %0d macro %0d written and read in one cycle at %0t", e, b, $time));
          end
        end
      end
    end

    initial begin
      rd_en[e]         = 1'b0;
      tu_release[e]    = 1'b0;
      holding_tu[e]    = -1;
      writing_tu[e]    = -1;
      released_tu[e]   = -1;
      beats_written[e] = 0;
      forever begin
        int          index;
        int          width;
        int          height;
        int          shift;
        int          size;
        logic [63:0] flags;
        logic [63:0] covered;
        @(negedge clk);
        if (rst_n && tu_valid[e] && !hold[e]) begin
          if (engine_tus[e].size() == 0) begin
            fail($sformatf("engine %0d has a tu that was never pushed", e));
            continue;
          end
          index = engine_tus[e].pop_front();
          holding_tu[e] = index;
          if (!tu_written.exists(index)) begin
            fail($sformatf("engine %0d offered tu %0d before its last beat", e, index));
          end
          if (tu_hdr[e] !== tus[index].hdr) begin
            fail($sformatf("engine %0d tu %0d header %h, expected %h", e, index, tu_hdr[e], tus[index].hdr));
          end
          if (!tus[index].hdr.empty) begin
            width  = 1 << tus[index].hdr.log2zw;
            height = 1 << tus[index].hdr.log2zh;
            shift  = int'(grid_log2(tus[index].hdr.log2zw));
            size   = size_class(tus[index].hdr);
            if (int'(tu_base[e]) != tu_place[index]) begin
              fail($sformatf("engine %0d tu %0d offered at base %0d, written at group %0d",
                             e, index, tu_base[e], tu_place[index]));
            end
            if (int'(tu_base[e]) % (1 << size) != 0) begin
              fail($sformatf("engine %0d tu %0d of %0d groups offered at base %0d, not aligned to its size",
                             e, index, 1 << size, tu_base[e]));
            end

            // flags of the TU's own groups; the rest belong to other TUs
            flags   = '0;
            covered = '0;
            for (int y = 0; y < height; y++) begin
              for (int x = 0; x < width; x++) begin
                covered[int'(tu_base[e]) + ((y / 4) << shift) + x / 4] = 1'b1;
                if (tus[index].level[y][x] != 0) begin
                  flags[int'(tu_base[e]) + ((y / 4) << shift) + x / 4] = 1'b1;
                end
              end
            end
            if ((tu_cg_nz[e] & covered) !== flags) begin
              fail($sformatf("engine %0d tu %0d flags %h, expected %h", e, index, tu_cg_nz[e] & covered, flags));
            end

            for (int y = 0; y < height; y++) begin
              for (int x = 0; x < width; x += 4) begin
                rd_en[e]   = 1'b1;
                rd_addr[e] = 8'(4 * int'(tu_base[e]) + (y << shift) + x / 4);
                @(negedge clk);
                while (!read_done[e]) begin
                  @(negedge clk);
                end
                rd_en[e]   = 1'b0;
                rd_addr[e] = 'x;
                if (rd_data[e] !== row_word(index, y, x)) begin
                  fail($sformatf("engine %0d tu %0d row %0d column %0d read %h, expected %h",
                                 e, index, y, x, rd_data[e], row_word(index, y, x)));
                end
              end
            end

            // the flags stay while other TUs are written and the buffers swap
            if ((tu_cg_nz[e] & covered) !== flags) begin
              fail($sformatf("engine %0d tu %0d flags %h after the reads, expected %h",
                             e, index, tu_cg_nz[e] & covered, flags));
            end
          end
          repeat ($urandom_range(release_delay)) @(negedge clk);
          while (keep[e]) begin
            @(negedge clk);
          end
          released_at[index] = cycle;
          tu_release[e] = 1'b1;
          @(negedge clk);
          tu_release[e] = 1'b0;
          holding_tu[e] = -1;
          tus_checked++;
        end
      end
    end
  end

  // stop the input after the TU under way and wait for every TU to come out;
  // then no queued work may be left
  task automatic drain(bit restart = 1'b1);
    int waited;
    input_on = 1'b0;
    waited = 0;
    while ((!input_idle || tus_checked < tus.size()) && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    if (!input_idle || tus_checked < tus.size()) begin
      fail($sformatf("only %0d of %0d tus out after %0d cycles", tus_checked, tus.size(), waited));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (dut.queued[e] != '0) begin
        fail($sformatf("engine %0d queued work %0d with every tu released", e, dut.queued[e]));
      end
      if (live_tus[e].size() != 0 || writing_tu[e] >= 0) begin
        fail($sformatf("engine %0d still holds %0d tus after the drain", e, live_tus[e].size()));
      end
      most_entries[e] = 0;
    end
    drains++;
    @(negedge clk);
    input_on = restart;
  endtask

  // one engine alone takes the input while its engine side waits, so that
  // its TUs queue until the buffer or the queue is full
  task automatic hold_back(int e, int largest, int cycles);
    drain();
    cfg_mask      = 4'(1 << e);
    largest_log2  = largest;
    valid_percent = 100;
    hold[e]       = 1'b1;
    repeat (cycles) @(posedge clk);
    if (most_entries[e] == COEFF_QUEUE_DEPTH) begin
      queue_full_stops++;
    end else begin
      room_stops++;
    end
    $display("engine %0d held back with tus up to %0dx%0d: %0d tus queued, %0d swaps so far",
             e, 1 << largest, 1 << largest, most_entries[e], swaps[e]);
    @(negedge clk);
    hold[e] = 1'b0;
    repeat (cycles) @(posedge clk);
    drain();
    cfg_mask     = 4'hF;
    largest_log2 = 5;
  endtask

  // the front TU lies complete in the filling buffer while the next TU of that
  // buffer is written; the engine must read it during a pause of the quantizer,
  // or between the beats of that TU
  task automatic front_in_fill(int e, int pause);
    int first;
    int started;
    int refused_before;
    int beats_before;
    int waited;
    drain(1'b0);
    cfg_mask      = 4'(1 << e);
    valid_percent = (pause > 0) ? 100 : 50;
    keep[e]       = 1'b1;
    first         = tus.size();
    directed.push_back(sized_tu(3));
    directed.push_back(sized_tu(3));
    directed.push_back(sized_tu(4));
    if (pause > 0) begin
      directed[2].pause_beat   = 20;
      directed[2].pause_cycles = pause;
    end
    waited = 0;
    while ((pause > 0 ? !pausing : writing_tu[e] != first + 2) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (holding_tu[e] != first || writing_tu[e] != first + 2 || !tu_written.exists(first + 1)) begin
      fail($sformatf("engine %0d holds tu %0d and writes tu %0d, expected %0d and %0d with tu %0d written",
                     e, holding_tu[e], writing_tu[e], first, first + 2, first + 1));
    end else if (tu_macro[first + 1] != int'(fill_macro[e]) || tu_macro[first + 2] != tu_macro[first + 1]) begin
      fail($sformatf("engine %0d tus %0d and %0d in macros %0d and %0d, the filling one is %0d",
                     e, first + 1, first + 2, tu_macro[first + 1], tu_macro[first + 2], fill_macro[e]));
    end
    started        = cycle;
    refused_before = refusals[e];
    beats_before   = beats_written[e];
    keep[e]        = 1'b0;
    waited = 0;
    while (!released_at.exists(first + 1) && !committed_at.exists(first + 2) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!released_at.exists(first + 1) || (pause > 0 && !pausing)) begin
      fail($sformatf("engine %0d tu %0d waited for the last beat of tu %0d", e, first + 1, first + 2));
    end else if (pause == 0 && refusals[e] - refused_before > beats_written[e] - beats_before) begin
      fail($sformatf("engine %0d tu %0d refused %0d reads with %0d beats of tu %0d written",
                     e, first + 1, refusals[e] - refused_before, beats_written[e] - beats_before, first + 2));
    end else if (pause == 0 && refusals[e] == refused_before) begin
      fail($sformatf("engine %0d tu %0d read with no read refused", e, first + 1));
    end else begin
      front_in_fill_reads++;
    end
    $display("engine %0d read tu %0d from the filling buffer while tu %0d was written, pause %0d: released %0d cycles after the tu before it, %0d reads refused, %0d beats written",
             e, first + 1, first + 2, pause, cycle - started, refusals[e] - refused_before,
             beats_written[e] - beats_before);
    drain();
    cfg_mask = 4'hF;
  endtask

  initial begin
    int taken_before;
    void'($value$plusargs("reports=%d", reports_shown));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (q_ready) begin
      fail("q_ready before the configuration");
    end
    @(negedge clk);
    cfg_ready = 1'b1;

    // slow engines, random input
    check_choice = 1'b1;
    release_delay = 200;
    repeat (20000) @(posedge clk);

    // fast engines, input every cycle
    release_delay = 0;
    valid_percent = 100;
    order_pop_percent = 100;
    taken_before = beats_taken;
    repeat (5000) @(posedge clk);
    $display("full rate: %0d beats in 5000 cycles", beats_taken - taken_before);

    // masks, changed away from the clock edge as the registered mask would be
    @(negedge clk);
    cfg_mask = 4'h5;
    repeat (5000) @(posedge clk);
    @(negedge clk);
    cfg_mask = 4'h0;
    repeat (5000) @(posedge clk);
    @(negedge clk);
    cfg_mask = 4'h8;
    release_delay = 20;
    valid_percent = 70;
    repeat (5000) @(posedge clk);
    @(negedge clk);
    cfg_mask = 4'hF;

    // order fifo full
    order_pop_percent = 0;
    repeat (10000) @(posedge clk);
    if (!order_full) begin
      fail("order fifo never filled");
    end
    order_pop_percent = 50;
    repeat (3000) @(posedge clk);

    // queues on the near engine and on a far one, mixed sizes and small ones
    release_delay = 3;
    hold_back(1, 5, 3000);
    hold_back(3, 5, 3000);
    hold_back(0, 3, 2000);
    hold_back(1, 2, 2000);

    // a complete TU read from the filling buffer, near and far engines
    front_in_fill(1, 400);
    front_in_fill(3, 400);
    front_in_fill(0, 0);
    front_in_fill(2, 0);

    // one engine held back while the others take the input
    @(negedge clk);
    valid_percent = 90;
    hold[2] = 1'b1;
    repeat (3000) @(posedge clk);
    @(negedge clk);
    hold[2] = 1'b0;
    repeat (3000) @(posedge clk);
    drain();

    if (choice_errors != 0) begin
      fail($sformatf("%0d tus passed over an engine with room and less work", choice_errors));
    end
    if (choices_checked < 300 || choices_passing_over < 50) begin
      fail($sformatf("only %0d engine choices checked, %0d passing over an engine with room",
                     choices_checked, choices_passing_over));
    end
    if (tus_checked < 500) begin
      fail($sformatf("only %0d tus checked", tus_checked));
    end
    if (queue_full_stops == 0 || room_stops == 0) begin
      fail($sformatf("held-back engines stopped %0d times on a full queue and %0d times on room",
                     queue_full_stops, room_stops));
    end
    for (int shift = 0; shift < 4; shift++) begin
      if (offset_places[shift] == 0) begin
        fail($sformatf("no tu of coded width %0d placed at a nonzero base", 4 << shift));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (swaps[e] < 10) begin
        fail($sformatf("engine %0d buffers swapped only %0d times", e, swaps[e]));
      end
    end
    if (front_in_fill_reads != 4) begin
      fail($sformatf("only %0d of 4 tus read from the filling buffer", front_in_fill_reads));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (longest_offer_wait[e] > 1) begin
        fail($sformatf("engine %0d idle for %0d cycles with a written tu not offered", e, longest_offer_wait[e]));
      end
      if (refusals[e] == 0 || swaps_under_read[e] == 0) begin
        fail($sformatf("engine %0d: %0d reads refused, %0d swaps while a tu was read",
                       e, refusals[e], swaps_under_read[e]));
      end
    end
    if (work_checks < 1000 || drains < 6) begin
      fail($sformatf("queued work checked in only %0d cycles and %0d drains", work_checks, drains));
    end
    $display("distributor: %0d beats taken, %0d tus pushed, %0d tus checked, %0d engine choices checked, %0d passing over an engine with room",
             beats_taken, tus_pushed, tus_checked, choices_checked, choices_passing_over);
    $display("queue: nonzero bases by coded width 4, 8, 16, 32: %0d, %0d, %0d, %0d; held back %0d times to a full queue, %0d times to a full buffer; queued work checked in %0d cycles and %0d drains",
             offset_places[0], offset_places[1], offset_places[2], offset_places[3],
             queue_full_stops, room_stops, work_checks, drains);
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d: %0d swaps, %0d of them while a tu was read, %0d reads refused, at most %0d in a row, %0d cycles with a written tu not offered, at most %0d in a row",
               e, swaps[e], swaps_under_read[e], refusals[e], longest_refusal_run[e], offer_wait[e], longest_offer_wait[e]);
    end
    if (reports > reports_shown) begin
      $display("%0d more failures not shown", reports - reports_shown);
    end
    if (errors == 0) begin
      $display("PASS tb_distributor");
    end else begin
      $display("FAIL tb_distributor with %0d errors", errors);
    end
    $finish;
  end

endmodule
