// AHB-Lite slave and register file of ec_thp on hclk. Transfers are decoded in
// their address phase, and hrdata and hreadyout are registered, so a plain
// register read has no wait state. Every register write marks a configuration
// transfer pending for cfg_cdc, and TAPk and BW reads wait on its readback
// handshake.
module ahb_regs
  import ec_thp_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // configuration transfer
  output cfg_t        cfg_hclk,
  output logic        clip_clear_hclk,
  output logic        cfg_start,
  input  logic        cfg_busy,
  input  logic        clk_ready_hclk,

  // readback
  output logic        rb_request,
  output logic [5:0]  rb_index_hclk,
  input  logic        rb_done,
  input  logic [19:0] rb_data_hclk
);

  localparam logic [9:0] WORD_CTRL = ADDR_CTRL[11:2];
  localparam logic [9:0] WORD_THP_TAP = ADDR_THP_TAP[11:2];
  localparam logic [9:0] WORD_HEAD_DELAY = ADDR_HEAD_DELAY[11:2];
  localparam logic [9:0] WORD_ERR_DELAY = ADDR_ERR_DELAY[11:2];
  localparam logic [9:0] WORD_STEP = ADDR_STEP[11:2];
  localparam logic [9:0] WORD_WIN_DELAY0 = ADDR_WIN_DELAY0[11:2];
  localparam logic [9:0] WORD_TAP0 = ADDR_TAP0[11:2];

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_RETRY,
    READ_TAP,
    READ_CONFIRM
  } read_state_t;

  // registers
  logic tap_adapt;
  logic bw_adapt;
  logic [3:0] thp_tap;
  logic [5:0] head_delay;
  logic [4:0] err_delay;
  logic [3:0] tap_step;
  logic [3:0] bw_step;
  logic [WINDOWS-1:0][10:0] win_delay;
  logic tap_clear;
  logic bw_clear;
  logic clip_clear;
  logic pending;
  logic cfg_busy_status;

  logic [7:0] id_low;

  // bus state
  read_state_t read_state;
  logic write_phase;
  logic [9:0] access_word;
  logic [3:0] access_lanes;

  // NONSEQ and SEQ are handled alike
  logic unused_htrans;
  assign unused_htrans = htrans[0];

  assign hresp = 1'b0;

  // address phase
  logic accept;
  logic [3:0] lanes;

  assign accept = hresetn & hsel & hready & htrans[1];

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  // The ID's low byte comes from a pair of tie cells a bit, so that a metal
  // change can move a bit from one tie to the other.
  for (genvar index = 0; index < 8; index++) begin : g_id
    logic high;
    logic low;

    id_tie u_id_tie (
      .high(high),
      .low(low)
    );

    assign id_low[index] = ID_VALUE[index] ? high : low;
  end

  // register image, words 0x000 to 0x03C
  logic [31:0] image [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      image[i] = '0;
    end
    image[0] = {ID_VALUE[31:8], id_low};
    image[1][0] = tap_adapt;
    image[1][1] = bw_adapt;
    image[2][0] = clk_ready_hclk;
    image[2][1] = cfg_busy_status;
    image[4][3:0] = thp_tap;
    image[5][5:0] = head_delay;
    image[6][4:0] = err_delay;
    image[7][3:0] = tap_step;
    image[7][11:8] = bw_step;
    for (int k = 0; k < WINDOWS; k++) begin
      image[8 + k][10:0] = win_delay[k];
    end
  end

  // read decode
  logic [9:0] read_word;
  logic read_low;
  logic read_tap;
  logic [31:0] read_value;

  assign read_word = (read_state == READ_RETRY) ? access_word : haddr[11:2];
  assign read_low = read_word[9:4] == '0;
  assign read_tap = (read_word[9:6] == WORD_TAP0[9:6]) && (read_word[5:0] <= 6'(CLIP_INDEX));
  assign read_value = read_low ? image[read_word[3:0]] : '0;

  // write merge and clamping
  logic [31:0] lane_mask;
  logic [31:0] merged;
  logic write_low;
  logic reg_write;
  logic [5:0] head_delay_next;
  logic [4:0] err_delay_next;
  logic [3:0] tap_step_next;
  logic [3:0] bw_step_next;
  logic [10:0] win_delay_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_mask[8*b +: 8] = {8{access_lanes[b]}};
    end
  end

  assign write_low = access_word[9:4] == '0;
  assign merged = (image[access_word[3:0]] & ~lane_mask) | (hwdata & lane_mask);
  assign reg_write = write_phase & write_low & (access_word[3:0] == WORD_CTRL[3:0] || (access_word[3:0] >= WORD_THP_TAP[3:0] && access_word[3:0] <= WORD_WIN_DELAY0[3:0] + 4'(WINDOWS - 1)));

  always_comb begin
    if (merged < 32'(HEAD_DELAY_MIN)) begin
      head_delay_next = 6'(HEAD_DELAY_MIN);
    end else if (merged > 32'(HEAD_DELAY_MAX)) begin
      head_delay_next = 6'(HEAD_DELAY_MAX);
    end else begin
      head_delay_next = merged[5:0];
    end

    if (merged > 32'(ERR_DELAY_MAX)) begin
      err_delay_next = 5'(ERR_DELAY_MAX);
    end else begin
      err_delay_next = merged[4:0];
    end

    if (merged < 32'(WIN_DELAY_MIN)) begin
      win_delay_next = 11'(WIN_DELAY_MIN);
    end else if (merged > 32'(WIN_DELAY_MAX)) begin
      win_delay_next = 11'(WIN_DELAY_MAX);
    end else begin
      win_delay_next = merged[10:0];
    end

    tap_step_next = (merged[3:0] > 4'(STEP_MAX)) ? 4'(STEP_MAX) : merged[3:0];
    bw_step_next = (merged[11:8] > 4'(STEP_MAX)) ? 4'(STEP_MAX) : merged[11:8];
  end

  // Icarus cannot select members of a struct parameter, so the reset values go through a signal.
  cfg_t reset_cfg;
  assign reset_cfg = CFG_RESET;

  // register file clock gate
  logic reg_clk;

  clock_gate u_reg_gate (
    .clk(hclk),
    .enable(reg_write | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    if (!hresetn) begin
      tap_adapt <= reset_cfg.tap_adapt;
      bw_adapt <= reset_cfg.bw_adapt;
      thp_tap <= reset_cfg.thp_tap;
      head_delay <= reset_cfg.head_delay;
      err_delay <= reset_cfg.err_delay;
      tap_step <= reset_cfg.tap_step;
      bw_step <= reset_cfg.bw_step;
      win_delay <= reset_cfg.win_delay;
    end else if (reg_write) begin
      case (access_word[3:0])
        WORD_CTRL[3:0]: begin
          tap_adapt <= merged[0];
          bw_adapt <= merged[1];
        end
        WORD_THP_TAP[3:0]: thp_tap <= merged[3:0];
        WORD_HEAD_DELAY[3:0]: head_delay <= head_delay_next;
        WORD_ERR_DELAY[3:0]: err_delay <= err_delay_next;
        WORD_STEP[3:0]: begin
          tap_step <= tap_step_next;
          bw_step <= bw_step_next;
        end
        default: win_delay[access_word[1:0]] <= win_delay_next;
      endcase
    end
  end

  // transfer request and clears
  logic transfer_started;

  assign cfg_start = pending | ~clk_ready_hclk;
  assign transfer_started = cfg_start & ~cfg_busy;
  assign cfg_busy_status = cfg_start | cfg_busy | reg_write;

  // CLIP_CLEAR (revision 1.2) is carried beside the configuration copy, as
  // TAP_CLEAR is, and kept out of cfg_t so that no field moves.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clip_clear <= 1'b0;
    end else begin
      if (transfer_started) begin
        clip_clear <= 1'b0;
      end
      if (reg_write && access_word[3:0] == WORD_CTRL[3:0] && merged[10]) begin
        clip_clear <= 1'b1;
      end
    end
  end

  assign clip_clear_hclk = clip_clear;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b1;
      tap_clear <= reset_cfg.tap_clear;
      bw_clear <= reset_cfg.bw_clear;
    end else begin
      if (transfer_started) begin
        pending <= 1'b0;
        tap_clear <= 1'b0;
        bw_clear <= 1'b0;
      end
      if (reg_write) begin
        pending <= 1'b1;
      end
      if (reg_write && access_word[3:0] == WORD_CTRL[3:0]) begin
        if (merged[8]) begin
          tap_clear <= 1'b1;
        end
        if (merged[9]) begin
          bw_clear <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    cfg_hclk.thp_tap = thp_tap;
    cfg_hclk.head_delay = head_delay;
    cfg_hclk.win_delay = win_delay;
    cfg_hclk.err_delay = err_delay;
    cfg_hclk.tap_step = tap_step;
    cfg_hclk.bw_step = bw_step;
    cfg_hclk.tap_adapt = tap_adapt;
    cfg_hclk.bw_adapt = bw_adapt;
    cfg_hclk.tap_clear = tap_clear;
    cfg_hclk.bw_clear = bw_clear;
  end


  // readback request
  assign rb_request = read_state == READ_TAP;
  assign rb_index_hclk = access_word[5:0];

  // bus response
  always_ff @(posedge hclk) begin
    if (accept) begin
      access_word <= haddr[11:2];
      access_lanes <= lanes;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_state <= READ_IDLE;
      write_phase <= 1'b0;
      hreadyout <= 1'b1;
      hrdata <= '0;
    end else begin
      write_phase <= accept & hwrite;
      hreadyout <= 1'b1;
      hrdata <= '0;

      case (read_state)
        READ_IDLE, READ_RETRY: begin
          read_state <= READ_IDLE;
          if (read_state == READ_IDLE && accept && !hwrite && write_phase && haddr[11:2] == access_word) begin
            // The write lands on this edge, so the read is answered one cycle later from the new value.
            read_state <= READ_RETRY;
            hreadyout <= 1'b0;
          end else if (read_state == READ_RETRY || (accept && !hwrite)) begin
            if (read_tap && clk_ready_hclk) begin
              read_state <= READ_TAP;
              hreadyout <= 1'b0;
            end else begin
              hrdata <= read_value;
            end
          end
        end

        READ_TAP: begin
          if (!clk_ready_hclk) begin
            read_state <= READ_IDLE;
          end else begin
            hreadyout <= 1'b0;
            if (rb_done) begin
              read_state <= READ_CONFIRM;
            end
          end
        end

        // A clk reset raises rb_ack and drops ready in the same cycle, and
        // the two synchronisers can resolve one hclk cycle apart. Checking
        // ready once more keeps a stale rb_data_hclk from being answered.
        READ_CONFIRM: begin
          read_state <= READ_IDLE;
          if (clk_ready_hclk) begin
            hrdata <= {{12{rb_data_hclk[19]}}, rb_data_hclk};
          end
        end
      endcase
    end
  end

endmodule
