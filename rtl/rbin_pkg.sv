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

endpackage
