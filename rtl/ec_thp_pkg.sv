package ec_thp_pkg;

  // sizes
  localparam int HEAD_TAPS = 16;
  localparam int WINDOWS = 4;
  localparam int WINDOW_TAPS = 6;
  localparam int TAPS = HEAD_TAPS + WINDOWS * WINDOW_TAPS;

  // ranges, as the register file clamps them
  localparam int HEAD_DELAY_MIN = 16;
  localparam int HEAD_DELAY_MAX = 47;
  localparam int WIN_DELAY_MIN = 28;
  localparam int WIN_DELAY_MAX = 1029;
  localparam int ERR_DELAY_MAX = 16;
  localparam int STEP_MAX = 10;

  // configuration carried from hclk to clk in one transfer
  typedef struct packed {
    logic [3:0] thp_tap;
    logic [5:0] head_delay;
    logic [WINDOWS-1:0][10:0] win_delay;
    logic [4:0] err_delay;
    logic [3:0] tap_step;
    logic [3:0] bw_step;
    logic tap_adapt;
    logic bw_adapt;
    logic tap_clear;
    logic bw_clear;
  } cfg_t;

endpackage
