// vdec shared types
package vdec_pkg;

  // picture types
  localparam logic [1:0] PTYPE_I  = 2'd0;
  localparam logic [1:0] PTYPE_P  = 2'd1;
  localparam logic [1:0] PTYPE_B  = 2'd2;
  localparam logic [1:0] PTYPE_BI = 2'd3;

  // overlap modes
  localparam logic [1:0] OVL_OFF   = 2'd0;
  localparam logic [1:0] OVL_ALL   = 2'd1;
  localparam logic [1:0] OVL_PLANE = 2'd2;

  // prediction directions
  localparam logic [1:0] DIR_NONE = 2'd0;
  localparam logic [1:0] DIR_FWD  = 2'd1;
  localparam logic [1:0] DIR_BWD  = 2'd2;
  localparam logic [1:0] DIR_BI   = 2'd3;

  // transform types
  localparam logic [1:0] TT_8X8 = 2'd0;
  localparam logic [1:0] TT_8X4 = 2'd1;
  localparam logic [1:0] TT_4X8 = 2'd2;
  localparam logic [1:0] TT_4X4 = 2'd3;

  // picture settings, loaded from the configuration packet
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [6:0]  mb_width;
    logic [6:0]  mb_height;
    logic [1:0]  ptype;
    logic        luma_bilinear;
    logic        rnd;
    logic [1:0]  ovl_mode;
    logic [2:0]  plane_present;
    logic        ic_fwd_en;
    logic [5:0]  ic_fwd_scale;
    logic [5:0]  ic_fwd_shift;
    logic        ic_bwd_en;
    logic [5:0]  ic_bwd_scale;
    logic [5:0]  ic_bwd_shift;
    logic [31:0] fwd_y;
    logic [31:0] fwd_cb;
    logic [31:0] fwd_cr;
    logic [31:0] bwd_y;
    logic [31:0] bwd_cb;
    logic [31:0] bwd_cr;
    logic [8:0]  stride_y;
    logic [8:0]  stride_c;
  } pic_t;

  // motion vector in quarter samples, x in the upper half
  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
  } mv_t;

  // macroblock header after flag resolution
  typedef struct packed {
    logic [6:0]      mbx;
    logic [6:0]      mby;
    logic [5:0]      intra;
    logic            fourmv;
    logic [1:0]      dir;
    logic [5:0]      smooth;
    logic [5:0]      cbp;
    logic [11:0]     ttype;
    logic [3:0][31:0] lmv;
    logic [1:0][31:0] cmv;
  } hdr_t;

  // macroblock as handed from the fetch to the interpolator
  typedef struct packed {
    hdr_t       hdr;
    logic [2:0] slot;
    logic       failed;
  } mb_t;

  // per-macroblock information travelling with the residual rows
  typedef struct packed {
    logic [6:0]  mbx;
    logic [6:0]  mby;
    logic [5:0]  intra;
    logic [5:0]  smooth;
    logic [5:0]  cbp;
    logic [11:0] ttype;
  } mbinfo_t;

endpackage
