// Testbench of npb_tool: crossbar model on ti_*, RGMII receiver model on the tool pins.
`timescale 1ns / 1ps

module tb_tool;

  import npb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst = 1'b1;
  logic core_ready = 1'b0;
  logic tx_rst = 1'b1;
  logic tool_enable = 1'b1;

  always #(500.0 / 90.0) core_clk = !core_clk;
  always #4.0 tx_clk = !tx_clk;

  // DUT
  logic        ti_valid = 1'b0;
  logic [63:0] ti_data = '0;
  logic        ti_sop = 1'b0;
  logic        ti_eop = 1'b0;
  logic [2:0]  ti_bytes = '0;
  logic [9:0]  tx_free;
  logic        tx_up;
  logic [15:0] stat_event;
  logic [10:0] stat_bytes;
  logic        txc;
  logic        tx_ctl;
  logic [3:0]  txd;

  // TAG SETTINGS, reset values of the register block
  logic [15:0] tag_tpid = 16'h8100;
  logic [2:0]  tag_pcp = 3'd0;
  logic [47:0] tag_vid = {12'd4, 12'd3, 12'd2, 12'd1};
  logic        tag_enable = 1'b1;
  logic        tag_update = 1'b0;

  npb_tool dut (
    .core_clk, .core_rst, .core_ready, .tool_enable, .ti_valid, .ti_data, .ti_sop, .ti_eop, .ti_bytes,
    .tx_free, .tx_up, .stat_event, .stat_bytes, .tx_clk, .tx_rst,
    .tag_tpid, .tag_pcp, .tag_vid, .tag_enable, .tag_update,
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd)
  );

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("ERROR at %0t: %s", $realtime, what);
    end
  endtask

  typedef byte unsigned frame_t [$];

  function automatic logic [31:0] crc32(input frame_t bytes);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // SETTINGS HISTORY
  // Every set the port may carry, with the time from which a frame may carry it and the
  // time from which a frame must carry it or a later one.
  typedef struct packed {
    logic [15:0] tpid;
    logic [2:0]  pcp;
    logic [47:0] vid;
    logic        enable;
  } tag_set_t;

  localparam tag_set_t RESET_SET = '{16'h8100, 3'd0, {12'd4, 12'd3, 12'd2, 12'd1}, 1'b1};
  localparam realtime SETTINGS_BOUND = 2us;

  tag_set_t history [$];
  realtime  set_earliest [$];
  realtime  set_due [$];
  int       frames_by_set [$];
  int       seen_set = 0;
  longint   wire_bytes_matched = 0;

  initial begin
    history.push_back(RESET_SET);
    set_earliest.push_back(0);
    set_due.push_back(0);
    frames_by_set.push_back(0);
  end

  // Changes the settings with a tag_update pulse, as a commit of the register block does.
  task automatic commit_settings(input tag_set_t settings);
    @(posedge core_clk);
    #1;
    tag_tpid   <= settings.tpid;
    tag_pcp    <= settings.pcp;
    tag_vid    <= settings.vid;
    tag_enable <= settings.enable;
    tag_update <= 1'b1;
    history.push_back(settings);
    set_earliest.push_back($realtime);
    set_due.push_back($realtime + SETTINGS_BOUND);
    frames_by_set.push_back(0);
    @(posedge core_clk);
    #1;
    tag_update <= 1'b0;
  endtask

  // A core reset returns the register block's settings to their reset values. Unlike the
  // register block's sweep, the testbench raises no tag_update after it, so only the port's
  // own resend can carry them across.
  task automatic settings_core_reset();
    tag_tpid   = RESET_SET.tpid;
    tag_pcp    = RESET_SET.pcp;
    tag_vid    = RESET_SET.vid;
    tag_enable = RESET_SET.enable;
    tag_update = 1'b0;
    history.push_back(RESET_SET);
    set_earliest.push_back($realtime);
    set_due.push_back($realtime + 1s);   // until the reset ends
    frames_by_set.push_back(0);
  endtask

  task automatic settings_core_reset_released();
    set_due[$] = $realtime + SETTINGS_BOUND;
  endtask

  // After a tx_clk reset the first frame already carries the committed settings.
  task automatic settings_tx_reset_released();
    if (set_due[$] > $realtime) set_due[$] = $realtime;
  endtask

  // EXPECTED FRAMES AT THE PINS, without FCS
  frame_t expected [$];
  int     expected_source [$];
  bit     optional [$];
  int     serial = 0;

  task automatic clear_expected();
    expected.delete();
    expected_source.delete();
    optional.delete();
  endtask

  // Frame on the wire after the SFD: DA, SA, tag, the rest, FCS over all of it.
  function automatic frame_t wire_frame(input frame_t body, input int source,
                                        input tag_set_t settings);
    frame_t frame;
    logic [11:0] vid;
    logic [31:0] fcs;
    vid = settings.vid[12 * source +: 12];
    for (int i = 0; i < 12; i++) frame.push_back(body[i]);
    if (settings.enable) begin
      frame.push_back(settings.tpid[15:8]);
      frame.push_back(settings.tpid[7:0]);
      frame.push_back({settings.pcp, 1'b0, vid[11:8]});
      frame.push_back(vid[7:0]);
    end
    for (int i = 12; i < body.size(); i++) frame.push_back(body[i]);
    fcs = crc32(frame);
    for (int b = 0; b < 4; b++) frame.push_back(fcs[8 * b +: 8]);
    return frame;
  endfunction

  // Oldest set a frame started then may carry: none older than the last one sent, and
  // none older than a set due by then.
  function automatic int lowest_allowed(input realtime started);
    int lowest;
    lowest = seen_set;
    foreach (history[k]) if (set_due[k] <= started && k > lowest) lowest = k;
    return lowest;
  endfunction

  // Index of the settings set that the frame carries, -1 if none allowed fits.
  function automatic int match_settings(input frame_t body, input int source,
                                        input frame_t received, input realtime started);
    int highest;
    highest = -1;
    foreach (history[k]) if (set_earliest[k] <= started) highest = k;
    for (int k = lowest_allowed(started); k <= highest; k++)
      if (received == wire_frame(body, source, history[k])) return k;
    return -1;
  endfunction

  function automatic string first_difference(input frame_t want, input frame_t got);
    for (int i = 0; i < want.size() && i < got.size(); i++)
      if (want[i] != got[i])
        return $sformatf("byte %0d is %02h, %02h expected", i, got[i], want[i]);
    return $sformatf("%0d bytes, %0d expected", got.size(), want.size());
  endfunction

  // CROSSBAR MODEL
  // Grants a frame only when tx_free covers it, then sends D0 and the frame back to back.
  // The old FCS is random, so a frame that keeps it fails the receiver's check. Inputs
  // change 1 ns after the clock edge, so that no scheduling order of the simulator lets
  // the port sample a beat a cycle early or late.
  bit crossbar_enable = 1;

  task automatic offer(input int length, input logic [2:0] flags, input bit may_miss = 0,
                       input bit discarded = 0, input int source = -1,
                       input bit inner_tags = 0);
    frame_t frame;
    int words;
    logic [63:0] d0;
    if (source < 0) source = $urandom_range(0, 3);
    for (int i = 0; i < length; i++) frame.push_back(8'($urandom));
    frame[0] = 8'h02;
    frame[6] = 8'(serial >> 8);
    frame[7] = 8'(serial);
    if (inner_tags) begin
      frame[12] = 8'h81;
      frame[13] = 8'h00;
      frame[16] = 8'h81;
      frame[17] = 8'h00;
    end
    serial++;
    words = (length + 7) / 8;
    d0 = '0;
    d0[D0_KIND_HI:D0_KIND_LO]     = KIND_FRAME;
    d0[D0_SRC_HI:D0_SRC_LO]       = 2'(source);
    d0[D0_TOOL_HI:D0_TOOL_LO]     = 2'(source + 1);
    d0[D0_LENGTH_HI:D0_LENGTH_LO] = 11'(length);
    d0[D0_OVERLAP]                = flags[0];
    d0[D0_DUPLICATE]              = flags[1];
    d0[D0_TINY]                   = flags[2];
    d0[D0_HASH_HI:D0_HASH_LO]     = $urandom;

    do begin
      @(posedge core_clk);
      #1;
    end while (!(crossbar_enable && !core_rst && int'(tx_free) >= words));

    if (!discarded) begin
      frame_t body;
      body = frame;
      repeat (4) void'(body.pop_back());
      expected.push_back(body);
      expected_source.push_back(source);
      optional.push_back(may_miss);
    end

    ti_valid <= 1'b1;
    ti_sop   <= 1'b1;
    ti_eop   <= 1'b0;
    ti_data  <= d0;
    ti_bytes <= 3'd0;
    for (int w = 0; w < words; w++) begin
      logic [63:0] beat;
      beat = '0;
      for (int b = 0; b < 8; b++) if (8 * w + b < length) beat[8*b +: 8] = frame[8 * w + b];
      @(posedge core_clk);
      #1;
      if (core_rst) break;
      ti_sop   <= 1'b0;
      ti_data  <= beat;
      ti_eop   <= (w == words - 1);
      ti_bytes <= 3'(length % 8);
    end
    @(posedge core_clk);
    #1;
    ti_valid <= 1'b0;
    ti_sop   <= 1'b0;
    ti_eop   <= 1'b0;
  endtask

  // RGMII RECEIVER MODEL
  // Samples each half of TXC a quarter period after its edge, as a PHY with its internal
  // transmit delay does.
  logic [3:0] low_nibble;
  logic       tx_en_sample;
  byte unsigned line_bytes [$];
  bit   wire_error = 0;
  bit   receiving = 0;
  int   gap = 100;
  int   min_gap = 100;
  int   frames_good = 0;
  int   frames_aborted = 0;
  int   frames_cut = 0;
  int   optional_missing = 0;
  int   length_on_wire [$];
  int   gap_log [$];
  int   set_log [$];
  realtime frame_started = 0;
  realtime frame_finished = 0;

  always @(posedge txc) begin
    #2;
    low_nibble   = txd;
    tx_en_sample = tx_ctl;
  end

  always @(negedge txc) begin
    logic error_sample;
    #2;
    error_sample = tx_ctl ^ tx_en_sample;
    if (tx_en_sample) begin
      if (!receiving) begin
        receiving = 1;
        frame_started = $realtime;
        line_bytes.delete();
        wire_error = 0;
        gap_log.push_back(gap);
        if (gap < min_gap) min_gap = gap;
        if (gap < 12) check(0, $sformatf("gap of %0d bytes", gap));
      end
      line_bytes.push_back({txd, low_nibble});
      if (error_sample) wire_error = 1;
    end else begin
      if (receiving) begin
        receiving = 0;
        gap = 0;
        frame_finished = $realtime;
        frame_ended();
      end
      gap++;
      if (error_sample) check(0, "TX_ER outside a frame");
    end
  end

  task automatic frame_ended();
    frame_t frame;
    frame_t received;
    logic [31:0] fcs;
    bit preamble_good;
    int matched;
    preamble_good = line_bytes.size() >= 8;
    for (int i = 0; i < 7 && i < line_bytes.size(); i++) if (line_bytes[i] != 8'h55) preamble_good = 0;
    if (line_bytes.size() >= 8 && line_bytes[7] != 8'hD5) preamble_good = 0;
    check(preamble_good, "preamble or SFD wrong");
    for (int i = 8; i < line_bytes.size(); i++) frame.push_back(line_bytes[i]);
    length_on_wire.push_back(frame.size());
    if (wire_error) begin
      frames_aborted++;
      return;
    end
    if (frame.size() < 4) begin
      frames_cut++;
      return;
    end
    received = frame;
    fcs = {frame[$], frame[$-1], frame[$-2], frame[$-3]};
    repeat (4) void'(frame.pop_back());
    if (fcs != crc32(frame)) begin
      frames_cut++;
      return;
    end
    frames_good++;

    // every byte against the expected frame under each set the port may carry
    matched = -1;
    while (expected.size() > 0) begin
      matched = match_settings(expected[0], expected_source[0], received, frame_started);
      if (matched >= 0 || !optional[0]) break;
      void'(expected.pop_front());
      void'(expected_source.pop_front());
      void'(optional.pop_front());
      optional_missing++;
    end
    if (matched >= 0) begin
      void'(expected.pop_front());
      void'(expected_source.pop_front());
      void'(optional.pop_front());
      seen_set = matched;
      frames_by_set[matched]++;
      set_log.push_back(matched);
      wire_bytes_matched += received.size();
    end else if (expected.size() > 0) begin
      int lowest;
      lowest = lowest_allowed(frame_started);
      check(0, $sformatf("frame of %0d bytes, serial %0d, tap %0d, started %0t: against set %0d %s",
                         received.size(), {received[6], received[7]}, expected_source[0],
                         frame_started, lowest,
                         first_difference(wire_frame(expected[0], expected_source[0],
                                                     history[lowest]), received)));
      void'(expected.pop_front());
      void'(expected_source.pop_front());
      void'(optional.pop_front());
    end else begin
      check(0, $sformatf("unexpected frame of %0d bytes, serial %0d", received.size(),
                         {received[6], received[7]}));
    end
  endtask

  // COUNTERS
  longint counter [16];
  longint model [16];

  always @(posedge core_clk) begin
    if (core_rst) begin
      foreach (counter[i]) counter[i] = 0;
    end else begin
      for (int i = 0; i < 16; i++)
        if (stat_event[i]) counter[i] += (i == 1) ? longint'(stat_bytes) : 1;
    end
  end

  // The transmit FIFO never holds more than the crossbar was allowed to write.
  always @(posedge core_clk) begin
    if (!core_rst && int'(tx_free) > 504) check(0, $sformatf("tx_free %0d above 504", tx_free));
  end

  string names [10] = '{"TX_FRAMES", "TX_BYTES", "TX_OVERLAP_FRAMES", "TX_DUPLICATE_FRAMES",
                        "TX_TINY_FRAMES", "TX_RESET_DISCARDS", "TX_GROUPS", "TX_OWNER_FRAMES",
                        "TX_ABORTS", "TX_DISABLED_DISCARDS"};

  task automatic check_counters(input string phase);
    for (int i = 0; i < 10; i++)
      check(counter[i] == model[i], $sformatf("%s: %s is %0d, expected %0d", phase, names[i],
                                              counter[i], model[i]));
    for (int i = 10; i < 16; i++) check(counter[i] == 0, $sformatf("%s: counter %0d set", phase, i));
  endtask

  // A frame that never comes ends the wait after 1 ms, so the report names the phase.
  task automatic drain(input string phase);
    for (int t = 0; t < 1000 && expected.size() != 0 && crossbar_enable; t++) #1us;
    #30us;
    check(expected.size() == 0, $sformatf("%s: %0d frames not sent", phase, expected.size()));
    clear_expected();
  endtask

  // TX_BYTES counts the frame as sent, tag included, under settings that stay put.
  task automatic expect_sent(input int length, input logic [2:0] flags);
    model[0]++;
    model[1] += length + (tag_enable ? 4 : 0);
    for (int f = 0; f < 3; f++) if (flags[f]) model[2 + f]++;
  endtask

  // TAG SETTINGS UNDER TEST
  // Every field differs between neighbours, so a frame with a mix matches no set.
  tag_set_t lane_sets [5] = '{
    '{16'h8100, 3'd0, {12'd4, 12'd3, 12'd2, 12'd1}, 1'b1},
    '{16'h88A8, 3'd5, {12'h0C8, 12'h800, 12'hFFE, 12'h065}, 1'b1},
    '{16'h9100, 3'd7, {12'hFFF, 12'h555, 12'hAAA, 12'h001}, 1'b1},
    '{16'h5A3C, 3'd2, {12'h123, 12'h456, 12'h789, 12'hABC}, 1'b1},
    '{16'h88A8, 3'd6, {12'd104, 12'd103, 12'd102, 12'd101}, 1'b0}
  };

  tag_set_t handshake_sets [4] = '{
    '{16'h88A8, 3'd3, {12'd104, 12'd103, 12'd102, 12'd101}, 1'b1},
    '{16'h8100, 3'd4, {12'd204, 12'd203, 12'd202, 12'd201}, 1'b1},
    '{16'h9100, 3'd1, {12'h0F4, 12'h0F3, 12'h0F2, 12'h0F1}, 1'b0},
    '{16'hA5C3, 3'd6, {12'hE04, 12'hE03, 12'hE02, 12'hE01}, 1'b1}
  };

  function automatic int frames_since(input int mark, input int set_index);
    int count;
    count = 0;
    for (int i = mark; i < set_log.size(); i++) if (set_log[i] == set_index) count++;
    return count;
  endfunction

  // Tag after byte 11 with the last byte in every lane, each tap's VID, tags on and off.
  task automatic test_tag_lanes();
    foreach (lane_sets[s]) begin
      int aborted_before;
      int cut_before;
      int set_index;
      int long_gaps;
      string label;
      string kind;
      kind = lane_sets[s].enable ? "tagged" : "untagged";
      label = $sformatf("tag lanes, TPID %04h PCP %0d %s", lane_sets[s].tpid, lane_sets[s].pcp,
                        kind);
      commit_settings(lane_sets[s]);
      set_index = history.size() - 1;
      #3us;
      aborted_before = frames_aborted;
      cut_before = frames_cut;
      gap_log.delete();
      for (int n = 0; n < 16; n++) begin
        offer(64 + n % 8, 3'(n), 0, 0, (n + n / 8 + s) % 4);
        expect_sent(64 + n % 8, 3'(n));
      end
      for (int n = 0; n < 8; n++) begin
        offer(1993 + n, 3'b000, 0, 0, (n + s) % 4, n % 2);
        expect_sent(1993 + n, 3'b000);
      end
      drain(label);
      check(frames_by_set[set_index] == 24,
            $sformatf("%s: %0d of 24 frames carried the set", label, frames_by_set[set_index]));
      long_gaps = 0;
      for (int i = 1; i < gap_log.size(); i++) if (gap_log[i] != 12) long_gaps++;
      check(gap_log.size() == 24 && long_gaps == 0,
            $sformatf("%s: %0d of %0d gaps in the burst not 12 bytes", label, long_gaps,
                      gap_log.size() - 1));
      check(frames_aborted == aborted_before && frames_cut == cut_before,
            $sformatf("%s: errored frames", label));
      check_counters(label);
    end
  endtask

  // TX_BYTES of a double-tagged 2,000-byte frame, tagged and not.
  task automatic test_tag_bytes();
    for (int s = 1; s < 5; s += 3) begin
      longint bytes_before;
      longint frames_before;
      int wanted;
      wanted = lane_sets[s].enable ? 2004 : 2000;
      commit_settings(lane_sets[s]);
      #3us;
      bytes_before = counter[1];
      frames_before = counter[0];
      length_on_wire.delete();
      offer(2000, 3'b000, 0, 0, 3, 1);
      expect_sent(2000, 3'b000);
      drain("2,000-byte frame");
      check(counter[0] - frames_before == 1 && counter[1] - bytes_before == longint'(wanted),
            $sformatf("2,000-byte frame: TX_BYTES rose by %0d, %0d expected",
                      counter[1] - bytes_before, wanted));
      check(length_on_wire.size() == 1 && length_on_wire[0] == wanted,
            $sformatf("2,000-byte frame: %0d bytes on the wire, %0d expected",
                      length_on_wire.size() > 0 ? length_on_wire[0] : -1, wanted));
      check_counters("2,000-byte frame");
    end
  endtask

  // Commits in traffic, one in five two cycles after the one before: each frame carries one
  // whole set, never an older one than a frame before it, and the new set within the bound.
  task automatic test_tag_handshake();
    int first_set;
    int good_before;
    int sets_long;
    int sets_long_seen;
    longint wire_before;
    foreach (model[i]) model[i] = counter[i];
    good_before = frames_good;
    wire_before = wire_bytes_matched;
    first_set = history.size();
    fork
      begin
        for (int n = 0; n < 1500; n++) begin
          offer($urandom_range(64, 128), 3'b000);
          model[0]++;
        end
      end
      begin
        #5us;
        for (int c = 0; c < 120; c++) begin
          case (c % 5)
            0, 3:    #($urandom_range(4500, 8000) * 1ns);
            2:       #($urandom_range(200, 1500) * 1ns);
            4:       #($urandom_range(1500, 4000) * 1ns);
            default: ;
          endcase
          commit_settings(handshake_sets[c % 4]);
        end
      end
    join
    drain("tag commits in traffic");
    model[1] += wire_bytes_matched - wire_before;
    check(frames_good - good_before == 1500,
          $sformatf("tag commits in traffic: %0d of 1,500 frames good", frames_good - good_before));
    check(seen_set == history.size() - 1, "tag commits in traffic: last set never sent");

    // every set that stood longer than the bound and a frame was sent
    sets_long = 0;
    sets_long_seen = 0;
    for (int k = first_set; k < history.size() - 1; k++)
      if (set_earliest[k + 1] - set_earliest[k] > SETTINGS_BOUND + 2us) begin
        sets_long++;
        if (frames_by_set[k] > 0) sets_long_seen++;
      end
    check(sets_long >= 40 && sets_long_seen == sets_long,
          $sformatf("tag commits in traffic: %0d of %0d lasting sets sent", sets_long_seen,
                    sets_long));
    check_counters("tag commits in traffic");
  endtask

  // tx_clk reset alone with committed settings: the first frame after it carries them.
  // Round 0 resets with the settings long settled, round 1 two cycles after a commit,
  // round 2 commits while tx_clk is in reset, and rounds 3 to 8 reset while one word is
  // in flight and a second commit waits behind it, 0 to 10 cycles after the first.
  task automatic test_tag_tx_reset();
    for (int round = 0; round < 9; round++) begin
      int base_frames;
      int base_discards;
      int offered;
      int mark;
      int set_index;
      string label;
      label = $sformatf("tx_clk reset round %0d", round);
      if (round == 0) begin
        commit_settings(handshake_sets[1]);
        #3us;
      end
      foreach (model[i]) model[i] = counter[i];
      base_frames = int'(counter[0]);
      base_discards = int'(counter[5]);
      offered = 0;
      for (int n = 0; n < 25; n++) begin
        offer($urandom_range(64, 600), 3'b000, 1);
        offered++;
      end
      wait (receiving);
      #300;
      if (round == 1) commit_settings(handshake_sets[3]);
      if (round >= 3) begin
        commit_settings(handshake_sets[round % 2]);
        repeat (2 * (round - 3)) @(posedge core_clk);
        commit_settings(handshake_sets[2 + round % 2]);
      end
      tx_rst = 1'b1;
      #200;
      check(int'(tx_free) == 0 && !tx_up,
            $sformatf("%s: tx_free %0d, tx_up %0d while tx_clk is in reset", label, tx_free, tx_up));
      if (round == 2) commit_settings(handshake_sets[0]);
      #200;
      tx_rst = 1'b0;
      settings_tx_reset_released();
      set_index = history.size() - 1;
      mark = set_log.size();

      // a frame granted in the first cycle the port reopens
      offer(64, 3'b000, 0, 0, round % 4);
      offered++;
      for (int n = 0; n < 10; n++) begin
        offer($urandom_range(64, 300), 3'b000);
        offered++;
      end
      drain(label);
      check(frames_since(mark, set_index) == 11 && set_log.size() - mark == 11,
            $sformatf("%s: %0d frames after the reset, %0d with the committed set, 11 expected",
                      label, set_log.size() - mark, frames_since(mark, set_index)));
      check(int'(counter[0]) - base_frames + int'(counter[5]) - base_discards == offered,
            $sformatf("%s: %0d sent and %0d discarded of %0d offered", label,
                      int'(counter[0]) - base_frames, int'(counter[5]) - base_discards, offered));
      check(int'(tx_free) == 504, $sformatf("%s: tx_free %0d after the reset drained", label,
                                            tx_free));
    end
  endtask

  // Core reset of 30 cycles at each distance from 1 to 140 tx_clk cycles before the end of
  // a 400-byte frame on the wire. The wire shows whether the frame ended with TX_ER, and
  // each such frame must be counted once in TX_ABORTS after core_ready, any other never.
  task automatic test_abort_distance();
    realtime wire_time;
    int aborted_total;
    int lowest_aborted;
    int highest_sent;
    aborted_total = 0;
    lowest_aborted = 1000;
    highest_sent = 0;
    tool_enable = 1'b1;
    crossbar_enable = 1;
    repeat (4) @(posedge core_clk);

    // time on the wire from the first preamble byte to the end of the FCS
    offer(400, 3'b000);
    foreach (model[i]) model[i] = counter[i];
    expect_sent(400, 3'b000);
    drain("abort distance, frame alone");
    check_counters("abort distance, frame alone");
    wire_time = frame_finished - frame_started;
    check(wire_time > 400 * 8ns && wire_time < 420 * 8ns,
          $sformatf("abort distance: 400-byte frame took %0t on the wire", wire_time));

    for (int distance = 1; distance <= 140; distance++) begin
      int aborted_before;
      int good_before;
      int cut_before;
      realtime frame_end;
      realtime reset_at;
      string label;
      aborted_before = frames_aborted;
      good_before = frames_good;
      cut_before = frames_cut;
      offer(400, 3'b000, 1);
      wait (receiving);
      frame_end = frame_started + wire_time;
      #(frame_end - distance * 8ns - $realtime - 11ns);
      @(posedge core_clk);
      #1;
      reset_at = $realtime;
      label = $sformatf("core reset %0d tx_clk cycles (%0.1f ns) before the frame's end",
                        distance, (frame_end - reset_at) / 1ns);
      core_rst = 1'b1;
      settings_core_reset();
      core_ready = 1'b0;
      repeat (30) @(posedge core_clk);
      #1;
      core_rst = 1'b0;
      settings_core_reset_released();
      repeat (300) @(posedge core_clk);
      #1;
      check(!receiving && frames_aborted + frames_good + frames_cut
                          == aborted_before + good_before + cut_before + 1,
            $sformatf("%s: frame not ended before core_ready", label));
      check(counter[8] == 0, $sformatf("%s: TX_ABORTS counted before core_ready", label));
      core_ready = 1'b1;
      #10us;
      check(frames_cut == cut_before, $sformatf("%s: frame cut without TX_ER", label));
      if (frames_aborted > aborted_before) begin
        aborted_total++;
        if (distance < lowest_aborted) lowest_aborted = distance;
        check(counter[8] == 1, $sformatf("%s: frame ended with TX_ER, TX_ABORTS is %0d", label,
                                         counter[8]));
      end else begin
        if (distance > highest_sent) highest_sent = distance;
        check(counter[8] == 0, $sformatf("%s: frame sent whole, TX_ABORTS is %0d", label,
                                         counter[8]));
      end
      clear_expected();
    end
    $display("abort distance: %0d of 140 frames ended with TX_ER, from %0d cycles, %s %0d",
             aborted_total, lowest_aborted, "the last one sent whole at", highest_sent);
    check(aborted_total > 100, $sformatf("abort distance: only %0d of 140 frames ended with TX_ER",
                                         aborted_total));
  endtask

  // SCENARIO
  initial begin
    int good_before;
    int base_frames;
    int base_discards;
    int offered;

    foreach (model[i]) model[i] = 0;
    #200;
    tx_rst = 1'b0;
    #100;
    core_rst = 1'b0;
    #2us;
    core_ready = 1'b1;
    check(tx_up == 1'b1, "transmit FIFO not open after reset");
    check(int'(tx_free) == 504, $sformatf("tx_free %0d after reset", tx_free));

    // frames of every size, the limits included, with flags
    for (int n = 0; n < 60; n++) begin
      int length;
      logic [2:0] flags;
      length = (n == 0) ? 64 : (n == 1) ? 2000 : (n == 2) ? 2000 : (n % 4 == 0) ? 64
             : $urandom_range(64, 2000);
      flags = 3'($urandom_range(0, 7));
      offer(length, flags);
      expect_sent(length, flags);
    end
    drain("normal frames");
    check(min_gap == 12, $sformatf("smallest gap %0d bytes, 12 expected at full rate", min_gap));
    check(frames_aborted == 0 && frames_cut == 0, "errored frames in normal traffic");
    check(int'(tx_free) == 504, $sformatf("tx_free %0d when empty", tx_free));
    check_counters("normal frames");

    // outer tag
    test_tag_lanes();
    test_tag_bytes();
    test_tag_handshake();
    test_tag_tx_reset();

    // tx_clk reset in mid-traffic: sent plus discarded equals offered
    good_before = frames_good;
    base_frames = int'(counter[0]);
    base_discards = int'(counter[5]);
    offered = 0;
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          offer($urandom_range(64, 1500), 3'b000, 1);
          offered++;
        end
      end
      begin
        #20us;
        tx_rst = 1'b1;
        #400;
        tx_rst = 1'b0;
        settings_tx_reset_released();
      end
    join
    #60us;
    check(expected.size() == 0, "frames left after the tx_clk reset");
    clear_expected();
    check(int'(counter[5]) > base_discards, "no TX_RESET_DISCARDS after a tx_clk reset in traffic");
    check(int'(counter[0]) - base_frames + int'(counter[5]) - base_discards == offered,
          $sformatf("tx_clk reset: %0d sent and %0d discarded of %0d offered",
                    int'(counter[0]) - base_frames, int'(counter[5]) - base_discards, offered));
    check(frames_good - good_before == int'(counter[0]) - base_frames,
          $sformatf("tx_clk reset: %0d good frames at the pins, TX_FRAMES rose by %0d",
                    frames_good - good_before, int'(counter[0]) - base_frames));
    check(int'(tx_free) == 504, $sformatf("tx_free %0d after the tx_clk reset drained", tx_free));
    check(counter[8] == 0, "TX_ABORTS after a tx_clk reset");

    // a frame right after the tx_clk reset ends, and more traffic
    foreach (model[i]) model[i] = counter[i];
    tx_rst = 1'b1;
    #300;
    tx_rst = 1'b0;
    settings_tx_reset_released();
    for (int n = 0; n < 5; n++) begin
      offer(300, 3'b001);
      expect_sent(300, 3'b001);
    end
    drain("after the tx_clk reset");
    check_counters("after the tx_clk reset");

    // core reset while a 2,000-byte frame is on the line_bytes and more wait in the FIFO
    begin
      int aborted_before;
      int cut_before;
      int aborted_length;
      aborted_length = tag_enable ? 2004 : 2000;
      aborted_before = frames_aborted;
      cut_before = frames_cut;
      length_on_wire.delete();
      fork
        begin
          offer(2000, 3'b000, 1);
          offer(1000, 3'b000, 1);
          offer(1000, 3'b000, 1);
        end
      join
      wait (receiving);
      #6us;
      core_rst = 1'b1;
      settings_core_reset();
      core_ready = 1'b0;
      crossbar_enable = 0;
      #500;
      core_rst = 1'b0;
      settings_core_reset_released();
      #30us;
      check(frames_aborted == aborted_before + 1,
            $sformatf("%0d frames ended with TX_ER, 1 expected", frames_aborted - aborted_before));
      check(frames_cut == cut_before, "a frame was cut short by the core reset");
      check(length_on_wire.size() > 0 && length_on_wire[0] == aborted_length,
            $sformatf("aborted frame of %0d bytes on the line_bytes, %0d expected",
                      length_on_wire.size() > 0 ? length_on_wire[0] : -1, aborted_length));
      check(counter[8] == 0, "TX_ABORTS counted before the core is ready");
      core_ready = 1'b1;
      #5us;
      foreach (model[i]) model[i] = 0;
      model[8] = 1;
      check_counters("core reset");
      clear_expected();
    end

    // traffic after the core reset, starting at once, with the reset settings
    begin
      int mark;
      mark = set_log.size();
      crossbar_enable = 1;
      for (int n = 0; n < 8; n++) begin
        offer(64 + 37 * n, 3'b010, 0, 0, n % 4);
        expect_sent(64 + 37 * n, 3'b010);
      end
      drain("after the core reset");
      check_counters("after the core reset");
      check(set_log.size() - mark == 8 && frames_since(mark, history.size() - 1) == 8,
            $sformatf("after the core reset: %0d of 8 frames with the reset settings",
                      frames_since(mark, history.size() - 1)));
    end

    // disabled port: frames taken at full rate, none at the pins, tx_free never charged
    begin
      int good_before;
      int wire_before;
      int lowest_free;
      int discarded;
      realtime started;
      good_before = frames_good;
      wire_before = length_on_wire.size();
      tool_enable = 1'b0;
      repeat (4) @(posedge core_clk);
      lowest_free = 504;
      discarded = 0;
      started = $realtime;
      fork
        begin
          for (int n = 0; n < 30; n++) begin
            int length;
            length = (n % 3 == 0) ? 2000 : (n % 3 == 1) ? 64 : $urandom_range(65, 1999);
            offer(length, 3'b111, 0, 1);
            model[9]++;
            discarded++;
          end
        end
        while (discarded < 30) begin
          @(posedge core_clk);
          if (int'(tx_free) < lowest_free) lowest_free = int'(tx_free);
        end
      join
      // About 30 KB, which would take 245 us on the line behind a 4 KB FIFO.
      check($realtime - started < 100us,
            $sformatf("30 discarded frames took %0t", $realtime - started));
      #20us;
      check(lowest_free == 504, $sformatf("tx_free fell to %0d on a disabled port", lowest_free));
      check(frames_good == good_before && length_on_wire.size() == wire_before,
            "a frame reached the pins of a disabled port");
      check(int'(tx_free) == 504, $sformatf("tx_free %0d after discarded frames", tx_free));
      check_counters("disabled port");
    end

    // enable bit changed in mid-frame: each frame completes as it started
    begin
      int good_before;
      good_before = frames_good;
      tool_enable = 1'b1;
      repeat (4) @(posedge core_clk);
      fork
        offer(2000, 3'b000);
        begin
          wait (ti_valid && ti_sop);
          repeat (100) @(posedge core_clk);
          tool_enable = 1'b0;
        end
      join
      expect_sent(2000, 3'b000);
      offer(1500, 3'b000, 0, 1);
      model[9]++;
      fork
        offer(1800, 3'b000, 0, 1);
        begin
          @(posedge core_clk);
          wait (ti_valid && ti_sop);
          repeat (100) @(posedge core_clk);
          tool_enable = 1'b1;
        end
      join
      model[9]++;
      offer(700, 3'b100);
      expect_sent(700, 3'b100);
      drain("enable in mid-frame");
      check(frames_good - good_before == 2,
            $sformatf("%0d frames at the pins around the enable changes, 2 expected",
                      frames_good - good_before));
      check(int'(tx_free) == 504, $sformatf("tx_free %0d after the enable changes", tx_free));
      check_counters("enable in mid-frame");
    end

    // sent and discarded frames interleaved back to back
    begin
      int good_before;
      good_before = frames_good;
      for (int n = 0; n < 40; n++) begin
        int length;
        bit keep;
        length = $urandom_range(64, 2000);
        keep = n % 3 != 1;
        fork
          offer(length, 3'b001, 0, !keep);
          begin
            wait (ti_valid && ti_sop);
            @(posedge core_clk);
            tool_enable = keep ? 1'b0 : 1'b1;
          end
        join
        if (keep) expect_sent(length, 3'b001);
        else model[9]++;
        tool_enable = (n + 1) % 3 != 1;
        @(posedge core_clk);
      end
      drain("interleaved");
      check(frames_good - good_before == 27,
            $sformatf("%0d of 27 kept frames at the pins", frames_good - good_before));
      check(int'(tx_free) == 504, $sformatf("tx_free %0d after interleaved frames", tx_free));
      check_counters("interleaved");
    end

    test_abort_distance();

    $display("good frames %0d, aborted %0d, cut %0d, optional missing %0d, smallest gap %0d",
             frames_good, frames_aborted, frames_cut, optional_missing, min_gap);
    $display("tool: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tool test failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("time-out with %0d frames expected", expected.size());
    $display("tool: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
