module tb_distributor;

  import rbin_pkg::*;

  localparam int ENGINES = 4;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;

  logic                          q_valid = 1'b0;
  logic                          q_ready;
  logic [63:0]                   q_data;
  logic                          q_first;
  tu_header_t                    q_hdr;
  logic                          cfg_ready = 1'b0;
  logic [3:0]                    cfg_mask = 4'hF;

  logic [ENGINES-1:0]            cb_free;
  logic [ENGINES-1:0]            cb_release;
  logic [ENGINES-1:0]            cb_hdr_en;
  tu_header_t [ENGINES-1:0]      cb_hdr;
  logic [ENGINES-1:0]            cb_wr_en;
  logic [ENGINES-1:0][7:0]       cb_wr_addr;
  logic [ENGINES-1:0][63:0]      cb_wr_data;
  logic [ENGINES-1:0]            cb_commit;
  logic                          order_push;
  logic [2:0]                    order_engine;
  logic                          order_full;
  logic                          order_pop = 1'b0;
  logic [2:0]                    order_head;
  logic                          order_empty;

  logic [ENGINES-1:0]            tu_valid;
  tu_header_t [ENGINES-1:0]      tu_hdr;
  logic [ENGINES-1:0][63:0]      tu_cg_nz;
  logic [ENGINES-1:0]            rd_en;
  logic [ENGINES-1:0][7:0]       rd_addr;
  logic [ENGINES-1:0][63:0]      rd_data;
  logic [ENGINES-1:0]            tu_release;

  typedef struct {
    tu_header_t  hdr;
    logic [15:0] level [32][32];
  } tu_t;

  tu_t                           tus [$];
  int                            engine_tus [ENGINES][$];
  int                            beats_offered = 0;
  int                            beats_taken = 0;
  int                            tus_pushed = 0;
  int                            tus_checked = 0;
  int                            errors = 0;
  int                            valid_percent = 90;
  int                            release_delay = 3;
  int                            order_pop_percent = 50;
  logic [2:0]                    last_push_engine = 3'(ENGINES - 1);
  int                            choice_errors = 0;
  int                            choices_checked = 0;
  int                            choices_passing_over = 0;
  logic                          check_choice = 1'b0;
  logic [ENGINES-1:0]            free_before;
  int                            held_work [ENGINES][$];
  int                            cycles_since_push = 0;
  int                            cycles_since_release = 0;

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
    .cb_free         (cb_free),
    .cb_release      (cb_release),
    .cb_hdr_en       (cb_hdr_en),
    .cb_hdr          (cb_hdr),
    .cb_wr_en        (cb_wr_en),
    .cb_wr_addr      (cb_wr_addr),
    .cb_wr_data      (cb_wr_data),
    .cb_commit       (cb_commit),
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

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    rbin_coeff_buffer u_cbuf (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .cb_free    (cb_free[e]),
      .cb_release (cb_release[e]),
      .cb_hdr_en  (cb_hdr_en[e]),
      .cb_hdr     (cb_hdr[e]),
      .cb_wr_en   (cb_wr_en[e]),
      .cb_wr_addr (cb_wr_addr[e]),
      .cb_wr_data (cb_wr_data[e]),
      .cb_commit  (cb_commit[e]),
      .tu_valid   (tu_valid[e]),
      .tu_hdr     (tu_hdr[e]),
      .tu_cg_nz   (tu_cg_nz[e]),
      .rd_en      (rd_en[e]),
      .rd_addr    (rd_addr[e]),
      .rd_data    (rd_data[e]),
      .tu_release (tu_release[e])
    );
  end

  always #5 clk = !clk;

  function automatic tu_t random_tu();
    tu_t tu;
    int  density;
    tu.hdr.log2zw  = 3'($urandom_range(5, 2));
    tu.hdr.log2zh  = 3'($urandom_range(5, 2));
    tu.hdr.log2w   = tu.hdr.log2zw + 3'($urandom_range(1));
    tu.hdr.log2h   = tu.hdr.log2zh + 3'($urandom_range(1));
    tu.hdr.chroma  = 1'($urandom_range(1));
    tu.hdr.dq      = 1'($urandom_range(1));
    tu.hdr.last_x  = 5'($urandom_range((1 << tu.hdr.log2zw) - 1));
    tu.hdr.last_y  = 5'($urandom_range((1 << tu.hdr.log2zh) - 1));
    tu.hdr.ctu_end = $urandom_range(3) == 0;
    tu.hdr.empty   = $urandom_range(9) == 0;
    density = $urandom_range(60);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        tu.level[y][x] = ($urandom_range(99) < density && (x < 8 || y < 8)) ? 16'($urandom) : 16'd0;
      end
    end
    return tu;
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
    foreach (held_work[e][i]) begin
      sum += held_work[e][i];
    end
    return sum;
  endfunction

  function automatic int rotation_step(int e, int previous);
    return (e - previous - 1 + ENGINES) % ENGINES;
  endfunction

  // quantizer: holds each beat until taken
  initial begin
    @(posedge rst_n);
    forever begin
      tu_t tu;
      int  width;
      int  height;
      tu = random_tu();
      width  = 1 << tu.hdr.log2zw;
      height = 1 << tu.hdr.log2zh;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x += 4) begin
          @(negedge clk);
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

  always @(posedge clk) begin
    if (q_valid && q_ready) begin
      beats_taken <= beats_taken + 1;
      if (!cfg_ready) begin
        $display("FAIL beat taken before the configuration arrived");
        errors++;
      end
    end
    if (order_push) begin
      engine_tus[order_engine].push_back(tus_pushed);
      tus_pushed <= tus_pushed + 1;
      if (!(cfg_mask == 4'h0 ? order_engine == 3'd0 : cfg_mask[order_engine])) begin
        $display("FAIL tu given to engine %0d outside mask %h", order_engine, cfg_mask);
        errors++;
      end
      // the engine taken has the least queued work of those free, ties going
      // to the first after the previous one; checked once the counts have
      // settled (a start counts from three cycles after its push, a release
      // from four cycles after it)
      if (check_choice && cycles_since_push >= 3 && cycles_since_release >= 4) begin
        int chosen;
        int chosen_work;
        chosen = int'(order_engine);
        chosen_work = queued_work(chosen);
        choices_checked++;
        for (int other = 0; other < ENGINES; other++) begin
          if (other != chosen && cfg_mask[other] && free_before[other]) begin
            if (rotation_step(other, last_push_engine) < rotation_step(chosen, last_push_engine)) begin
              choices_passing_over++;
            end
            if (queued_work(other) < chosen_work
                || (queued_work(other) == chosen_work
                    && rotation_step(other, last_push_engine) < rotation_step(chosen, last_push_engine))) begin
              $display("FAIL tu %0d to engine %0d with work %0d, engine %0d was free with work %0d",
                       tus_pushed, chosen, chosen_work, other, queued_work(other));
              choice_errors++;
            end
          end
        end
      end
      held_work[order_engine].push_back(scan_groups(tus[tus_pushed].hdr));
      last_push_engine <= order_engine;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (tu_release[e]) begin
        void'(held_work[e].pop_front());
      end
    end
    cycles_since_push    <= order_push ? 0 : cycles_since_push + 1;
    cycles_since_release <= tu_release != '0 ? 0 : cycles_since_release + 1;
    free_before          <= cb_free;
  end

  always @(negedge clk) begin
    order_pop = !order_empty && $urandom_range(99) < order_pop_percent;
  end

  // engines: read the whole coded region and compare
  for (genvar e = 0; e < ENGINES; e++) begin : gen_check
    initial begin
      rd_en[e]      = 1'b0;
      tu_release[e] = 1'b0;
      forever begin
        int  index;
        tu_t tu;
        int  width;
        int  height;
        logic [63:0] flags;
        @(negedge clk);
        if (rst_n && tu_valid[e]) begin
          if (engine_tus[e].size() == 0) begin
            $display("FAIL engine %0d has a tu that was never pushed", e);
            errors++;
            continue;
          end
          index = engine_tus[e].pop_front();
          tu    = tus[index];
          if (tu_hdr[e] !== tu.hdr) begin
            $display("FAIL engine %0d tu %0d header %h, expected %h", e, index, tu_hdr[e], tu.hdr);
            errors++;
          end
          width  = 1 << tu.hdr.log2zw;
          height = 1 << tu.hdr.log2zh;
          flags  = '0;
          for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
              if (tu.level[y][x] != 0) begin
                flags[8 * (y / 4) + x / 4] = 1'b1;
              end
            end
          end
          if (!tu.hdr.empty && tu_cg_nz[e] !== flags) begin
            $display("FAIL engine %0d tu %0d flags %h, expected %h", e, index, tu_cg_nz[e], flags);
            errors++;
          end
          if (!tu.hdr.empty) begin
            for (int y = 0; y < height; y++) begin
              for (int x = 0; x < width; x += 4) begin
                rd_en[e]   = 1'b1;
                rd_addr[e] = 8'(8 * y + x / 4);
                @(negedge clk);
                rd_en[e]   = 1'b0;
                rd_addr[e] = 'x;
                if (rd_data[e] !== {tu.level[y][x + 3], tu.level[y][x + 2], tu.level[y][x + 1], tu.level[y][x]}) begin
                  $display("FAIL engine %0d tu %0d row %0d column %0d read %h", e, index, y, x, rd_data[e]);
                  errors++;
                end
              end
            end
          end
          repeat ($urandom_range(release_delay)) @(negedge clk);
          tu_release[e] = 1'b1;
          @(negedge clk);
          tu_release[e] = 1'b0;
          tus_checked++;
        end
      end
    end
  end

  initial begin
    int taken_before;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (q_ready) begin
      $display("FAIL q_ready before the configuration");
      errors++;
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
      $display("FAIL order fifo never filled");
      errors++;
    end
    order_pop_percent = 50;
    repeat (3000) @(posedge clk);

    if (choice_errors != 0) begin
      $display("FAIL %0d tus passed over a free engine with less work", choice_errors);
      errors++;
    end
    if (choices_checked < 300 || choices_passing_over < 50) begin
      $display("FAIL only %0d engine choices checked, %0d passing over a free engine",
               choices_checked, choices_passing_over);
      errors++;
    end
    if (tus_checked < 500) begin
      $display("FAIL only %0d tus checked", tus_checked);
      errors++;
    end
    $display("distributor: %0d beats taken, %0d tus pushed, %0d tus checked, %0d engine choices checked, %0d passing over a free engine",
             beats_taken, tus_pushed, tus_checked, choices_checked, choices_passing_over);
    if (errors == 0) begin
      $display("PASS tb_distributor");
    end else begin
      $display("FAIL tb_distributor with %0d errors", errors);
    end
    $finish;
  end

endmodule
