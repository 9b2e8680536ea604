module rbin_engine
  import rbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tu_valid,
  input  tu_header_t   tu_hdr,
  input  logic [5:0]   tu_base,
  input  logic [63:0]  tu_cg_nz,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  input  logic [63:0]  rd_data,
  output logic         tu_release,

  output logic         bb_wr_en,
  output logic [255:0] bb_wr_data,
  output logic         bb_wr_last,
  input  logic         bb_wr_space
);

  localparam int STAGE_COUNT_W = $clog2(STAGE_DEPTH + 1);
  localparam int BYP_COUNT_W = $clog2(BYP_DEPTH + 1);
  localparam int GROUP_COUNT_W = $clog2(GROUP_DEPTH + 1);

  // fetch
  logic              tok_valid;
  cg_token_t         tok;
  logic              tok_pop;
  tu_header_t        hdr;
  logic              hdr_pop;
  logic              cg_ready;
  logic [15:0][15:0] cg_level;
  logic [15:0]       cg_sign;

  rbin_engine_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tu_valid   (tu_valid),
    .tu_hdr     (tu_hdr),
    .tu_base    (tu_base),
    .tu_cg_nz   (tu_cg_nz),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_grant   (rd_grant),
    .rd_data    (rd_data),
    .tu_release (tu_release),
    .tok_valid  (tok_valid),
    .tok        (tok),
    .tok_pop    (tok_pop),
    .hdr        (hdr),
    .hdr_pop    (hdr_pop),
    .cg_ready   (cg_ready),
    .cg_level   (cg_level),
    .cg_sign    (cg_sign)
  );

  // pass-1 pipeline moves only with room for one cycle's output
  logic                     pass1_go;
  logic [STAGE_COUNT_W-1:0] stage_fill;
  logic [BYP_COUNT_W-1:0]   byp_fill;
  logic [GROUP_COUNT_W-1:0] group_fill;

  assign pass1_go = stage_fill <= STAGE_COUNT_W'(STAGE_DEPTH - 2)
                    && byp_fill <= BYP_COUNT_W'(BYP_DEPTH - 1)
                    && group_fill <= GROUP_COUNT_W'(GROUP_DEPTH - 1);

  logic      tpl_valid;
  tpl_item_t tpl_item;
  logic      ctx_valid;
  ctx_item_t ctx_item;
  logic      gclk_pass1;

  rbin_clock_gate u_gate_pass1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (pass1_go && (tpl_valid || ctx_valid)),
    .scan_en (scan_en),
    .gclk    (gclk_pass1)
  );

  rbin_engine_template u_template (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .go         (pass1_go),
    .tok_valid  (tok_valid),
    .tok        (tok),
    .tok_pop    (tok_pop),
    .hdr        (hdr),
    .hdr_pop    (hdr_pop),
    .cg_ready   (cg_ready),
    .cg_level   (cg_level),
    .cg_sign    (cg_sign),
    .item_valid (tpl_valid),
    .item       (tpl_item)
  );

  rbin_engine_loop u_loop (
    .clk       (clk),
    .gclk      (gclk_pass1),
    .rst_n     (rst_n),
    .go        (pass1_go),
    .in_valid  (tpl_valid),
    .in_item   (tpl_item),
    .out_valid (ctx_valid),
    .out_item  (ctx_item)
  );

  logic [1:0]  stage_count;
  logic [31:0] stage_rec0;
  logic [31:0] stage_rec1;
  logic        byp_push;
  byp_entry_t  byp_entry;
  logic        group_push;
  cg_group_t   group;

  rbin_engine_pass1 u_pass1 (
    .clk         (clk),
    .gclk        (gclk_pass1),
    .rst_n       (rst_n),
    .go          (pass1_go),
    .in_valid    (ctx_valid),
    .in_item     (ctx_item),
    .stage_count (stage_count),
    .stage_rec0  (stage_rec0),
    .stage_rec1  (stage_rec1),
    .byp_push    (byp_push),
    .byp_entry   (byp_entry),
    .group_push  (group_push),
    .group       (group)
  );

  // pass-1 records of a CG wait here until the CG before it has left
  logic [1:0]  stage_pop;
  logic [31:0] stage_head0;
  logic [31:0] stage_head1;

  rbin_engine_stage #(.DEPTH(STAGE_DEPTH)) u_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_count (stage_count),
    .wr_rec0  (stage_rec0),
    .wr_rec1  (stage_rec1),
    .rd_count (stage_pop),
    .rd_rec0  (stage_head0),
    .rd_rec1  (stage_head1),
    .count    (stage_fill)
  );

  logic       byp_pop;
  byp_entry_t byp_head;

  rbin_engine_fifo #(.WIDTH($bits(byp_entry_t)), .DEPTH(BYP_DEPTH), .GATED(1'b1)) u_bypass (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (byp_push),
    .push_data (byp_entry),
    .pop       (byp_pop),
    .head      (byp_head),
    .count     (byp_fill)
  );

  logic      group_pop;
  cg_group_t group_head;

  rbin_engine_fifo #(.WIDTH($bits(cg_group_t)), .DEPTH(GROUP_DEPTH), .GATED(1'b1)) u_groups (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (group_push),
    .push_data (group),
    .pop       (group_pop),
    .head      (group_head),
    .count     (group_fill)
  );

  // pass 2 and packing
  logic        out_go;
  logic        out_valid;
  logic [1:0]  out_count;
  logic [31:0] out_rec0;
  logic [31:0] out_rec1;
  logic        out_trail;
  logic        out_ctu_end;
  logic [5:0]  out_ctx_bins;
  logic [5:0]  out_byp_bins;

  rbin_engine_pass2 u_pass2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .go           (out_go),
    .group_valid  (group_fill != '0),
    .group_head   (group_head),
    .group_pop    (group_pop),
    .stage_rec0   (stage_head0),
    .stage_rec1   (stage_head1),
    .stage_pop    (stage_pop),
    .byp_head     (byp_head),
    .byp_pop      (byp_pop),
    .out_valid    (out_valid),
    .out_count    (out_count),
    .out_rec0     (out_rec0),
    .out_rec1     (out_rec1),
    .out_trail    (out_trail),
    .out_ctu_end  (out_ctu_end),
    .out_ctx_bins (out_ctx_bins),
    .out_byp_bins (out_byp_bins)
  );

  rbin_engine_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (out_valid),
    .in_count    (out_count),
    .in_rec0     (out_rec0),
    .in_rec1     (out_rec1),
    .in_trail    (out_trail),
    .in_ctu_end  (out_ctu_end),
    .in_ctx_bins (out_ctx_bins),
    .in_byp_bins (out_byp_bins),
    .go          (out_go),
    .bb_wr_en    (bb_wr_en),
    .bb_wr_data  (bb_wr_data),
    .bb_wr_last  (bb_wr_last),
    .bb_wr_space (bb_wr_space)
  );

endmodule
