// ----------------------------------------------------------------------------
// thebe_pkg.sv  Shared parameters, window schedule and job header
// ----------------------------------------------------------------------------

package thebe_pkg;

  // Sizes
  localparam int ALPHAS      = 4;
  localparam int ALPHA_PIXELS = 1;
  localparam int PIXEL_BITS  = 10;
  localparam int RESID_BITS  = 11;
  localparam int LEVEL_BITS  = 16;
  localparam int DQ_BITS     = 18;
  localparam int COST_BITS   = 32;
  localparam int RATE_BITS   = 16;
  localparam int AC_BITS     = 15;
  localparam int WINDOW      = 96;

  // Window schedule, stage P
  localparam int P_LINE_READ    = 0;
  localparam int P_NB_READY     = 8;
  localparam int P_ISSUE_FIRST  = 24;
  localparam int P_SOURCE_WRITE = 70;

  // Window schedule, stage T
  localparam int T_LUMA_READ   = 0;
  localparam int T_CHROMA_TAKE = 80;
  localparam int T_MODE_CLOSE  = 50;

  // Window schedule, stage R
  localparam int R_DECISION    = 20;
  localparam int R_WINNER_READ = 21;
  localparam int R_SOURCE_READ = R_WINNER_READ - 16;
  localparam int R_EDGE_READY  = 56;
  localparam int R_LINE_READ   = 60;
  localparam int R_LINE_WRITE  = 64;
  localparam int R_SUB_WRITE   = 66;
  localparam int R_LUMA_CARRY  = T_MODE_CLOSE;

  // Window schedule, stage C
  localparam int C_SUB_READ    = 0;
  localparam int C_LINE_READ   = 0;
  localparam int C_AC_READY    = 12;
  localparam int C_SURVIVOR    = 78;
  localparam int C_LUMA_CARRY  = 50;

  // Window schedule, stage O
  localparam int O_DECISION    = 28;
  localparam int O_EDGE_READY  = 42;
  localparam int O_LINE_READ   = 44;
  localparam int O_LINE_WRITE  = 48;
  localparam int O_BEAT_FIRST  = 40;
  localparam int RESULT_BEATS  = 26;
  localparam int INPUT_BEATS   = 14;

  // Residual buffer words 8m + p of a slot hold patch p of mode m, and the
  // unused mode index holds the job's source in the same layout
  localparam int SOURCE_MODE   = 5;

  // Job header, as carried by the job buffer
  typedef struct packed {
    logic [8:0]  block_x;
    logic [9:0]  block_y;
    logic        above_available;
    logic        left_available;
    logic [7:0]  alpha_start_cb;
    logic [7:0]  alpha_start_cr;
    logic [15:0] lambda;
    logic [15:0] luma_dc_step;
    logic [15:0] luma_dc_recip;
    logic [15:0] luma_ac_step;
    logic [15:0] luma_ac_recip;
    logic [15:0] chroma_dc_step;
    logic [15:0] chroma_dc_recip;
    logic [15:0] chroma_ac_step;
    logic [15:0] chroma_ac_recip;
  } job_header_t;

endpackage
