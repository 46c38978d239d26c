// Testbench of npb_tap: RGMII PHY model on a drifting clock, frame and counter checks.
`timescale 1ns / 1fs

module tb_tap;

  // CORE CLOCK AND MICROSECOND TICK
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic core_ready = 1'b0;
  logic tap_enable = 1'b1;
  logic tick_us = 1'b0;
  int   tick_count = 0;
  bit   tick_hold = 0;                  // strobe stopped, as by a divider held in reset

  always #(500.0 / 90.0) core_clk = !core_clk;

  always @(posedge core_clk) begin
    if (tick_hold) begin
      tick_us <= 1'b0;
    end else begin
      tick_count <= (tick_count == 89) ? 0 : tick_count + 1;
      tick_us    <= tick_count == 89;
    end
  end

  // Count that puts the next strobe at the given rising edge, 1 to 90 edges ahead, when it
  // is set just after an edge.
  function automatic int tick_count_for(input int edges);
    return (91 - edges) % 90;
  endfunction

  // PHY MODEL
  // One RXC cycle per byte. Data changes a quarter period before each RXC edge, as from a
  // PHY with its internal receive delay. The period follows ppm, which drifts.
  logic       rxc = 1'b0;
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;
  logic       rx_rst = 1'b0;
  real        ppm = -100.0;
  bit         clock_running = 1;
  logic [3:0] status_nibble = 4'hD;     // link up, 1000 Mb/s, full duplex

  typedef struct {
    logic [7:0] data;
    logic       dv;
    logic       er;
  } symbol_t;

  symbol_t symbols [$];

  initial begin
    symbol_t now;
    real quarter;
    forever begin
      if (!clock_running) begin
        rxc = 1'b0;
        #8;
        continue;
      end
      if (symbols.size() > 0) now = symbols.pop_front();
      else now = '{data: {status_nibble, status_nibble}, dv: 1'b0, er: 1'b0};
      quarter = 2.0 * (1.0 + ppm * 1.0e-6);
      rxd    = now.data[3:0];
      rx_ctl = now.dv;
      #(quarter);
      rxc = 1'b1;
      #(quarter);
      rxd    = now.data[7:4];
      rx_ctl = now.dv ^ now.er;
      #(quarter);
      rxc = 1'b0;
      #(quarter);
    end
  end

  // The offset sweeps between -100 and +100 ppm and back, so the ratio to core_clk moves.
  initial begin
    forever begin
      #1us;
      ppm = ppm + 10.0;
      if (ppm > 100.0) ppm = -100.0;
    end
  end

  // DUT
  logic        rx_valid;
  logic        rx_ready = 1'b1;
  logic [63:0] rx_data;
  logic        rx_sop;
  logic        rx_eop;
  logic [2:0]  rx_bytes;
  logic        clock_present;
  logic        link_up;
  logic [15:0] stat_event;
  logic [10:0] stat_bytes;

  npb_tap dut (
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd), .rx_rst,
    .core_clk, .core_rst, .core_ready, .tap_enable, .tick_us,
    .rx_valid, .rx_ready, .rx_data, .rx_sop, .rx_eop, .rx_bytes,
    .clock_present, .link_up, .stat_event, .stat_bytes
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

  // FRAMES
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

  int frame_serial = 0;

  // A frame of the given length with its FCS; the first bytes carry a serial number.
  function automatic frame_t make_frame(input int length, input bit good_fcs = 1);
    frame_t frame;
    logic [31:0] fcs;
    for (int i = 0; i < length - 4; i++) frame.push_back(8'($urandom));
    frame[0] = 8'h02;
    frame[6] = 8'(frame_serial >> 8);
    frame[7] = 8'(frame_serial);
    frame_serial++;
    fcs = crc32(frame);
    if (!good_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  // Queue a frame with preamble and SFD and a gap after it, and wait until it is sent.
  task automatic send(input frame_t frame, input int error_at = -1, input int preamble = 7,
                      input int gap = 12);
    for (int i = 0; i < preamble; i++) symbols.push_back('{data: 8'h55, dv: 1'b1, er: 1'b0});
    symbols.push_back('{data: 8'hD5, dv: 1'b1, er: 1'b0});
    foreach (frame[i]) symbols.push_back('{data: frame[i], dv: 1'b1, er: i == error_at});
    for (int i = 0; i < gap; i++)
      symbols.push_back('{data: {status_nibble, status_nibble}, dv: 1'b0, er: 1'b0});
    wait (symbols.size() == 0);
  endtask

  // EXPECTED FRAMES
  // A frame marked optional may be missing, never reordered, duplicated or changed.
  frame_t expected [$];
  bit     optional [$];
  int     frames_received = 0;
  int     optional_missing = 0;

  task automatic expect_frame(input frame_t frame, input bit may_miss = 0);
    expected.push_back(frame);
    optional.push_back(may_miss);
  endtask

  task automatic send_expect(input frame_t frame, input bit may_miss = 0);
    expect_frame(frame, may_miss);
    send(frame);
  endtask

  // RECEIVE FIFO CONSUMER
  frame_t assembling;
  bit     in_frame = 0;
  int     ready_mode = 0;                // 0 always ready, 1 random, 2 never

  always @(posedge core_clk) begin
    case (ready_mode)
      0: rx_ready <= 1'b1;
      1: rx_ready <= ($urandom_range(0, 3) != 0);
      default: rx_ready <= 1'b0;
    endcase
  end

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      int count;
      if (rx_sop) begin
        if (in_frame) check(0, "first beat inside a frame");
        in_frame = 1;
        assembling.delete();
      end else if (!in_frame) begin
        check(0, "beat outside a frame");
      end
      count = (rx_eop && rx_bytes != 3'd0) ? int'(rx_bytes) : 8;
      for (int i = 0; i < count; i++) assembling.push_back(rx_data[8*i +: 8]);
      if (rx_eop) begin
        in_frame = 0;
        frames_received++;
        match_frame(assembling);
      end
    end
  end

  task automatic match_frame(input frame_t frame);
    while (expected.size() > 0 && expected[0] != frame && optional[0]) begin
      void'(expected.pop_front());
      void'(optional.pop_front());
      optional_missing++;
    end
    if (expected.size() == 0) begin
      check(0, $sformatf("unexpected frame of %0d bytes, serial %0d", frame.size(),
                         {frame[6], frame[7]}));
    end else if (expected[0] != frame) begin
      check(0, $sformatf("frame of %0d bytes, serial %0d, expected %0d bytes, serial %0d",
                         frame.size(), {frame[6], frame[7]}, expected[0].size(),
                         {expected[0][6], expected[0][7]}));
      void'(expected.pop_front());
      void'(optional.pop_front());
    end else begin
      void'(expected.pop_front());
      void'(optional.pop_front());
    end
  endtask

  // COUNTERS
  longint counter [16];
  longint model [16];

  always @(posedge core_clk) begin
    if (core_rst) begin
      foreach (counter[i]) counter[i] = 0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (stat_event[i]) counter[i] += (i == 1) ? longint'(stat_bytes) : 1;
      end
      if (stat_event[1] && stat_bytes == 0) check(0, "RX_BYTES strobe without bytes");
    end
  end

  string names [11] = '{"RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS",
                        "RX_FIFO_DROPS", "RX_ERRORS", "RX_CLOCK_LOSSES", "RX_CUT_FRAMES",
                        "RX_LINK_DOWNS", "RX_RESET_DROPS"};

  // Frames received since the last core reset, less those received before the counters
  // were taken as a base.
  int received_base = 0;

  task automatic count_good(input frame_t frame);
    model[0]++;
    model[1] += frame.size();
  endtask

  // Every frame counted in RX_FRAMES is either delivered or counted in RX_RESET_DROPS.
  task automatic check_counters(input string phase);
    #5us;
    for (int i = 0; i < 11; i++)
      check(counter[i] == model[i], $sformatf("%s: %s is %0d, expected %0d", phase, names[i],
                                              counter[i], model[i]));
    for (int i = 11; i < 16; i++) check(counter[i] == 0, $sformatf("%s: counter %0d set", phase, i));
    check(counter[0] - counter[10] == longint'(frames_received - received_base),
          $sformatf("%s: RX_FRAMES %0d less RX_RESET_DROPS %0d, but %0d frames delivered", phase,
                    counter[0], counter[10], frames_received - received_base));
  endtask

  task automatic check_delivered(input string phase);
    #5us;
    check(expected.size() == 0, $sformatf("%s: %0d expected frames not delivered", phase,
                                          expected.size()));
    expected.delete();
    optional.delete();
  endtask

  bit watch_present = 0;
  bit present_fell = 0;

  always @(posedge core_clk) if (watch_present && !clock_present) present_fell = 1;

  // Edges from the release of a core reset to the next tick_us strobe.
  int tick_phases [] = '{1, 2, 3, 4, 5, 6, 7, 9, 13, 45, 89, 90};

  // SCENARIO
  initial begin
    frame_t frame;
    realtime returned;
    realtime reopened;

    foreach (model[i]) model[i] = 0;
    #200;
    core_rst = 1'b0;
    #1us;
    core_ready = 1'b1;
    #2us;
    check(link_up == 1'b1, "in-band link up not seen");
    check(clock_present == 1'b1, "clock not present");

    // good frames, both size limits, a short preamble, back to back
    for (int n = 0; n < 40; n++) begin
      int length;
      length = (n == 0) ? 64 : (n == 1) ? 2000 : (n % 3 == 0) ? 64 : $urandom_range(64, 1600);
      frame = make_frame(length);
      expect_frame(frame);
      count_good(frame);
      send(frame, -1, (n == 5) ? 3 : 7);
    end
    check_delivered("good frames");
    check_counters("good frames");

    // errored frames: bad FCS, runts, giant against a 2,000-byte frame, RX_ER
    send(make_frame(300, 0));
    send(make_frame(64, 0));
    model[2] += 2;
    send(make_frame(63));
    send(make_frame(20));
    model[3] += 2;
    send(make_frame(2001));
    model[4] += 1;
    frame = make_frame(2000);
    send_expect(frame);
    count_good(frame);
    send(make_frame(500), 100);
    send(make_frame(80), 0);
    model[6] += 2;
    frame = make_frame(64);
    send_expect(frame);
    count_good(frame);
    check_delivered("errored frames");
    check_counters("errored frames");

    // receive FIFO full: 3 x 188 words do not fit in 512
    ready_mode = 2;
    for (int n = 0; n < 3; n++) begin
      frame = make_frame(1500);
      if (n < 2) begin
        expect_frame(frame);
        count_good(frame);
      end else begin
        model[5]++;
      end
      send(frame);
    end
    #3us;
    ready_mode = 1;
    #5us;
    check_delivered("FIFO full");
    check_counters("FIFO full");
    ready_mode = 0;

    // tap disabled, then core not ready
    tap_enable = 1'b0;
    #1us;
    send(make_frame(100));
    model[5]++;
    tap_enable = 1'b1;
    core_ready = 1'b0;
    #1us;
    send(make_frame(100));
    model[5]++;
    core_ready = 1'b1;
    #1us;
    frame = make_frame(100);
    send_expect(frame);
    count_good(frame);
    check_delivered("tap disabled");
    check_counters("tap disabled");

    // in-band link down and up
    status_nibble = 4'h0;
    #2us;
    check(link_up == 1'b0, "in-band link down not seen");
    model[9]++;
    status_nibble = 4'hD;
    #2us;
    check(link_up == 1'b1, "in-band link up again not seen");
    check_counters("link down");

    // clock stops mid-frame with frames waiting in the FIFO, and comes back
    ready_mode = 2;
    for (int n = 0; n < 2; n++) begin
      frame = make_frame(400);
      expect_frame(frame, 1);
      count_good(frame);
      send(frame);
    end
    frame = make_frame(1500);
    fork
      send(frame);
    join_none
    #3us;
    clock_running = 0;
    #5us;
    check(clock_present == 1'b0, "clock loss not seen");
    model[7]++;
    model[8]++;
    // the reader holds the first words of the first frame, so only the second is discarded
    model[10]++;
    ready_mode = 0;
    symbols.delete();
    #10us;
    clock_running = 1;
    returned = $realtime;
    // frames sent before the tap reopens are dropped without a count
    fork
      begin
        while (!clock_present) begin
          send(make_frame(200));
        end
      end
    join
    reopened = $realtime;
    check(reopened - returned < 1ms, $sformatf("tap reopened %0t after the clock returned",
                                               reopened - returned));
    check(reopened - returned > 99us, "tap reopened before 100 us of clean clock");
    // the first frame after the release is received
    for (int n = 0; n < 5; n++) begin
      frame = make_frame($urandom_range(64, 1000));
      expect_frame(frame);
      count_good(frame);
      send(frame);
    end
    check_delivered("clock loss");
    check_counters("clock loss");

    // rx_clk reset in mid-frame
    frame = make_frame(1200);
    fork
      send(frame);
    join_none
    #4us;
    rx_rst = 1'b1;
    #200;
    rx_rst = 1'b0;
    wait (symbols.size() == 0);
    model[8]++;
    for (int n = 0; n < 3; n++) begin
      frame = make_frame(300);
      send_expect(frame);
      count_good(frame);
    end
    check_delivered("rx_clk reset");
    check_counters("rx_clk reset");

    // rx_clk reset from 0 to 88 ns after the last byte of a good frame: each frame is
    // counted once, in RX_FRAMES, RX_FIFO_DROPS or RX_CUT_FRAMES, by where the reset fell
    begin
      longint at_start [16];
      longint counted_once;
      at_start = counter;
      for (int n = 0; n < 12; n++) begin
        frame = make_frame(100);
        expect_frame(frame, 1);
        send(frame, -1, 7, 0);
        #(8.0 * n);
        rx_rst = 1'b1;
        #100;
        rx_rst = 1'b0;
        #2us;
      end
      #5us;
      counted_once = (counter[0] - at_start[0]) + (counter[5] - at_start[5]) + (counter[8] - at_start[8]);
      check(counted_once == 12, $sformatf("reset after the end: %0d counts for 12 frames (%0d kept, %0d dropped, %0d cut)",
                                          counted_once, counter[0] - at_start[0], counter[5] - at_start[5],
                                          counter[8] - at_start[8]));
      check(counter[1] - at_start[1] == 100 * (counter[0] - at_start[0]), "reset after the end: RX_BYTES");
      $display("reset after the end: %0d kept, %0d of them discarded, %0d dropped, %0d cut",
               counter[0] - at_start[0], counter[10] - at_start[10], counter[5] - at_start[5],
               counter[8] - at_start[8]);
      foreach (model[i]) if (i != 7 && i != 9) model[i] = counter[i];
    end
    check_delivered("reset after the end");
    check_counters("reset after the end");

    // core reset in mid-traffic, with a frame right after it
    fork
      begin
        for (int n = 0; n < 12; n++) send_expect(make_frame(700), 1);
      end
      begin
        #10us;
        core_rst = 1'b1;
        core_ready = 1'b0;
        #300;
        core_rst = 1'b0;
        #1us;
        core_ready = 1'b1;
      end
    join
    // counts after the reset depend on where it fell, so they are taken as the new base
    #5us;
    foreach (model[i]) model[i] = counter[i];
    received_base = frames_received - int'(counter[0] - counter[10]);
    expected.delete();
    optional.delete();
    frame = make_frame(900);
    send_expect(frame);
    count_good(frame);
    check_delivered("core reset");
    check_counters("core reset");

    // core reset with the next tick_us strobe at each phase after the release, the strobe
    // running through the reset or restarted after it
    foreach (tick_phases[p]) begin
      for (int restart = 0; restart < 2; restart++) begin
        string label;
        if (restart) label = $sformatf("strobe %0d cycles after a core reset, restarted",
                                       tick_phases[p]);
        else label = $sformatf("strobe %0d cycles after a core reset, running through it",
                               tick_phases[p]);
        if (!restart) begin
          do begin
            @(posedge core_clk);
            #1;
          end while (tick_count != (tick_count_for(tick_phases[p]) + 70) % 90);
        end else begin
          @(posedge core_clk);
          #1;
        end
        core_rst = 1'b1;
        core_ready = 1'b0;
        tick_hold = restart;
        repeat (20) @(posedge core_clk);
        #1;
        if (restart) begin
          tick_count = tick_count_for(tick_phases[p]);
          tick_us = tick_phases[p] == 1;
          tick_hold = 0;
        end
        check(tick_count == tick_count_for(tick_phases[p]) && tick_us == (tick_phases[p] == 1),
              $sformatf("%s: tick count %0d at the release, %0d wanted", label, tick_count,
                        tick_count_for(tick_phases[p])));
        core_rst = 1'b0;
        received_base = frames_received;
        foreach (model[i]) model[i] = 0;
        expected.delete();
        optional.delete();
        present_fell = 0;
        watch_present = 1;
        repeat (200) @(posedge core_clk);
        #1;
        core_ready = 1'b1;
        frame = make_frame($urandom_range(64, 400));
        send_expect(frame);
        count_good(frame);
        #3us;
        watch_present = 0;
        check(!present_fell, $sformatf("%s: clock_present fell", label));
        check(expected.size() == 0, $sformatf("%s: frame after core_ready not received", label));
        expected.delete();
        optional.delete();
        for (int i = 0; i < 11; i++)
          check(counter[i] == model[i], $sformatf("%s: %s is %0d, expected %0d", label,
                                                  names[i], counter[i], model[i]));
      end
    end

    $display("received %0d frames, %0d optional frames missing", frames_received, optional_missing);
    $display("tap: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tap test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("tap: %0d passed, %0d failed (time-out)", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
