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

  function automatic bytes_t with_tag(input bytes_t data, input logic [31:0] tag);
    bytes_t copy = new[data.size()](data);
    logic [31:0] fcs;
    for (int i = 0; i < 4; i++) copy[12 + i] = tag[31 - 8*i -: 8];
    fcs = crc32(copy, copy.size() - 4);
    for (int i = 0; i < 4; i++) copy[copy.size() - 4 + i] = fcs[8*i +: 8];
    return copy;
  endfunction

  // The tap frame with a tag after the source address, as a tagged tool sends it.
  function automatic bytes_t insert_tag(input bytes_t data, input logic [31:0] tag);
    bytes_t copy = new[data.size() + 4];
    foreach (data[i]) copy[i < 12 ? i : i + 4] = data[i];
    return with_tag(copy, tag);
  endfunction

  function automatic void expect_line(input int number, input bytes_t data);
    ExpectedFrame line = new();
    line.line = number;
    line.tool = 0;
    line.data = data;
    board.add_expected(line);
  endfunction

  function automatic TagWindow tag_window(input int number, input real from_ns, input real to_ns,
                                          input logic [31:0] old_tag, input logic [31:0] new_tag);
    TagWindow window = new();
    window.line    = number;
    window.tool    = 0;
    window.from_ns = from_ns;
    window.to_ns   = to_ns;
    window.old_tag = old_tag;
    window.new_tag = new_tag;
    board.add_window(window);
    return window;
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
    bytes_t largest;
    bytes_t oversize;
    longint wire_before;
    bytes_t plain [6];
    TagWindow window;
    TapFrame tap_frame;
    TapFrame traced_frame;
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

    // TAGGED FRAMES
    // The largest frame of the tool-side link passes and one byte more fails, A line or not.
    largest = with_tag(make_frame(2004, 20), 32'h8100_0003);
    expect_line(101, largest);
    wire_before = board.tool_wire_bytes[0];
    expect_report("tagged frame of 2,004 bytes", 0, largest);
    check(board.expected[0][$].matched, "tagged frame of 2,004 bytes matched its line");
    check(board.tool_wire_bytes[0] - wire_before == 2004 + 20,
          $sformatf("tagged frame of 2,004 bytes counted as %0d wire bytes",
                    board.tool_wire_bytes[0] - wire_before));
    oversize = with_tag(make_frame(2005, 21), 32'h8100_0003);
    expect_line(111, oversize);
    expect_report("tagged frame of 2,005 bytes, with a line of its own", 1, oversize);
    check(!board.expected[0][$].matched, "tagged frame of 2,005 bytes left its line unmatched");

    // Inside a Y window either tag matches a line with either, until the new one has been
    // sent. Outside it, and for any other tag, the bytes must be exact.
    for (int i = 0; i < 6; i++) plain[i] = make_frame(96 + 8 * i, 30 + i);
    window = tag_window(102, $realtime, $realtime + 1.0e6, 32'h8100_0001, 32'h8100_0065);
    void'(tag_window(103, 0.0, 1.0, 32'h8100_0002, 32'h8100_0066));
    expect_line(104, with_tag(plain[0], 32'h8100_0065));
    expect_line(105, with_tag(plain[1], 32'h8100_0001));
    expect_line(106, with_tag(plain[2], 32'h8100_0001));
    expect_line(107, with_tag(plain[3], 32'h8100_0065));
    expect_line(108, with_tag(plain[4], 32'h8100_0002));
    expect_line(109, with_tag(plain[5], 32'h8100_0001));
    expect_report("old tag against a new line in the window", 0, with_tag(plain[0], 32'h8100_0001));
    expect_report("new tag against an old line in the window", 0, with_tag(plain[1], 32'h8100_0065));
    check(window.new_index == board.received[0] - 1, "window holds the first frame with the new tag");
    expect_report("old tag after the new one", 1, with_tag(plain[2], 32'h8100_0001));
    check(board.expected[0][$ - 3].matched, "frame with the old tag after the new one still matched");
    expect_report("new tag against a new line after the old", 0, with_tag(plain[3], 32'h8100_0065));
    check(board.window_matched[0] == 2,
          $sformatf("%0d frames matched through a tag window, 2 expected", board.window_matched[0]));
    expect_report("new tag after its window", 1, with_tag(plain[4], 32'h8100_0066));
    expect_report("third tag in the window", 1, with_tag(plain[5], 32'h8100_0041));

    // A frame of a tap that lost its clock is traced through a tagged tool.
    traced_frame = new();
    traced_frame.tap = 1;
    traced_frame.data = make_frame(180, 40);
    traced_frame.sent_ns = $realtime;
    traced[frame_key(traced_frame.data)] = traced_frame;
    tap_returns[1].push_back($realtime - 100.0);
    expect_line(110, insert_tag(traced_frame.data, 32'h8100_0002));
    expect_report("tagged frame of a traced tap", 0, insert_tag(traced_frame.data, 32'h8100_0002));
    check(board.resume_ns[1].size() == 1 && board.resume_ns[1][0] >= 100.0
          && board.resume_ns[1][0] < 200.0,
          $sformatf("tagged frame traced to tap 1, resume %s", board.resume_ns[1].size() == 1
                    ? $sformatf("%0.1f ns", board.resume_ns[1][0]) : "missing"));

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
