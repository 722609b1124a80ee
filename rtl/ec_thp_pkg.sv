package ec_thp_pkg;

  // sizes
  localparam int HEAD_TAPS = 12;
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

  // register file
  localparam logic [31:0] ID_VALUE = 32'h4543_0103;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_THP_TAP = 12'h010;
  localparam logic [11:0] ADDR_HEAD_DELAY = 12'h014;
  localparam logic [11:0] ADDR_ERR_DELAY = 12'h018;
  localparam logic [11:0] ADDR_STEP = 12'h01C;
  localparam logic [11:0] ADDR_WIN_DELAY0 = 12'h020;
  localparam logic [11:0] ADDR_TAP0 = 12'h100;

  // readback index of the baseline-wander accumulator
  localparam int BW_INDEX = TAPS;

  // readback index of the clip counter (CLIP_COUNT)
  localparam int CLIP_INDEX = TAPS + 1;

  // register file reset values, as the clk domain takes them
  localparam cfg_t CFG_RESET = {
    4'd0,                               // thp_tap
    6'd16,                              // head_delay
    {11'd50, 11'd44, 11'd38, 11'd32},   // win_delay, 3 down to 0
    5'd0,                               // err_delay
    4'd0,                               // tap_step
    4'd0,                               // bw_step
    4'b0000                             // adapt and clear bits
  };


endpackage
