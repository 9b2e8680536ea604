package rbin_pkg;

  // tu header as stored beside each coefficient buffer
  typedef struct packed {
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [2:0] log2zw;
    logic [2:0] log2zh;
    logic       chroma;
    logic       dq;
    logic [4:0] last_x;
    logic [4:0] last_y;
    logic       ctu_end;
    logic       empty;
  } tu_header_t;

  // record types
  localparam logic [3:0] REC_NULL  = 4'd0;
  localparam logic [3:0] REC_LAST  = 4'd1;
  localparam logic [3:0] REC_SBF   = 4'd2;
  localparam logic [3:0] REC_ZRUN  = 4'd3;
  localparam logic [3:0] REC_COEF  = 4'd4;
  localparam logic [3:0] REC_BYP   = 4'd5;
  localparam logic [3:0] REC_SIGN  = 4'd6;
  localparam logic [3:0] REC_TRAIL = 4'd7;

  // buffer geometry
  localparam int COEFF_ADDR_W = 8;
  localparam int COEFF_DATA_W = 64;
  localparam int BIN_ADDR_W   = 6;
  localparam int BIN_DATA_W   = 256;
  localparam int BIN_DEPTH    = 64;
  localparam int ORDER_DEPTH  = 64;

  // TUs queued per engine over its two coefficient buffers, and the queued
  // work in coefficient groups that the distributor weighs
  localparam int COEFF_QUEUE_DEPTH = 8;
  localparam int WORK_W            = 7;
  localparam int QUEUED_W          = 10;

  typedef struct packed {
    tu_header_t        hdr;
    logic              sel;
    logic [5:0]        base;
    logic [WORK_W-1:0] work;
  } coeff_entry_t;

  // log2 of a coded dimension in coefficient groups, out-of-range sizes clamped
  function automatic logic [1:0] grid_log2(input logic [2:0] log2z);
    if (log2z >= 3'd5)
      return 2'd3;
    if (log2z <= 3'd2)
      return 2'd0;
    return 2'(log2z - 3'd2);
  endfunction

  // engine CG walk tokens
  localparam logic [1:0] TOK_DATA  = 2'd0;
  localparam logic [1:0] TOK_ZERO  = 2'd1;
  localparam logic [1:0] TOK_SKIP  = 2'd2;
  localparam logic [1:0] TOK_EMPTY = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] xs;
    logic [2:0] ys;
    logic       tu_first;
    logic       tu_final;
    logic       has_sbf;
    logic [1:0] sbf_ctx;
  } cg_token_t;

  // engine items between the pass-1 stages
  localparam logic [1:0] ITEM_POS   = 2'd0;
  localparam logic [1:0] ITEM_SKIP  = 2'd1;
  localparam logic [1:0] ITEM_EMPTY = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        tu_first;
    logic        tu_final;
    logic        cg_first;
    logic        cg_final;
    logic        last_pos;
    logic        infer_dc;
    logic        has_sbf;
    logic [1:0]  sbf_ctx;
    logic [15:0] level;
    logic        sign;
    logic [5:0]  diag;
    logic [4:0]  sum1;
    logic [2:0]  num_sig;
    logic [8:0]  sum_abs;
    tu_header_t  hdr;
  } tpl_item_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        tu_first;
    logic        tu_final;
    logic        cg_first;
    logic        cg_final;
    logic        pass1;
    logic        sig_coded;
    logic        run_close;
    logic [5:0]  sig_ctx;
    logic [4:0]  gtx_ctx;
    logic        gt0;
    logic        gt1;
    logic        gt3;
    logic        parity;
    logic        sign;
    logic        has_sbf;
    logic [1:0]  sbf_ctx;
    logic        byp_push;
    logic [15:0] byp_value;
    logic [1:0]  byp_rice;
    tu_header_t  hdr;
  } ctx_item_t;

  // engine pass-2 codeword, a run of ones and the field after it
  typedef struct packed {
    logic [4:0]  ones;
    logic [14:0] field;
    logic [5:0]  length;
  } byp_entry_t;

  // engine CG group for the output side
  typedef struct packed {
    logic [4:0]  records;
    logic [4:0]  codewords;
    logic [4:0]  sign_count;
    logic [15:0] signs;
    logic        tu_final;
    logic        ctu_end;
  } cg_group_t;

  // engine buffer depths, at least 18 staged records and 16 codewords or pass 1 can block its own CG
  localparam int STAGE_DEPTH = 20;
  localparam int BYP_DEPTH   = 20;
  localparam int GROUP_DEPTH = 4;

endpackage
