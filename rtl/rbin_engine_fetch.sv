module rbin_engine_fetch
  import rbin_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              tu_valid,
  input  tu_header_t        tu_hdr,
  input  logic [5:0]        tu_base,
  input  logic [63:0]       tu_cg_nz,
  output logic              rd_en,
  output logic [7:0]        rd_addr,
  input  logic              rd_grant,
  input  logic [63:0]       rd_data,
  output logic              tu_release,

  output logic              tok_valid,
  output cg_token_t         tok,
  input  logic              tok_pop,
  output tu_header_t        hdr,
  input  logic              hdr_pop,
  output logic              cg_ready,
  output logic [15:0][15:0] cg_level,
  output logic [15:0]       cg_sign
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CG,
    WALK_DRAIN
  } walk_state_t;

  walk_state_t state;
  logic [2:0]  xs;
  logic [2:0]  ys;
  logic [2:0]  x_max;
  logic [2:0]  y_max;
  logic [5:0]  base;
  logic [1:0]  shift;
  logic [5:0]  group;
  logic        chroma;
  logic        first;
  logic [7:0]  row_coded;
  logic [7:0]  col_coded;
  logic        reading;
  logic        read_go;
  logic [1:0]  phase;
  logic [1:0]  slot_busy;
  logic [1:0]  slot_ready;
  logic        fill_slot;
  logic        read_slot;
  logic        rd_slot;
  logic        capture;
  logic        capture_slot;
  logic [1:0]  capture_count;

  logic [2:0]  tok_count;
  logic [1:0]  hdr_count;
  logic        tok_push;
  cg_token_t   tok_new;
  logic        hdr_push;

  // walk decisions
  logic        cg_final;
  logic        cg_nz;
  logic        need_data;
  logic        coded;
  logic        tok_space;
  logic        take_tu;
  logic        start_read;
  logic        push_plain;
  logic        push_read;
  logic        cg_step;
  logic        drained;
  logic [3:0]  diag_prev;
  logic [2:0]  x_next;
  logic [2:0]  y_next;

  assign cg_final = (xs == 3'd0) && (ys == 3'd0);
  // rows of the coded region lie one after another from the TU's base
  assign group = base | 6'({ys, 3'b000} >> (2'd3 - shift)) | {3'd0, xs};
  assign cg_nz = tu_cg_nz[group];
  assign need_data = first || cg_nz;
  assign coded = first || cg_final || cg_nz;
  assign tok_space = tok_count < 3'd4;

  // a refused row read holds the read address and phase until it is granted
  assign read_go = !rd_en || rd_grant;

  assign take_tu = (state == WALK_IDLE) && tu_valid && tok_space && (hdr_count < 2'd2);
  assign start_read = (state == WALK_CG) && !reading && need_data && !slot_busy[fill_slot] && tok_space && read_go;
  assign push_plain = (state == WALK_CG) && !reading && !need_data && tok_space;
  assign push_read = reading && (phase == 2'd3) && read_go;
  assign cg_step = push_plain || push_read;
  assign drained = !rd_en && !capture;

  assign diag_prev = {1'b0, xs} + {1'b0, ys} - 4'd1;
  assign x_next = (diag_prev > {1'b0, x_max}) ? x_max : diag_prev[2:0];
  assign y_next = diag_prev[2:0] - x_next;

  // tokens and headers
  always_comb begin
    tok_new = '0;
    tok_new.xs = xs;
    tok_new.ys = ys;
    tok_new.tu_first = first;
    tok_new.tu_final = cg_final;
    tok_new.has_sbf = !first && !cg_final;
    tok_new.sbf_ctx = {chroma, row_coded[ys] | col_coded[xs]};
    if (need_data)
      tok_new.kind = TOK_DATA;
    else if (coded)
      tok_new.kind = TOK_ZERO;
    else
      tok_new.kind = TOK_SKIP;
    if (take_tu) begin
      tok_new = '0;
      tok_new.kind = TOK_EMPTY;
      tok_new.tu_first = 1'b1;
      tok_new.tu_final = 1'b1;
    end
  end

  assign tok_push = (take_tu && tu_hdr.empty) || cg_step;
  assign hdr_push = take_tu;

  rbin_engine_fifo #(.WIDTH($bits(cg_token_t)), .DEPTH(4)) u_tokens (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (tok_push),
    .push_data (tok_new),
    .pop       (tok_pop),
    .head      (tok),
    .count     (tok_count)
  );

  rbin_engine_fifo #(.WIDTH($bits(tu_header_t)), .DEPTH(2)) u_headers (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hdr_push),
    .push_data (tu_hdr),
    .pop       (hdr_pop),
    .head      (hdr),
    .count     (hdr_count)
  );

  assign tok_valid = tok_count != 3'd0;

  // walker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      reading <= 1'b0;
      phase <= 2'd0;
      first <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (take_tu) begin
            if (tu_hdr.empty)
              state <= WALK_DRAIN;
            else
              state <= WALK_CG;
            first <= 1'b1;
          end
        end
        WALK_CG: begin
          if (start_read) begin
            reading <= 1'b1;
            phase <= 2'd1;
          end else if (reading && read_go) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3)
              reading <= 1'b0;
          end
          if (cg_step) begin
            first <= 1'b0;
            if (cg_final)
              state <= WALK_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_tu) begin
      xs <= tu_hdr.last_x[4:2];
      ys <= tu_hdr.last_y[4:2];
      x_max <= (3'd1 << grid_log2(tu_hdr.log2zw)) - 3'd1;
      y_max <= (3'd1 << grid_log2(tu_hdr.log2zh)) - 3'd1;
      base <= tu_base;
      shift <= grid_log2(tu_hdr.log2zw);
      chroma <= tu_hdr.chroma;
    end else if (cg_step && !cg_final) begin
      if (xs != 3'd0 && ys != y_max) begin
        xs <= xs - 3'd1;
        ys <= ys + 3'd1;
      end else begin
        xs <= x_next;
        ys <= y_next;
      end
    end
  end

  // coded flags of the CG last visited in each CG row and column
  always_ff @(posedge clk) begin
    if (take_tu) begin
      row_coded <= '0;
      col_coded <= '0;
    end else if (cg_step) begin
      row_coded[ys] <= coded;
      col_coded[xs] <= coded;
    end
  end

  // release only once no read is in flight, so that no row comes from the other buffer of the pair
  assign tu_release = state == WALK_DRAIN && drained;

  // coefficient buffer reads, one row a cycle from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      capture <= 1'b0;
    end else begin
      rd_en <= start_read || reading || !read_go;
      capture <= rd_en && rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      rd_slot <= fill_slot;
      rd_addr <= {base, 2'b00} | 8'({ys, start_read ? 2'd0 : phase, 3'b000} >> (2'd3 - shift)) | {5'd0, xs};
    end
    capture_slot <= rd_slot;
  end

  // two CG registers, filled and emptied in turn
  logic pop_data;

  assign pop_data = tok_pop && tok.kind == TOK_DATA;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_ready <= 2'b00;
      fill_slot <= 1'b0;
      read_slot <= 1'b0;
      capture_count <= 2'd0;
    end else begin
      if (capture) begin
        capture_count <= capture_count + 2'd1;
        if (capture_count == 2'd3)
          slot_ready[capture_slot] <= 1'b1;
      end
      if (start_read)
        slot_busy[fill_slot] <= 1'b1;
      if (push_read)
        fill_slot <= !fill_slot;
      if (pop_data) begin
        slot_busy[read_slot] <= 1'b0;
        slot_ready[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  assign cg_ready = slot_ready[read_slot];

  // CG registers, each filled as a shift of rows
  logic [3:0][15:0] row_level;
  logic [3:0]       row_sign;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_sign[i] = rd_data[16*i+15];
      row_level[i] = row_sign[i] ? 16'(-rd_data[16*i +: 16]) : rd_data[16*i +: 16];
    end
  end

  logic [1:0][15:0][15:0] slot_level;
  logic [1:0][15:0]       slot_sign;

  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic              gclk_slot;
    logic [15:0][15:0] level_q;
    logic [15:0]       sign_q;

    rbin_clock_gate u_gate_fetch (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (capture && capture_slot == k[0]),
      .scan_en (scan_en),
      .gclk    (gclk_slot)
    );

    always_ff @(posedge gclk_slot) begin
      for (int r = 0; r < 3; r++) begin
        level_q[4*r +: 4] <= level_q[4*(r+1) +: 4];
        sign_q[4*r +: 4] <= sign_q[4*(r+1) +: 4];
      end
      level_q[12 +: 4] <= row_level;
      sign_q[12 +: 4] <= row_sign;
    end

    assign slot_level[k] = level_q;
    assign slot_sign[k] = sign_q;
  end

  assign cg_level = slot_level[read_slot];
  assign cg_sign = slot_sign[read_slot];

endmodule
