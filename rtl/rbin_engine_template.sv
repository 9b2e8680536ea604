module rbin_engine_template
  import rbin_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              go,

  input  logic              tok_valid,
  input  cg_token_t         tok,
  output logic              tok_pop,
  input  tu_header_t        hdr,
  output logic              hdr_pop,
  input  logic              cg_ready,
  input  logic [15:0][15:0] cg_level,
  input  logic [15:0]       cg_sign,

  output logic              item_valid,
  output tpl_item_t         item
);

  // positions of the 4x4 up-right diagonal scan
  localparam logic [1:0] SCAN_X [16] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
  localparam logic [1:0] SCAN_Y [16] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3};
  localparam logic [3:0] SCAN_INDEX [16] = '{0, 2, 5, 9, 1, 4, 8, 12, 3, 7, 11, 14, 6, 10, 13, 15};

  function automatic logic [5:0] stored(input logic [15:0] level);
    if (|level[15:6])
      return {5'b11111, level[0]};
    return level[5:0];
  endfunction

  function automatic logic [2:0] pass1_value(input logic [5:0] level);
    if (level > 6'd3)
      return {2'b10, level[0]};
    return level[2:0];
  endfunction

  // current CG, with the scan position held one-hot
  logic        cg_valid;
  logic [1:0]  kind;
  logic [15:0] pos;
  logic        cg_first;
  logic [2:0]  xs;
  logic [2:0]  ys;
  logic        tu_first;
  logic        tu_final;
  logic        has_sbf;
  logic [1:0]  sbf_ctx;
  logic        only_dc;
  tu_header_t  cur_hdr;

  logic can_load;
  logic cg_done;
  logic load;
  logic load_levels;

  assign can_load = tok_valid && (tok.kind != TOK_DATA || cg_ready);
  assign cg_done = cg_valid && (kind != ITEM_POS || pos[0]);
  assign load = go && (!cg_valid || cg_done) && can_load;
  assign load_levels = load && (tok.kind == TOK_DATA || tok.kind == TOK_ZERO);
  assign tok_pop = load;
  assign hdr_pop = load && tok.tu_first;

  logic [3:0] last_scan;
  assign last_scan = SCAN_INDEX[{hdr.last_y[1:0], hdr.last_x[1:0]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cg_valid <= 1'b0;
    end else if (load) begin
      cg_valid <= 1'b1;
    end else if (go && cg_done) begin
      cg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      case (tok.kind)
        TOK_EMPTY: kind <= ITEM_EMPTY;
        TOK_SKIP:  kind <= ITEM_SKIP;
        default:   kind <= ITEM_POS;
      endcase
      pos <= 16'd1 << (tok.tu_first ? last_scan : 4'd15);
      cg_first <= 1'b1;
      xs <= tok.xs;
      ys <= tok.ys;
      tu_first <= tok.tu_first;
      tu_final <= tok.tu_final;
      has_sbf <= tok.has_sbf;
      sbf_ctx <= tok.sbf_ctx;
      if (tok.tu_first)
        cur_hdr <= hdr;
    end else if (go && cg_valid) begin
      pos <= pos >> 1;
      cg_first <= 1'b0;
    end
  end

  // template store, cleared at each TU through its valid bits
  logic [7:0][7:0][5:0] row_store;
  logic [7:0][7:0][5:0] col_store;
  logic [14:0][5:0]     corner_store;
  logic [7:0]           row_ok;
  logic [7:0]           col_ok;
  logic [14:0]          corner_ok;
  logic [3:0]           corner_index;
  logic                 store_write;
  logic                 store_skip;
  logic                 store_clear;

  assign corner_index = 4'd7 + {1'b0, xs} - {1'b0, ys};
  assign store_write = go && cg_done && kind == ITEM_POS;
  assign store_skip = go && cg_done && kind == ITEM_SKIP;
  assign store_clear = load && tok.tu_first;

  always_ff @(posedge clk) begin
    if (!rst_n || store_clear) begin
      row_ok <= '0;
      col_ok <= '0;
      corner_ok <= '0;
    end else if (store_write || store_skip) begin
      row_ok[ys] <= store_write;
      col_ok[xs] <= store_write;
      corner_ok[corner_index] <= store_write;
    end
  end

  // CG levels, zero past the last position
  logic [15:0][15:0] level;
  logic [15:0]       sign;
  logic [7:0][5:0]   left_cols;
  logic [7:0][5:0]   top_rows;

  always_comb begin
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 2; x++)
        left_cols[2*y+x] = stored(level[4*y+x]);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 4; x++)
        top_rows[4*y+x] = stored(level[4*y+x]);
  end

  for (genvar i = 0; i < 8; i++) begin : gen_store
    logic gclk_row;
    logic gclk_col;

    rbin_clock_gate u_gate_row (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (store_write && ys == 3'(i)),
      .scan_en (scan_en),
      .gclk    (gclk_row)
    );

    rbin_clock_gate u_gate_col (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (store_write && xs == 3'(i)),
      .scan_en (scan_en),
      .gclk    (gclk_col)
    );

    logic [7:0][5:0] row_entry;
    logic [7:0][5:0] col_entry;

    always_ff @(posedge gclk_row) begin
      row_entry <= left_cols;
    end

    always_ff @(posedge gclk_col) begin
      col_entry <= top_rows;
    end

    assign row_store[i] = row_entry;
    assign col_store[i] = col_entry;
  end

  logic gclk_corner;

  rbin_clock_gate u_gate_corner (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (store_write),
    .scan_en (scan_en),
    .gclk    (gclk_corner)
  );

  always_ff @(posedge gclk_corner) begin
    corner_store[corner_index] <= stored(level[0]);
  end

  // the CG that finishes in the same cycle writes what the next one reads as its neighbour
  logic            same_row;
  logic            same_col;
  logic [3:0]      next_corner;
  logic [7:0][5:0] right_next;
  logic [7:0][5:0] below_next;
  logic [5:0]      corner_next;

  assign same_row = cg_valid && cg_done && ys == tok.ys;
  assign same_col = cg_valid && cg_done && xs == tok.xs;
  assign next_corner = 4'd7 + {1'b0, tok.xs} - {1'b0, tok.ys};

  always_comb begin
    right_next = row_ok[tok.ys] ? row_store[tok.ys] : '0;
    below_next = col_ok[tok.xs] ? col_store[tok.xs] : '0;
    corner_next = 6'd0;
    for (int entry = 0; entry < 15; entry++) begin
      if (next_corner == 4'(entry) && corner_ok[entry]) begin
        corner_next = corner_store[entry];
      end
    end
    if (same_row)
      right_next = (kind == ITEM_POS) ? left_cols : '0;
    if (same_col)
      below_next = (kind == ITEM_POS) ? top_rows : '0;
    if (tok.tu_first) begin
      right_next = '0;
      below_next = '0;
      corner_next = 6'd0;
    end
  end

  logic gclk_cg;

  rbin_clock_gate u_gate_cg (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (load_levels),
    .scan_en (scan_en),
    .gclk    (gclk_cg)
  );

  logic [15:0]     keep;
  logic            rest_zero;
  logic [7:0][5:0] right;
  logic [7:0][5:0] below;
  logic [5:0]      corner;

  always_comb begin
    rest_zero = 1'b1;
    for (int p = 0; p < 16; p++) begin
      keep[p] = (tok.kind == TOK_DATA) && (!tok.tu_first || SCAN_INDEX[p] <= last_scan);
      if (p != 0 && cg_level[p] != 16'd0)
        rest_zero = 1'b0;
    end
  end

  always_ff @(posedge gclk_cg) begin
    for (int p = 0; p < 16; p++) begin
      level[p] <= keep[p] ? cg_level[p] : 16'd0;
      sign[p] <= keep[p] && cg_sign[p];
    end
    only_dc <= rest_zero;
    right <= right_next;
    below <= below_next;
    corner <= corner_next;
  end

  // levels around the CG
  logic [5:0] grid [6][6];

  always_comb begin
    for (int x = 0; x < 6; x++)
      for (int y = 0; y < 6; y++)
        grid[x][y] = 6'd0;
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        grid[x][y] = stored(level[4*y+x]);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 2; x++)
        grid[4+x][y] = right[2*y+x];
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 4; x++)
        grid[x][4+y] = below[4*y+x];
    grid[4][4] = corner;
  end

  // template of the current position
  logic [4:0][5:0] neighbour;
  logic [15:0]     pos_level;
  logic            pos_sign;
  logic [1:0]      pos_x;
  logic [1:0]      pos_y;

  always_comb begin
    neighbour = '0;
    pos_level = '0;
    pos_sign = 1'b0;
    pos_x = '0;
    pos_y = '0;
    for (int k = 0; k < 16; k++) begin
      neighbour[0] |= {6{pos[k]}} & grid[3'(SCAN_X[k]) + 3'd1][3'(SCAN_Y[k])];
      neighbour[1] |= {6{pos[k]}} & grid[3'(SCAN_X[k]) + 3'd2][3'(SCAN_Y[k])];
      neighbour[2] |= {6{pos[k]}} & grid[3'(SCAN_X[k])][3'(SCAN_Y[k]) + 3'd1];
      neighbour[3] |= {6{pos[k]}} & grid[3'(SCAN_X[k])][3'(SCAN_Y[k]) + 3'd2];
      neighbour[4] |= {6{pos[k]}} & grid[3'(SCAN_X[k]) + 3'd1][3'(SCAN_Y[k]) + 3'd1];
      pos_level |= {16{pos[k]}} & level[4*SCAN_Y[k]+SCAN_X[k]];
      pos_sign |= pos[k] & sign[4*SCAN_Y[k]+SCAN_X[k]];
      pos_x |= {2{pos[k]}} & SCAN_X[k];
      pos_y |= {2{pos[k]}} & SCAN_Y[k];
    end
  end

  logic [4:0] sum1;
  logic [2:0] num_sig;
  logic [8:0] sum_abs;

  always_comb begin
    sum1 = '0;
    num_sig = '0;
    sum_abs = '0;
    for (int i = 0; i < 5; i++) begin
      sum1 = sum1 + 5'(pass1_value(neighbour[i]));
      num_sig = num_sig + 3'(neighbour[i] != 6'd0);
      sum_abs = sum_abs + 9'(neighbour[i]);
    end
  end

  always_comb begin
    item = '0;
    item.kind = kind;
    item.tu_first = tu_first && cg_first;
    item.tu_final = tu_final && cg_done;
    item.cg_first = cg_first;
    item.cg_final = cg_done;
    item.last_pos = kind == ITEM_POS && tu_first && cg_first;
    item.infer_dc = has_sbf && only_dc && pos[0];
    item.has_sbf = has_sbf;
    item.sbf_ctx = sbf_ctx;
    item.level = pos_level;
    item.sign = pos_sign;
    item.diag = {({1'b0, xs} + {1'b0, ys}), 2'b00} + 6'(pos_x) + 6'(pos_y);
    item.sum1 = sum1;
    item.num_sig = num_sig;
    item.sum_abs = sum_abs;
    item.hdr = cur_hdr;
  end

  assign item_valid = cg_valid;

endmodule
