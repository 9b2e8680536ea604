module rbin_engine_loop
  import rbin_pkg::*;
(
  input  logic      clk,
  input  logic      gclk,
  input  logic      rst_n,
  input  logic      go,

  input  logic      in_valid,
  input  tpl_item_t in_item,

  output logic      out_valid,
  output ctx_item_t out_item
);

  tpl_item_t t;
  logic      t_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_valid <= 1'b0;
    else if (go)
      t_valid <= in_valid;
  end

  always_ff @(posedge gclk) begin
    t <= in_item;
  end

  // dependent quantization state and bin budget
  logic [1:0]  state;
  logic [10:0] budget;
  logic        pass1_mode;

  logic [10:0] budget_init;
  logic [10:0] budget_now;
  logic [1:0]  state_now;
  logic        mode;
  logic        gt0;
  logic        gt1;
  logic        gt3;
  logic        sig_coded;
  logic [2:0]  used_bins;
  logic [10:0] budget_next;
  logic        pass1_next;
  logic [1:0]  state_next;
  logic        step;

  assign budget_init = 11'd7 << ({1'b0, t.hdr.log2zw} + {1'b0, t.hdr.log2zh} - 4'd2);
  assign budget_now = t.tu_first ? budget_init : budget;
  assign state_now = t.tu_first ? 2'd0 : state;
  assign mode = t.tu_first || pass1_mode;

  assign gt0 = t.level != 16'd0;
  assign gt1 = t.level > 16'd1;
  assign gt3 = t.level > 16'd3;
  assign sig_coded = mode && !t.last_pos && !t.infer_dc;

  always_comb begin
    used_bins = 3'(sig_coded);
    if (gt1)
      used_bins = used_bins + 3'd3;
    else if (gt0)
      used_bins = used_bins + 3'd1;
    if (!mode)
      used_bins = 3'd0;
  end

  assign budget_next = budget_now - 11'(used_bins);
  assign pass1_next = |budget_next[10:2];

  always_comb begin
    state_next = 2'd0;
    if (t.hdr.dq) begin
      case (state_now)
        2'd0: state_next = t.level[0] ? 2'd2 : 2'd0;
        2'd1: state_next = t.level[0] ? 2'd0 : 2'd2;
        2'd2: state_next = t.level[0] ? 2'd3 : 2'd1;
        default: state_next = t.level[0] ? 2'd1 : 2'd3;
      endcase
    end
  end

  assign step = go && t_valid && t.kind == ITEM_POS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 2'd0;
      budget <= '0;
      pass1_mode <= 1'b0;
    end else if (step) begin
      state <= state_next;
      budget <= budget_next;
      pass1_mode <= pass1_next;
    end
  end

  // context increments
  logic [1:0] q;
  logic [1:0] sig_offset;
  logic [4:0] gtx_gap;
  logic [2:0] gtx_offset;
  logic [5:0] sig_ctx;
  logic [4:0] gtx_ctx;
  logic [5:0] d;

  assign q = (state_now == 2'd0) ? 2'd0 : state_now - 2'd1;
  assign sig_offset = (t.sum1 >= 5'd5) ? 2'd3 : 2'(({1'b0, t.sum1} + 6'd1) >> 1);
  assign gtx_gap = t.sum1 - 5'(t.num_sig);
  assign gtx_offset = (gtx_gap >= 5'd4) ? 3'd4 : gtx_gap[2:0];
  assign d = t.diag;

  always_comb begin
    if (t.hdr.chroma) begin
      sig_ctx = 6'd36 + {1'b0, q, 3'b000} + 6'(sig_offset);
      if (d < 6'd2)
        sig_ctx = sig_ctx + 6'd4;
    end else begin
      sig_ctx = {2'b00, q, 2'b00} + {1'b0, q, 3'b000} + 6'(sig_offset);
      if (d < 6'd2)
        sig_ctx = sig_ctx + 6'd8;
      else if (d < 6'd5)
        sig_ctx = sig_ctx + 6'd4;
    end
  end

  always_comb begin
    if (t.last_pos) begin
      gtx_ctx = t.hdr.chroma ? 5'd21 : 5'd0;
    end else if (t.hdr.chroma) begin
      gtx_ctx = 5'd22 + 5'(gtx_offset);
      if (d == 6'd0)
        gtx_ctx = gtx_ctx + 5'd5;
    end else begin
      gtx_ctx = 5'd1 + 5'(gtx_offset);
      if (d == 6'd0)
        gtx_ctx = gtx_ctx + 5'd15;
      else if (d < 6'd3)
        gtx_ctx = gtx_ctx + 5'd10;
      else if (d < 6'd10)
        gtx_ctx = gtx_ctx + 5'd5;
    end
  end

  // rice parameters of both codeword kinds
  logic [1:0] rice_rem;
  logic [1:0] rice_dec;

  always_comb begin
    if (t.sum_abs <= 9'd26)
      rice_rem = 2'd0;
    else if (t.sum_abs <= 9'd33)
      rice_rem = 2'd1;
    else if (t.sum_abs <= 9'd47)
      rice_rem = 2'd2;
    else
      rice_rem = 2'd3;
    if (t.sum_abs <= 9'd6)
      rice_dec = 2'd0;
    else if (t.sum_abs <= 9'd13)
      rice_dec = 2'd1;
    else if (t.sum_abs <= 9'd27)
      rice_dec = 2'd2;
    else
      rice_dec = 2'd3;
  end

  // value for pass 2
  logic [4:0]  zero_pos;
  logic [15:0] dec_value;
  logic [15:0] rem_value;

  assign zero_pos = (state_now[1] ? 5'd2 : 5'd1) << rice_dec;

  always_comb begin
    if (!gt0)
      dec_value = 16'(zero_pos);
    else if (t.level <= 16'(zero_pos))
      dec_value = t.level - 16'd1;
    else
      dec_value = t.level;
  end

  assign rem_value = {1'b0, t.level[15:1]} - 16'd2;

  always_comb begin
    out_item = '0;
    out_item.kind = t.kind;
    out_item.tu_first = t.tu_first;
    out_item.tu_final = t.tu_final;
    out_item.cg_first = t.cg_first;
    out_item.cg_final = t.cg_final;
    out_item.pass1 = mode;
    out_item.sig_coded = sig_coded;
    out_item.run_close = mode && (t.cg_final || !pass1_next);
    out_item.sig_ctx = sig_ctx;
    out_item.gtx_ctx = gtx_ctx;
    out_item.gt0 = gt0;
    out_item.gt1 = gt1;
    out_item.gt3 = gt3;
    out_item.parity = t.level[0];
    out_item.sign = t.sign;
    out_item.has_sbf = t.has_sbf;
    out_item.sbf_ctx = t.sbf_ctx;
    out_item.byp_push = t.kind == ITEM_POS && (mode ? gt3 : 1'b1);
    out_item.byp_value = mode ? rem_value : dec_value;
    out_item.byp_rice = mode ? rice_rem : rice_dec;
    out_item.hdr = t.hdr;
  end

  assign out_valid = t_valid;

endmodule
