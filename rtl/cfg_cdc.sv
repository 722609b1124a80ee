// Configuration and readback crossings between hclk and clk. The hclk side
// loads a holding copy of the configuration and raises a request, and the clk
// side takes the whole copy in one cycle when the synchronised request rises,
// then acknowledges. Tap readback runs the same four-phase handshake the other
// way, with the selected accumulator held on the clk side while ack is high.
module cfg_cdc
  import ec_thp_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,

  // hclk side
  input  cfg_t        cfg_hclk,
  input  logic        clip_clear_hclk,
  input  logic        cfg_start,
  output logic        cfg_busy,
  output logic        clk_ready_hclk,
  input  logic        rb_request,
  input  logic [5:0]  rb_index_hclk,
  output logic        rb_done,
  output logic [19:0] rb_data_hclk,

  // clk side
  output cfg_t        cfg,
  output logic        clip_clear,
  output logic        ready,
  output logic [5:0]  rb_index,
  input  logic [19:0] rb_data
);

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // handshake signals
  cfg_t hold;
  logic hold_clip_clear;
  logic cfg_req;
  logic cfg_ack_hclk;
  logic cfg_load;
  logic cfg_req_clk;
  logic cfg_ack;
  logic cfg_capture;
  logic [5:0] rb_index_held;
  logic rb_req;
  logic rb_ack_hclk;
  logic rb_load;
  logic rb_live;
  logic rb_req_clk;
  logic rb_ack;
  logic rb_index_valid;
  logic rb_capture;
  logic [19:0] rb_hold;

  // configuration, hclk side
  sync_2ff #(.USE_RESET(1'b0)) u_cfg_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(cfg_ack),
    .q(cfg_ack_hclk)
  );

  assign cfg_busy = cfg_req | cfg_ack_hclk;
  assign cfg_load = hresetn & cfg_start & ~cfg_busy;

  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      hold <= cfg_hclk;
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      hold_clip_clear <= clip_clear_hclk;
    end
  end

  // req and the ack synchronisers take no reset on this side. hresetn may fall
  // mid-transfer, and dropping req early would let hold reload while the clk
  // side is still taking it.
  always_ff @(posedge hclk) begin
    if (cfg_load) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_hclk) begin
      cfg_req <= 1'b0;
    end
  end

  // configuration, clk side
  sync_2ff #(.USE_RESET(1'b0)) u_cfg_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cfg_req),
    .q(cfg_req_clk)
  );

  assign cfg_capture = cfg_req_clk & ~cfg_ack;

  // ack is held high in reset. That withdraws any request still standing
  // from before, so a copy that was never loaded (at power-up) is not taken.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      cfg_ack <= 1'b1;
      ready <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_clk;
      if (cfg_capture) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      cfg <= CFG_RESET;
    end else if (cfg_capture) begin
      cfg <= hold;
    end else begin
      cfg.tap_clear <= 1'b0;
      cfg.bw_clear <= 1'b0;
    end
  end

  // CLIP_CLEAR acts in the cycle in which the transfer lands
  assign clip_clear = cfg_capture & hold_clip_clear;

  sync_2ff #(.USE_RESET(1'b0)) u_ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(ready),
    .q(clk_ready_hclk)
  );

  // readback, hclk side
  sync_2ff #(.USE_RESET(1'b0)) u_rb_ack_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(rb_ack),
    .q(rb_ack_hclk)
  );

  assign rb_load = rb_request & ~rb_req & ~rb_ack_hclk;

  always_ff @(posedge hclk) begin
    if (rb_load) begin
      rb_index_held <= rb_index_hclk;
    end
  end

  always_ff @(posedge hclk) begin
    if (rb_load) begin
      rb_req <= 1'b1;
    end else if (rb_ack_hclk) begin
      rb_req <= 1'b0;
    end
  end

  // A request that outlives an aborted read completes on its own, and its
  // answer must not be taken by the next read.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rb_live <= 1'b0;
    end else if (rb_load) begin
      rb_live <= 1'b1;
    end else if (!rb_request) begin
      rb_live <= 1'b0;
    end
  end

  assign rb_done = rb_live & rb_req & rb_ack_hclk;
  assign rb_data_hclk = rb_hold;

  // readback, clk side
  sync_2ff #(.USE_RESET(1'b0)) u_rb_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rb_req),
    .q(rb_req_clk)
  );

  // index first, data one cycle later
  assign rb_capture = rb_index_valid & rb_req_clk & ~rb_ack;

  // rb_ack is held high in reset for the same reason as cfg_ack. rb_hold is
  // left alone, and ahb_regs answers 0 because ready fell with it.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      rb_ack <= 1'b1;
      rb_index_valid <= 1'b0;
    end else begin
      rb_index_valid <= rb_req_clk & ~rb_ack;
      if (rb_capture) begin
        rb_ack <= 1'b1;
      end else if (!rb_req_clk) begin
        rb_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req_clk && !rb_ack) begin
      rb_index <= rb_index_held;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_capture) begin
      rb_hold <= rb_data;
    end
  end

endmodule
