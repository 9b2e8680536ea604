module rbin_tu_distributor
  import rbin_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  parameter int NEAR_ENGINE = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          q_valid,
  output logic                          q_ready_q,
  input  logic [63:0]                   q_data,
  input  logic                          q_first,
  input  logic [2:0]                    q_tu_log2w,
  input  logic [2:0]                    q_tu_log2h,
  input  logic [2:0]                    q_tu_log2zw,
  input  logic [2:0]                    q_tu_log2zh,
  input  logic                          q_tu_chroma,
  input  logic                          q_tu_dq,
  input  logic [4:0]                    q_tu_last_x,
  input  logic [4:0]                    q_tu_last_y,
  input  logic                          q_tu_ctu_end,
  input  logic                          q_tu_empty,

  input  logic                          cfg_ready,
  input  logic [3:0]                    cfg_engine_mask,

  input  logic [NUM_ENGINES-1:0][7:0]   cb_space,
  input  logic [NUM_ENGINES-1:0]        cb_release,
  input  logic [NUM_ENGINES-1:0][WORK_W-1:0] cb_release_work,
  output logic [NUM_ENGINES-1:0]        cb_hdr_en,
  output tu_header_t [NUM_ENGINES-1:0]  cb_hdr,
  output logic [NUM_ENGINES-1:0]        cb_wr_en,
  output logic [NUM_ENGINES-1:0][7:0]   cb_wr_addr,
  output logic [NUM_ENGINES-1:0][63:0]  cb_wr_data,
  output logic [NUM_ENGINES-1:0]        cb_commit,
  output logic [NUM_ENGINES-1:0][WORK_W-1:0] cb_work,

  output logic                          order_push,
  output logic [2:0]                    order_engine,
  input  logic                          order_full
);

  typedef struct packed {
    logic        first;
    tu_header_t  hdr;
    logic [63:0] data;
    logic [2:0]  column_max;
    logic [4:0]  row_max;
    logic [2:0]  size;
  } beat_t;

  // steps from the engine after the previous pick
  function automatic int rotation(int e, logic [2:0] previous);
    int step;
    step = e - int'(previous) - 1;
    if (step < 0) begin
      step = step + NUM_ENGINES;
    end
    return step;
  endfunction

  // scan index plus one of each coefficient group in up-right diagonal order,
  // for each grid size; at the last group it bounds the engine's visits in
  // units of 16 positions
  typedef logic [3:0][3:0][7:0][7:0][6:0] scan_count_t;

  function automatic scan_count_t scan_count_table();
    scan_count_t table_out;
    int          count;
    table_out = '0;
    for (int columns_log2 = 0; columns_log2 < 4; columns_log2++) begin
      for (int rows_log2 = 0; rows_log2 < 4; rows_log2++) begin
        count = 0;
        for (int diagonal = 0; diagonal < (1 << columns_log2) + (1 << rows_log2) - 1; diagonal++) begin
          for (int y = (1 << rows_log2) - 1; y >= 0; y--) begin
            if (diagonal - y >= 0 && diagonal - y < (1 << columns_log2)) begin
              count++;
              table_out[columns_log2][rows_log2][diagonal - y][y] = 7'(count);
            end
          end
        end
      end
    end
    return table_out;
  endfunction

  localparam scan_count_t SCAN_COUNT = scan_count_table();

  logic                    in_valid;
  logic                    in_taken;
  logic                    in_first;
  tu_header_t              in_hdr;
  logic [63:0]             in_data;
  beat_t                   in_beat;
  logic                    in_beat_valid;

  beat_t                   skid [2];
  logic                    skid_write_ptr;
  logic                    skid_read_ptr;
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    skid_filled;
  logic                    skid_push;
  logic                    skid_pop;

  beat_t                   head;
  logic                    head_valid;
  logic                    head_go;
  logic                    head_write;
  logic                    head_commit;
  logic [2:0]              head_engine;
  logic [2:0]              head_column;
  logic [4:0]              head_row;

  logic                    active;
  logic                    at_end;
  logic [2:0]              engine;
  logic [2:0]              previous_engine;
  logic [2:0]              column;
  logic [4:0]              row;
  logic [2:0]              column_max;
  logic [4:0]              row_max;
  logic [2:0]              next_column;
  logic [4:0]              next_row;
  logic                    next_at_end;

  logic [NUM_ENGINES-1:0]  enabled;
  logic [NUM_ENGINES-1:0]  holdoff;
  logic [NUM_ENGINES-1:0]  candidate;
  logic [NUM_ENGINES-1:0]  winner;
  logic                    pick_found;
  logic [2:0]              pick;

  logic [NUM_ENGINES-1:0]  released;
  logic [WORK_W-1:0]       released_work [NUM_ENGINES];
  logic [WORK_W-1:0]       pending_work [NUM_ENGINES];
  logic [QUEUED_W-1:0]     queued [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]  space;
  logic [NUM_ENGINES-1:0]  start_early;
  logic [NUM_ENGINES-1:0]  start_late;
  logic [1:0]              start_columns_log2;
  logic [1:0]              start_rows_log2;
  logic [WORK_W-1:0]       start_work;
  logic [NUM_ENGINES-1:0][NUM_ENGINES-1:0] ahead;

  logic [NUM_ENGINES-1:0]  out_hdr_en;
  logic [NUM_ENGINES-1:0]  out_wr_en;
  logic [NUM_ENGINES-1:0]  out_commit;
  tu_header_t              out_hdr;
  logic [7:0]              out_addr;
  logic [63:0]             out_data;
  logic                    out_gclk;

  // input registers, nothing in front of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_valid <= q_valid;
      in_taken <= q_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_first       <= q_first;
    in_hdr.log2w   <= q_tu_log2w;
    in_hdr.log2h   <= q_tu_log2h;
    in_hdr.log2zw  <= q_tu_log2zw;
    in_hdr.log2zh  <= q_tu_log2zh;
    in_hdr.chroma  <= q_tu_chroma;
    in_hdr.dq      <= q_tu_dq;
    in_hdr.last_x  <= q_tu_last_x;
    in_hdr.last_y  <= q_tu_last_y;
    in_hdr.ctu_end <= q_tu_ctu_end;
    in_hdr.empty   <= q_tu_empty;
    in_data        <= q_data;
  end

  assign in_beat_valid = in_valid && in_taken;

  // last beat position of the coded region, decoded before the skid
  always_comb begin
    in_beat.first = in_first;
    in_beat.hdr   = in_hdr;
    in_beat.data  = in_data;
    case (in_hdr.log2zw)
      3'd3:    in_beat.column_max = 3'd1;
      3'd4:    in_beat.column_max = 3'd3;
      3'd5:    in_beat.column_max = 3'd7;
      3'd6:    in_beat.column_max = 3'd7;
      3'd7:    in_beat.column_max = 3'd7;
      default: in_beat.column_max = 3'd0;
    endcase
    case (in_hdr.log2zh)
      3'd3:    in_beat.row_max = 5'd7;
      3'd4:    in_beat.row_max = 5'd15;
      3'd5:    in_beat.row_max = 5'd31;
      3'd6:    in_beat.row_max = 5'd31;
      3'd7:    in_beat.row_max = 5'd31;
      default: in_beat.row_max = 5'd3;
    endcase
    if (in_hdr.empty) begin
      in_beat.size = 3'd7;
    end else begin
      in_beat.size = {1'b0, grid_log2(in_hdr.log2zw)} + {1'b0, grid_log2(in_hdr.log2zh)};
    end
  end

  // two-beat skid for the beats already on their way when a tu start stalls
  assign head       = skid_filled ? skid[skid_read_ptr] : in_beat;
  assign head_valid = skid_filled || in_beat_valid;

  assign skid_push       = in_beat_valid && (skid_filled || !head_go);
  assign skid_pop        = skid_filled && head_go;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= '0;
      skid_filled    <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end
      skid_count  <= skid_count_next;
      skid_filled <= skid_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write_ptr] <= in_beat;
    end
  end

  // ready counts the beat that may be taken at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_ready_q <= 1'b0;
    end else begin
      q_ready_q <= cfg_ready && ({1'b0, skid_count_next} + {2'd0, q_ready_q} < 3'd2);
    end
  end

  // engine choice; an engine past the mask's four bits follows bit 3
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      enabled[e] = cfg_engine_mask[e < 4 ? e : 3];
    end
    if (enabled == '0) begin
      enabled[0] = 1'b1;
    end
  end

  // a start needs a few cycles to show in cb_space
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (e == NEAR_ENGINE) begin
        holdoff[e] = start_early[e];
      end else begin
        holdoff[e] = start_early[e] || start_late[e];
      end
    end
  end

  // room for the TU at the head, by its size class
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      space[e] = cb_space[e][head.size];
    end
  end

  assign candidate = space & enabled & ~holdoff;

  // the candidate ahead of every other candidate
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      winner[e] = candidate[e];
      for (int other = 0; other < NUM_ENGINES; other++) begin
        if (other < e && candidate[other] && ahead[other][e]) begin
          winner[e] = 1'b0;
        end
        if (other > e && candidate[other] && !ahead[e][other]) begin
          winner[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (winner[e]) begin
        pick = pick | 3'(e);
      end
    end
  end

  assign pick_found = candidate != '0;

  // beat position over the coded region; a coded region holds at least four
  // beats, so the beat after a first beat is never the last
  assign head_column = head.first ? 3'd0 : column;
  assign head_row    = head.first ? 5'd0 : row;
  assign head_engine = head.first ? pick : engine;

  assign next_column = (column == column_max) ? 3'd0 : column + 3'd1;
  assign next_row    = (column == column_max) ? row + 5'd1 : row;
  assign next_at_end = (next_column == column_max) && (next_row == row_max);

  // dispatch
  assign head_go     = head_valid && (!head.first || (cfg_ready && !order_full && pick_found));
  assign head_write  = head_go && (head.first ? !head.hdr.empty : active);
  assign head_commit = head_go && (head.first ? head.hdr.empty : (active && at_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      at_end          <= 1'b0;
      engine          <= '0;
      previous_engine <= 3'(NUM_ENGINES - 1);
      column          <= '0;
      row             <= '0;
      column_max      <= '0;
      row_max         <= '0;
    end else if (head_go) begin
      active <= head_write && !head_commit;
      if (head.first) begin
        engine          <= pick;
        previous_engine <= pick;
        column_max      <= head.column_max;
        row_max         <= head.row_max;
        column          <= (head.column_max == 3'd0) ? 3'd0 : 3'd1;
        row             <= (head.column_max == 3'd0) ? 5'd1 : 5'd0;
        at_end          <= 1'b0;
      end else begin
        column <= next_column;
        row    <= next_row;
        at_end <= next_at_end;
      end
    end
  end

  // shared output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_hdr_en   <= '0;
      out_wr_en    <= '0;
      out_commit   <= '0;
      order_push   <= 1'b0;
      order_engine <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        out_hdr_en[e] <= head_go && head.first && (pick == 3'(e));
        out_wr_en[e]  <= head_write && (head_engine == 3'(e));
        out_commit[e] <= head_commit && (head_engine == 3'(e));
      end
      order_push <= head_go && head.first;
      if (head_go && head.first) begin
        order_engine <= pick;
      end
    end
  end

  rbin_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (head_go),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_hdr  <= head.hdr;
    out_addr <= {head_row, head_column};
    out_data <= head.data;
  end

  // copies of out_hdr_en and the far cb_hdr_en, so that the holdoff does not
  // wait on nets that fan out into the buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_early <= '0;
      start_late  <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        start_early[e] <= head_go && head.first && (pick == 3'(e));
      end
      start_late <= start_early;
    end
  end

  // the estimate takes a stage of its own, off the dispatch path
  assign start_columns_log2 = grid_log2(out_hdr.log2zw);
  assign start_rows_log2    = grid_log2(out_hdr.log2zh);

  always_ff @(posedge clk) begin
    if (out_hdr.empty) begin
      start_work <= '0;
    end else begin
      start_work <= SCAN_COUNT[start_columns_log2][start_rows_log2][out_hdr.last_x[4:2]][out_hdr.last_y[4:2]];
    end
  end

  // queued work per engine, in coefficient groups; the buffer stores each
  // TU's work with it and hands it back when the engine releases the TU
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        released_work[e] <= '0;
        pending_work[e]  <= '0;
        queued[e]        <= '0;
      end
    end else begin
      released <= cb_release;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        released_work[e] <= cb_release_work[e];
        if (start_late[e]) begin
          pending_work[e] <= start_work;
        end
        queued[e] <= queued[e]
                     + (start_late[e] ? QUEUED_W'(start_work) : '0)
                     - (released[e] ? QUEUED_W'(released_work[e]) : '0);
      end
    end
  end

  // engine order for the next pick, least queued work then round robin;
  // ahead[e][other] is kept for e < other only
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int other = e + 1; other < NUM_ENGINES; other++) begin
        if (!rst_n) begin
          ahead[e][other] <= 1'b1;
        end else begin
          ahead[e][other] <= queued[e] < queued[other]
                             || (queued[e] == queued[other]
                                 && rotation(e, previous_engine) < rotation(other, previous_engine));
        end
      end
    end
  end

  // engine 1 sits beside the distributor, the others get one more stage
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_port
    if (e == NEAR_ENGINE) begin : gen_near
      assign cb_hdr_en[e]  = out_hdr_en[e];
      assign cb_wr_en[e]   = out_wr_en[e];
      assign cb_commit[e]  = out_commit[e];
      assign cb_work[e]    = pending_work[e];
      assign cb_hdr[e]     = out_hdr;
      assign cb_wr_addr[e] = out_addr;
      assign cb_wr_data[e] = out_data;
    end else begin : gen_far
      logic        pipe_load;
      logic        pipe_gclk;
      tu_header_t  pipe_hdr;
      logic [7:0]  pipe_addr;
      logic [63:0] pipe_data;

      assign pipe_load = out_hdr_en[e] || out_wr_en[e];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cb_hdr_en[e] <= 1'b0;
          cb_wr_en[e]  <= 1'b0;
          cb_commit[e] <= 1'b0;
        end else begin
          cb_hdr_en[e] <= out_hdr_en[e];
          cb_wr_en[e]  <= out_wr_en[e];
          cb_commit[e] <= out_commit[e];
        end
      end

      rbin_clock_gate u_pipe_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (pipe_load),
        .scan_en (scan_en),
        .gclk    (pipe_gclk)
      );

      always_ff @(posedge pipe_gclk) begin
        pipe_hdr  <= out_hdr;
        pipe_addr <= out_addr;
        pipe_data <= out_data;
      end

      assign cb_work[e]    = pending_work[e];
      assign cb_hdr[e]     = pipe_hdr;
      assign cb_wr_addr[e] = pipe_addr;
      assign cb_wr_data[e] = pipe_data;
    end
  end

endmodule
