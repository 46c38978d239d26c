`timescale 1ns / 1ps

module tb_rgmii_monitor #(
  parameter int TOOL = 0
) (
  input logic       quiet,              // tx_clk domain in its power-on reset
  input logic       armed,              // and out of it
  input logic       txc,
  input logic       tx_ctl,
  input logic [3:0] txd
);

  import tb_pkg::*;

  localparam real SAMPLE_DELAY_NS = 2.0;           // PHY internal transmit delay
  localparam int  GAP = 12;

  byte unsigned bytes [$];
  logic [3:0] low_nibble;
  logic       tx_en;
  logic       tx_en_xor_er;
  logic       in_frame = 1'b0;
  logic       error_seen;
  int         gap_count = 1000;
  int         short_gap;
  real        frame_start_ns;
  real        byte_start_ns;
  real        last_rise_ns = -1.0;
  bit         period_reported = 1'b0;
  bit         early_reported = 1'b0;

  task automatic frame_end();
    string why = "";
    bytes_t data;
    bit preamble_good = bytes.size() >= 8;
    for (int i = 0; i < 7 && i < bytes.size(); i++) if (bytes[i] != 8'h55) preamble_good = 0;
    if (bytes.size() >= 8 && bytes[7] != 8'hD5) preamble_good = 0;
    data = new[bytes.size() > 8 ? bytes.size() - 8 : 0];
    foreach (data[i]) data[i] = bytes[i + 8];
    if (error_seen) why = "TX_ER";
    else if (!preamble_good) why = "bad preamble or SFD";
    else if (!fcs_good(data)) why = "bad FCS";
    if (board == null) return;
    board.wire_frame(TOOL, bytes.size(), frame_start_ns);
    board.received[TOOL]++;
    if (short_gap >= 0)
      board.fail($sformatf("tool %0d frame %0d at %0.1f ns: gap of %0d bytes before it", TOOL,
                           board.received[TOOL] - 1, frame_start_ns, short_gap));
    if (data.size() > TOOL_FRAME_LIMIT)
      board.oversize_frame(TOOL, board.received[TOOL] - 1, data.size(), frame_start_ns);
    else if (why != "")
      board.aborted_frame(TOOL, board.received[TOOL] - 1, why, data.size(), frame_start_ns);
    else board.frame_received(TOOL, board.received[TOOL] - 1, data, frame_start_ns);
  endtask

  always @(posedge txc) begin
    if (board != null && last_rise_ns >= 0.0 && !period_reported
        && ($realtime - last_rise_ns < 7.99 || $realtime - last_rise_ns > 8.01)) begin
      period_reported = 1'b1;
      board.fail($sformatf("tool %0d: TXC period of %0.3f ns at %0.1f ns", TOOL,
                           $realtime - last_rise_ns, $realtime));
    end
    last_rise_ns = armed ? $realtime : -1.0;
    byte_start_ns = $realtime;
    #(SAMPLE_DELAY_NS);
    low_nibble = txd;
    tx_en      = tx_ctl;
    @(negedge txc);
    #(SAMPLE_DELAY_NS);
    tx_en_xor_er = tx_ctl;
    if (!armed) begin
      if (quiet && (tx_en || tx_en_xor_er) && board != null && !early_reported) begin
        early_reported = 1'b1;
        board.fail($sformatf("tool %0d: TX_CTL high at %0.1f ns, during the tx_clk reset",
                             TOOL, $realtime));
      end
      in_frame  = 1'b0;
      gap_count = 1000;
    end else if (tx_en || tx_en_xor_er) begin
      if (board != null) board.last_activity[TOOL] = $realtime;
      if (!in_frame) begin
        in_frame       = 1'b1;
        error_seen     = 1'b0;
        frame_start_ns = byte_start_ns;
        short_gap      = gap_count < GAP ? gap_count : -1;
        bytes.delete();
      end
      if (tx_en != tx_en_xor_er) error_seen = 1'b1;
      if (tx_en) bytes.push_back({txd, low_nibble});
      gap_count = 0;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        frame_end();
      end
      if (gap_count < 1000) gap_count++;
    end
  end

endmodule
