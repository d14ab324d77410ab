// ----------------------------------------------------------------------
// re_pkg.sv   Shared types and constants of Blackcap-RE
// ----------------------------------------------------------------------

package re_pkg;

  // --------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------
  localparam int NUM_CTX     = 145;
  localparam int SET_WORDS   = 15;
  localparam int CTX_PER_WORD = 10;
  localparam int STATE_BITS  = 24;
  localparam int COST_BITS   = 40;
  localparam int NUM_SLOTS   = 4;

  // context index bases
  localparam int CTX_SIG   = 0;
  localparam int CTX_GT1   = 36;
  localparam int CTX_PAR   = 57;
  localparam int CTX_GT3   = 78;
  localparam int CTX_CSBF  = 99;
  localparam int CTX_LASTX = 101;
  localparam int CTX_LASTY = 121;
  localparam int CTX_CBF   = 141;

  // start sources, as bound at acceptance
  localparam logic [1:0] START_NONE      = 2'd0;
  localparam logic [1:0] START_INIT      = 2'd1;
  localparam logic [1:0] START_COMMITTED = 2'd2;
  localparam logic [1:0] START_END_SET   = 2'd3;

  // load sources of a lane job
  localparam logic [1:0] LOAD_NONE      = 2'd0;
  localparam logic [1:0] LOAD_INIT      = 2'd1;
  localparam logic [1:0] LOAD_COMMITTED = 2'd2;
  localparam logic [1:0] LOAD_END_SET   = 2'd3;

  // --------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------
  typedef struct packed {
    logic [21:0] reserved;
    logic        keep_end_set;
    logic        sign_hiding;
    logic        dep_quant;
    logic        split_vertical;
    logic [1:0]  log2_height_m2;
    logic [1:0]  log2_width_m2;
    logic [1:0]  start_src;
    logic [15:0] start_tag;
    logic [15:0] tag;
  } desc_t;

  // --------------------------------------------------------------------
  // Result fields
  // --------------------------------------------------------------------
  typedef struct packed {
    logic [39:0] cost;
    logic [3:0]  generation;
    logic        malformed;
    logic        uncodable;
    logic        tag_miss;
    logic        no_start;
    logic [15:0] tag;
  } result_t;

  // --------------------------------------------------------------------
  // Strip summary, written by cb_writer
  // --------------------------------------------------------------------
  typedef struct packed {
    logic        cbf;
    logic [7:0]  last_scan;
    logic [4:0]  last_x;
    logic [4:0]  last_y;
    logic [15:0] cg_map;
  } strip_info_t;

  // --------------------------------------------------------------------
  // Candidate header of one lane buffer
  // --------------------------------------------------------------------
  typedef struct packed {
    logic [15:0]      tag;
    logic [2:0]       log2_width;
    logic [2:0]       log2_height;
    logic             split_vertical;
    logic             dep_quant;
    logic             sign_hiding;
    logic [1:0]       start_kind;
    logic [1:0]       start_idx;
    logic [3:0]       generation;
    logic             tag_miss;
    logic             shape_bad;
    logic             truncated;
    logic             store_en;
    logic [1:0]       store_slot;
    strip_info_t [3:0] strips;
  } cand_hdr_t;

endpackage
