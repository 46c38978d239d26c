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

  npb_tool dut (
    .core_clk, .core_rst, .core_ready, .tool_enable, .ti_valid, .ti_data, .ti_sop, .ti_eop, .ti_bytes,
    .tx_free, .tx_up, .stat_event, .stat_bytes, .tx_clk, .tx_rst,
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

  // EXPECTED FRAMES AT THE PINS, without FCS
  frame_t expected [$];
  bit     optional [$];
  int     serial = 0;

  // CROSSBAR MODEL
  // Grants a frame only when tx_free covers it, then sends D0 and the frame back to back.
  // The old FCS is random, so a frame that keeps it fails the receiver's check.
  bit crossbar_enable = 1;

  task automatic offer(input int length, input logic [2:0] flags, input bit may_miss = 0,
                       input bit discarded = 0);
    frame_t frame;
    int words;
    logic [63:0] d0;
    for (int i = 0; i < length; i++) frame.push_back(8'($urandom));
    frame[0] = 8'h02;
    frame[6] = 8'(serial >> 8);
    frame[7] = 8'(serial);
    serial++;
    words = (length + 7) / 8;
    d0 = '0;
    d0[D0_KIND_HI:D0_KIND_LO]     = KIND_FRAME;
    d0[D0_LENGTH_HI:D0_LENGTH_LO] = 11'(length);
    d0[D0_OVERLAP]                = flags[0];
    d0[D0_DUPLICATE]              = flags[1];
    d0[D0_TINY]                   = flags[2];
    d0[D0_HASH_HI:D0_HASH_LO]     = $urandom;

    do @(posedge core_clk); while (!(crossbar_enable && !core_rst && int'(tx_free) >= words));

    if (!discarded) begin
      frame_t body;
      body = frame;
      repeat (4) void'(body.pop_back());
      expected.push_back(body);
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
      if (core_rst) break;
      ti_sop   <= 1'b0;
      ti_data  <= beat;
      ti_eop   <= (w == words - 1);
      ti_bytes <= 3'(length % 8);
    end
    @(posedge core_clk);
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
        line_bytes.delete();
        wire_error = 0;
        if (gap < min_gap) min_gap = gap;
        if (gap < 12) check(0, $sformatf("gap of %0d bytes", gap));
      end
      line_bytes.push_back({txd, low_nibble});
      if (error_sample) wire_error = 1;
    end else begin
      if (receiving) begin
        receiving = 0;
        gap = 0;
        frame_ended();
      end
      gap++;
      if (error_sample) check(0, "TX_ER outside a frame");
    end
  end

  task automatic frame_ended();
    frame_t frame;
    logic [31:0] fcs;
    bit preamble_good;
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
    fcs = {frame[$], frame[$-1], frame[$-2], frame[$-3]};
    repeat (4) void'(frame.pop_back());
    if (fcs != crc32(frame)) begin
      frames_cut++;
      return;
    end
    frames_good++;
    while (expected.size() > 0 && expected[0] != frame && optional[0]) begin
      void'(expected.pop_front());
      void'(optional.pop_front());
      optional_missing++;
    end
    if (expected.size() > 0 && expected[0] == frame) begin
      void'(expected.pop_front());
      void'(optional.pop_front());
    end else begin
      check(0, $sformatf("unexpected frame of %0d bytes, serial %0d", frame.size(),
                         {frame[6], frame[7]}));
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

  task automatic drain(input string phase);
    wait (expected.size() == 0 || !crossbar_enable);
    #30us;
    check(expected.size() == 0, $sformatf("%s: %0d frames not sent", phase, expected.size()));
    expected.delete();
    optional.delete();
  endtask

  task automatic expect_sent(input int length, input logic [2:0] flags);
    model[0]++;
    model[1] += length;
    for (int f = 0; f < 3; f++) if (flags[f]) model[2 + f]++;
  endtask

  // SCENARIO
  initial begin
    int good_before;
    int base_frames;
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

    // tx_clk reset in mid-traffic: sent plus discarded equals offered
    good_before = frames_good;
    base_frames = int'(counter[0]);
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
      end
    join
    #60us;
    check(expected.size() == 0, "frames left after the tx_clk reset");
    expected.delete();
    optional.delete();
    check(counter[5] > 0, "no TX_RESET_DISCARDS after a tx_clk reset in traffic");
    check(int'(counter[0]) - base_frames + int'(counter[5]) == offered,
          $sformatf("tx_clk reset: %0d sent and %0d discarded of %0d offered",
                    int'(counter[0]) - base_frames, counter[5], offered));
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
      core_ready = 1'b0;
      crossbar_enable = 0;
      #500;
      core_rst = 1'b0;
      #30us;
      check(frames_aborted == aborted_before + 1,
            $sformatf("%0d frames ended with TX_ER, 1 expected", frames_aborted - aborted_before));
      check(frames_cut == cut_before, "a frame was cut short by the core reset");
      check(length_on_wire.size() > 0 && length_on_wire[0] == 2000,
            $sformatf("aborted frame of %0d bytes on the line_bytes, 2,000 expected",
                      length_on_wire.size() > 0 ? length_on_wire[0] : -1));
      check(counter[8] == 0, "TX_ABORTS counted before the core is ready");
      core_ready = 1'b1;
      #5us;
      foreach (model[i]) model[i] = 0;
      model[8] = 1;
      check_counters("core reset");
      expected.delete();
      optional.delete();
    end

    // traffic after the core reset, starting at once
    crossbar_enable = 1;
    for (int n = 0; n < 8; n++) begin
      offer(64 + 37 * n, 3'b010);
      expect_sent(64 + 37 * n, 3'b010);
    end
    drain("after the core reset");
    check_counters("after the core reset");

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

    $display("good frames %0d, aborted %0d, cut %0d, optional missing %0d, smallest gap %0d",
             frames_good, frames_aborted, frames_cut, optional_missing, min_gap);
    $display("tool: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tool test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("tool: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
