module rbin_engine_pass1
  import rbin_pkg::*;
(
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        go,

  input  logic        in_valid,
  input  ctx_item_t   in_item,

  output logic [1:0]  stage_count,
  output logic [31:0] stage_rec0,
  output logic [31:0] stage_rec1,
  output logic        byp_push,
  output byp_entry_t  byp_entry,
  output logic        group_push,
  output cg_group_t   group
);

  ctx_item_t c;
  logic      c_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (go)
      c_valid <= in_valid;
  end

  always_ff @(posedge gclk) begin
    c <= in_item;
  end

  // last position prefix and suffix of one coordinate
  function automatic logic [6:0] last_code(input logic [4:0] coord);
    logic [3:0] prefix;
    logic [2:0] suffix;
    if (coord < 5'd4) begin
      prefix = coord[3:0];
      suffix = 3'd0;
    end else if (coord < 5'd6) begin
      prefix = 4'd4;
      suffix = {2'b00, coord[0]};
    end else if (coord < 5'd8) begin
      prefix = 4'd5;
      suffix = {2'b00, coord[0]};
    end else if (coord < 5'd12) begin
      prefix = 4'd6;
      suffix = {1'b0, coord[1:0]};
    end else if (coord < 5'd16) begin
      prefix = 4'd7;
      suffix = {1'b0, coord[1:0]};
    end else if (coord < 5'd24) begin
      prefix = 4'd8;
      suffix = coord[2:0];
    end else begin
      prefix = 4'd9;
      suffix = coord[2:0];
    end
    return {prefix, suffix};
  endfunction

  logic [6:0]  x_code;
  logic [6:0]  y_code;
  logic        x_zero;
  logic        y_zero;
  logic [31:0] last_rec;

  assign x_code = last_code(c.hdr.last_x);
  assign y_code = last_code(c.hdr.last_y);
  assign x_zero = {1'b0, x_code[6:3]} < {c.hdr.log2zw, 1'b0} - 5'd1;
  assign y_zero = {1'b0, y_code[6:3]} < {c.hdr.log2zh, 1'b0} - 5'd1;
  assign last_rec = {REC_LAST, x_code[6:3], y_code[6:3], x_zero, y_zero, x_code[2:0], y_code[2:0],
                     c.hdr.log2w, c.hdr.log2h, c.hdr.chroma, 5'd0};

  // records of one position, in coding order
  logic        is_pos;
  logic        head_valid;
  logic [31:0] head_rec;
  logic        zero_add;
  logic        coef_valid;
  logic [31:0] coef_rec;
  logic        run_valid;
  logic [31:0] run_rec;

  logic [1:0]       run_len;
  logic [2:0][5:0]  run_ctx;
  logic [1:0]       run_base;
  logic [2:0]       run_total;
  logic [3:0][5:0]  run_field;

  assign is_pos = c.kind == ITEM_POS;

  always_comb begin
    head_valid = 1'b0;
    head_rec = '0;
    if (is_pos && c.tu_first) begin
      head_valid = 1'b1;
      head_rec = last_rec;
    end else if (c.kind != ITEM_EMPTY && c.cg_first && c.has_sbf) begin
      head_valid = 1'b1;
      head_rec = {REC_SBF, is_pos, c.sbf_ctx, 25'd0};
    end
  end

  assign zero_add = is_pos && c.pass1 && c.sig_coded && !c.gt0;
  assign coef_valid = is_pos && c.pass1 && c.gt0;
  assign coef_rec = {REC_COEF, c.sig_coded, c.sig_coded ? c.sig_ctx : 6'd0, c.gtx_ctx, c.gt1,
                     c.gt1 && c.parity, c.gt3, 13'd0};

  assign run_base = c.cg_first ? 2'd0 : run_len;
  assign run_total = {1'b0, run_base} + 3'(zero_add);
  assign run_valid = zero_add ? (run_base == 2'd3 || c.run_close) : (coef_valid && run_base != 2'd0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      run_field[i] = 6'd0;
      if (i < 3 && 2'(i) < run_base)
        run_field[i] = run_ctx[i];
      else if (zero_add && 2'(i) == run_base)
        run_field[i] = c.sig_ctx;
    end
  end

  assign run_rec = {REC_ZRUN, 2'(run_total - 3'd1), 2'b00, run_field[0], run_field[1], run_field[2], run_field[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_len <= 2'd0;
    end else if (go && c_valid && is_pos) begin
      if (run_valid)
        run_len <= 2'd0;
      else if (zero_add)
        run_len <= run_total[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (go && c_valid && zero_add && !run_valid)
      run_ctx[run_base] <= c.sig_ctx;
  end

  // pack up to two records into the staging writes
  logic [1:0]  rec_count;
  logic [31:0] rec0;
  logic [31:0] rec1;

  always_comb begin
    rec0 = '0;
    rec1 = '0;
    rec_count = 2'd0;
    if (head_valid) begin
      rec0 = head_rec;
      rec_count = 2'd1;
    end
    if (run_valid) begin
      if (rec_count == 2'd0)
        rec0 = run_rec;
      else
        rec1 = run_rec;
      rec_count = rec_count + 2'd1;
    end
    if (coef_valid) begin
      if (rec_count == 2'd0)
        rec0 = coef_rec;
      else
        rec1 = coef_rec;
      rec_count = rec_count + 2'd1;
    end
  end

  assign stage_count = (go && c_valid) ? rec_count : 2'd0;
  assign stage_rec0 = rec0;
  assign stage_rec1 = rec1;

  // pass-2 codeword as a run of ones and the field after it
  logic [1:0]  rice;
  logic [15:0] quotient;
  logic [2:0]  low_bits;
  logic        short_form;
  logic [15:0] excess;
  logic        escape;
  logic [3:0]  top_bit;
  logic [14:0] high_part;
  logic [4:0]  ones;
  logic [3:0]  field_length;
  logic [14:0] field;

  assign rice = c.byp_rice;
  assign quotient = c.byp_value >> rice;
  assign low_bits = c.byp_value[2:0] & ~(3'b111 << rice);
  assign short_form = quotient < 16'd5;
  assign excess = quotient - 16'd4;
  assign escape = |excess[15:12];

  always_comb begin
    top_bit = 4'd0;
    for (int i = 0; i < 12; i++)
      if (excess[i])
        top_bit = 4'(i);
  end

  always_comb begin
    if (escape)
      high_part = 15'(excess - 16'd4096);
    else
      high_part = excess[14:0] & ~(15'd1 << top_bit);
    if (short_form) begin
      ones = {2'b00, quotient[2:0]};
      field_length = 4'(rice) + 4'd1;
      field = 15'(low_bits);
    end else if (escape) begin
      ones = 5'd17;
      field_length = 4'd15;
      field = (high_part << rice) | 15'(low_bits);
    end else begin
      ones = 5'd5 + 5'(top_bit);
      field_length = top_bit + 4'(rice) + 4'd1;
      field = (high_part << rice) | 15'(low_bits);
    end
  end

  assign byp_push = go && c_valid && c.byp_push;
  assign byp_entry = '{ones: ones, field: field, length: 6'(ones) + 6'(field_length)};

  // per-CG counts and signs
  logic [4:0]  rec_total;
  logic [4:0]  cw_total;
  logic [4:0]  sign_total;
  logic [15:0] sign_bits;
  logic [4:0]  rec_sum;
  logic [4:0]  cw_sum;
  logic [4:0]  sign_base;
  logic [15:0] sign_next;

  assign rec_sum = (c.cg_first ? 5'd0 : rec_total) + 5'(rec_count);
  assign cw_sum = (c.cg_first ? 5'd0 : cw_total) + 5'(c.byp_push);
  assign sign_base = c.cg_first ? 5'd0 : sign_total;

  always_comb begin
    sign_next = c.cg_first ? 16'd0 : sign_bits;
    if (is_pos && c.gt0)
      sign_next[4'd15 - sign_base[3:0]] = c.sign;
  end

  always_ff @(posedge clk) begin
    if (go && c_valid) begin
      rec_total <= rec_sum;
      cw_total <= cw_sum;
      sign_total <= sign_base + 5'(is_pos && c.gt0);
      sign_bits <= sign_next;
    end
  end

  assign group_push = go && c_valid && c.cg_final;

  always_comb begin
    group = '0;
    group.records = rec_sum;
    group.codewords = cw_sum;
    group.sign_count = sign_base + 5'(is_pos && c.gt0);
    group.signs = sign_next;
    group.tu_final = c.tu_final;
    group.ctu_end = c.hdr.ctu_end;
  end

endmodule
