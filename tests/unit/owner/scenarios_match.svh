// Match and timer scenarios: timeouts at their limits, picks among many hits, IPv6 keys.

  // PICKS AND CLOSES SEEN
  string pick_log = "";
  int    close_now [64];
  int    jobs_amid_commits = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.match.k_state == 3'd1 && dut.match.any_hit)
        pick_log = {pick_log, $sformatf(" %0d", dut.match.pick)};
      if (dut.match.j2_done && dut.match.j_valid) begin
        close_now[dut.match.job_index] = int'(dut.match.now);
        if (dut.match.fifo_filled || dut.match.k_state != 3'd0) jobs_amid_commits++;
      end
    end
  end

  // TICK CONTROL
  task automatic pump_ticks(input int n);
    if (n <= 0) return;
    @(negedge clk);
    tick_pulse = 1;
    repeat (n) @(negedge clk);
    tick_pulse = 0;
    wait_cycles(3);
  endtask

  function automatic int age_of(input int ctx);
    return (int'(dut.match.now) - open_time[ctx] + 131072) % 131072;
  endfunction

  task automatic pump_to_age(input int ctx, input int age, input string what);
    pump_ticks(age - age_of(ctx));
    check(age_of(ctx) == age, $sformatf("%s: context %0d aged %0d us, meant %0d", what, ctx, age_of(ctx), age));
  endtask

  // ------------------------------------------------------------------------------------------
  // Hold and reassembly timeouts exact at the boundary
  // ------------------------------------------------------------------------------------------
  // Ticks are given by hand, so a context is left one microsecond short of its timeout for
  // several scan rounds and then given the last one.
  task automatic timer_datagram(input int which);
    set_ipv4(32'h21000000 + which, 32'h21000100, 16'(16'h8000 + which), 8'd17);
  endtask

  task automatic timer_boundary(input bit hold, input int setting, input int which);
    int tag, ctx;
    logic [29:0] fp;
    string what;
    what = $sformatf("%s boundary %0d us", hold ? "hold" : "reassembly", setting);
    mark_counters();
    notices = {};
    grant_enable = 1;
    tick_manual  = 1;
    if (hold) hold_setting = 9'(setting);
    else      reasm_setting = 16'(setting);
    timer_datagram(which); fp = current_fp();
    if (hold) begin set_route(1, 2, 0); set_piece(4, 16, 1); end
    else      begin set_route(1, 2, 1); set_piece(0, 16, 1); end
    send(tag);
    wait_idle();
    ctx = int'(dut.match.c_ctx);

    pump_to_age(ctx, setting - 1, what);
    wait_cycles(200);
    expect_count(hold ? 3 : 12, 0, {what, ": open one microsecond short"});
    pump_to_age(ctx, setting, what);
    wait_cycles(200);
    expect_count(hold ? 3 : 12, 1, {what, ": closed at the timeout"});
    if (hold) begin
      expect_freed(tag, what);
    end else begin
      void'(notices.pop_front());
      expect_notice(0, 1, 2, fp, {what, ": close notice"});
    end
    drain();
    forget_releases();
  endtask

  // With a tick every cycle a context ages 64 us between two scan reads, so its first due
  // read often falls past the next power of two, where only the bits above the setting's
  // width tell that it is due.
  task automatic timer_fast(input bit hold, input int setting);
    int tag [8];
    int ctx [8];
    int age;
    string what;
    what = $sformatf("%s at %0d us, a tick every cycle", hold ? "hold" : "reassembly", setting);
    mark_counters();
    grant_enable = 1;
    tick_manual  = 1;
    if (hold) hold_setting = 9'(setting);
    else      reasm_setting = 16'(setting);
    foreach (close_now[c]) close_now[c] = -1;
    @(negedge clk);
    tick_pulse = 1;
    for (int d = 0; d < 8; d++) begin
      timer_datagram(16 + d);
      if (hold) begin set_route(d % 4, 0, 0); set_piece(4, 16, 1); end
      else      begin set_route(d % 4, 0, 1); set_piece(0, 16, 1); end
      send(tag[d], 3 * d);
      wait_idle();
      ctx[d] = int'(dut.match.c_ctx);
    end
    wait_cycles(setting + 200);
    @(negedge clk);
    tick_pulse = 0;
    expect_count(hold ? 3 : 12, 8, {what, ": every context closed"});
    for (int d = 0; d < 8; d++) begin
      age = (close_now[ctx[d]] - open_time[ctx[d]] + 131072) % 131072;
      check(close_now[ctx[d]] >= 0 && age >= setting && age <= setting + 80,
            $sformatf("%s: context %0d closed at %0d us", what, ctx[d], age));
    end
    notices = {};
    drain();
    forget_releases();
  endtask

  task automatic scenario_timer_limits();
    int hold_values [6] = '{1, 2, 255, 256, 500, 511};
    int reasm_values [5] = '{1, 2, 1000, 32768, 65535};
    for (int i = 0; i < 6; i++) begin
      timer_boundary(1, hold_values[i], i);
      settle_timers();
    end
    for (int i = 0; i < 5; i++) begin
      timer_boundary(0, reasm_values[i], 6 + i);
      settle_timers();
    end
    timer_fast(1, 500);
    settle_timers();
    timer_fast(1, 511);
    settle_timers();
    timer_fast(0, 65535);
    settle_timers();
  endtask

  task automatic settle_timers();
    tick_manual   = 0;
    tick_pulse    = 0;
    hold_setting  = 9'(HOLD);
    reasm_setting = 16'(REASM);
    settle("timer limits");
  endtask

  // ------------------------------------------------------------------------------------------
  // Expiries and closes due while fragments of other datagrams commit
  // ------------------------------------------------------------------------------------------
  task automatic busy_datagram(input int which);
    set_ipv4(32'h22000000 + which, 32'h22000100, 16'(16'h9000 + which), 8'd17);
  endtask

  task automatic scenario_expiry_between_commits();
    int held [6];
    int held_next [6];
    int first [6];
    int again;
    int stream_first [2];
    int stream [40];
    int rel_tap  [6] = '{0, 1, 2, 3, 0, 1};
    int rel_tool [6] = '{1, 2, 3, 0, 2, 3};
    logic [29:0] fp [6];
    string want [$];
    string seen [$];
    string want_text, seen_text;
    int jobs_before;

    mark_counters();
    notices = {};
    grant_enable  = 1;
    tick_manual   = 1;
    hold_setting  = 9'd20;
    reasm_setting = 16'd20;
    jobs_before   = jobs_amid_commits;

    // six holding contexts of two frames each, one frame of 1,200 bytes
    for (int d = 0; d < 6; d++) begin
      busy_datagram(d);
      set_route(d % 4, d % 4, 0); set_piece(3, d == 0 ? 1200 : 16, 1); send(held[d]);
      set_route((d + 1) % 4, 0, 0); set_piece(200, 16, 1); send(held_next[d]);
    end
    // six released contexts, one with a repeated first fragment from another tap
    for (int d = 0; d < 6; d++) begin
      busy_datagram(6 + d); fp[d] = current_fp();
      set_route(rel_tap[d], rel_tool[d], 1); set_piece(0, 16, 1); send(first[d]);
    end
    busy_datagram(8); set_route(3, 3, 1); set_piece(0, 16, 1); send(again);
    wait_idle();
    pump_ticks(10);

    // two younger datagrams whose fragments stream while the others come due
    busy_datagram(12); set_route(2, 0, 1); set_piece(0, 16, 1); send(stream_first[0]);
    busy_datagram(13); set_route(3, 1, 1); set_piece(0, 16, 1); send(stream_first[1]);
    wait_idle();
    pump_ticks(9);
    fork
      begin
        back_to_back = 1;
        for (int i = 0; i < 40; i++) begin
          busy_datagram(12 + i % 2); set_route(2 + i % 2, i % 2, 1); set_piece(2 + i / 2, 8, 1);
          send(stream[i]);
        end
        stop_input();
        back_to_back = 0;
      end
      begin
        wait_cycles(60);
        pump_ticks(1);
      end
    join
    wait_idle();
    wait_cycles(300);
    drain();
    $display("expiry between commits: %0d closes while fragments waited or were matched",
             jobs_amid_commits - jobs_before);

    expect_count(3, 6, "expiry between commits: hold expiries");
    expect_count(4, 12, "expiry between commits: held fragments freed");
    expect_count(12, 6, "expiry between commits: reassembly closes");
    for (int d = 0; d < 6; d++) begin
      expect_freed(held[d], "expiry between commits");
      expect_freed(held_next[d], "expiry between commits");
    end

    // close notices in any order, with the taps, tool and fingerprint of their datagram
    for (int d = 0; d < 6; d++) begin
      want.push_back($sformatf("%0d/%0d/%h", rel_tap[d], rel_tool[d], fp[d]));
      if (d == 2) want.push_back($sformatf("3/%0d/%h", rel_tool[d], fp[d]));
    end
    foreach (notices[i])
      if (!notices[i][40]) seen.push_back($sformatf("%0d/%0d/%h", notices[i][33:32], notices[i][31:30],
                                                    notices[i][29:0]));
    want.sort();
    seen.sort();
    want_text = ""; seen_text = "";
    foreach (want[i]) want_text = {want_text, " ", want[i]};
    foreach (seen[i]) seen_text = {seen_text, " ", seen[i]};
    check(seen_text == want_text, $sformatf("expiry between commits: close notices [%s ] expected [%s ]",
                                            seen_text, want_text));
    notices = {};

    for (int s = 0; s < 2; s++) begin
      expect_frame(stream_first[s], 1);
      for (int i = s; i < 40; i += 2) expect_frame(stream[i], 1);
      expect_list(5 * s + 2 + s, $sformatf("expiry between commits: stream %0d in order", s));
    end
    forget_releases();
    expect_credits_back("expiry between commits");
    tick_manual   = 0;
    hold_setting  = 9'(HOLD);
    reasm_setting = 16'(REASM);
  endtask

  // ------------------------------------------------------------------------------------------
  // Pick order with every context open and many fingerprint hits
  // ------------------------------------------------------------------------------------------
  // Context i is opened by datagram i. Groups of contexts share a fingerprint, and a later
  // fragment of one member must be checked against the lower members first, lowest first.
  function automatic int pick_group(input int i);
    case (i)
      0, 50:          return 1;    // rows 0 and 3
      47, 62:         return 2;    // lowest hit at bit 47
      48, 51, 63:     return 3;    // row 3 only, lowest at bit 48
      15, 16, 31, 32: return 4;    // row edges
      33, 34, 35:     return 5;    // neighbours in one row
      default:        return 100 + i;
    endcase
  endfunction

  task automatic context_pick_datagram(input int i);
    set_ipv4(32'h23000000 + i, 32'h23000100, 16'(16'ha000 + i), 8'd17);
    f_fp_forced = 1;
    f_fp = 30'(32'h01230000 + pick_group(i));
  endtask

  task automatic scenario_context_pick_order();
    int first [64];
    int later [9];
    int targets [9] = '{50, 62, 47, 63, 48, 32, 0, 34, 35};
    string want;
    mark_counters();
    notices = {};
    grant_enable = 1;
    for (int i = 0; i < 64; i++) begin
      context_pick_datagram(i); set_route(i % 4, (i / 4) % 4, 0); set_piece(0, 16, 1); send(first[i]);
    end
    wait_idle();
    for (int k = 0; k < 9; k++) begin
      int t = targets[k];
      want = "";
      for (int i = 0; i <= t; i++) if (pick_group(i) == pick_group(t)) want = {want, $sformatf(" %0d", i)};
      pick_log = "";
      context_pick_datagram(t); set_route(t % 4, (t / 4) % 4, 0); set_piece(2, 16, 0); send(later[k]);
      wait_idle();
      check(pick_log == want, $sformatf("pick order: fragment of context %0d checked [%s ] expected [%s ]", t,
                                        pick_log, want));
    end
    drain();
    expect_count(1, 64, "pick order: no context opened by a later fragment");
    expect_count(5, 0, "pick order: no reclaim");
    for (int tool = 0; tool < 4; tool++) begin
      for (int i = 0; i < 64; i++) if ((i / 4) % 4 == tool) expect_frame(first[i]);
      for (int k = 0; k < 9; k++) if ((targets[k] / 4) % 4 == tool) expect_frame(later[k]);
      expect_list(5 * tool + 4, "pick order: later fragments behind their first fragments");
    end
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // IPv6 keys behind 0 to 2 VLAN tags and Fragment headers from 40 to 504 bytes in
  // ------------------------------------------------------------------------------------------
  // Three keys differ only in the Identification or the Next Header, all on one fingerprint.
  // The fragments of a datagram come with other tag counts and extension headers than its
  // first fragment, so each must find its key at other positions.
  task automatic v6_datagram(input int variant, input int group, input int vlans, input int ext);
    set_ipv6(V6_A ^ 128'(group), V6_B, variant == 1 ? 32'h00770001 : 32'h00770000,
             variant == 2 ? 8'd6 : 8'd17);
    f_vlans = vlans;
    f_ext = ext;
    f_fp_forced = 1;
    f_fp = 30'h0007e600;
  endtask

  task automatic scenario_ipv6_positions();
    int first [9];
    int later [9];
    int probe [9];
    int exts [3] = '{0, 1, 58};
    mark_counters();
    notices = {};
    grant_enable = 0;
    for (int d = 0; d < 9; d++) begin
      v6_datagram(d % 3, d / 3, d % 3, exts[d / 3]);
      set_route(d / 4, d % 4, 1); set_piece(0, 16, 1); send(first[d]);
    end
    wait_idle();
    expect_count(1, 9, "ipv6 positions: one context per key");
    for (int d = 0; d < 9; d++) begin
      // payload 12: the end is rounded up to unit 4, so the datagram is complete
      v6_datagram(d % 3, d / 3, (d + 1 + d / 3) % 3, exts[(d / 3 + 1) % 3]);
      set_route(d / 4, d % 4, 1); set_piece(2, 12, 0); send(later[d]);
    end
    for (int d = 0; d < 9; d++) begin
      v6_datagram(d % 3, d / 3, (d + 2) % 3, exts[(d / 3 + 2) % 3]);
      set_route(d / 4, d % 4, 1); set_piece(3, 8, 1); send(probe[d]);
    end
    drain();
    expect_count(1, 9, "ipv6 positions: later fragments opened no context");
    expect_count(8, 9, "ipv6 positions: probes inside the rounded end are duplicates");
    for (int d = 0; d < 9; d++) begin
      expect_frame(first[d], 1); expect_frame(later[d], 1); expect_frame(probe[d], 1, 0, 1);
      expect_list(5 * (d % 4) + d / 4, $sformatf("ipv6 positions: datagram %0d", d));
    end
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  task automatic run_match_scenarios();
    scenario_timer_limits();
    scenario_expiry_between_commits();
    settle("expiry between commits");
    scenario_context_pick_order();
    settle("pick order");
    scenario_ipv6_positions();
    settle("ipv6 positions");
  endtask
