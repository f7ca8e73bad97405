// Ballarat-DPD shared sizes

package dpd_pkg;

  // number of basis terms
  localparam int K = 4;

  // sample and term widths
  localparam int SAMPLE_W = 16;
  localparam int POWER_W = 32;
  localparam int TERM_W = 12;
  localparam int COEF_W = 14;
  localparam int ERROR_W = 17;
  localparam int TAP_W = 8;
  localparam int FERR_W = 10;
  localparam int PRODUCT_W = 23;
  localparam int ACC_W = 40;

  // setting widths
  localparam int DELAY_W = 9;
  localparam int STEP_W = 6;
  localparam int WINDOW_W = 16;
  localparam int LAG_W = 2;
  localparam int COUNT_W = 32;

  // reset values of the settings
  localparam logic [DELAY_W-1:0] DELAY_RESET = 9'd16;
  localparam logic [WINDOW_W-1:0] WINDOW_RESET = 16'd255;

endpackage
