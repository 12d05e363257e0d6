// Reset values of the lane configuration words, in the units of the lane datapath

package kf_config_pkg;

  // r-phi variance per layer, LSB 2^-40 rad^2: (30 um / r)^2 at r = 22, 30, 38, 50, 64, 78, 92, 108 cm
  localparam logic [15:0] CFG_RESET_VAR_RPHI_0 = 16'd20445;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_1 = 16'd10995;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_2 = 16'd6853;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_3 = 16'd3958;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_4 = 16'd2416;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_5 = 16'd1626;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_6 = 16'd1169;
  localparam logic [15:0] CFG_RESET_VAR_RPHI_7 = 16'd848;

  // r-z variance per layer, LSB 2^-14 cm^2: 1 mm in the pixel-strip layers 0 to 2, 5 cm / sqrt(12) in the strip-strip layers
  localparam logic [15:0] CFG_RESET_VAR_RZ_0 = 16'd164;
  localparam logic [15:0] CFG_RESET_VAR_RZ_1 = 16'd164;
  localparam logic [15:0] CFG_RESET_VAR_RZ_2 = 16'd164;
  localparam logic [15:0] CFG_RESET_VAR_RZ_3 = 16'd34133;
  localparam logic [15:0] CFG_RESET_VAR_RZ_4 = 16'd34133;
  localparam logic [15:0] CFG_RESET_VAR_RZ_5 = 16'd34133;
  localparam logic [15:0] CFG_RESET_VAR_RZ_6 = 16'd34133;
  localparam logic [15:0] CFG_RESET_VAR_RZ_7 = 16'd34133;

  // initial covariance: C/2 LSB 2^-40 cm^-2 (2e-5 1/cm), phi0 2^-32 rad^2 (1 mrad), tan lambda 2^-20 (0.02), z0 2^-12 cm^2 (5 mm)
  localparam logic [15:0] CFG_RESET_P0_CURV = 16'd440;
  localparam logic [15:0] CFG_RESET_P0_PHI0 = 16'd4295;
  localparam logic [15:0] CFG_RESET_P0_TANL = 16'd419;
  localparam logic [15:0] CFG_RESET_P0_Z0 = 16'd1024;

  // all 20 words, word i at [16i+15:16i] in cfg_addr order
  localparam logic [319:0] CFG_RESET_WORDS = {
    CFG_RESET_P0_Z0, CFG_RESET_P0_TANL, CFG_RESET_P0_PHI0, CFG_RESET_P0_CURV,
    CFG_RESET_VAR_RZ_7, CFG_RESET_VAR_RZ_6, CFG_RESET_VAR_RZ_5, CFG_RESET_VAR_RZ_4,
    CFG_RESET_VAR_RZ_3, CFG_RESET_VAR_RZ_2, CFG_RESET_VAR_RZ_1, CFG_RESET_VAR_RZ_0,
    CFG_RESET_VAR_RPHI_7, CFG_RESET_VAR_RPHI_6, CFG_RESET_VAR_RPHI_5, CFG_RESET_VAR_RPHI_4,
    CFG_RESET_VAR_RPHI_3, CFG_RESET_VAR_RPHI_2, CFG_RESET_VAR_RPHI_1, CFG_RESET_VAR_RPHI_0
  };

endpackage
