`timescale 1ns/1ps

// AHB-Lite rules on the bench bus, for both the bench master and the slave

module ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp
);

  int errors = 0;
  int transfers = 0;
  int most_live_waits = 0;
  int after_write_waits = 0;

  bit armed = 0;
  bit reset_at_edge = 0;

  // data phase
  bit data_active = 0;
  bit data_write = 0;
  logic [11:0] data_addr = '0;
  bit data_after_write = 0;
  int data_waits = 0;
  logic [31:0] data_wdata = '0;

  // address phase held by a wait state
  bit held = 0;
  logic [11:0] held_addr = '0;
  logic [1:0] held_trans = '0;
  logic held_write = 0;
  logic [2:0] held_size = '0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("AHB RULE %t: %s", $time, what);
  endfunction

  function automatic bit is_register(logic [11:0] addr);
    return addr[11:2] <= 10'h00B;
  endfunction

  function automatic bit is_live(logic [11:0] addr);
    return addr[11:2] >= 10'h040 && addr[11:2] <= 10'h068;
  endfunction

  // Values are judged at the falling edge, where both sides have settled for
  // the rising edge that follows.
  always @(negedge hclk) begin
    if (armed) begin
      if (hresp !== 1'b0) fail("hresp is not OKAY");

      if (reset_at_edge && hreadyout !== 1'b1) fail("hreadyout low while hresetn is low");

      if (hrdata !== 32'd0 && !(data_active && !data_write && hreadyout === 1'b1))
        fail($sformatf("hrdata %h outside the last cycle of a read", hrdata));

      if (!data_active && hreadyout !== 1'b1) fail("wait state without a transfer in its data phase");

      // master side
      if (held) begin
        if (htrans != held_trans || haddr != held_addr || hwrite != held_write || hsize != held_size)
          fail("address phase changed during a wait state");
      end
      if (data_active && data_write && data_waits == 0) data_wdata = hwdata;
      if (data_active && data_write && data_waits > 0 && hwdata != data_wdata)
        fail("hwdata changed during a wait state");

      // slave wait states
      if (data_active) begin
        if (hreadyout === 1'b0) begin
          data_waits++;
        end else begin
          if (is_register(data_addr)) begin
            if (!data_write && data_after_write && data_waits != 1)
              fail($sformatf("read of %h after a write of the word took %0d wait states, not 1", data_addr, data_waits));
            if (!(!data_write && data_after_write) && data_waits != 0)
              fail($sformatf("%s of %h took %0d wait states", data_write ? "write" : "read", data_addr, data_waits));
            if (!data_write && data_after_write) after_write_waits++;
          end
          if (is_live(data_addr) && !data_write) begin
            if (data_waits > 12) fail($sformatf("live read of %h took %0d wait states", data_addr, data_waits));
            if (data_waits > most_live_waits) most_live_waits = data_waits;
          end
        end
      end
    end

    // state for the coming rising edge
    if (!hresetn) begin
      armed = 1;
      reset_at_edge = 1;
      data_active = 0;
      held = 0;
    end else begin
      reset_at_edge = 0;
      if (hready) begin
        if (armed && hsel && htrans[1]) begin
          data_after_write = data_active && data_write && !hwrite && data_addr[11:2] == haddr[11:2];
          data_active = 1;
          data_write = hwrite;
          data_addr = haddr;
          data_waits = 0;
          transfers++;
        end else begin
          data_active = 0;
        end
        held = 0;
      end else begin
        held = armed && hsel && htrans[1];
        held_addr = haddr;
        held_trans = htrans;
        held_write = hwrite;
        held_size = hsize;
      end
    end
  end

endmodule
