`timescale 1ns / 1ps

module tb_loop;

  import tb_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("ERROR loop: %s", what);
    end
  endtask

  function automatic bytes_t make_frame(input int length, input int seed);
    bytes_t data = new[length];
    logic [31:0] fcs;
    foreach (data[i]) data[i] = 8'((i * 37 + seed * 11) ^ (i >> 3));
    fcs = crc32(data, length - 4);
    for (int i = 0; i < 4; i++) data[length - 4 + i] = fcs[8*i +: 8];
    return data;
  endfunction

  // PHY MODEL AGAINST A CENTRE SAMPLER
  logic       start = 1'b0;
  logic       rxc, rx_ctl;
  logic [3:0] rxd;
  logic [7:0] rx_stream [$];
  logic       rx_valid [$];
  real        rising_times [$];

  tb_rgmii_phy #(.TAP(0)) phy (.start(start), .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd));

  // The PHY centres data on both edges, so the edges themselves are the sampling points.
  logic [3:0] low;
  logic       valid_low;
  always @(posedge rxc) begin
    low       = rxd;
    valid_low = rx_ctl;
    rising_times.push_back($realtime);
  end
  always @(negedge rxc) begin
    rx_stream.push_back({rxd, low});
    rx_valid.push_back(valid_low);
    if (valid_low != rx_ctl) check(0, "PHY model drives RX_ER");
  end

  // TRANSMIT WAVEFORM INTO THE MONITOR
  logic       txc = 1'b0;
  logic       tx_ctl = 1'b0;
  logic [3:0] txd = 4'h0;
  logic       armed = 1'b0;
  logic       quiet = 1'b1;

  tb_rgmii_monitor #(.TOOL(0)) monitor (.quiet(quiet), .armed(armed), .txc(txc), .tx_ctl(tx_ctl),
                                        .txd(txd));

  // One byte per cycle, edge-aligned with TXC as the device drives it.
  real tx_half_ns = 4.0;

  task automatic tx_byte(input logic [7:0] value, input logic en, input logic er);
    txd    = value[3:0];
    tx_ctl = en;
    txc    = 1'b1;
    #(tx_half_ns);
    txd    = value[7:4];
    tx_ctl = en ^ er;
    txc    = 1'b0;
    #(tx_half_ns);
  endtask

  task automatic tx_frame(input bytes_t data, input int gap = 12, input int preamble = 7,
                          input int error_at = -1);
    for (int i = 0; i < preamble; i++) tx_byte(8'h55, 1'b1, 1'b0);
    tx_byte(8'hD5, 1'b1, 1'b0);
    foreach (data[i]) tx_byte(data[i], 1'b1, i == error_at);
    for (int i = 0; i < gap; i++) tx_byte(8'h00, 1'b0, 1'b0);
  endtask

  // One frame; the board must report exactly the failures named.
  task automatic expect_report(input string what, input int failures, input bytes_t data,
                               input int gap = 12, input int preamble = 7,
                               input int error_at = -1);
    int failed_before = board.failed;
    tx_frame(data, gap, preamble, error_at);
    check(board.failed - failed_before == failures,
          $sformatf("%s: %0d failures reported, %0d expected", what, board.failed - failed_before,
                    failures));
  endtask

  initial begin
    bytes_t frames [6];
    bytes_t bad;
    TapFrame tap_frame;
    ExpectedFrame line;
    real period;
    int first;
    board = new("loop");

    // MONITOR
    for (int i = 0; i < 6; i++) frames[i] = make_frame(64 + 13 * i, i);
    for (int i = 0; i < 4; i++) begin
      line = new();
      line.line = i + 1;
      line.tool = 0;
      line.chains.push_back(7);
      line.data = frames[i];
      board.add_expected(line);
    end
    #1000.0;
    expect_report("frame during the tx_clk reset", 1, frames[4]);
    quiet = 1'b0;
    expect_report("frame before the tx_clk reset", 0, frames[4]);
    armed = 1'b1;
    #2000.0;
    for (int i = 0; i < 20; i++) tx_byte(8'h00, 1'b0, 1'b0);
    expect_report("good frame", 0, frames[0]);
    check(board.tool_wire_bytes[0] == frames[0].size() + 20
          && board.tool_bytes[0] == frames[0].size(),
          $sformatf("tool wire bytes %0d and bytes %0d of one frame of %0d", board.tool_wire_bytes[0],
                    board.tool_bytes[0], frames[0].size()));
    bad = new[frames[1].size()](frames[1]);
    bad[bad.size() - 1] ^= 8'h80;
    expect_report("bad FCS", 1, bad);
    expect_report("TX_ER", 1, frames[1], 12, 7, 30);
    expect_report("short preamble", 1, frames[1], 12, 6);
    expect_report("frame before an 11-byte gap", 0, frames[1], 11);
    expect_report("frame after an 11-byte gap", 1, frames[3]);
    expect_report("frame out of its chain order", 1, frames[2]);
    expect_report("unexpected frame", 1, frames[5]);
    board.allow_abort[0] = 1;
    expect_report("TX_ER on a tool with an A line", 0, frames[1], 12, 7, 10);
    tx_half_ns = 4.1;
    expect_report("TXC at 122 MHz", 1, frames[1], 12, 7, 10);
    tx_half_ns = 4.0;
    expect_report("TXC at 122 MHz, reported once", 0, frames[1], 12, 7, 10);
    board.final_frames();
    check(board.failed == 8, $sformatf("%0d board failures in all, 8 expected", board.failed));
    check(board.good[0] == 5 && board.aborted[0] == 6,
          $sformatf("%0d good and %0d aborted frames, 5 and 6 expected", board.good[0],
                    board.aborted[0]));

    // PHY MODEL
    tap_ppm[0] = 100.0;
    for (int i = 0; i < 2; i++) begin
      tap_frame = new();
      tap_frame.start_ns = i == 0 ? 4000.0 : 0.0;
      tap_frame.data = i == 0 ? frames[0] : frames[3];
      tap_frames[0].push_back(tap_frame);
    end
    start = 1'b1;
    #12000.0;
    link_down_until[0] = $realtime + 1000.0;
    #8000.0;
    period = (rising_times[$] - rising_times[100]) / real'(rising_times.size() - 101);
    check(period > 7.99919 && period < 7.99921,
          $sformatf("PHY period %0.6f ns at +100 ppm, 7.999200 expected", period));
    first = -1;
    foreach (rx_valid[i]) if (rx_valid[i] && first < 0) first = i;
    check(first >= 0 && rx_valid.size() > first + 8 + frames[0].size() + 12 + 8 + frames[3].size(),
          "PHY sent both frames");
    if (first >= 0) begin
      int at = first;
      for (int i = 0; i < 7; i++) check(rx_stream[at + i] == 8'h55 && rx_valid[at + i], "preamble");
      check(rx_stream[at + 7] == 8'hD5, "SFD");
      at += 8;
      foreach (frames[0][i]) check(rx_stream[at + i] == frames[0][i] && rx_valid[at + i], "frame byte");
      at += frames[0].size();
      for (int i = 0; i < 12; i++)
        check(!rx_valid[at + i] && rx_stream[at + i] == 8'hDD, "gap with in-band status");
      check(rx_valid[at + 12], "second frame after exactly 12 bytes of gap");
      check(rising_times[first] >= 4000.0, "first frame not before its time");
    end

    // wire accounting and link status of the PHY model
    check(tap_frames_sent[0] == 2 && tap_bytes[0] == frames[0].size() + frames[3].size()
          && tap_wire_bytes[0] == tap_bytes[0] + 40,
          $sformatf("PHY counted %0d frames, %0d bytes, %0d wire bytes", tap_frames_sent[0],
                    tap_bytes[0], tap_wire_bytes[0]));
    check(tap_end_ns[0] - tap_first_ns[0] > 7.9992 * real'(tap_wire_bytes[0])
          && tap_end_ns[0] - tap_first_ns[0] < 7.9993 * real'(tap_wire_bytes[0]),
          $sformatf("PHY window %0.3f ns for %0d back-to-back wire bytes", tap_end_ns[0] - tap_first_ns[0],
                    tap_wire_bytes[0]));
    begin
      int down = 0;
      int downs = 0;
      foreach (rx_stream[i]) begin
        if (!rx_valid[i] && rx_stream[i] == 8'hCC && (i == 0 || rx_stream[i - 1] != 8'hCC)) downs++;
        if (!rx_valid[i] && rx_stream[i] == 8'hCC) down++;
      end
      check(downs == 1 && tap_link_downs[0] == 1 && down >= 124 && down <= 126,
            $sformatf("link down for %0d bytes in %0d runs, PHY counted %0d", down, downs,
                      tap_link_downs[0]));
    end

    $display("loop: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "loop failed");
    $finish;
  end

endmodule
