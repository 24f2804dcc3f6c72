// Shared sizes and types of the filter selection unit.
package ifs_pkg;

  // SIZING
  localparam int LANES = 4;                    // prediction pixels per cycle: 2, 4 or 8
  localparam int GROUPS = 8 / LANES;           // lane groups per strip row
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // WIDTHS
  localparam int PIX_W = 10;
  localparam int INTER_W = 16;                 // horizontal filter output
  localparam int RESID_W = 11;
  localparam int SUM_W = 18;                   // subblock sum of residuals
  localparam int ENERGY_W = 27;                // subblock sum of squares
  localparam int SB_COST_W = 39;
  localparam int PAIR_COST_W = 45;
  localparam int RES_COST_W = 43;

  // TAGS
  typedef struct packed {
    logic       blk;                           // alternates between consecutive blocks
    logic [2:0] slot;                          // 0 to 4
  } tag_t;

  // DESCRIPTOR
  typedef struct packed {
    logic [23:0] lambda;
    logic [10:0] qlog;
    logic        band;
    logic [3:0]  vphase;
    logic [3:0]  hphase;
    logic [1:0]  hcode;
    logic [1:0]  wcode;
    logic [15:0] id;
  } desc_t;

  // PER-BLOCK PARAMETERS
  typedef struct packed {
    logic [15:0] id;
    logic        band;
    logic [10:0] qlog;
    logic [23:0] lambda;
    logic        err;
  } blk_param_t;

  // RING MESSAGE
  typedef struct packed {
    logic [3:0]  hop;
    logic [1:0]  op;
    logic [1:0]  status;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_msg_t;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_NO_REG = 2'd1;
  localparam logic [1:0] ST_IN_RESET = 2'd2;
  localparam logic [1:0] ST_NO_LOW = 2'd3;

endpackage
