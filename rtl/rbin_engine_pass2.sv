module rbin_engine_pass2
  import rbin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        go,

  input  logic        group_valid,
  input  cg_group_t   group_head,
  output logic        group_pop,
  input  logic [31:0] stage_rec0,
  input  logic [31:0] stage_rec1,
  output logic [1:0]  stage_pop,
  input  byp_entry_t  byp_head,
  output logic        byp_pop,

  output logic        out_valid,
  output logic [1:0]  out_count,
  output logic [31:0] out_rec0,
  output logic [31:0] out_rec1,
  output logic        out_trail,
  output logic        out_ctu_end,
  output logic [5:0]  out_ctx_bins,
  output logic [5:0]  out_byp_bins
);

  typedef enum logic [1:0] {
    ISSUE_STAGED,
    ISSUE_CODEWORD,
    ISSUE_SIGN,
    ISSUE_TRAIL
  } issue_t;

  function automatic logic [5:0] context_bins(input logic [31:0] rec);
    case (rec[31:28])
      REC_LAST: return 6'(rec[27:24]) + 6'(rec[23:20]) + 6'(rec[19]) + 6'(rec[18]);
      REC_SBF:  return 6'd1;
      REC_ZRUN: return 6'(rec[27:26]) + 6'd1;
      REC_COEF: return 6'(rec[27]) + 6'd1 + {4'd0, rec[15], 1'b0};
      default:  return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] suffix_bins(input logic [3:0] prefix);
    if (prefix > 4'd3)
      return 6'(prefix[3:1]) - 6'd1;
    return 6'd0;
  endfunction

  function automatic logic [5:0] bypass_bins(input logic [31:0] rec);
    case (rec[31:28])
      REC_LAST:          return suffix_bins(rec[27:24]) + suffix_bins(rec[23:20]);
      REC_BYP, REC_SIGN: return 6'(rec[27:23]);
      default:           return 6'd0;
    endcase
  endfunction

  // CG group being issued
  logic        loaded;
  logic [4:0]  left_records;
  logic [4:0]  left_codewords;
  logic        sign_pending;
  logic [31:0] sign_rec;
  logic        trail_pending;
  logic        ctu_end;

  issue_t      issue_kind;
  logic        issue;
  logic        attach;
  logic [1:0]  take;
  logic [4:0]  records_after;
  logic [4:0]  codewords_after;
  logic        sign_after;
  logic        trail_after;
  logic        group_done;
  logic        group_load;

  always_comb begin
    issue_kind = ISSUE_TRAIL;
    take = 2'd0;
    attach = 1'b0;
    records_after = left_records;
    codewords_after = left_codewords;
    sign_after = sign_pending;
    trail_after = trail_pending;
    if (left_records != 5'd0) begin
      issue_kind = ISSUE_STAGED;
      take = (left_records == 5'd1) ? 2'd1 : 2'd2;
      attach = left_records == 5'd1 && left_codewords == 5'd0 && sign_pending;
      records_after = left_records - 5'(take);
    end else if (left_codewords != 5'd0) begin
      issue_kind = ISSUE_CODEWORD;
      attach = left_codewords == 5'd1 && sign_pending && byp_head.length <= 6'd23;
      codewords_after = left_codewords - 5'd1;
    end else if (sign_pending) begin
      issue_kind = ISSUE_SIGN;
    end else begin
      trail_after = 1'b0;
    end
    if (attach || issue_kind == ISSUE_SIGN)
      sign_after = 1'b0;
  end

  assign issue = loaded && (left_records != 5'd0 || left_codewords != 5'd0 || sign_pending || trail_pending);
  assign group_done = records_after == 5'd0 && codewords_after == 5'd0 && !sign_after && !trail_after;
  assign group_load = go && (!loaded || group_done) && group_valid;
  assign group_pop = group_load;
  assign stage_pop = (go && loaded && issue_kind == ISSUE_STAGED) ? take : 2'd0;
  assign byp_pop = go && loaded && issue_kind == ISSUE_CODEWORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      left_records <= '0;
      left_codewords <= '0;
      sign_pending <= 1'b0;
      trail_pending <= 1'b0;
    end else if (go) begin
      if (!loaded || group_done) begin
        loaded <= group_valid;
        left_records <= group_valid ? group_head.records : 5'd0;
        left_codewords <= group_valid ? group_head.codewords : 5'd0;
        sign_pending <= group_valid && group_head.sign_count != 5'd0;
        trail_pending <= group_valid && group_head.tu_final;
      end else begin
        left_records <= records_after;
        left_codewords <= codewords_after;
        sign_pending <= sign_after;
        trail_pending <= trail_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      sign_rec <= {REC_SIGN, group_head.sign_count, group_head.signs, 7'd0};
      ctu_end <= group_head.ctu_end;
    end
  end

  // issued item, with the codeword still as a run of ones and a field
  logic        o2_valid;
  issue_t      o2_kind;
  logic [1:0]  o2_count;
  logic [31:0] o2_rec0;
  logic [31:0] o2_rec1;
  logic        o2_attach;
  logic        o2_ctu_end;

  logic gclk_pass2;

  rbin_clock_gate u_gate_pass2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (go && issue),
    .scan_en (scan_en),
    .gclk    (gclk_pass2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      o2_valid <= 1'b0;
    else if (go)
      o2_valid <= issue;
  end

  always_ff @(posedge gclk_pass2) begin
    o2_kind <= issue_kind;
    o2_attach <= attach;
    o2_ctu_end <= ctu_end;
    o2_rec1 <= attach ? sign_rec : stage_rec1;
    case (issue_kind)
      ISSUE_STAGED: begin
        o2_rec0 <= stage_rec0;
        o2_count <= take + 2'(attach);
      end
      ISSUE_CODEWORD: begin
        o2_rec0 <= 32'(byp_head);
        o2_count <= 2'd0;
      end
      ISSUE_SIGN: begin
        o2_rec0 <= sign_rec;
        o2_count <= 2'd1;
      end
      default: begin
        o2_rec0 <= stage_rec0;
        o2_count <= 2'd0;
      end
    endcase
  end

  // BYP records, the second one holding bins 24 to 32
  byp_entry_t  cw;
  logic [31:0] codeword;
  logic        two_parts;

  assign cw = byp_entry_t'(o2_rec0[$bits(byp_entry_t)-1:0]);
  assign codeword = ~(32'hFFFF_FFFF >> cw.ones) | ({17'd0, cw.field} << (6'd32 - cw.length));
  assign two_parts = cw.length > 6'd23;

  always_comb begin
    out_valid = o2_valid;
    out_trail = o2_valid && o2_kind == ISSUE_TRAIL;
    out_ctu_end = o2_ctu_end;
    out_rec0 = o2_rec0;
    out_rec1 = o2_rec1;
    out_count = o2_count;
    if (o2_kind == ISSUE_CODEWORD) begin
      out_rec0 = {REC_BYP, two_parts ? 5'd23 : cw.length[4:0], codeword[31:9]};
      if (two_parts) begin
        out_rec1 = {REC_BYP, 5'(cw.length - 6'd23), codeword[8:0], 14'd0};
        out_count = 2'd2;
      end else begin
        out_count = o2_attach ? 2'd2 : 2'd1;
      end
    end
    if (!o2_valid)
      out_count = 2'd0;
  end

  // bins of the item, for the TRAIL
  logic [5:0] rec0_ctx;
  logic [5:0] rec1_ctx;
  logic [5:0] rec0_byp;
  logic [5:0] rec1_byp;
  logic       rec1_counts;

  assign rec1_counts = o2_count == 2'd2 || o2_attach;
  assign rec0_ctx = (o2_kind == ISSUE_STAGED) ? context_bins(o2_rec0) : 6'd0;
  assign rec1_ctx = (o2_kind == ISSUE_STAGED && o2_count == 2'd2) ? context_bins(o2_rec1) : 6'd0;
  assign rec0_byp = (o2_kind == ISSUE_STAGED || o2_kind == ISSUE_SIGN) ? bypass_bins(o2_rec0) : 6'd0;
  assign rec1_byp = rec1_counts ? bypass_bins(o2_rec1) : 6'd0;

  always_comb begin
    out_ctx_bins = rec0_ctx + rec1_ctx;
    out_byp_bins = rec0_byp + rec1_byp;
    if (o2_kind == ISSUE_CODEWORD)
      out_byp_bins = cw.length + rec1_byp;
  end

endmodule
