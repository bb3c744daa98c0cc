package lg_pkg;

  // frame geometry
  localparam int MAX_FEATURES = 256;
  localparam int DESC_BITS = 256;
  localparam int COORD_BITS = 16;
  localparam int HYPOTHESES = 64;

  // hypothesis word in the hypothesis RAM
  localparam int HYP_MANT_BITS = 18;
  localparam int HYP_EXP_BITS = 6;
  localparam int HYP_EXP_LSB = 9 * HYP_MANT_BITS;
  localparam int HYP_DEGENERATE_BIT = HYP_EXP_LSB + HYP_EXP_BITS;

  // transform word sent on the east port
  localparam int XFM_MANT_BITS = 24;
  localparam int XFM_EXP_LSB = 9 * XFM_MANT_BITS;
  localparam int XFM_STATUS_LSB = XFM_EXP_LSB + 8;
  localparam int XFM_INLIERS_LSB = XFM_STATUS_LSB + 2;
  localparam int XFM_FRAME_LSB = 240;

  localparam logic [1:0] STATUS_ESTIMATE = 2'd0;
  localparam logic [1:0] STATUS_FALLBACK = 2'd1;
  localparam logic [1:0] STATUS_NO_ESTIMATE = 2'd2;

  // register defaults
  localparam logic [3:0] RATIO_RESET = 4'd13;
  localparam logic [8:0] DIST_LIMIT_RESET = 9'd64;
  localparam logic [11:0] INLIER_T_RESET = 12'd48;
  localparam logic [15:0] CENTRE_X_RESET = 16'd30720;
  localparam logic [15:0] CENTRE_Y_RESET = 16'd17280;
  localparam logic [31:0] SEED_RESET = 32'h1D87_2B41;
  localparam logic [31:0] SEED_ZERO_SUBSTITUTE = 32'hACE1_0001;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_RATIO = 12'h008;
  localparam logic [11:0] ADDR_DIST_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_INLIER_T = 12'h010;
  localparam logic [11:0] ADDR_CENTRE_X = 12'h014;
  localparam logic [11:0] ADDR_CENTRE_Y = 12'h018;
  localparam logic [11:0] ADDR_SEED = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h024;
  localparam logic [11:0] ADDR_FEATURES = 12'h028;
  localparam logic [11:0] ADDR_MATCHES = 12'h02C;
  localparam logic [11:0] ADDR_WINNER = 12'h030;
  localparam logic [11:0] ADDR_INLIERS = 12'h034;
  localparam logic [11:0] ADDR_XFM_BASE = 12'h040;

  localparam logic [15:0] ID_MAGIC = 16'h4C47;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // fixed schedule after the end beat, in core cycles
  localparam int XFM_LATENCY = 65536;
  localparam int GEN_SLOT = 4352;
  localparam int SCORE_SLOT = 5120;
  localparam int REFIT_SLOT = 12800;

  function automatic int match_groups(input int lanes);
    return (MAX_FEATURES + lanes - 1) / lanes;
  endfunction

  function automatic int match_slot(input int lanes);
    return MAX_FEATURES * match_groups(lanes) + 256;
  endfunction

endpackage
