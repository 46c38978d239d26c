// Directed scenarios of the owner unit testbench, included into tb_owner.

  localparam logic [127:0] V6_A = 128'h20010db8_00000000_00000000_0000000a;
  localparam logic [127:0] V6_B = 128'h20010db8_00000000_00000000_0000000b;

  // CONTEXT CLEAN-UP BETWEEN SCENARIOS
  task automatic settle(input string what);
    drain();
    wait_us(REASM + 20);
    drain();
    all_lists_empty(what);
    check_identity(what);
    check(dut.lists.free_open == '0 && (dut.lists.blocked & dut.lists.head_valid) == '0,
          $sformatf("%s: free frames waiting for contexts %h, lists blocked %h", what,
                    dut.lists.free_open, dut.lists.blocked & dut.lists.head_valid));
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // First fragment last: held fragments and the first one leave as one group
  // ------------------------------------------------------------------------------------------
  task automatic scenario_first_last();
    int ta, tb, tc;
    logic [29:0] fp;
    mark_counters();
    grant_enable = 1;
    set_ipv4(32'h0a000001, 32'h0a000002, 16'h1001, 8'd17);
    fp = current_fp();
    set_route(0, 1, 0); set_piece(3, 24, 1); send(tb);
    set_route(0, 1, 0); set_piece(6, 20, 0); send(tc);
    wait_cycles(200);
    check(ol_head_valid == '0 && released_total == 0, "first last: nothing released while holding");
    expect_count(1, 1, "first last: one context opened for two fragments");
    grant_enable = 0;
    set_route(0, 1, 1); f_hash = 32'habcd0001; set_piece(0, 24, 1); send(ta);
    drain();
    expect_frame(tb); expect_frame(tc); expect_frame(ta, 1);
    expect_list(5, "first last");
    expect_count(0, 3, "first last: fragments in");
    expect_count(2, 1, "first last: first fragments");
    expect_count(11, 3, "first last: released");
    expect_count(7, 0, "first last: overlaps");
    expect_count(8, 0, "first last: duplicates");
    expect_notice(1, 0, 1, fp, "first last: open notice");
    expect_no_notice("first last");
    for (int s = 0; s < 4; s++) begin
      check(credit_cells[s] == expect_cells[s] && credit_ctx[s] == expect_ctx[s],
            $sformatf("first last: credits of source %0d (cells %0d/%0d, contexts %0d/%0d)", s,
                      credit_cells[s], expect_cells[s], credit_ctx[s], expect_ctx[s]));
    end
    // closes at the reassembly timeout, complete
    mark_counters();
    wait_us(REASM + 20);
    expect_count(12, 1, "first last: reassembly close");
    expect_notice(0, 0, 1, fp, "first last: close notice");
  endtask

  // ------------------------------------------------------------------------------------------
  // IPv6 behind a VLAN tag and an extension header: covered, uncovered, mark, late fragments
  // ------------------------------------------------------------------------------------------
  task automatic scenario_later_fragments();
    int t1, t2, t3, t4, t5, t6, t7, t8, t9;
    logic [29:0] fp;
    mark_counters();
    grant_enable = 0;
    set_ipv6(V6_A, V6_B, 32'h00012345, 8'd17);
    f_vlans = 1; f_ext = 1;
    fp = current_fp();
    set_route(2, 3, 1); f_hash = 32'h5eed0002; set_piece(0, 48, 1); send(t1);
    set_route(2, 3, 1); set_piece(6, 48, 1); send(t2);
    set_route(0, 0, 0); set_piece(12, 48, 1); send(t3);
    set_route(1, 0, 1); set_piece(18, 48, 1); send(t4);
    drain();
    expect_frame(t1, 1); expect_frame(t2); expect_frame(t3); expect_frame(t4, 1);
    expect_list(17, "later: groups of the first and of a covered fragment");
    expect_mark();
    expect_list(1, "later: placeholder with another tool answered by a mark");
    set_route(3, 0, 0); set_piece(24, 48, 1); send(t5);
    drain();
    expect_frame(t5);
    expect_list(19, "later: uncovered after the group was granted goes to the free list");
    set_route(2, 3, 1); set_piece(30, 10, 0); send(t6);
    drain();
    expect_frame(t6, 1);
    expect_list(17, "later: last fragment covered");
    set_route(2, 3, 0); set_piece(6, 48, 1); send(t7);
    drain();
    set_route(2, 3, 0); set_piece(30, 40, 1); send(t8);
    drain();
    // a duplicate that starts exactly where the merged interval starts
    set_route(2, 3, 0); set_piece(0, 48, 1); send(t9);
    drain();
    expect_frame(t7, 0, 0, 1); expect_frame(t8, 0, 1, 0); expect_frame(t9, 0, 0, 1);
    expect_list(19, "later: duplicate and overlap after completion");
    expect_count(0, 9, "later: fragments in");
    expect_count(1, 1, "later: contexts opened");
    expect_count(11, 9, "later: released");
    expect_count(8, 2, "later: duplicates");
    expect_count(7, 1, "later: overlaps");
    expect_count(10, 3, "later: late fragments");
    expect_notice(1, 2, 3, fp, "later: open notice");
    expect_notice(1, 2, 3, fp, "later: open notice of the duplicate first fragment");
    expect_no_notice("later");
  endtask

  // ------------------------------------------------------------------------------------------
  // Six datagrams with one fingerprint and different keys
  // ------------------------------------------------------------------------------------------
  task automatic collision_datagram(input int which);
    case (which)
      0: begin set_ipv4(32'hc0a80001, 32'hc0a80002, 16'h2000, 8'd6); f_vlans = 2; end
      1: begin set_ipv4(32'hc0a80001, 32'hc0a80002, 16'h2001, 8'd6); f_vlans = 2; end
      2: begin set_ipv6(V6_A, V6_B, 32'h00030000, 8'd17); f_ext = 2; f_vlans = 2; end
      3: begin set_ipv6(V6_A, V6_B, 32'h00030001, 8'd17); f_ext = 2; f_vlans = 2; end
      4: begin set_ipv6(V6_A ^ {8'h80, 120'd0}, V6_B, 32'h00030000, 8'd17); f_ext = 2; f_vlans = 2; end
      default: begin set_ipv6(V6_A, V6_B, 32'h00030000, 8'd6); f_ext = 2; f_vlans = 2; end
    endcase
    f_fp_forced = 1;
    f_fp = 30'h0abcdef;
  endtask

  task automatic scenario_collision();
    int first_tag [6];
    int later_tag [6];
    int tool [6];
    int tap  [6];
    tool = '{0, 2, 1, 3, 0, 2};
    tap  = '{1, 1, 1, 1, 2, 2};
    mark_counters();
    grant_enable = 0;
    for (int d = 0; d < 6; d++) begin
      collision_datagram(d);
      set_route(tap[d], tool[d], 1); f_hash = 32'h0c0110de + d; set_piece(0, 16, 1);
      send(first_tag[d]);
    end
    for (int d = 5; d >= 0; d--) begin
      collision_datagram(d);
      set_route(3, 0, 0); set_piece(2, 16, 1);
      send(later_tag[d]);
    end
    drain();
    for (int d = 0; d < 6; d++) begin
      expect_frame(first_tag[d]); expect_frame(later_tag[d], 1);
      expect_list(5 * tool[d] + tap[d], $sformatf("collision: datagram %0d", d));
    end
    expect_count(1, 6, "collision: contexts opened");
    expect_count(2, 6, "collision: first fragments");
    for (int d = 0; d < 6; d++) expect_notice(1, tap[d], tool[d], 30'h0abcdef, "collision: open");
    expect_no_notice("collision");
  endtask

  // ------------------------------------------------------------------------------------------
  // Repeated first fragments from other taps: every tap with an open notice gets a close one
  // ------------------------------------------------------------------------------------------
  task automatic scenario_repeated_first();
    int tag;
    int taps [5];
    logic [29:0] fp;
    taps = '{0, 2, 3, 0, 2};
    mark_counters();
    grant_enable = 1;
    set_ipv4(32'h12000001, 32'h12000002, 16'h9999, 8'd17);
    fp = current_fp();
    for (int i = 0; i < 5; i++) begin
      set_route(taps[i], 1, 1); set_piece(0, 16, 1); send(tag);
      drain();
    end
    for (int i = 0; i < 5; i++) expect_notice(1, taps[i], 1, fp, "repeated first: open notice with its own tap");
    expect_no_notice("repeated first: opened");
    mark_counters();
    wait_us(REASM + 20);
    expect_count(12, 1, "repeated first: reassembly close");
    expect_notice(0, 0, 1, fp, "repeated first: close notice to the first tap");
    expect_notice(0, 2, 1, fp, "repeated first: close notice to the second tap");
    expect_notice(0, 3, 1, fp, "repeated first: close notice to the third tap");
    expect_no_notice("repeated first: one close notice per tap");
    forget_releases();
  endtask

  // ------------------------------------------------------------------------------------------
  // Colliding fingerprints back to back: the descriptor queue must hold what the credits allow
  // ------------------------------------------------------------------------------------------
  task automatic burst_datagram(input int which);
    set_ipv6(V6_B, V6_A, 32'h000b0000 + which, 8'd17);
    f_fp_forced = 1;
    f_fp = 30'h1357bdf;
  endtask

  // Eight datagrams share one fingerprint, and sixty later fragments of the eighth (fifteen
  // from each source) arrive back to back, followed by a first fragment on the reserve. That
  // is every fragment the context credits let wait at once, and each takes eight key checks.
  task automatic scenario_collision_burst();
    int first_tag [9];
    int later_tag [60];
    mark_counters();
    grant_enable = 0;
    for (int d = 0; d < 8; d++) begin
      burst_datagram(d); set_route(d / 4, d % 4, 1); set_piece(0, 16, 1); send(first_tag[d]);
    end
    wait_idle();
    request_reserve(4'b0100);
    expect_answer(2, 1, "burst: reserve");
    cover_queue_peak = 0;
    back_to_back = 1;
    for (int i = 0; i < 60; i++) begin
      burst_datagram(7); set_route(i % 4, 0, 0); set_piece(2 + i, 8, 1); send(later_tag[i]);
    end
    burst_datagram(8); set_route(2, 1, 1); f_rsv = 1; set_piece(0, 16, 1); send(first_tag[8]);
    stop_input();
    back_to_back = 0;
    wait_idle();
    $display("burst: descriptor queue peak %0d", cover_queue_peak);
    check(cover_queue_peak > 16 && cover_queue_peak <= 61,
          $sformatf("burst: descriptor queue peak %0d, above the old 16 entries", cover_queue_peak));
    drain();
    for (int d = 0; d < 7; d++) begin
      expect_frame(first_tag[d], 1);
      expect_list(5 * (d % 4) + d / 4, $sformatf("burst: datagram %0d", d));
    end
    expect_frame(first_tag[7]);
    for (int i = 0; i < 60; i++) expect_frame(later_tag[i], i == 59);
    expect_list(16, "burst: later fragments appended to their group in arrival order");
    expect_frame(first_tag[8], 1);
    expect_list(7, "burst: first fragment on the reserve behind the burst");
    expect_count(0, 69, "burst: fragments in");
    expect_count(1, 9, "burst: contexts opened");
    expect_count(11, 69, "burst: released");
    expect_count(8, 0, "burst: duplicates");
    expect_count(13, 1, "burst: reserve uses");
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // More than 64 datagrams: lingering first, then the oldest released, never a holding one
  // ------------------------------------------------------------------------------------------
  task automatic reclaim_datagram(input int i);
    set_ipv4(32'h0b000000 + i, 32'h0c000001, 16'(16'h4000 + i), 8'd17);
  endtask

  task automatic scenario_reclaim();
    logic [29:0] fp [70];
    int tag;
    mark_counters();
    grant_enable = 1;
    for (int i = 0; i < 70; i++) begin
      reclaim_datagram(i);
      fp[i] = current_fp();
    end
    for (int i = 0; i < 64; i++) begin
      reclaim_datagram(i);
      set_route(0, i % 4, 1); set_piece(0, 16, 1); send(tag);
    end
    drain();
    expect_count(1, 64, "reclaim: 64 contexts opened");
    reclaim_datagram(5);
    set_route(0, 1, 0); set_piece(2, 16, 0); send(tag);
    drain();
    reclaim_datagram(5);
    set_route(3, 1, 1); set_piece(0, 16, 1); send(tag);
    drain();
    reclaim_datagram(64); set_route(0, 0, 1); set_piece(0, 16, 1); send(tag);
    reclaim_datagram(65); set_route(0, 1, 1); set_piece(0, 16, 1); send(tag);
    drain();
    reclaim_datagram(1);  set_route(1, 0, 0); set_piece(2, 16, 1); send(tag);
    reclaim_datagram(0);  set_route(1, 0, 0); set_piece(2, 16, 1); send(tag);
    reclaim_datagram(66); set_route(0, 2, 1); set_piece(0, 16, 1); send(tag);
    drain();
    expect_count(5, 4, "reclaim: reclaims");
    expect_count(1, 68, "reclaim: contexts opened");
    for (int i = 0; i < 64; i++) expect_notice(1, 0, i % 4, fp[i], "reclaim: open");
    expect_notice(1, 3, 1, fp[5], "reclaim: open notice of a repeated first fragment");
    expect_notice(0, 0, 1, fp[5], "reclaim: lingering datagram goes first");
    expect_notice(0, 3, 1, fp[5], "reclaim: close notice to the repeated first fragment's tap");
    expect_notice(1, 0, 0, fp[64], "reclaim: open");
    expect_notice(0, 0, 0, fp[0], "reclaim: then the oldest released one");
    expect_notice(1, 0, 1, fp[65], "reclaim: open");
    expect_notice(0, 0, 2, fp[2], "reclaim: the touched datagram moved behind");
    expect_notice(0, 0, 3, fp[3], "reclaim: the holding context is skipped");
    expect_notice(1, 0, 2, fp[66], "reclaim: open");
    expect_no_notice("reclaim");
    // the repeated first fragment of tap 3 is not the first tap's, so it is appended
    check(list_count(9) == 3,
          "reclaim: two uncovered fragments and a repeated first fragment in free list 9");
    expect_mark();
    expect_list(8, "reclaim: the repeated first fragment's placeholder answered by a mark");
    forget_releases();
    mark_counters();
    wait_us(HOLD + 20);
    expect_count(3, 1, "reclaim: the reopened datagram expires while holding");
    expect_count(4, 1, "reclaim: its fragment freed");
  endtask

  // ------------------------------------------------------------------------------------------
  // Hold expiry: cells of three taps and a large frame, a mark for a stale placeholder
  // ------------------------------------------------------------------------------------------
  task automatic scenario_hold_expiry();
    int t1, t2, t3;
    int cells_before [4];
    int ctx_before [4];
    mark_counters();
    grant_enable = 1;
    set_ipv4(32'h0d000001, 32'h0d000002, 16'h5555, 8'd17);
    set_route(0, 0, 0); set_piece(3, 1480, 1); send(t1);
    set_route(1, 2, 1); set_piece(200, 24, 1); send(t2);
    set_route(2, 0, 0); set_piece(210, 24, 1); send(t3);
    drain();
    expect_mark();
    expect_list(11, "expiry: mark answers the placeholder of a held fragment");
    for (int s = 0; s < 4; s++) begin
      cells_before[s] = credit_cells[s];
      ctx_before[s] = credit_ctx[s];
    end
    check(credit_ctx[0] == expect_ctx[0] - 1, "expiry: opener's context credit held");
    check(credit_ctx[1] == expect_ctx[1] && credit_ctx[2] == expect_ctx[2],
          "expiry: matching fragments return their context credit at once");
    check(credit_cells[0] == expect_cells[0] - 48, "expiry: cells held until expiry");
    wait_us(HOLD + 20);
    expect_count(3, 1, "expiry: hold expiries");
    expect_count(4, 3, "expiry: fragments freed");
    expect_count(11, 0, "expiry: nothing released");
    for (int s = 0; s < 3; s++) begin
      check(credit_cells[s] == expect_cells[s] && credit_ctx[s] == expect_ctx[s],
            $sformatf("expiry: credits of source %0d back (cells %0d/%0d, contexts %0d/%0d)", s,
                      credit_cells[s], expect_cells[s], credit_ctx[s], expect_ctx[s]));
    end
    expect_no_notice("expiry: a context without a tool sends no close notice");
  endtask

  // ------------------------------------------------------------------------------------------
  // Reserve: one first fragment at a time, its cells never credited to a pool
  // ------------------------------------------------------------------------------------------
  task automatic request_reserve(input logic [3:0] who);
    @(negedge clk);
    rsv_request = who;
    @(negedge clk);
    rsv_request = '0;
    wait_cycles(8);
  endtask

  task automatic expect_answer(input int source, input bit granted, input string what);
    logic [2:0] a;
    if (answers.size() == 0) begin
      check(0, $sformatf("%s: no reserve answer", what));
      return;
    end
    a = answers.pop_front();
    check(a == {granted, 2'(source)}, $sformatf("%s: answer source %0d granted %0d", what, a[1:0], a[2]));
  endtask

  task automatic scenario_reserve();
    int tag;
    int cells_before [4];
    int ctx_before [4];
    mark_counters();
    grant_enable = 1;
    for (int s = 0; s < 4; s++) begin
      cells_before[s] = credit_cells[s];
      ctx_before[s] = credit_ctx[s];
    end
    request_reserve(4'b0100);
    expect_answer(2, 1, "reserve: first request");
    request_reserve(4'b0001);
    expect_answer(0, 0, "reserve: second request while busy");
    set_ipv4(32'h0e000001, 32'h0e000002, 16'h6666, 8'd17);
    set_route(2, 1, 1); f_rsv = 1; f_hash = 32'h12345678; set_piece(0, 1960, 1); send(tag);
    drain();
    expect_frame(tag, 1);
    expect_list(7, "reserve: large first fragment released");
    request_reserve(4'b0001);
    expect_answer(0, 1, "reserve: free again after the release");
    set_ipv4(32'h0e000003, 32'h0e000004, 16'h6667, 8'd17);
    set_route(0, 2, 1); f_rsv = 1; set_piece(0, 16, 1); send(tag);
    drain();
    expect_frame(tag, 1);
    expect_list(10, "reserve: second reserve fragment");
    request_reserve(4'b1010);
    expect_answer(1, 1, "reserve: two requests, lower source first");
    expect_answer(3, 0, "reserve: two requests, the other refused");
    set_ipv4(32'h0e000005, 32'h0e000006, 16'h6668, 8'd17);
    set_route(1, 3, 1); f_rsv = 1; set_piece(0, 16, 1); send(tag);
    drain();
    expect_frame(tag, 1);
    expect_list(16, "reserve: third reserve fragment");
    expect_count(13, 3, "reserve: reserve uses");
    for (int s = 0; s < 4; s++) begin
      check(credit_cells[s] == cells_before[s] && credit_ctx[s] == ctx_before[s],
            $sformatf("reserve: no pool credit for reserve fragments, source %0d", s));
    end
    check(answers.size() == 0, "reserve: no extra answers");
    expect_notice(1, 2, 1, fp_of_reserve(0), "reserve: open");
    notices = {};
  endtask

  function automatic logic [29:0] fp_of_reserve(input int i);
    set_ipv4(32'h0e000001 + 2 * i, 32'h0e000002 + 2 * i, 16'(16'h6666 + i), 8'd17);
    return current_fp();
  endfunction

  // ------------------------------------------------------------------------------------------
  // A ninth disjoint interval: the context keeps releasing and never completes
  // ------------------------------------------------------------------------------------------
  task automatic scenario_untracked();
    int held [9];
    int first_tag;
    int filler [9];
    int extra;
    logic [29:0] fp;
    mark_counters();
    grant_enable = 0;
    set_ipv4(32'h0f000001, 32'h0f000002, 16'h7777, 8'd17);
    fp = current_fp();
    for (int i = 0; i < 9; i++) begin
      set_route(0, 2, 0); set_piece(1 + 2 * i, 8, 1); send(held[i]);
    end
    set_route(0, 2, 1); set_piece(0, 8, 1); send(first_tag);
    drain();
    for (int i = 0; i < 9; i++) expect_frame(held[i]);
    expect_frame(first_tag, 1);
    expect_list(10, "untracked: held fragments and the first one");
    expect_count(6, 1, "untracked: counted once");
    for (int i = 0; i < 9; i++) begin
      set_route(1, 0, 0); set_piece(2 + 2 * i, 8, i != 8); send(filler[i]);
      drain();
    end
    set_route(1, 0, 0); set_piece(0, 8, 1); send(extra);
    drain();
    for (int i = 0; i < 9; i++) expect_frame(filler[i]);
    expect_frame(extra);
    expect_list(14, "untracked: later fragments keep releasing");
    expect_count(10, 0, "untracked: never lingering, so nothing is late");
    expect_count(8, 0, "untracked: no duplicate judged any more");
    expect_notice(1, 0, 2, fp, "untracked: open");
    expect_notice(1, 1, 2, fp, "untracked: a duplicate first fragment is noticed too");
    mark_counters();
    wait_us(REASM + 20);
    expect_count(12, 1, "untracked: closes at the reassembly timeout");
    expect_notice(0, 0, 2, fp, "untracked: close notice");
    expect_notice(0, 1, 2, fp, "untracked: close notice to the tap of the duplicate first fragment");
    expect_no_notice("untracked: closed");
  endtask

  // ------------------------------------------------------------------------------------------
  // Minimum frames back to back: 120 IPv4 and 40 IPv6 datagrams of two fragments each
  // ------------------------------------------------------------------------------------------
  task automatic scenario_rate();
    int tag;
    int later [160];
    int first [160];
    int start_cycle;
    int lists [160];
    mark_counters();
    grant_enable = 1;
    start_cycle = cycle;
    back_to_back = 1;
    for (int d = 0; d < 160; d++) begin
      if (d < 120) set_ipv4(32'h10000000 + d, 32'h20000000, 16'(d), 8'd17);
      else         set_ipv6(V6_A + d, V6_B, 32'(d), 8'd17);
      set_route(d % 4, 0, 0); set_piece(2, d < 120 ? 16 : 8, 0); send(later[d]);
      set_route(d % 4, d / 4 % 4, 1); set_piece(0, 16, 1); send(first[d]);
      lists[d] = 5 * (d / 4 % 4) + d % 4;
    end
    stop_input();
    back_to_back = 0;
    $display("rate: 320 minimum fragments sent back to back in %0d cycles", cycle - start_cycle);
    wait_idle();
    $display("rate: all processed %0d cycles after the first beat", cycle - start_cycle);
    drain();
    check(!dut.match.desc_overflow, "rate: descriptor queue never overflowed");
    expect_count(0, 320, "rate: fragments in");
    expect_count(11, 320, "rate: released");
    expect_count(5, 96, "rate: completed datagrams reclaimed beyond 64 contexts");
    for (int l = 0; l < 20; l++) begin
      for (int d = 0; d < 160; d++) begin
        if (lists[d] == l) begin
          expect_frame(later[d]); expect_frame(first[d], 1);
        end
      end
      if (l % 5 != 4) expect_list(l, "rate: groups in arrival order");
    end
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // Appends at the head, inside and at the tail of a list, with a mark between two groups
  // ------------------------------------------------------------------------------------------
  task automatic position_datagram(input int which);
    set_ipv4(32'h11000000 + which, 32'h11000100, 16'(16'h8000 + which), 8'd17);
  endtask

  task automatic scenario_append_positions();
    int x1, x2, a1, a2, a3, b1, b2, c1, c2;
    mark_counters();
    grant_enable = 0;
    position_datagram(0); set_route(1, 2, 1); set_piece(0, 16, 1); send(x1);
    position_datagram(1); set_route(1, 2, 1); set_piece(0, 16, 1); send(a1);
    position_datagram(3); set_route(0, 3, 1); set_piece(0, 16, 1); send(c1);
    // a placeholder for tool 2 on tap 1 whose datagram went to tool 3: a mark behind a1
    position_datagram(3); set_route(1, 2, 1); set_piece(2, 16, 1); send(c2);
    position_datagram(2); set_route(1, 2, 1); set_piece(0, 16, 1); send(b1);
    position_datagram(1); set_route(3, 0, 0); set_piece(2, 16, 1); send(a2);
    position_datagram(0); set_route(3, 0, 0); set_piece(2, 16, 1); send(x2);
    position_datagram(2); set_route(3, 0, 0); set_piece(2, 16, 1); send(b2);
    position_datagram(1); set_route(2, 0, 0); set_piece(4, 16, 1); send(a3);
    wait_idle();
    check(cover_append_inside >= 2 && cover_append_head >= 1 && cover_append_tail >= 1,
          $sformatf("positions: appends inside %0d, at the head %0d, at the tail %0d",
                    cover_append_inside, cover_append_head, cover_append_tail));
    drain();
    expect_frame(x1); expect_frame(x2, 1);
    expect_frame(a1); expect_frame(a2); expect_frame(a3, 1);
    expect_mark();
    expect_frame(b1); expect_frame(b2, 1);
    expect_list(11, "positions: groups keep their order, appends stay in their group");
    expect_frame(c1); expect_frame(c2, 1);
    expect_list(15, "positions: the disagreeing fragment joins its own datagram");
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // A job closes the context a fragment has matched, the handover follows in the next cycle
  // ------------------------------------------------------------------------------------------
  // Every other context is released, so a C0 that still saw the closed context in use would
  // reclaim one. The later fragment is timed from the scan position and from the latency of
  // a calibration fragment of the same shape, so that its key check ends while the job runs.
  task automatic scenario_job_close_handover();
    int tag;
    int x;
    int start;
    int latency;
    int due_cycle;
    int detect_cycle;
    int send_cycle;
    int seen_before;
    int scan_now;
    logic [29:0] fp_x;
    mark_counters();
    grant_enable = 1;
    reclaim_datagram(400); fp_x = current_fp();
    set_route(1, 2, 1); set_piece(0, 16, 1); send(tag);
    wait_idle();
    x = int'(dut.match.c_ctx);
    wait_us(100);
    for (int i = 0; i < 63; i++) begin
      reclaim_datagram(401 + i); set_route(i % 4, 3, 1); set_piece(0, 16, 1); send(tag);
    end
    drain();
    check(dut.match.open_flags == '1, "handover: every context in use");

    // latency from the send call to the handover of a matching later fragment
    reclaim_datagram(401); set_route(0, 3, 0); set_piece(2, 16, 1);
    @(posedge clk);
    start = cycle;
    send(tag);
    wait_idle();
    latency = last_load_cycle - start;

    // the cycle in which the scan finds X due
    check(int'(dut.match.now) < open_time[x] + REASM - 20, "handover: set up well ahead of X's timeout");
    while (int'(dut.match.now) != open_time[x] + REASM - 5) @(posedge clk);
    due_cycle = cycle + 5 * TICK;
    scan_now  = int'(dut.match.scan_index);
    detect_cycle = cycle + ((x + 1 - scan_now) % 64 + 64) % 64;
    while (detect_cycle < due_cycle) detect_cycle += 64;
    send_cycle = detect_cycle + 3 - latency;
    check(send_cycle > cycle, "handover: the later fragment can be timed");
    while (cycle < send_cycle) @(posedge clk);

    mark_counters();
    notices = {};
    forget_releases();
    seen_before = cover_close_handover;
    reclaim_datagram(400); set_route(0, 0, 0); set_piece(2, 16, 1); send(tag);
    wait_us(5);
    $display("handover: calibrated latency %0d cycles, job found at cycle %0d, fragment sent at %0d",
             latency, detect_cycle, send_cycle);
    check(cover_close_handover == seen_before + 1,
          "handover: the match was handed over in the cycle after its context closed");
    expect_count(12, 1, "handover: X closed by its job");
    expect_count(5, 0, "handover: no reclaim while a context is free");
    expect_count(1, 1, "handover: the later fragment opened a context");
    check(dut.match.open_flags == '1, "handover: the fragment took the free context");
    expect_notice(0, 1, 2, fp_x, "handover: close notice of X");
    expect_no_notice("handover: no other datagram closed");
    wait_us(HOLD + 20);
    expect_count(3, 1, "handover: the new holding context expires");
    forget_releases();
  endtask

  // ------------------------------------------------------------------------------------------
  // Match period with a backlog, against the specification's full-skew budget
  // ------------------------------------------------------------------------------------------
  // Held grants do not back up the descriptor queue, because the lists take every frame. Four
  // fragments that each take eight IPv6 key checks go first instead, and the minimum fragments
  // sent behind them wait in the queue. Each interval between two commits counts only if the
  // later fragment was queued before the earlier one's handover.
  task automatic period_slow_datagram(input int which, input int variant);
    set_ipv6(V6_A ^ 128'(variant), V6_B, 32'h00c00000 + 32'(which), 8'd17);
    f_fp_forced = 1;
    f_fp = 30'h2468ace + 30'(variant);
  endtask

  task automatic period_fast_datagram(input int which, input bit ipv6, input int variant);
    if (ipv6) set_ipv6(V6_B + 128'(which), V6_A ^ 128'(variant << 8), 32'h00d00000 + 32'(which), 8'd17);
    else      set_ipv4(32'h13000000 + which, 32'h14000000 + variant, 16'(16'h3000 + which), 8'd17);
  endtask

  task automatic scenario_match_period(input bit ipv6, input bit opening, input real budget,
                                       input string name);
    int variant;
    int slow_first [8];
    int slow_later [4];
    int fast_first [48];
    int fast_tag   [48];
    int fast_count;
    int run, best_run, best_start, start;
    real period;
    variant = {ipv6, opening};
    fast_count = opening ? 40 : 48;
    mark_counters();
    grant_enable = 0;

    // eight datagrams on one fingerprint, tap 2 and 3 lists
    for (int d = 0; d < 8; d++) begin
      period_slow_datagram(d, variant); set_route(2 + d / 4, d % 4, 1); set_piece(0, 16, 1);
      send(slow_first[d]);
    end
    // eight datagrams that the fast fragments match, tap 0 and 1 lists
    if (!opening) begin
      for (int d = 0; d < 8; d++) begin
        period_fast_datagram(d, ipv6, variant); set_route(d / 4, d % 4, 1); set_piece(0, 16, 1);
        send(fast_first[d]);
      end
    end
    wait_idle();

    commit_cycle = {};
    commit_behind = {};
    commit_log_on = 1;
    back_to_back = 1;
    for (int i = 0; i < 4; i++) begin
      period_slow_datagram(7, variant); set_route(3, 3, 1); set_piece(2 + i, 8, 1); send(slow_later[i]);
    end
    for (int i = 0; i < fast_count; i++) begin
      if (opening) begin
        period_fast_datagram(i, ipv6, variant); set_route(i % 2, i % 4, 1); set_piece(0, 16, 1);
      end else begin
        period_fast_datagram(i % 8, ipv6, variant); set_route(i % 8 / 4, i % 4, 1);
        set_piece(2 + i / 8, ipv6 ? 8 : 16, 1);
        if (!ipv6) f_offset = 2 + 2 * (i / 8);
      end
      send(fast_tag[i]);
    end
    stop_input();
    back_to_back = 0;
    wait_idle();
    commit_log_on = 0;

    // longest run of backlogged intervals among the fast fragments
    check(commit_cycle.size() == 4 + fast_count,
          $sformatf("%s: %0d commits logged, expected %0d", name, commit_cycle.size(), 4 + fast_count));
    best_run = 0; best_start = 4; run = 0; start = 4;
    for (int i = 4; i + 1 < commit_cycle.size(); i++) begin
      if (commit_behind[i] >= 1) begin
        if (run == 0) start = i;
        run++;
        if (run > best_run) begin best_run = run; best_start = start; end
      end else begin
        run = 0;
      end
    end
    period = best_run == 0 ? 1.0e9
           : real'(commit_cycle[best_start + best_run] - commit_cycle[best_start]) / real'(best_run);
    $display("%s: %0d backlogged commits, %.2f cycles per fragment (budget %.1f), queue peak %0d",
             name, best_run, period, budget, commit_behind.max()[0] + 1);
    check(best_run >= fast_count - 8,
          $sformatf("%s: only %0d of %0d commits had a fragment waiting behind them", name, best_run,
                    fast_count - 1));
    check(period <= budget, $sformatf("%s: %.2f cycles per fragment with a backlog, budget %.1f",
                                      name, period, budget));

    drain();
    for (int d = 0; d < 7; d++) begin
      expect_frame(slow_first[d], 1);
      expect_list(5 * (d % 4) + 2 + d / 4, $sformatf("%s: colliding datagram %0d", name, d));
    end
    expect_frame(slow_first[7], 1);
    for (int i = 0; i < 4; i++) expect_frame(slow_later[i], 1);
    expect_list(18, $sformatf("%s: slow fragments, each a covered group", name));
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 2; s++) begin
        int l = 5 * t + s;
        if (opening) begin
          for (int i = 0; i < fast_count; i++) if (5 * (i % 4) + i % 2 == l) expect_frame(fast_tag[i], 1);
        end else begin
          for (int d = 0; d < 8; d++) begin
            if (5 * (d % 4) + d / 4 != l) continue;
            expect_frame(fast_first[d], 1);
            for (int i = d; i < fast_count; i += 8) expect_frame(fast_tag[i], 1);
          end
        end
        expect_list(l, $sformatf("%s: fast fragments in arrival order", name));
      end
    end
    check(!dut.match.desc_overflow, $sformatf("%s: descriptor queue never overflowed", name));
    expect_count(0, (opening ? 8 : 16) + 4 + fast_count, $sformatf("%s: fragments in", name));
    expect_count(5, 0, $sformatf("%s: no reclaim", name));
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // Hazard rule 18: a closing grant meets the last step of an append inside a list
  // ------------------------------------------------------------------------------------------
  // List 11 holds the groups of H, A and B, one frame each. A placeholder of A for another tool
  // is appended behind A's frame, inside the list, and the grant of H's frame, which closes H's
  // group, is aimed at the append's last step. A second placeholder of A must then land behind
  // the first one, which it does only if the group of A was moved by the delayed step.
  task automatic rule18_datagram(input int which);
    set_ipv4(32'h15000000 + which, 32'h15000100, 16'(16'h5000 + which), 8'd17);
  endtask

  task automatic scenario_rule18();
    int h1, a1, b1, a2, a3;
    int seen_before;
    int inside_before;
    mark_counters();
    grant_enable = 0;
    rule18_datagram(0); set_route(1, 2, 1); set_piece(0, 16, 1); send(h1);
    rule18_datagram(1); set_route(1, 2, 1); set_piece(0, 16, 1); send(a1);
    rule18_datagram(2); set_route(1, 2, 1); set_piece(0, 16, 1); send(b1);
    wait_idle();
    wait_cycles(20);
    check(ol_head_valid[11], "rule 18: head of list 11 offered");

    seen_before   = cover_rule18;
    inside_before = cover_append_inside;
    aim_list  = 11;
    aim_armed = 1;
    rule18_datagram(1); set_route(3, 0, 1); set_piece(2, 16, 1); send(a2);
    wait_idle();
    wait_cycles(40);
    check(!aim_armed, "rule 18: aimed grant issued");
    aim_armed = 0;
    check(cover_rule18 == seen_before + 1,
          $sformatf("rule 18: %0d closing grants met the last step of an inside append",
                    cover_rule18 - seen_before));

    rule18_datagram(1); set_route(3, 0, 1); set_piece(4, 16, 1); send(a3);
    wait_idle();
    check(cover_append_inside == inside_before + 2,
          $sformatf("rule 18: %0d appends inside a list, expected 2", cover_append_inside - inside_before));
    drain();
    expect_frame(h1, 1); expect_frame(a1); expect_frame(a2); expect_frame(a3, 1); expect_frame(b1, 1);
    expect_list(11, "rule 18: both placeholders behind A's frame, in arrival order");
    expect_mark(); expect_mark();
    expect_list(3, "rule 18: marks of the two placeholders");
    all_lists_empty("rule 18: nothing in other lists");
    expect_count(1, 3, "rule 18: contexts opened");
    expect_count(11, 5, "rule 18: released");
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // A scan read of a due context meets a write of its state
  // ------------------------------------------------------------------------------------------
  // The scan reads one context a cycle, so the read of context c falls on a known cycle. A
  // fragment is timed from a calibration fragment of the same shape so that its commit writes
  // the state of a context in the cycle the scan reads it, in the first scan round after the
  // context became due.
  task automatic scan_datagram(input int which);
    set_ipv4(32'h16000000 + which, 32'h16000100, 16'(16'h6000 + which), 8'd17);
  endtask

  // first cycle, at or after earliest, in which the scan reads context ctx, with no job between
  function automatic int scan_read_cycle(input int ctx, input int earliest);
    int at;
    at = cycle + ((ctx - int'(dut.match.scan_index)) % 64 + 64) % 64;
    while (at < earliest) at += 64;
    return at;
  endfunction

  // waits until the microsecond count steps to value and returns that cycle
  task automatic wait_us_step(input int value, output int at);
    while (int'(dut.match.now) != value - 1) @(posedge clk);
    while (int'(dut.match.now) != value) @(posedge clk);
    at = cycle;
  endtask

  task automatic scenario_scan_meets_write();
    int tag, start, latency, step_cycle, target, x, y;
    int meets_before, dropped_before;
    int t_x_later, t_x_first, t_c_later, t_c_first;
    int t_y_first, t_d_first, t_d_later, t_y_later, t_z_first;
    int t_z [4];
    logic [29:0] fp_x, fp_c, fp_y, fp_d, fp_z;

    // Part 1: a holding context due for hold expiry is released by its first fragment in the
    // cycle the scan reads it. It must not expire.
    mark_counters();
    grant_enable = 0;
    scan_datagram(0); fp_x = current_fp();
    set_route(0, 1, 0); set_piece(2, 16, 1); send(t_x_later);
    wait_idle();
    x = int'(dut.match.c_ctx);
    scan_datagram(1); fp_c = current_fp();
    set_route(0, 1, 0); set_piece(2, 16, 1); send(t_c_later);
    wait_idle();
    scan_datagram(1); set_route(0, 1, 1); set_piece(0, 16, 1);
    @(posedge clk);
    start = cycle;
    send(t_c_first);
    wait_idle();
    latency = last_commit_cycle - start;

    check(int'(dut.match.now) < open_time[x] + HOLD - 8, "scan part 1: set up ahead of the hold timeout");
    wait_us_step(open_time[x] + HOLD - 4, step_cycle);
    // due from the step four microseconds on, checked two cycles after its read
    target = scan_read_cycle(x, step_cycle + 4 * TICK - 2);
    check(target - latency > cycle, "scan part 1: the first fragment can be timed");
    while (cycle < target - latency) @(posedge clk);
    meets_before   = meet_count;
    dropped_before = jobs_dropped;
    scan_datagram(0); set_route(0, 1, 1); set_piece(0, 16, 1); send(t_x_first);
    wait_idle();
    wait_cycles(100);
    $display("scan part 1: commit latency %0d, read of context %0d aimed at cycle %0d, met at %0d, %0d job dropped",
             latency, x, target, meet_cycle, jobs_dropped - dropped_before);
    check(meet_count == meets_before + 1 && meet_context == x && meet_cycle == target,
          "scan part 1: the first fragment's state write met the scan read of its context");
    wait_us(HOLD + 20);
    expect_count(3, 0, "scan part 1: no hold expiry of the released context");
    expect_count(4, 0, "scan part 1: no fragment freed");
    drain();
    expect_frame(t_c_later); expect_frame(t_c_first, 1);
    expect_frame(t_x_later); expect_frame(t_x_first, 1);
    expect_list(5, "scan part 1: both held fragments released with their first fragments");
    expect_notice(1, 0, 1, fp_c, "scan part 1: open notice of the calibration datagram");
    expect_notice(1, 0, 1, fp_x, "scan part 1: open notice");
    expect_no_notice("scan part 1");
    settle("scan part 1");

    // Part 2: a released context due for its reassembly close takes its last fragment in the
    // cycle the scan reads it, with more fragments waiting behind. It must close, and no later
    // than the next scan round.
    mark_counters();
    grant_enable = 0;
    scan_datagram(2); fp_y = current_fp();
    set_route(0, 2, 1); set_piece(0, 16, 1); send(t_y_first);
    wait_idle();
    y = int'(dut.match.c_ctx);
    wait_us(20);
    scan_datagram(3); fp_d = current_fp();
    set_route(0, 2, 1); set_piece(0, 16, 1); send(t_d_first);
    set_ipv6(V6_B, V6_A, 32'h00e00000, 8'd17); fp_z = current_fp();
    set_route(1, 3, 1); set_piece(0, 16, 1); send(t_z_first);
    wait_idle();
    scan_datagram(3); set_route(0, 2, 1); set_piece(2, 16, 0);
    @(posedge clk);
    start = cycle;
    send(t_d_later);
    wait_idle();
    latency = last_commit_cycle - start;

    check(int'(dut.match.now) < open_time[y] + REASM - 8, "scan part 2: set up ahead of the reassembly timeout");
    wait_us_step(open_time[y] + REASM - 4, step_cycle);
    target = scan_read_cycle(y, step_cycle + 4 * TICK - 2);
    check(target - latency > cycle, "scan part 2: the last fragment can be timed");
    while (cycle < target - latency) @(posedge clk);
    meets_before = meet_count;
    notices = {};
    mark_counters();
    back_to_back = 1;
    scan_datagram(2); set_route(0, 2, 1); set_piece(2, 16, 0); send(t_y_later);
    for (int i = 0; i < 4; i++) begin
      set_ipv6(V6_B, V6_A, 32'h00e00000, 8'd17); set_route(1, 3, 1); set_piece(2 + i, 8, 1); send(t_z[i]);
    end
    stop_input();
    back_to_back = 0;
    wait_idle();
    wait_cycles(100);
    $display("scan part 2: commit latency %0d, read of context %0d aimed at cycle %0d, met at %0d, job found %0d and closed %0d cycles after",
             latency, y, target, meet_cycle, job_found_cycle[y] - meet_cycle, job_close_cycle[y] - meet_cycle);
    check(meet_count == meets_before + 1 && meet_context == y && meet_cycle == target,
          "scan part 2: the last fragment's state write met the scan read of its context");
    // found by the check of this read or, at the latest, of the read one round later
    check(job_found_cycle[y] > meet_cycle && job_found_cycle[y] <= meet_cycle + 2 + 64,
          $sformatf("scan part 2: due context found %0d cycles after the meeting, one scan round allowed",
                    job_found_cycle[y] - meet_cycle));
    check(job_close_cycle[y] > meet_cycle, "scan part 2: due context closed after the meeting");
    expect_count(12, 1, "scan part 2: one reassembly close");
    expect_notice(0, 0, 2, fp_y, "scan part 2: close notice");
    expect_no_notice("scan part 2");
    drain();
    expect_frame(t_y_first, 1); expect_frame(t_d_first, 1); expect_frame(t_d_later, 1); expect_frame(t_y_later, 1);
    expect_list(10, "scan part 2: the last fragment released into its group list");
    expect_frame(t_z_first, 1);
    for (int i = 0; i < 4; i++) expect_frame(t_z[i], 1);
    expect_list(16, "scan part 2: fragments behind the meeting released");
    expect_count(10, 0, "scan part 2: no late fragment");
  endtask

  // ------------------------------------------------------------------------------------------
  // Reset in mid-traffic with every context in use: each behaves as free afterwards
  // ------------------------------------------------------------------------------------------
  // The simulator starts every RAM at zero, which is the free state, so the state sweep is checked
  // here with the states that the traffic before the reset left behind.
  task automatic reset_datagram(input int which);
    set_ipv4(32'h17000000 + which, 32'h17000100, 16'(16'h7000 + which), 8'd17);
  endtask

  task automatic reset_bookkeeping();
    for (int s = 0; s < 4; s++) begin
      expect_cells[s] = 0; expect_ctx[s] = 0; credit_cells[s] = 0; credit_ctx[s] = 0;
    end
    for (int n = 0; n < 16; n++) begin
      counter[n] = 0; counter_base[n] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      discard_count[t] = 0; discard_base[t] = 0;
    end
    for (int c = 0; c < 1024; c++) cell_used[c] = 0;
    cells_in_use   = 0;
    sent_fragments = 0;
    forget_releases();
    notices  = {};
    answers  = {};
    in_frame = 0;
    sched_busy = 0;
  endtask

  task automatic scenario_reset_sweep();
    int tag, t_a, t_b, reset_cycle, ready_cycle;
    bit reset_in_frame, reset_in_input;
    int opens, closes, foreign;
    logic [29:0] fp_new [64];
    logic [29:0] fp_old [64];
    grant_enable = 1;
    // holding ones last, so that none of them expires before the reset
    for (int j = 0; j < 64; j++) begin
      int i;
      i = j < 42 ? j / 2 * 3 + 1 + j % 2 : (j - 42) * 3;
      reset_datagram(i);
      fp_old[i] = current_fp();
      case (i % 3)
        0:       begin set_route(i % 4, 1, 0); set_piece(2, 16, 1); end   // holding
        1:       begin set_route(i % 4, 2, 1); set_piece(0, 16, 1); end   // released
        default: begin set_route(i % 4, 3, 1); set_piece(0, 16, 0); end   // lingering
      endcase
      send(tag);
    end
    wait_idle();
    check(dut.match.open_flags == '1, "reset: every context in use before the reset");

    // large first fragments in and out when the reset comes
    fork
      begin
        wait_cycles(110);
        @(negedge clk);
        rst = 1;
        reset_in_frame = in_frame;
        reset_in_input = oi_valid;
      end
    join_none
    back_to_back = 1;
    for (int i = 64; i < 80 && !rst; i++) begin
      reset_datagram(i); set_route(i % 4, i % 4, 1); set_piece(0, 400, 1); send(tag);
    end
    stop_input();
    back_to_back = 0;
    wait (rst);
    reset_cycle = cycle;
    check(reset_in_frame && reset_in_input, "reset: a frame coming in and one leaving when the reset came");
    grant_enable = 0;
    wait_cycles(5);
    check(!ready, "reset: ready low in reset");
    reset_bookkeeping();
    @(negedge clk);
    rst = 0;
    wait (ready);
    ready_cycle = cycle;
    check(ready_cycle - reset_cycle < 1200, $sformatf("reset: ready %0d cycles after the reset", ready_cycle - reset_cycle));

    // first access in the first cycle of ready: a first fragment of a datagram that was holding
    // before the reset leaves alone, a later fragment of one that was released is held
    grant_enable = 1;
    back_to_back = 1;
    reset_datagram(0); set_route(0, 1, 1); set_piece(0, 16, 1); send(t_b);
    for (int i = 0; i < 62; i++) begin
      reset_datagram(100 + i); fp_new[i] = current_fp();
      set_route(i % 4, i % 4, 1); set_piece(0, 16, 1); send(tag);
    end
    reset_datagram(1); set_route(1, 2, 0); set_piece(2, 16, 1); send(t_a);
    stop_input();
    back_to_back = 0;
    wait_idle();
    expect_count(1, 64, "reset: 64 contexts opened after the reset");
    expect_count(5, 0, "reset: no reclaim, every context was free");
    expect_count(3, 0, "reset: no stale hold expiry");
    expect_count(12, 0, "reset: no stale reassembly close");
    check(dut.match.open_flags == '1, "reset: every context in use again");
    drain();
    expect_frame(t_b, 1);
    expect_list(5, "reset: the first fragment of a datagram held before the reset leaves alone");
    forget_releases();
    wait_us(HOLD + 20);
    expect_count(3, 1, "reset: the held later fragment expires at its own hold timeout");
    expect_count(4, 1, "reset: only its own fragment freed");
    wait_us(REASM + 20);
    drain();
    expect_count(12, 63, "reset: reassembly closes of the released contexts only");
    expect_count(11, 63, "reset: released");
    opens = 0; closes = 0; foreign = 0;
    foreach (notices[i]) begin
      bit known = notices[i][29:0] == fp_old[0];
      for (int k = 0; k < 62; k++) known |= notices[i][29:0] == fp_new[k];
      if (notices[i][40]) opens++; else closes++;
      if (!known) foreign++;
    end
    check(opens == 63 && closes == 63 && foreign == 0,
          $sformatf("reset: %0d open and %0d close notices, %0d of contexts from before the reset",
                    opens, closes, foreign));
    notices = {};
    forget_releases();
  endtask

  // ------------------------------------------------------------------------------------------
  // Discards at the list decision: a disabled tool's frames never enter a list
  // ------------------------------------------------------------------------------------------
  task automatic discard_datagram(input int which);
    set_ipv4(32'h18000000 + which, 32'h18000100, 16'(16'ha000 + which), 8'd17);
  endtask

  task automatic set_tool_enable(input int tool, input bit value);
    @(negedge clk);
    tool_enable[tool] = value;
  endtask

  // Finds a notice anywhere in the queue, for notices whose order the scan decides.
  task automatic take_notice(input bit open, input int tap, input int tool, input logic [29:0] fp,
                             input string what);
    logic [40:0] want;
    int at = -1;
    want = {open, 6'd0, 2'(tap), 2'(tool), fp};
    foreach (notices[i]) if (at < 0 && {notices[i][40], 6'd0, notices[i][33:0]} == want) at = i;
    check(at >= 0, $sformatf("%s: notice open %0d tap %0d tool %0d fp %h", what, open, tap, tool, fp));
    if (at >= 0) notices.delete(at);
  endtask

  task automatic wait_walker_events(input int expired, input int discarded, input int limit);
    int waited = 0;
    while ((counter[4] - counter_base[4] < expired || counter[14] - counter_base[14] < discarded)
           && waited < limit) begin
      wait_cycles(10);
      waited += 10;
    end
  endtask

  // A held chain is freed at its first fragment
  task automatic scenario_discard_held();
    int h1, h2, f1, k1, f2;
    logic [29:0] fp1, fp2;
    mark_counters();
    grant_enable = 1;
    discard_datagram(0); fp1 = current_fp();
    set_route(0, 2, 1); set_piece(4, 24, 1); send(h1);
    set_route(1, 0, 0); set_piece(7, 24, 1); send(h2);
    discard_datagram(1); fp2 = current_fp();
    set_route(2, 1, 0); set_piece(3, 400, 1); send(k1);
    wait_idle();
    set_tool_enable(2, 0);
    walk_log = "";
    discard_datagram(0); set_route(3, 2, 1); set_piece(0, 32, 1); send(f1);
    discard_datagram(1); set_route(1, 2, 0); set_piece(0, 24, 1); send(f2);
    drain();
    expect_credits_back("discard held");

    expect_mark();
    expect_list(10, "discard held: the held fragment's own mark");
    expect_mark();
    expect_list(13, "discard held: the first fragment's placeholder answered by a mark");
    all_lists_empty("discard held: nothing else released");
    expect_freed(h1, "discard held"); expect_freed(h2, "discard held"); expect_freed(f1, "discard held");
    expect_freed(k1, "discard held"); expect_freed(f2, "discard held");
    check(walk_log == "DDDDD", $sformatf("discard held: walker events %s, expected DDDDD", walk_log));
    expect_count(0, 5, "discard held: fragments in");
    expect_count(1, 2, "discard held: contexts opened");
    expect_count(2, 2, "discard held: first fragments");
    expect_count(11, 0, "discard held: nothing released");
    expect_count(14, 5, "discard held: every frame discarded");
    expect_count(3, 0, "discard held: no hold expiry");
    expect_count(4, 0, "discard held: no expired fragment");
    expect_discards(2, 5, "discard held");
    for (int t = 0; t < 4; t++) if (t != 2) expect_discards(t, 0, "discard held: other tools");
    take_notice(1, 3, 2, fp1, "discard held: open notice, released as for a listed chain");
    take_notice(1, 1, 2, fp2, "discard held: open notice without tool_valid");
    expect_no_notice("discard held");
    set_tool_enable(2, 1);

    mark_counters();
    wait_us(REASM + 20);
    expect_count(3, 0, "discard held: no hold expiry of the freed chains");
    expect_count(4, 0, "discard held: no fragment expired later");
    expect_count(12, 2, "discard held: both contexts close at the reassembly timeout");
    take_notice(0, 3, 2, fp1, "discard held: close notice");
    take_notice(0, 1, 2, fp2, "discard held: close notice");
    expect_no_notice("discard held: closed");
  endtask

  // Later fragments are freed on arrival while the bit stays clear
  task automatic scenario_discard_later();
    int f, l1, l2, l3, l4, l5;
    logic [29:0] fp;
    mark_counters();
    grant_enable = 1;
    set_tool_enable(2, 0);
    walk_log = "";
    discard_datagram(2); fp = current_fp();
    set_route(0, 2, 1); set_piece(0, 16, 1); send(f);
    set_route(1, 2, 1); set_piece(2, 16, 1); send(l1);    // covered
    set_route(0, 1, 0); set_piece(4, 16, 1); send(l2);    // uncovered, no placeholder
    set_route(2, 0, 1); set_piece(6, 16, 1); send(l3);    // placeholder of tool 0
    set_route(3, 2, 1); set_piece(0, 16, 1); send(l4);    // repeated first, covered
    set_route(1, 3, 0); set_piece(8, 16, 0); send(l5);    // last, uncovered
    drain();
    expect_credits_back("discard later");

    expect_mark();
    expect_list(10, "discard later: first fragment's mark");
    expect_mark();
    expect_list(11, "discard later: covered later fragment answered by a mark");
    expect_mark();
    expect_list(2, "discard later: the append's own mark in the list of its D0 tool");
    expect_mark();
    expect_list(13, "discard later: covered repeated first fragment answered by a mark");
    all_lists_empty("discard later: no frame released, no other mark");
    expect_freed(f, "discard later"); expect_freed(l1, "discard later"); expect_freed(l2, "discard later");
    expect_freed(l3, "discard later"); expect_freed(l4, "discard later"); expect_freed(l5, "discard later");
    check(walk_log == "DDDDDD", $sformatf("discard later: walker events %s, expected DDDDDD", walk_log));
    expect_count(0, 6, "discard later: fragments in");
    expect_count(1, 1, "discard later: one context");
    expect_count(11, 0, "discard later: nothing released");
    expect_count(14, 6, "discard later: every fragment discarded");
    expect_count(8, 1, "discard later: the repeated first fragment judged a duplicate");
    expect_count(10, 0, "discard later: no late fragment");
    expect_discards(2, 6, "discard later: all under the context's tool");
    expect_discards(0, 0, "discard later: none under the placeholder's tool");
    take_notice(1, 0, 2, fp, "discard later: open notice of the first fragment");
    take_notice(1, 3, 2, fp, "discard later: open notice of the repeated first fragment");
    expect_no_notice("discard later");
    set_tool_enable(2, 1);
  endtask

  // A group listed while enabled keeps its place across a disable and an enable
  task automatic scenario_discard_append_across();
    int x1, a1, b1, a2, a3, a4;
    mark_counters();
    grant_enable = 0;
    discard_datagram(5); set_route(1, 2, 1); set_piece(0, 16, 0); send(x1);
    discard_datagram(3); set_route(1, 2, 1); set_piece(0, 16, 1); send(a1);
    discard_datagram(4); set_route(1, 2, 1); set_piece(0, 16, 1); send(b1);
    wait_idle();
    set_tool_enable(2, 0);
    discard_datagram(3); set_route(3, 0, 0); set_piece(2, 16, 1); send(a2);
    discard_datagram(3); set_route(2, 1, 1); set_piece(4, 16, 1); send(a3);
    wait_idle();
    set_tool_enable(2, 1);
    discard_datagram(3); set_route(0, 0, 0); set_piece(6, 16, 1); send(a4);
    drain();
    expect_credits_back("append across");

    expect_frame(x1, 1); expect_frame(a1); expect_frame(a4, 1); expect_frame(b1, 1);
    expect_list(11, "append across: the append after the enable lands behind the group's last frame");
    expect_mark();
    expect_list(7, "append across: the discarded append's own mark");
    all_lists_empty("append across: nothing in other lists");
    expect_freed(a2, "append across"); expect_freed(a3, "append across");
    expect_count(11, 4, "append across: released");
    expect_count(14, 2, "append across: discarded");
    expect_discards(2, 2, "append across");
    notices = {};
  endtask

  // A group set, then a covered later fragment discarded: the group is left as it was
  task automatic scenario_discard_group_set();
    int g1, g2, g3;
    int y [4];
    int fillers;
    mark_counters();
    grant_enable = 0;
    discard_datagram(6); set_route(1, 2, 1); set_piece(0, 16, 1); send(g1);
    wait_idle();
    set_tool_enable(2, 0);
    discard_datagram(6); set_route(1, 2, 1); set_piece(2, 16, 1); send(g2);
    wait_walker_events(0, 1, 2000);
    expect_count(14, 1, "group set: covered later fragment freed");
    // frames of other datagrams until one is named by the freed frame's number
    fillers = 0;
    while (fillers < 4 && (fillers == 0 || frame_number[y[fillers - 1]] != frame_number[g2])) begin
      discard_datagram(7 + fillers); set_route(0, 0, 1); set_piece(0, fillers == 0 ? 40 : 16, 0);
      send(y[fillers]);
      wait_idle();
      fillers++;
    end
    check(frame_number[y[fillers - 1]] == frame_number[g2],
          $sformatf("group set: frame %0d reused by the %0dth frame after the discard", frame_number[g2], fillers));
    set_tool_enable(2, 1);
    discard_datagram(6); set_route(0, 0, 1); set_piece(4, 16, 1); send(g3);
    drain();
    expect_credits_back("group set");

    expect_frame(g1); expect_frame(g3, 1); expect_mark();
    expect_list(11, "group set: the append joins the group listed before the disable");
    for (int i = 0; i < fillers; i++) expect_frame(y[i], 1);
    expect_mark();
    expect_list(0, "group set: the frames in the freed cells, then the append's own mark");
    all_lists_empty("group set: nothing in other lists");
    expect_freed(g2, "group set");
    expect_count(11, 2 + fillers, "group set: released");
    expect_count(14, 1, "group set: discarded");
    expect_discards(2, 1, "group set");
    notices = {};
  endtask

  // A discarded first fragment clears the group, so a reopened context leaves the stale one
  task automatic scenario_discard_first_clears();
    int p1, q1, q2, q3;
    int reopened;
    logic [29:0] fp_p;
    mark_counters();
    grant_enable = 0;
    discard_datagram(8); fp_p = current_fp();
    set_route(0, 1, 1); set_piece(0, 16, 0); send(p1);
    wait_idle();
    reopened = int'(dut.match.c_ctx);
    wait_us(REASM + 20);
    expect_count(12, 1, "first clears: the first datagram closed with its group still listed");
    set_tool_enable(3, 0);
    discard_datagram(9); set_route(0, 3, 1); set_piece(0, 16, 1); send(q1);
    wait_idle();
    check(int'(dut.match.c_ctx) == reopened, "first clears: the new datagram reopened the same context");
    discard_datagram(9); set_route(2, 1, 1); set_piece(2, 16, 1); send(q2);
    wait_idle();
    set_tool_enable(3, 1);
    discard_datagram(9); set_route(2, 0, 0); set_piece(4, 16, 1); send(q3);
    drain();
    expect_credits_back("first clears");

    expect_frame(p1, 1);
    expect_list(5, "first clears: the stale group gets no fragment of the new datagram");
    expect_mark();
    expect_list(15, "first clears: the discarded first fragment's mark");
    expect_mark();
    expect_list(7, "first clears: the discarded append's own mark");
    expect_frame(q3);
    expect_list(19, "first clears: the append after the enable goes to the free list");
    all_lists_empty("first clears: nothing in other lists");
    expect_freed(q1, "first clears"); expect_freed(q2, "first clears");
    expect_count(11, 2, "first clears: released");
    expect_count(14, 2, "first clears: discarded");
    expect_discards(3, 2, "first clears");
    expect_discards(1, 0, "first clears: nothing under the stale group's tool");
    take_notice(0, 0, 1, fp_p, "first clears: close notice of the first datagram");
    notices = {};
  endtask

  // A discarded append leaves the group, so a later append still joins it
  task automatic scenario_discard_append_leaves();
    int a, f, b, b2, c;
    mark_counters();
    grant_enable = 0;
    discard_datagram(10); set_route(1, 0, 0); set_piece(2, 16, 1); send(a);
    discard_datagram(10); set_route(1, 1, 1); set_piece(0, 16, 1); send(f);
    wait_idle();
    set_tool_enable(1, 0);
    discard_datagram(10); set_route(2, 0, 0); set_piece(4, 16, 1); send(b);
    discard_datagram(10); set_route(3, 0, 1); set_piece(6, 16, 1); send(b2);
    wait_idle();
    set_tool_enable(1, 1);
    discard_datagram(10); set_route(1, 0, 0); set_piece(8, 16, 1); send(c);
    drain();
    expect_credits_back("append leaves");

    expect_frame(a); expect_frame(f); expect_frame(c, 1);
    expect_list(6, "append leaves: the group of the held chain keeps its open flag");
    expect_mark();
    expect_list(3, "append leaves: the discarded append's own mark");
    all_lists_empty("append leaves: nothing in the free list");
    expect_freed(b, "append leaves"); expect_freed(b2, "append leaves");
    expect_count(11, 3, "append leaves: released");
    expect_count(14, 2, "append leaves: discarded");
    expect_discards(1, 2, "append leaves");
    notices = {};
  endtask

  // First fragments on the reserve freed for a disabled tool
  task automatic scenario_discard_reserve();
    int s1, t1, t2, t3, u1;
    int cells_before [4];
    int ctx_before [4];
    mark_counters();
    grant_enable = 1;
    set_tool_enable(1, 0);
    for (int s = 0; s < 4; s++) begin
      cells_before[s] = credit_cells[s];
      ctx_before[s] = credit_ctx[s];
    end
    request_reserve(4'b0100);
    expect_answer(2, 1, "discard reserve: granted");
    discard_datagram(11); set_route(2, 1, 1); f_rsv = 1; set_piece(0, 1960, 0); send(s1);
    drain();
    wait_walker_events(0, 1, 2000);
    wait_cycles(100);
    for (int s = 0; s < 4; s++) begin
      check(credit_cells[s] == cells_before[s] && credit_ctx[s] == ctx_before[s],
            $sformatf("discard reserve: no pool credit for the reserve frame, source %0d", s));
    end
    expect_freed(s1, "discard reserve: the reserve frame");
    request_reserve(4'b0001);
    expect_answer(0, 1, "discard reserve: free again after the discard");

    // held chain behind a reserve first fragment without tool_valid
    discard_datagram(12); set_route(0, 1, 0); set_piece(30, 200, 1); send(t1);
    discard_datagram(12); set_route(3, 1, 0); set_piece(60, 200, 1); send(t2);
    discard_datagram(12); set_route(0, 1, 0); f_rsv = 1; set_piece(0, 240, 1); send(t3);
    drain();
    wait_walker_events(0, 4, 2000);
    expect_credits_back("discard reserve: held chain");
    expect_freed(t1, "discard reserve"); expect_freed(t2, "discard reserve"); expect_freed(t3, "discard reserve");
    request_reserve(4'b1000);
    expect_answer(3, 1, "discard reserve: free again after the chain");
    set_tool_enable(1, 1);
    discard_datagram(13); set_route(3, 1, 1); f_rsv = 1; set_piece(0, 16, 1); send(u1);
    drain();
    expect_credits_back("discard reserve: enabled again");

    expect_mark();
    expect_list(7, "discard reserve: the reserve fragment's placeholder answered by a mark");
    expect_frame(u1, 1);
    expect_list(8, "discard reserve: a reserve fragment after the enable is released");
    all_lists_empty("discard reserve: nothing else");
    check(answers.size() == 0, "discard reserve: no extra answers");
    expect_count(13, 3, "discard reserve: reserve uses");
    expect_count(14, 4, "discard reserve: discarded");
    expect_count(11, 1, "discard reserve: released");
    expect_count(4, 0, "discard reserve: nothing expired");
    expect_discards(1, 4, "discard reserve");
    notices = {};
  endtask

  // A discard chain beside an expiry chain in the walker's queue
  task automatic scenario_discard_beside_expiry();
    int h1, h2, u, v, step, hold_ctx, expired_cycle, v_end, first_freed;
    mark_counters();
    grant_enable = 1;
    discard_datagram(14); set_route(0, 0, 0); set_piece(100, 600, 1); send(h1);
    discard_datagram(14); set_route(1, 0, 0); set_piece(200, 600, 1); send(h2);
    wait_idle();
    hold_ctx = int'(dut.match.c_ctx);
    set_tool_enable(3, 0);
    // the long discard is decided about 30 us before the hold expiry, which is then queued
    // while the walker frees it, and a short discard is queued behind the expiry
    check(int'(dut.match.now) < open_time[hold_ctx] + HOLD - 34, "beside expiry: set up ahead of the hold timeout");
    wait_us_step(open_time[hold_ctx] + HOLD - 32, step);
    walk_log = "";
    walk_event_cycle = {};
    chain_peak = 0;
    discard_datagram(15); set_route(2, 3, 0); set_piece(0, 1900, 0); send(u);
    while (counter[3] == counter_base[3] && cycle < step + 20 * (HOLD + 10)) @(posedge clk);
    expired_cycle = cycle;
    discard_datagram(16); set_route(3, 3, 1); set_piece(0, 16, 0); send(v);
    v_end = cycle;
    drain();
    expect_credits_back("beside expiry");

    check(walk_log == "DEED", $sformatf("beside expiry: walker events %s, expected DEED", walk_log));
    check(chain_peak == 2, $sformatf("beside expiry: %0d chains waited for the walker at once, expected 2",
                                     chain_peak));
    first_freed = walk_event_cycle.size() > 0 ? walk_event_cycle[0] : 0;
    check(expired_cycle < first_freed, "beside expiry: the expiry was queued while the discard was freed");
    check(v_end < first_freed, "beside expiry: the second discard came in behind the expiry");
    expect_mark();
    expect_list(18, "beside expiry: the short discard's mark");
    all_lists_empty("beside expiry: nothing released");
    expect_freed(h1, "beside expiry"); expect_freed(h2, "beside expiry");
    expect_freed(u, "beside expiry"); expect_freed(v, "beside expiry");
    expect_count(3, 1, "beside expiry: hold expiries");
    expect_count(4, 2, "beside expiry: expired fragments");
    expect_count(14, 2, "beside expiry: discarded fragments");
    expect_count(11, 0, "beside expiry: nothing released");
    expect_discards(3, 2, "beside expiry");
    set_tool_enable(3, 1);
    notices = {};
  endtask

  // A full walker queue: a mass expiry and discards while the walker is busy
  task automatic scenario_walker_full();
    int first;
    int held [48];
    int discarded [40];
    int due_cycle;
    mark_counters();
    grant_enable = 1;
    hold_setting = 9'd511;
    discard_datagram(100); set_route(0, 2, 1); set_piece(0, 16, 1); send(first);
    for (int i = 0; i < 48; i++) begin
      discard_datagram(101 + i); set_route(i % 4, 0, 0); set_piece(2, 470, 1); send(held[i]);
    end
    wait_idle();
    wait_us(25);
    expect_count(3, 0, "walker full: no expiry under the long hold timeout");
    set_tool_enable(2, 0);
    walk_log = "";
    chain_peak = 0;
    discard_waits = 0;
    expiry_waits = 0;
    desc_overflows = 0;
    // Every holding context is due at once. The first discards come in with the expiry jobs,
    // the rest once two thirds of them are done, and the last jobs then find the queue full.
    @(negedge clk);
    hold_setting = 9'd20;
    due_cycle = cycle;
    cover_queue_peak = 0;
    back_to_back = 1;
    for (int i = 0; i < 40; i++) begin
      if (i == 24) begin
        stop_input();
        while (counter[3] - counter_base[3] < 32 && cycle < due_cycle + 20000) @(posedge clk);
      end
      discard_datagram(100); set_route(i % 4, 3, 0); set_piece(2 + 2 * i, 16, 1); send(discarded[i]);
    end
    stop_input();
    back_to_back = 0;
    wait_walker_events(48, 40, 40000);
    @(negedge clk);
    hold_setting = 9'(HOLD);
    set_tool_enable(2, 1);
    drain();
    expect_credits_back("walker full");

    expect_frame(first, 1);
    expect_list(10, "walker full: the first fragment, listed before the disable");
    all_lists_empty("walker full: nothing else");
    for (int i = 0; i < 48; i++) expect_freed(held[i], "walker full: expired");
    for (int i = 0; i < 40; i++) expect_freed(discarded[i], "walker full: discarded");
    expect_count(0, 89, "walker full: fragments in");
    expect_count(3, 48, "walker full: hold expiries");
    expect_count(4, 48, "walker full: expired fragments");
    expect_count(14, 40, "walker full: discarded fragments");
    expect_count(11, 1, "walker full: released");
    expect_discards(2, 40, "walker full");
    check(desc_overflows == 0, $sformatf("walker full: descriptor queue overflowed %0d times", desc_overflows));
    $display("walker full: queue peak %0d, discards waited %0d cycles, expired chains %0d cycles, descriptor queue peak %0d",
             chain_peak, discard_waits, expiry_waits, cover_queue_peak);
    check(chain_peak == 64, $sformatf("walker full: queue peak %0d of 64 records", chain_peak));
    check(discard_waits > 0 && expiry_waits > 0,
          $sformatf("walker full: discards waited %0d cycles and expired chains %0d for room", discard_waits,
                    expiry_waits));
    notices = {};
  endtask

  // Enable changes between the decision and the grant or the walk
  task automatic scenario_discard_enable_change();
    int k1, k2, p, q, r, s1, s2, c1, latency;
    int aimed [4];
    mark_counters();

    // listed while enabled, granted after the disable: the owner releases it as usual
    grant_enable = 0;
    discard_datagram(17); set_route(0, 1, 1); set_piece(0, 16, 0); send(k1);
    discard_datagram(18); set_route(1, 1, 0); set_piece(0, 16, 0); send(k2);
    wait_idle();
    set_tool_enable(1, 0);
    drain();
    expect_frame(k1, 1);
    expect_list(5, "enable change: a group listed before the disable is granted");
    expect_frame(k2);
    expect_list(9, "enable change: a free-list frame listed before the disable is granted");
    expect_count(11, 2, "enable change: listed frames released by the owner");
    expect_count(14, 0, "enable change: nothing freed for frames already listed");

    // decided while disabled, enabled before the walker reaches it: freed all the same
    discard_datagram(19); set_route(0, 1, 1); set_piece(0, 1900, 0); send(p);
    discard_datagram(20); set_route(1, 1, 1); set_piece(0, 16, 0); send(q);
    wait_idle();
    check(counter[14] == counter_base[14], "enable change: the walker has reached neither discard at the enable");
    set_tool_enable(1, 1);
    discard_datagram(21); set_route(2, 1, 1); set_piece(0, 16, 0); send(r);
    wait_idle();
    check(counter[14] == counter_base[14], "enable change: the next frame was decided before the walker reached the discards");
    drain();
    expect_credits_back("enable change");
    expect_mark();
    expect_list(5, "enable change: mark of the long discard");
    expect_mark();
    expect_list(6, "enable change: mark of the short discard");
    expect_frame(r, 1);
    expect_list(7, "enable change: a frame decided after the enable is listed");
    expect_freed(p, "enable change"); expect_freed(q, "enable change");

    // the bit is sampled at the decision, not at the frame's arrival
    set_tool_enable(1, 0);
    discard_datagram(22); set_route(3, 1, 1); set_piece(0, 16, 0); send(s1);
    set_tool_enable(1, 1);
    wait_idle();
    discard_datagram(23); set_route(3, 1, 1); set_piece(0, 16, 0); send(s2);
    set_tool_enable(1, 0);
    drain();
    expect_credits_back("enable change: sampled at the decision");
    expect_frame(s1, 1); expect_mark();
    expect_list(8, "enable change: set again before the decision, listed; cleared before it, a mark");
    expect_freed(s2, "enable change: cleared after the arrival");
    all_lists_empty("enable change: nothing else");
    expect_count(11, 4, "enable change: released before the aimed changes");
    expect_count(14, 3, "enable change: discarded before the aimed changes");

    // The engine takes the bit one register behind the pin, so a change in the cycle before
    // the take counts and one in the take's cycle does not. Each change is aimed from the
    // latency of a calibration frame of the same shape.
    set_tool_enable(1, 1);
    discard_datagram(24); set_route(0, 1, 1); set_piece(0, 16, 0); send(c1);
    wait_idle();
    latency = take_cycle - sop_cycle;
    $display("enable change: operation taken %0d cycles after the D0", latency);
    for (int i = 0; i < 4; i++) begin
      // cleared in time, cleared a cycle late, set in time, set a cycle late
      set_tool_enable(1, i < 2);
      wait_idle();
      discard_datagram(25 + i); set_route(i, 1, 1); set_piece(0, 16, 0); send(aimed[i]);
      while (cycle < sop_cycle + latency - 1 + i % 2) @(negedge clk);
      tool_enable[1] = i >= 2;
      wait_idle();
      check(take_cycle == sop_cycle + latency,
            $sformatf("enable change: aimed take %0d at cycle %0d, taken at %0d", i, sop_cycle + latency, take_cycle));
    end
    drain();
    expect_credits_back("enable change: aimed at the take");
    expect_frame(c1, 1);
    expect_mark();
    expect_list(5, "enable change: calibration listed, cleared before the take's cycle discarded");
    expect_frame(aimed[1], 1);
    expect_list(6, "enable change: cleared in the take's cycle, listed");
    expect_frame(aimed[2], 1);
    expect_list(7, "enable change: set before the take's cycle, listed");
    expect_mark();
    expect_list(8, "enable change: set in the take's cycle, discarded");
    expect_freed(aimed[0], "enable change: aimed"); expect_freed(aimed[3], "enable change: aimed");
    expect_count(11, 7, "enable change: released");
    expect_count(14, 5, "enable change: discarded");
    expect_discards(1, 5, "enable change");
    set_tool_enable(1, 1);
    notices = {};
  endtask

  // Holds wait in their context whatever the enables say, then follow their first fragment.
  // Every tool is disabled in turn, tool 0 included, because a hold names no list and the
  // engine derives tool 0 for it.
  task automatic scenario_discard_holds_wait();
    int a1, a2, af, b1, b2, bf, c1, c2;
    int held [6];
    int enabled, base, first_cycle;
    bit a_tool_valid, b_tool_valid;
    logic [29:0] fp_a, fp_b;
    int cells_before [4];
    string round;
    grant_enable = 1;
    hold_setting = 9'd200;
    for (int tool = 0; tool < 4; tool++) begin
      enabled      = (tool + 1) % 4;
      base         = 60 + 3 * tool;
      a_tool_valid = tool != 3;
      b_tool_valid = tool % 2 == 0;
      round        = $sformatf("holds wait, tool %0d off", tool);
      mark_counters();
      for (int s = 0; s < 4; s++) cells_before[s] = credit_cells[s];
      set_tool_enable(tool, 0);
      walk_log = "";

      // later fragments ahead of their first, marked and unmarked
      discard_datagram(base); fp_a = current_fp();
      set_route(0, tool, 1);    set_piece(2, 16, 1); send(a1);
      set_route(1, enabled, 0); set_piece(4, 16, 0); send(a2);
      discard_datagram(base + 1); fp_b = current_fp();
      set_route(3, tool, 0);    set_piece(2, 16, 1); send(b1);
      set_route(1, enabled, 1); set_piece(4, 16, 0); send(b2);
      discard_datagram(base + 2);
      set_route(2, tool, 1);    set_piece(2, 16, 1); send(c1);
      set_route(0, enabled, 0); set_piece(4, 16, 0); send(c2);
      drain();

      expect_count(1, 3, {round, ": contexts opened"});
      expect_count(14, 0, {round, ": no hold discarded"});
      expect_count(4, 0, {round, ": no hold expired yet"});
      for (int t = 0; t < 4; t++) expect_discards(t, 0, {round, ": while holding"});
      check(walk_log == "", $sformatf("%s: walker events %s while holding", round, walk_log));
      held = '{a1, a2, b1, b2, c1, c2};
      foreach (held[i])
        check(!released_tag[held[i]] && freed_cells[held[i]] == 0,
              $sformatf("%s: tag %0d held, released %0d, %0d cells freed", round, held[i],
                        released_tag[held[i]], freed_cells[held[i]]));
      for (int s = 0; s < 4; s++) begin
        check(credit_cells[s] == cells_before[s],
              $sformatf("%s: held cells of source %0d kept (%0d credited, %0d before)", round, s,
                        credit_cells[s], cells_before[s]));
        check(credit_ctx[s] == expect_ctx[s] - int'(s != 1),
              $sformatf("%s: context credits of source %0d %0d of %0d, openers' held", round, s,
                        credit_ctx[s], expect_ctx[s]));
      end
      expect_mark();
      expect_list(5 * tool, {round, ": marked hold's mark in its D0 tool's list"});
      expect_mark();
      expect_list(5 * enabled + 1, {round, ": second marked hold's mark"});
      expect_mark();
      expect_list(5 * tool + 2, {round, ": third marked hold's mark"});
      all_lists_empty({round, ": nothing released while holding"});

      // first fragments, one of an enabled tool and one of the disabled tool
      walk_log = "";
      walk_event_cycle = {};
      discard_datagram(base);     set_route(2, enabled, a_tool_valid); set_piece(0, 16, 1); send(af);
      discard_datagram(base + 1); set_route(3, tool, b_tool_valid);    set_piece(0, 16, 1); send(bf);
      first_cycle = sop_cycle;
      drain();
      wait_walker_events(0, 3, 2000);

      expect_frame(a1); expect_frame(a2); expect_frame(af, a_tool_valid);
      expect_list(a_tool_valid ? 5 * enabled + 2 : 5 * enabled + 4,
                  {round, ": held chain released in order behind the enabled first fragment"});
      if (b_tool_valid) begin
        expect_mark();
        expect_list(5 * tool + 3, {round, ": disabled first fragment's placeholder answered by a mark"});
      end
      all_lists_empty({round, ": nothing else released"});
      expect_freed(b1, round); expect_freed(b2, round); expect_freed(bf, round);
      check(walk_log == "DDD", $sformatf("%s: walker events %s at the first fragment, expected DDD", round,
                                         walk_log));
      check(walk_event_cycle.size() == 3 && walk_event_cycle[0] > first_cycle,
            $sformatf("%s: chain freed after its first fragment came in", round));
      expect_discards(tool, 3, round);
      for (int t = 0; t < 4; t++) if (t != tool) expect_discards(t, 0, {round, ": other tools"});
      expect_count(11, 3, {round, ": released"});
      expect_count(14, 3, {round, ": discarded"});
      expect_count(3, 0, {round, ": no hold expiry of the two chains"});
      take_notice(1, 2, enabled, fp_a, {round, ": open notice of the released chain"});
      take_notice(1, 3, tool, fp_b, {round, ": open notice of the freed chain"});
      expect_no_notice(round);

      // the third chain expires with the tool still disabled
      walk_log = "";
      wait_walker_events(2, 0, 200 * TICK + 2000);
      expect_count(3, 1, {round, ": hold expiry"});
      expect_count(4, 2, {round, ": expired fragments"});
      expect_count(14, 3, {round, ": the expiry counts no discard"});
      check(walk_log == "EE", $sformatf("%s: walker events %s at the expiry, expected EE", round, walk_log));
      expect_freed(c1, round); expect_freed(c2, round);
      for (int t = 0; t < 4; t++) if (t != tool) expect_discards(t, 0, {round, ": expiry"});
      expect_discards(tool, 3, {round, ": expiry"});
      set_tool_enable(tool, 1);
      expect_credits_back(round);
      check_identity(round);
      expect_no_notice({round, ": expiry"});
    end
    hold_setting = 9'(HOLD);
  endtask

  // ------------------------------------------------------------------------------------------
  // ------------------------------------------------------------------------------------------
  // Frame records through splices, appends and discards
  // ------------------------------------------------------------------------------------------
  // Every frame gets its own length, tap and flags, and each one's entry is rewritten by a
  // later link (behind it in the chain or the list, or around it by an append). The records
  // must leave in D0 as they came in, and the walker must return each discarded frame's cells
  // to its own tap.
  task automatic record_datagram(input int which);
    set_ipv4(32'h1b000000 + which, 32'h1b000100, 16'(16'hb000 + which), 8'd17);
  endtask

  task automatic scenario_records();
    int h1, h2, h3, f1, a1, g2, a2, f3, f4, a3, a4, h5, h6, f5, a5;
    int heads, insides;
    mark_counters();
    heads   = cover_append_head;
    insides = cover_append_inside;
    grant_enable = 0;

    // held chain with a duplicate and an overlap, spliced behind its first fragment
    record_datagram(1); set_route(0, 1, 0); set_piece(10, 200, 1); send(h1);
    record_datagram(1); set_route(3, 1, 0); f_tiny = 1; set_piece(10, 200, 1); send(h2);
    record_datagram(1); set_route(1, 1, 1); set_piece(30, 456, 1); send(h3);
    record_datagram(1); set_route(2, 1, 1); f_hash = 32'h7ec0_0001; set_piece(0, 64, 1); send(f1);

    // uncovered later fragments: at the tail, then inside the list behind a new group
    record_datagram(1); set_route(0, 1, 0); set_piece(100, 1000, 1); send(a1);
    record_datagram(2); set_route(2, 1, 1); f_hash = 32'h7ec0_0002; set_piece(0, 40, 1); send(g2);
    record_datagram(1); set_route(3, 1, 0); set_piece(250, 24, 0); send(a2);

    // at the head of list 12, then a duplicate inside it
    record_datagram(3); set_route(2, 2, 1); f_hash = 32'h7ec0_0003; set_piece(0, 56, 1); send(f3);
    record_datagram(4); set_route(2, 2, 1); f_hash = 32'h7ec0_0004; set_piece(0, 120, 1); send(f4);
    record_datagram(3); set_route(1, 2, 0); set_piece(9, 300, 1); send(a3);
    record_datagram(3); set_route(0, 2, 0); set_piece(9, 8, 1); send(a4);

    // a held chain of tool 3 and a later fragment, discarded
    record_datagram(5); set_route(1, 3, 0); set_piece(20, 700, 1); send(h5);
    record_datagram(5); set_route(3, 3, 0); set_piece(20, 120, 1); send(h6);
    wait_idle();
    check(cover_append_head > heads && cover_append_inside >= insides + 2,
          $sformatf("records: appends at the head %0d, inside %0d", cover_append_head - heads,
                    cover_append_inside - insides));
    set_tool_enable(3, 0);
    walk_log = "";
    record_datagram(5); set_route(0, 3, 1); set_piece(0, 152, 1); send(f5);
    record_datagram(5); set_route(2, 3, 0); set_piece(200, 1200, 0); send(a5);
    drain();
    set_tool_enable(3, 1);
    expect_credits_back("records");

    expect_mark();
    expect_list(6, "records: the held fragment's own mark");
    expect_frame(h1); expect_frame(h2, 0, 0, 1, 1); expect_frame(h3, 0, 1); expect_frame(f1);
    expect_frame(a1); expect_frame(a2, 1); expect_frame(g2, 1);
    expect_list(7, "records: splice, append at the tail and inside");
    expect_frame(f3); expect_frame(a3); expect_frame(a4, 1, 0, 1); expect_frame(f4, 1);
    expect_list(12, "records: append at the head and inside");
    expect_mark();
    expect_list(15, "records: the discarded first fragment's mark");
    all_lists_empty("records: nothing else released");
    expect_freed(h5, "records"); expect_freed(h6, "records"); expect_freed(f5, "records");
    expect_freed(a5, "records");
    check(walk_log == "DDDD", $sformatf("records: walker events %s, expected DDDD", walk_log));
    expect_count(7, 1, "records: overlaps");
    expect_count(8, 3, "records: duplicates");
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // Credit returns of the streamer and the walker in the cycle of a message to the same tap
  // ------------------------------------------------------------------------------------------
  // Tool 0 streams the frames of tap 1 while tool 2 is disabled and the walker frees other
  // frames of tap 1, each a held fragment and its first fragment, so both context credits of
  // a splice come back in one commit. The counts are checked once everything is back.
  task automatic credit_datagram(input int which);
    set_ipv4(32'h1c000000 + which, 32'h1c000100, 16'(16'hc000 + which), 8'd17);
  endtask

  task automatic scenario_credit_meets();
    int tag;
    int cell_meets, context_meets;
    mark_counters();
    cell_meets    = credit_cell_meets;
    context_meets = credit_context_meets;
    grant_enable  = 0;
    for (int i = 0; i < 90; i++) begin
      credit_datagram(i); set_route(1, 0, 0); set_piece(0, 16 + 8 * (i % 7), 1); send(tag);
    end
    wait_idle();
    set_tool_enable(2, 0);
    grant_enable = 1;
    for (int i = 0; i < 45; i++) begin
      credit_datagram(100 + i); set_route(1, 2, 0); set_piece(8, 16 + 8 * (i % 5), 1); send(tag, i % 3);
      credit_datagram(100 + i); set_route(1, 2, 1); set_piece(0, 64, 1); send(tag, i % 4);
    end
    drain();
    set_tool_enable(2, 1);
    expect_credits_back("credit meets");
    check(credit_context_meets > context_meets,
          $sformatf("credit meets: %0d cycles with both context returns and the message of one tap",
                    credit_context_meets - context_meets));
    check(credit_cell_meets > cell_meets,
          $sformatf("credit meets: %0d cycles with a cell return and the message of one tap",
                    credit_cell_meets - cell_meets));
    expect_count(14, 90, "credit meets: discards");
    expect_count(11, 90, "credit meets: released");
    forget_releases();
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // Prefetch order over all 20 lists
  // ------------------------------------------------------------------------------------------
  // List 12 streams a long frame while a frame reaches every other list, so all 20 heads wait
  // for their prefetch when the stream ends. The round robin must then offer them from the
  // list above 12 upwards, wrap after list 19, and end with list 12's next frame.
  task automatic pick_datagram(input int which);
    set_ipv4(32'h1d000000 + which, 32'h1d000100, 16'(16'hd000 + which), 8'd17);
  endtask

  task automatic scenario_pick_order();
    int tags [20];
    int tag;
    string seen, want;
    mark_counters();
    grant_enable = 0;
    pick_datagram(0); set_route(2, 2, 1); set_piece(0, 1960, 1); send(tags[12]);
    pick_datagram(1); set_route(2, 2, 1); set_piece(0, 16, 1); send(tag);
    wait_idle();
    wait_cycles(20);
    check(ol_head_valid == 20'h01000, $sformatf("pick order: only list 12 offered (%h)", ol_head_valid));

    offer_order  = {};
    offer_log_on = 1;
    grant_mask   = 20'h01000;
    grant_enable = 1;
    back_to_back = 1;
    for (int l = 19; l >= 0; l--) begin
      if (l == 12) continue;
      pick_datagram(2 + l);
      if (l % 5 == 4) set_route(l / 5, l / 5, 0);
      else            set_route(l % 5, l / 5, 1);
      f_hash = 32'hd0d0_0000 + l;
      set_piece(0, 16, 1);
      send(tags[l]);
    end
    back_to_back = 0;
    stop_input();
    wait_idle();
    wait_cycles(400);
    offer_log_on = 0;

    seen = "";
    want = "";
    foreach (offer_order[i]) seen = {seen, $sformatf(" %0d", offer_order[i])};
    for (int k = 1; k <= 20; k++) want = {want, $sformatf(" %0d", (12 + k) % 20)};
    check(seen == want, $sformatf("pick order: heads offered [%s ], expected [%s ]", seen, want));

    grant_mask = '1;
    drain();
    for (int l = 0; l < 20; l++) begin
      if (l == 12) begin
        expect_frame(tags[12], 1); expect_frame(tag, 1);
      end else begin
        expect_frame(tags[l], l % 5 != 4);
      end
      expect_list(l, "pick order");
    end
    notices = {};
  endtask

  task automatic run_scenarios();
    scenario_first_last();
    settle("first last");
    scenario_later_fragments();
    settle("later");
    scenario_collision();
    settle("collision");
    scenario_collision_burst();
    settle("burst");
    scenario_repeated_first();
    settle("repeated first");
    scenario_reclaim();
    settle("reclaim");
    scenario_hold_expiry();
    settle("expiry");
    scenario_reserve();
    settle("reserve");
    scenario_untracked();
    settle("untracked");
    scenario_append_positions();
    settle("positions");
    scenario_rate();
    settle("rate");
    scenario_job_close_handover();
    settle("handover");
    scenario_match_period(0, 0, 15.1, "period ipv4 match");
    settle("period ipv4 match");
    scenario_match_period(0, 1, 15.1, "period ipv4 open");
    settle("period ipv4 open");
    scenario_match_period(1, 0, 16.9, "period ipv6 match");
    settle("period ipv6 match");
    scenario_match_period(1, 1, 16.9, "period ipv6 open");
    settle("period ipv6 open");

    scenario_rule18();
    settle("rule 18");
    scenario_scan_meets_write();
    settle("scan meets write");
    run_match_scenarios();

    scenario_discard_held();
    settle("discard held");
    scenario_discard_later();
    settle("discard later");
    scenario_discard_append_across();
    settle("append across");
    scenario_discard_group_set();
    settle("group set");
    scenario_discard_first_clears();
    settle("first clears");
    scenario_discard_append_leaves();
    settle("append leaves");
    scenario_discard_reserve();
    settle("discard reserve");
    scenario_discard_beside_expiry();
    settle("beside expiry");
    scenario_walker_full();
    settle("walker full");
    scenario_discard_enable_change();
    settle("enable change");
    scenario_discard_holds_wait();
    settle("holds wait");

    scenario_records();
    settle("records");
    scenario_credit_meets();
    settle("credit meets");
    scenario_pick_order();
    settle("pick order");
    run_order_scenarios();
    check_conservation("before the reset");
    scenario_reset_sweep();
    settle("reset");
    check_conservation("after the reset");
  endtask

  // conservation since the start or the last reset
  task automatic check_conservation(input string what);
    check(counter[0] == sent_fragments, $sformatf("%s: fragments in %0d of %0d sent", what, counter[0], sent_fragments));
    check(counter[11] + counter[4] + counter[14] == sent_fragments,
          $sformatf("%s: released %0d, expired %0d and discarded %0d make sent %0d", what, counter[11], counter[4],
                    counter[14], sent_fragments));
    for (int s = 0; s < 4; s++) begin
      check(credit_cells[s] == expect_cells[s],
            $sformatf("%s: source %0d cell credits %0d of %0d", what, s, credit_cells[s], expect_cells[s]));
      check(credit_ctx[s] == expect_ctx[s],
            $sformatf("%s: source %0d context credits %0d of %0d", what, s, credit_ctx[s], expect_ctx[s]));
    end
  endtask
