// Four-state check of npb_tap and npb_tool: no unknown output once the resets have ended.
`timescale 1ns / 1ps

module tb_xcheck;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rxc = 1'b0;
  logic core_rst = 1'b0;
  logic tx_rst = 1'b0;
  logic rx_rst = 1'b0;
  logic tick_us = 1'b0;

  always #5.556 core_clk = !core_clk;
  always #4.0 tx_clk = !tx_clk;
  always #4.0002 rxc = !rxc;
  always begin
    #990;
    @(posedge core_clk) tick_us = 1'b1;
    @(posedge core_clk) tick_us = 1'b0;
  end

  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_sop;
  logic        rx_eop;
  logic [2:0]  rx_bytes;
  logic        clock_present;
  logic        link_up;
  logic [15:0] tap_event;
  logic [10:0] tap_bytes;

  npb_tap tap (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'hD), .rx_rst,
    .core_clk, .core_rst, .core_ready(1'b1), .tap_enable(1'b1), .tick_us,
    .rx_valid, .rx_ready(1'b1), .rx_data, .rx_sop, .rx_eop, .rx_bytes,
    .clock_present, .link_up, .stat_event(tap_event), .stat_bytes(tap_bytes)
  );

  logic [9:0]  tx_free;
  logic        tx_up;
  logic [15:0] tool_event;
  logic [10:0] tool_bytes;
  logic        txc;
  logic        tx_ctl;
  logic [3:0]  txd;

  npb_tool tool (
    .core_clk, .core_rst, .core_ready(1'b1), .tool_enable(1'b1), .ti_valid(1'b0),
    .ti_data(64'd0), .ti_sop(1'b0), .ti_eop(1'b0), .ti_bytes(3'd0), .tx_free, .tx_up,
    .stat_event(tool_event),
    .stat_bytes(tool_bytes), .tx_clk, .tx_rst, .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl),
    .rgmii_txd(txd)
  );

  int failed = 0;
  int passed = 0;

  task automatic known(input logic [127:0] value, input string name);
    if ($isunknown(value)) begin
      failed++;
      $display("ERROR: %s unknown after reset: %b", name, value);
    end else begin
      passed++;
    end
  endtask

  // Resets rise after time zero, so that their edges reach every asynchronous reset.
  initial begin
    #1;
    core_rst = 1'b1;
    tx_rst = 1'b1;
    rx_rst = 1'b1;
    #300;
    rx_rst = 1'b0;
    tx_rst = 1'b0;
    #100;
    core_rst = 1'b0;
    #5000;
    repeat (4) begin
      @(negedge core_clk);
      known({rx_valid, rx_sop, rx_eop, rx_bytes}, "tap stream control");
      known({clock_present, link_up}, "tap status");
      known({tap_event, tap_bytes}, "tap counters");
      known({tx_free, tx_up}, "tool credit");
      known({tool_event, tool_bytes}, "tool counters");
      @(negedge tx_clk);
      known({txc, tx_ctl, txd}, "tool pins");
    end
    known(tx_free == 10'd504 ? 1'b0 : 1'bx, "tool tx_free at its reset value");
    known(link_up == 1'b1 ? 1'b0 : 1'bx, "tap in-band link up");
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
