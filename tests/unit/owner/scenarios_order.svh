// Order scenarios: groups only from the first tap, and groups behind their free-list frames.

  // MEETINGS OF A FREE-LIST GRANT
  int meet_grant_load = 0;    // grant of free list 9 in the cycle a head of list 5 is loaded
  int meet_grant_link = 0;    // grant of free list 9 in the cycle of a link into free list 14

  always @(posedge clk) begin
    if (!rst && dut.lists.port_grant && dut.lists.gl == 5'd9 && dut.lists.p_valid) begin
      if (dut.lists.p_rec && dut.lists.p_list == 5'd5) meet_grant_load++;
      if (dut.lists.p_tail && dut.lists.p_list == 5'd14) meet_grant_link++;
    end
  end

  // GRANT AND OFFER HELPERS
  task automatic grant_one(input int list, input bit at_link = 0);
    int waited = 0;
    one_list    = list;
    one_at_link = at_link;
    one_armed   = 1;
    while (one_armed && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    check(!one_armed, $sformatf("single grant of list %0d issued", list));
    one_armed = 0;
    wait_cycles(1);
    while (sched_busy) wait_cycles(1);
  endtask

  // The head is valid, loaded and prefetched, so only a block keeps it from the offer.
  task automatic held_back(input int list, input int cycles, input string what);
    bit offered = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (ol_head_valid[list]) offered = 1;
    end
    check(!offered && dut.lists.head_valid[list] && dut.lists.head_loaded[list]
          && dut.lists.prefetched[list],
          $sformatf("%s: list %0d offered %0d, head valid %0d loaded %0d prefetched %0d", what, list,
                    offered, dut.lists.head_valid[list], dut.lists.head_loaded[list],
                    dut.lists.prefetched[list]));
  endtask

  task automatic expect_offer(input int list, input int cycles, input string what);
    bit offered = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (ol_head_valid[list]) offered = 1;
    end
    check(offered, $sformatf("%s: list %0d offered within %0d cycles", what, list, cycles));
  endtask

  function automatic int release_position(input int tag);
    foreach (rec_tag[i]) if (rec_tag[i] == tag) return i;
    return -1;
  endfunction

  task automatic expect_before(input int earlier, input int later, input string what);
    int a, b;
    a = release_position(earlier);
    b = release_position(later);
    check(a >= 0 && b >= 0 && a < b,
          $sformatf("%s: tag %0d released at %0d, tag %0d at %0d", what, earlier, a, later, b));
  endtask

  function automatic int open_context(input logic [40:0] notice);
    return int'(notice[39:34]);
  endfunction

  // closes every open context at a reassembly timeout of 20 microseconds
  task automatic close_contexts();
    reasm_setting = 16'd20;
    wait_us(30);
    reasm_setting = 16'(REASM);
  endtask

  // ------------------------------------------------------------------------------------------
  // Covered fragments of another tap: a mark in their own list, the frame behind the group
  // ------------------------------------------------------------------------------------------
  task automatic scenario_other_tap();
    int first, repeated, covered, uncovered, late, last;
    logic [29:0] fp;
    mark_counters();
    grant_enable = 0;
    grant_mask = '1;
    set_ipv4(32'h14000001, 32'h14000002, 16'h7001, 8'd17);
    fp = current_fp();
    set_route(0, 1, 1); set_piece(0, 16, 1); send(first);
    set_route(2, 1, 1); set_piece(0, 16, 1); send(repeated);
    set_route(2, 1, 1); set_piece(2, 16, 1); send(covered);
    set_route(3, 1, 0); set_piece(4, 16, 1); send(uncovered);
    drain();
    expect_frame(first); expect_frame(repeated, 0, 0, 1); expect_frame(covered);
    expect_frame(uncovered, 1);
    expect_list(5, "other tap: every fragment joins the group of the first tap");
    expect_mark(); expect_mark();
    expect_list(7, "other tap: the placeholders of tap 2 answered by marks");

    // the group is granted, so a covered fragment of another tap goes to the free list
    set_route(2, 1, 1); set_piece(6, 16, 1); send(late);
    drain();
    expect_frame(late);
    expect_list(9, "other tap: covered fragment of tap 2 after the group");
    expect_mark();
    expect_list(7, "other tap: its placeholder answered by a mark");

    // the first tap still starts a group
    set_route(0, 1, 1); set_piece(8, 16, 0); send(last);
    drain();
    expect_frame(last, 1);
    expect_list(5, "other tap: covered fragment of the first tap is a group");
    expect_count(2, 2, "other tap: first fragments");
    expect_count(8, 1, "other tap: duplicates");
    expect_notice(1, 0, 1, fp, "other tap: open notice");
    expect_notice(1, 2, 1, fp, "other tap: open notice of the repeated first fragment");
    expect_no_notice("other tap");
  endtask

  // ------------------------------------------------------------------------------------------
  // A group behind four free frames of its datagram, granted one at a time
  // ------------------------------------------------------------------------------------------
  task automatic scenario_behind_free();
    int first;
    int piece [8];
    mark_counters();
    grant_enable = 1;
    grant_mask = '1;
    set_ipv4(32'h15000001, 32'h15000002, 16'h7002, 8'd17);
    set_route(0, 1, 1); set_piece(0, 40, 1); send(first);
    drain();
    expect_frame(first, 1);
    expect_list(5, "behind free: first fragment");

    grant_mask[9] = 0;
    for (int i = 1; i <= 4; i++) begin
      set_route(2, 1, 0); set_piece(5 * i, 40, 1); send(piece[i]);
    end
    set_route(0, 1, 1); set_piece(25, 40, 1); send(piece[5]);
    for (int i = 6; i <= 7; i++) begin
      set_route(2, 1, 0); set_piece(5 * i, 40, 1); send(piece[i]);
    end
    wait_idle();
    held_back(5, 300, "behind free: the group waits for four free frames");
    for (int i = 1; i <= 3; i++) begin
      grant_one(9);
      held_back(5, 100, $sformatf("behind free: the group waits with %0d of four granted", i));
    end
    grant_one(9);
    expect_offer(5, 100, "behind free: offered once the last free frame is granted");
    grant_mask = '1;
    drain();
    for (int i = 1; i < 4; i++) expect_before(piece[i], piece[i + 1], "behind free: tap 2 order");
    expect_before(piece[4], piece[6], "behind free: tap 2 order across the group");
    expect_before(piece[6], piece[7], "behind free: tap 2 order in the group");
    expect_before(piece[4], piece[5], "behind free: the group after the free frames");
    for (int i = 1; i <= 4; i++) expect_frame(piece[i]);
    expect_list(9, "behind free: free frames");
    expect_frame(piece[5]); expect_frame(piece[6]); expect_frame(piece[7], 1);
    expect_list(5, "behind free: the group with its appended frames");
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // The grant of the last free frame in the cycle a head of its context is loaded
  // ------------------------------------------------------------------------------------------
  task automatic scenario_clear_meets_load();
    int free1, group1, free2, group2;
    mark_counters();
    grant_enable = 0;
    grant_mask = '1;
    set_ipv4(32'h16000001, 32'h16000002, 16'h7003, 8'd17);
    set_route(0, 1, 0); set_piece(0, 16, 1); send(free1);
    set_route(0, 1, 1); set_piece(2, 16, 1); send(group1);
    wait_idle();
    held_back(5, 200, "clear meets load: the group waits for the free frame");
    grant_one(9);
    expect_offer(5, 100, "clear meets load: the group after the free frame");
    grant_one(5);

    // the group is granted, so the next uncovered fragment goes to the free list, and the
    // next covered one becomes the head of the empty list 5 in the grant's cycle
    set_route(3, 1, 0); set_piece(4, 16, 1); send(free2);
    wait_idle();
    expect_offer(9, 200, "clear meets load: second free frame");
    meet_grant_load = 0;
    fork
      grant_one(9, 1);
      begin
        set_route(0, 1, 1); set_piece(6, 16, 1); send(group2);
      end
    join
    check(meet_grant_load == 1,
          $sformatf("clear meets load: grant and head load met %0d times", meet_grant_load));
    expect_offer(5, 100, "clear meets load: the head loaded with the grant is offered");
    drain();
    expect_before(free1, group1, "clear meets load: first round");
    expect_before(free2, group2, "clear meets load: second round");
    expect_frame(free1); expect_frame(free2);
    expect_list(9, "clear meets load: free frames");
    expect_frame(group1, 1); expect_frame(group2, 1);
    expect_list(5, "clear meets load: groups");
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // A context reused while the frames of its earlier datagram wait in a free list
  // ------------------------------------------------------------------------------------------
  task automatic scenario_reused_context();
    int old_free, new_group, old_free2, new_free, new_covered;
    logic [40:0] opens [$];
    mark_counters();
    grant_enable = 0;
    grant_mask = '1;
    notices = {};

    // the new datagram's group waits for the old datagram's free frame
    set_ipv4(32'h17000001, 32'h17000002, 16'h7004, 8'd17);
    set_route(0, 1, 0); set_piece(0, 16, 1); send(old_free);
    wait_idle();
    close_contexts();
    set_ipv4(32'h17000003, 32'h17000004, 16'h7005, 8'd17);
    set_route(0, 2, 1); set_piece(0, 16, 1); send(new_group);
    wait_idle();
    held_back(10, 200, "reused context: the new group waits for the old free frame");
    grant_one(9);
    expect_offer(10, 100, "reused context: the new group after the old free frame");
    grant_one(10);
    close_contexts();

    // the old last free frame granted in the cycle of the new datagram's first free link
    set_ipv4(32'h17000005, 32'h17000006, 16'h7006, 8'd17);
    set_route(0, 1, 0); set_piece(0, 16, 1); send(old_free2);
    wait_idle();
    close_contexts();
    set_ipv4(32'h17000007, 32'h17000008, 16'h7007, 8'd17);
    meet_grant_link = 0;
    fork
      grant_one(9, 1);
      begin
        set_route(0, 2, 0); set_piece(0, 16, 1); send(new_free);
      end
    join
    check(meet_grant_link == 1,
          $sformatf("reused context: old free grant and new free link met %0d times", meet_grant_link));
    set_route(0, 2, 1); set_piece(2, 16, 1); send(new_covered);
    wait_idle();
    held_back(10, 200, "reused context: the group waits for the new free frame");
    grant_one(14);
    expect_offer(10, 100, "reused context: the group after the new free frame");
    drain();
    expect_before(old_free, new_group, "reused context: first datagram pair");
    expect_before(new_free, new_covered, "reused context: second datagram pair");
    expect_frame(old_free); expect_frame(old_free2);
    expect_list(9, "reused context: old free frames");
    expect_frame(new_free);
    expect_list(14, "reused context: new free frame");
    expect_frame(new_group, 1); expect_frame(new_covered, 1);
    expect_list(10, "reused context: new groups");

    foreach (notices[i]) if (notices[i][40]) opens.push_back(notices[i]);
    check(opens.size() == 4, $sformatf("reused context: %0d open notices", opens.size()));
    if (opens.size() == 4)
      check(open_context(opens[0]) == open_context(opens[1])
            && open_context(opens[2]) == open_context(opens[3]),
            $sformatf("reused context: contexts %0d %0d %0d %0d", open_context(opens[0]),
                      open_context(opens[1]), open_context(opens[2]), open_context(opens[3])));
    notices = {};
  endtask

  // ------------------------------------------------------------------------------------------
  // The last free frame granted while its tool is disabled, as a discard grant
  // ------------------------------------------------------------------------------------------
  task automatic scenario_discard_last_free();
    int free1, group1, dropped;
    mark_counters();
    grant_enable = 0;
    grant_mask = '1;
    set_ipv4(32'h19000001, 32'h19000002, 16'h7008, 8'd17);
    set_route(0, 1, 0); set_piece(0, 16, 1); send(free1);
    set_route(0, 1, 1); set_piece(2, 16, 1); send(group1);
    wait_idle();
    held_back(5, 200, "discard last free: the group waits for the free frame");

    // an append decided while the tool is disabled is freed and links nothing
    set_tool_enable(1, 0);
    set_route(3, 1, 0); set_piece(4, 16, 1); send(dropped);
    wait_idle();
    wait_walker_events(0, 1, 2000);
    expect_freed(dropped, "discard last free: append of a disabled tool");
    held_back(5, 100, "discard last free: the group still waits");
    grant_one(9);
    expect_offer(5, 100, "discard last free: the group after the discard grant");
    grant_one(5);
    set_tool_enable(1, 1);
    drain();
    expect_before(free1, group1, "discard last free: order");
    expect_frame(free1);
    expect_list(9, "discard last free: free frame");
    expect_frame(group1, 1);
    expect_list(5, "discard last free: group");
    expect_discards(1, 1, "discard last free");
    notices = {};
  endtask

  task automatic run_order_scenarios();
    scenario_other_tap();
    settle("other tap");
    scenario_behind_free();
    settle("behind free");
    scenario_clear_meets_load();
    settle("clear meets load");
    scenario_reused_context();
    settle("reused context");
    scenario_discard_last_free();
    settle("discard last free");
  endtask
