// Unit testbench of the owner engine: real IPv4 and IPv6 fragments in, released groups out.
`timescale 1ns / 1ps

module tb_owner;
  import npb_pkg::*;

  localparam int OWNER = 1;
  localparam int TICK  = 10;       // cycles per microsecond tick
  localparam int HOLD  = 50;       // microseconds
  localparam int REASM = 1000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ready;
  logic         oi_valid = 1'b0;
  logic [63:0]  oi_data  = '0;
  logic         oi_sop   = 1'b0;
  logic         oi_eop   = 1'b0;
  logic [2:0]   oi_bytes = '0;
  logic [19:0]  ol_head_valid;
  logic [179:0] ol_head_words;
  logic         ol_grant = 1'b0;
  logic [4:0]   ol_grant_list = '0;
  logic         oo_valid;
  logic [63:0]  oo_data;
  logic         oo_sop;
  logic         oo_eop;
  logic [2:0]   oo_bytes;
  logic         cr_valid;
  logic [1:0]   cr_source;
  logic [5:0]   cr_cells;
  logic         cr_context;
  logic [3:0]   rsv_request = '0;
  logic         rsv_answer_valid;
  logic [1:0]   rsv_answer_source;
  logic         rsv_answer_granted;
  logic         cn_valid;
  logic         cn_open;
  logic [5:0]   cn_context;
  logic [1:0]   cn_tap;
  logic [1:0]   cn_tool;
  logic [29:0]  cn_fingerprint;
  logic         tick_us = 1'b0;
  logic [8:0]   hold_setting = 9'(HOLD);
  logic [15:0]  reasm_setting = 16'(REASM);
  bit           tick_manual = 0;   // ticks from tick_pulse instead of every TICK cycles
  bit           tick_pulse  = 0;
  logic [3:0]   tool_enable  = 4'hf;
  logic         discard_valid;
  logic [1:0]   discard_tool;
  logic [15:0]  stat_event;

  npb_owner #(.OWNER_ID(OWNER)) dut (
    .clk, .rst, .ready, .oi_valid, .oi_data, .oi_sop, .oi_eop, .oi_bytes,
    .ol_head_valid, .ol_head_words, .ol_grant, .ol_grant_list,
    .oo_valid, .oo_data, .oo_sop, .oo_eop, .oo_bytes,
    .cr_valid, .cr_source, .cr_cells, .cr_context,
    .rsv_request, .rsv_answer_valid, .rsv_answer_source, .rsv_answer_granted,
    .cn_valid, .cn_open, .cn_context, .cn_tap, .cn_tool, .cn_fingerprint,
    .cfg_hold_us(hold_setting), .cfg_reasm_us(reasm_setting), .cfg_tool_enable(tool_enable), .tick_us,
    .discard_valid, .discard_tool, .stat_event
  );

  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle   <= cycle + 1;
    tick_us <= tick_manual ? tick_pulse : (cycle % TICK) == 0;
  end

  // ==========================================================================================
  // CHECK BOOKKEEPING
  // ==========================================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // ==========================================================================================
  // FRAME BUILDER
  // ==========================================================================================
  byte unsigned all_bytes [$];
  int           tag_start  [4096];
  int           tag_length [4096];
  logic [63:0]  tag_d0     [4096];
  int           next_tag = 1;

  // fragment fields, set before each send
  int           f_tap;
  int           f_tool;
  bit           f_tv;
  bit           f_rsv;
  bit           f_tiny;
  bit           f_ipv6;
  int           f_vlans;
  int           f_ext;
  logic [127:0] f_src;
  logic [127:0] f_dst;
  logic [31:0]  f_id;
  logic [7:0]   f_proto;
  int           f_offset;     // 8-byte units
  int           f_payload;    // bytes
  bit           f_more;
  logic [29:0]  f_fp;
  logic [31:0]  f_hash;
  bit           f_fp_forced;

  function automatic logic [29:0] fold_key();
    logic [31:0] h;
    h = f_src[31:0] ^ f_src[63:32] ^ f_src[95:64] ^ f_src[127:96] ^ {f_dst[15:0], f_dst[31:16]}
      ^ f_dst[63:32] ^ f_dst[95:64] ^ f_dst[127:96] ^ (f_id * 32'h9E3779B1) ^ {24'd0, f_proto}
      ^ {31'd0, f_ipv6};
    return h[29:0] ^ h[31:2];
  endfunction

  function automatic void set_ipv4(input logic [31:0] src, input logic [31:0] dst, input logic [15:0] id,
                          input logic [7:0] proto);
    f_ipv6 = 0; f_src = {96'd0, src}; f_dst = {96'd0, dst}; f_id = {16'd0, id}; f_proto = proto;
    f_vlans = 0; f_ext = 0; f_fp_forced = 0;
  endfunction

  function automatic void set_ipv6(input logic [127:0] src, input logic [127:0] dst, input logic [31:0] id,
                          input logic [7:0] nh);
    f_ipv6 = 1; f_src = src; f_dst = dst; f_id = id; f_proto = nh;
    f_vlans = 0; f_ext = 0; f_fp_forced = 0;
  endfunction

  function automatic void set_route(input int tap, input int tool, input bit tv);
    f_tap = tap; f_tool = tool; f_tv = tv; f_rsv = 0; f_tiny = 0; f_hash = 0;
  endfunction

  function automatic void set_piece(input int offset, input int payload, input bit more);
    f_offset = offset; f_payload = payload; f_more = more;
  endfunction

  // Builds the frame bytes of the current fragment, stores them under a new tag and returns it.
  function automatic int build(output logic [63:0] d0, output logic [63:0] d1);
    byte unsigned f [$];
    int tag;
    int ip_start;
    int frag_distance;
    int checksum;
    int length;

    tag = next_tag;
    next_tag++;
    f = {};
    // Ethernet and VLAN tags, the tag in the source address
    f.push_back(8'h02); f.push_back(8'h00); f.push_back(8'h5e); f.push_back(8'h10);
    f.push_back(8'h00); f.push_back(8'h01);
    f.push_back(8'h02); f.push_back(8'h00); f.push_back(8'h00); f.push_back(8'h00);
    f.push_back(8'(tag >> 8)); f.push_back(8'(tag));
    for (int v = 0; v < f_vlans; v++) begin
      f.push_back(v == 0 ? 8'h88 : 8'h81); f.push_back(v == 0 ? 8'ha8 : 8'h00);
      f.push_back(8'h00); f.push_back(8'(10 + v));
    end
    f.push_back(f_ipv6 ? 8'h86 : 8'h08); f.push_back(f_ipv6 ? 8'hdd : 8'h00);
    ip_start = f.size();
    frag_distance = 0;
    if (!f_ipv6) begin
      f.push_back(8'h45); f.push_back(8'h00);
      f.push_back(8'((20 + f_payload) >> 8)); f.push_back(8'(20 + f_payload));
      f.push_back(f_id[15:8]); f.push_back(f_id[7:0]);
      f.push_back(8'({f_more, 2'b00} << 5 | (f_offset >> 8)));
      f.push_back(8'(f_offset));
      f.push_back(8'd64); f.push_back(f_proto);
      f.push_back(8'h00); f.push_back(8'h00);
      for (int i = 3; i >= 0; i--) f.push_back(f_src[8 * i +: 8]);
      for (int i = 3; i >= 0; i--) f.push_back(f_dst[8 * i +: 8]);
      checksum = 0;
      for (int i = 0; i < 20; i += 2) checksum += {f[ip_start + i], f[ip_start + i + 1]};
      checksum = (checksum & 16'hffff) + (checksum >> 16);
      checksum = ~checksum;
      f[ip_start + 10] = 8'(checksum >> 8);
      f[ip_start + 11] = 8'(checksum);
    end else begin
      f.push_back(8'h60); f.push_back(8'h00); f.push_back(8'h00); f.push_back(8'h00);
      f.push_back(8'((8 * f_ext + 8 + f_payload) >> 8)); f.push_back(8'(8 * f_ext + 8 + f_payload));
      f.push_back(f_ext > 0 ? 8'd0 : 8'd44); f.push_back(8'd64);
      for (int i = 15; i >= 0; i--) f.push_back(f_src[8 * i +: 8]);
      for (int i = 15; i >= 0; i--) f.push_back(f_dst[8 * i +: 8]);
      for (int e = 0; e < f_ext; e++) begin
        f.push_back(e == f_ext - 1 ? 8'd44 : 8'd60); f.push_back(8'd0);
        for (int i = 0; i < 6; i++) f.push_back(8'h01);
      end
      frag_distance = 5 + f_ext;
      f.push_back(f_proto); f.push_back(8'h00);
      f.push_back(8'(f_offset >> 5)); f.push_back(8'((f_offset << 3) | int'(f_more)));
      for (int i = 3; i >= 0; i--) f.push_back(f_id[8 * i +: 8]);
    end
    for (int i = 0; i < f_payload; i++) f.push_back(8'(tag * 7 + i));
    while (f.size() < 60) f.push_back(8'h00);
    for (int i = 0; i < 4; i++) f.push_back(8'(8'hc0 + tag + i));
    length = f.size();

    tag_start[tag]  = all_bytes.size();
    tag_length[tag] = length;
    foreach (f[i]) all_bytes.push_back(f[i]);

    d0 = '0;
    d0[D0_KIND_HI:D0_KIND_LO]         = KIND_FRAGMENT;
    d0[D0_SRC_HI:D0_SRC_LO]           = 2'(f_tap);
    d0[D0_TOOL_HI:D0_TOOL_LO]         = 2'(f_tool);
    d0[D0_OWNER_HI:D0_OWNER_LO]       = 2'(OWNER);
    d0[D0_TOOL_VALID]                 = f_tv;
    d0[D0_USES_RESERVE]               = f_rsv;
    d0[D0_TINY_HINT]                  = f_tiny;
    d0[D0_FRAG_DIST_HI:D0_FRAG_DIST_LO] = 6'(frag_distance);
    d0[D0_LENGTH_HI:D0_LENGTH_LO]     = 11'(length);
    d0[D0_HASH_HI:D0_HASH_LO]         = f_hash;
    tag_d0[tag] = d0;

    d1 = '0;
    d1[D1_VLAN_HI:D1_VLAN_LO]       = 2'(f_vlans);
    d1[D1_IPV6]                     = f_ipv6;
    d1[D1_MORE]                     = f_more;
    d1[D1_OFFSET_HI:D1_OFFSET_LO]   = 13'(f_offset);
    d1[D1_PAYLOAD_HI:D1_PAYLOAD_LO] = 16'(f_payload);
    d1[D1_FP_HI:D1_FP_LO]           = f_fp_forced ? f_fp : fold_key();
    return tag;
  endfunction

  // Expected credits per source, kept as fragments are sent.
  int expect_cells [4];
  int expect_ctx   [4];
  int sent_fragments = 0;
  bit back_to_back = 0;     // the next frame follows without an idle cycle
  int input_tag = 0;        // frame on the input, owner of the cells taken now
  int sop_cycle = 0;        // cycle of the last D0 sent
  bit input_first = 0;      // its first cell, which is its frame number, not yet taken

  // Sends the current fragment back to back with the previous frame and returns its tag.
  task automatic send(output int tag, input int gap = 0);
    logic [63:0] d0, d1;
    int start, length, beats;
    tag    = build(d0, d1);
    start  = tag_start[tag];
    length = tag_length[tag];
    beats  = (length + 7) / 8;
    sent_fragments++;
    if (!f_rsv) begin
      expect_cells[f_tap] += (length + 31) / 32;
      expect_ctx[f_tap]   += 1;
    end
    @(negedge clk);
    oi_valid = 1; oi_sop = 1; oi_eop = 0; oi_data = d0;
    input_tag = tag;
    input_first = 1;
    sop_cycle = cycle;
    @(negedge clk);
    oi_sop = 0; oi_data = d1;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      oi_data = '0;
      for (int j = 0; j < 8; j++) if (8 * b + j < length) oi_data[8 * j +: 8] = all_bytes[start + 8 * b + j];
      oi_eop   = b == beats - 1;
      oi_bytes = b == beats - 1 ? 3'(length % 8) : 3'd0;
    end
    if (!back_to_back) begin
      @(negedge clk);
      oi_valid = 0; oi_eop = 0;
      for (int g = 0; g < gap; g++) @(negedge clk);
    end
  endtask

  task automatic stop_input();
    @(negedge clk);
    oi_valid = 0; oi_eop = 0;
  endtask

  // ==========================================================================================
  // SCHEDULER MODEL AND RELEASE MONITOR
  // ==========================================================================================
  bit          grant_enable = 0;
  logic [19:0] grant_mask   = '1;
  bit          sched_busy   = 0;
  int          grant_cycle;
  int          grant_list;
  int          grant_words;
  int          turn = 0;

  // An aimed grant of one list is issued so that its grant cycle meets the last step of an
  // append inside a list, which starts two cycles after the step that receives the entry.
  bit aim_armed = 0;
  int aim_list  = 0;

  // A single grant of one list, at once or aimed so that its registered cycle meets the link
  // of an enqueue, which follows the enqueue's first step.
  bit one_armed   = 0;
  int one_list    = 0;
  bit one_at_link = 0;

  always @(posedge clk) begin
    ol_grant <= 1'b0;
    if (!rst && aim_armed && !sched_busy && ol_head_valid[aim_list] && dut.lists.e_active
        && dut.lists.e_kind == 3'd4 && dut.lists.e_block && dut.lists.e_step == 3'd4
        && dut.lists.e_next_step == 3'd5 && !dut.lists.e_stall) begin
      ol_grant      <= 1'b1;
      ol_grant_list <= 5'(aim_list);
      sched_busy    = 1;
      grant_cycle   <= cycle + 1;
      grant_list    <= aim_list;
      grant_words   <= int'(ol_head_words[9 * aim_list +: 9]);
      aim_armed     = 0;
    end else if (!rst && one_armed && !sched_busy && ol_head_valid[one_list]
                 && (!one_at_link || (dut.lists.e_active && dut.lists.e_kind == 3'd2
                                      && dut.lists.e_step == 3'd1))) begin
      ol_grant      <= 1'b1;
      ol_grant_list <= 5'(one_list);
      sched_busy    = 1;
      grant_cycle   <= cycle + 1;
      grant_list    <= one_list;
      grant_words   <= int'(ol_head_words[9 * one_list +: 9]);
      one_armed     = 0;
    end else if (!rst && grant_enable && !sched_busy) begin
      for (int k = 0; k < 20; k++) begin
        automatic int l = (turn + k) % 20;
        if (!sched_busy && ol_head_valid[l] && grant_mask[l]) begin
          ol_grant      <= 1'b1;
          ol_grant_list <= 5'(l);
          sched_busy    = 1;
          grant_cycle   <= cycle + 1;
          grant_list    <= l;
          grant_words   <= int'(ol_head_words[9 * l +: 9]);
          turn          <= l + 1;
        end
      end
    end
    if (oo_valid && oo_eop) sched_busy = 0;
  end

  // one record per released entry, per list
  bit released_tag [4096];
  int rec_list [$];
  int rec_tag  [$];
  int rec_bits [$];       // 0 mark, 1 group_end, 2 overlap, 3 duplicate, 4 tiny
  int released_total = 0;
  bit debug = 0;
  int marks_total = 0;

  byte unsigned out_bytes [$];
  logic [63:0]  out_d0;
  bit           in_frame = 0;
  int           first_beat_cycle;

  task automatic finish_frame(input int list);
    int tag, start, bits;
    logic [63:0] sd0;
    tag = {out_bytes[10], out_bytes[11]};
    check(tag > 0 && tag < next_tag, $sformatf("released frame has a known tag (%0d)", tag));
    if (!(tag > 0 && tag < next_tag)) return;
    start = tag_start[tag];
    sd0   = tag_d0[tag];
    check(out_bytes.size() == tag_length[tag],
          $sformatf("tag %0d released with %0d bytes, sent %0d", tag, out_bytes.size(), tag_length[tag]));
    begin
      bit same = out_bytes.size() == tag_length[tag];
      for (int i = 0; same && i < out_bytes.size(); i++) same = out_bytes[i] == all_bytes[start + i];
      check(same, $sformatf("tag %0d frame bytes unchanged", tag));
    end
    check(out_d0[D0_KIND_HI:D0_KIND_LO] == KIND_FRAGMENT, $sformatf("tag %0d kind", tag));
    check(out_d0[D0_SRC_HI:D0_SRC_LO] == sd0[D0_SRC_HI:D0_SRC_LO], $sformatf("tag %0d src_tap", tag));
    check(out_d0[D0_TOOL_HI:D0_TOOL_LO] == 2'(list / 5), $sformatf("tag %0d tool of its list", tag));
    check(out_d0[D0_OWNER_HI:D0_OWNER_LO] == 2'(OWNER), $sformatf("tag %0d owner", tag));
    check(out_d0[D0_TOOL_VALID] == sd0[D0_TOOL_VALID] && out_d0[D0_USES_RESERVE] == sd0[D0_USES_RESERVE]
          && out_d0[D0_TINY_HINT] == sd0[D0_TINY_HINT] && out_d0[D0_TINY] == sd0[D0_TINY_HINT],
          $sformatf("tag %0d tool_valid, reserve and tiny bits", tag));
    check(out_d0[48:32] == sd0[48:32] && out_d0[31:0] == sd0[31:0],
          $sformatf("tag %0d frag_distance, length and flow hash", tag));
    check(list % 5 != 4 || !out_d0[D0_GROUP_END], $sformatf("tag %0d no group end in a free list", tag));
    check(grant_words == (tag_length[tag] + 7) / 8, $sformatf("tag %0d head words", tag));
    bits = {out_d0[D0_TINY], out_d0[D0_DUPLICATE], out_d0[D0_OVERLAP], out_d0[D0_GROUP_END], 1'b0};
    if (debug) $display("release list %0d tag %0d d0 %h at %0d", list, tag, out_d0, cycle);
    rec_list.push_back(list);
    rec_tag.push_back(tag);
    rec_bits.push_back(bits);
    released_tag[tag] = 1;
    released_total++;
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (in_frame && !oo_valid) check(0, "release stream without gaps");
      if (oo_valid) begin
        if (oo_sop) begin
          check(!in_frame, "sop inside a frame");
          check(cycle - grant_cycle <= 3 && cycle - grant_cycle >= 0,
                $sformatf("descriptor %0d cycles after the grant", cycle - grant_cycle));
          out_d0 = oo_data;
          out_bytes = {};
          if (oo_data[D0_KIND_HI:D0_KIND_LO] == KIND_GROUP_MARK) begin
            check(oo_eop, "group mark is a single beat");
            check(oo_data == marker_beat(KIND_GROUP_MARK, 2'(grant_list % 5), 2'(grant_list / 5),
                                         2'(OWNER), 1'b1), "group mark fields");
            check(grant_words == 0, "mark head words zero");
            rec_list.push_back(grant_list);
            rec_tag.push_back(0);
            rec_bits.push_back(3);
            marks_total++;
          end else begin
            in_frame = 1;
          end
        end else begin
          for (int j = 0; j < 8; j++) out_bytes.push_back(oo_data[8 * j +: 8]);
          if (oo_eop) begin
            int drop;
            drop = oo_bytes == 3'd0 ? 0 : 8 - int'(oo_bytes);
            for (int j = 0; j < drop; j++) void'(out_bytes.pop_back());
            in_frame = 0;
            finish_frame(grant_list);
          end
        end
      end
    end
  end

  // ==========================================================================================
  // CREDITS, NOTICES, RESERVE ANSWERS, COUNTERS
  // ==========================================================================================
  int credit_cells [4];
  int credit_ctx   [4];
  int counter      [16];
  logic [40:0] notices [$];
  logic [2:0]  answers [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (cr_valid) begin
        credit_cells[cr_source] += int'(cr_cells);
        credit_ctx[cr_source]   += int'(cr_context);
      end
      if (cn_valid) notices.push_back({cn_open, cn_context, cn_tap, cn_tool, cn_fingerprint});
      if (rsv_answer_valid) answers.push_back({rsv_answer_granted, rsv_answer_source});
      for (int n = 0; n < 16; n++) if (stat_event[n]) counter[n]++;
    end
  end

  // DISCARDS AND WALKER EVENTS
  int    discard_count [4];
  int    discard_base  [4];
  int    strobe_mismatches = 0;     // cycles with discard_valid and DISABLED_DISCARDS apart
  string walk_log = "";             // E per expired frame, D per discarded frame
  int    walk_event_cycle [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (discard_valid !== stat_event[14]) strobe_mismatches++;
      if (discard_valid) discard_count[discard_tool]++;
      if (stat_event[4]) begin
        walk_log = {walk_log, "E"};
        walk_event_cycle.push_back(cycle);
      end
      if (stat_event[14]) begin
        walk_log = {walk_log, "D"};
        walk_event_cycle.push_back(cycle);
      end
    end
  end

  // walker queue and the operations that wait for it
  int chain_peak     = 0;
  int discard_waits  = 0;     // cycles a discard waited for room
  int expiry_waits   = 0;     // cycles an expired chain waited for room
  int discards_apart = 0;     // discard pulses without the walker's cell return
  int desc_overflows = 0;
  int take_cycle     = 0;     // last operation taken by the list engine

  always @(posedge clk) begin
    if (!rst) begin
      if (int'(dut.release_path.chain_count) > chain_peak) chain_peak = int'(dut.release_path.chain_count);
      if (dut.lists.e_active && dut.lists.e_kind == 3'd6 && dut.lists.e_step == 3'd1 && !dut.lists.chain_space)
        discard_waits++;
      if (dut.lists.e_active && dut.lists.e_kind == 3'd5 && !dut.lists.chain_space) expiry_waits++;
      if (discard_valid && !dut.walk_return) discards_apart++;
      if (dut.match.desc_overflow) desc_overflows++;
      if (dut.lists.take_op) take_cycle = cycle;
    end
  end

  // Credit returns that meet the message taken from the same source in one cycle. The
  // streamer's and the walker's cell returns each follow a push on the one free stack, so
  // they never meet each other. The two context returns of a commit do.
  int credit_context_meets = 0;     // both context returns and the message, one source
  int credit_cell_meets    = 0;     // a cell return and the message, one source

  always @(posedge clk) begin
    if (!rst && dut.credit.chosen) begin
      if (dut.credit.context0_valid && dut.credit.context1_valid
          && dut.credit.context0_source == dut.credit.chosen_source
          && dut.credit.context1_source == dut.credit.chosen_source)
        credit_context_meets++;
      if ((dut.credit.cells0_valid && !dut.credit.cells0_reserve
           && dut.credit.cells0_source == dut.credit.chosen_source)
          || (dut.credit.cells1_valid && !dut.credit.cells1_reserve
              && dut.credit.cells1_source == dut.credit.chosen_source))
        credit_cell_meets++;
    end
  end

  // order in which list heads are offered
  bit          offer_log_on = 0;
  logic [19:0] offered_last = '0;
  int          offer_order [$];

  always @(posedge clk) begin
    if (!rst && offer_log_on)
      for (int l = 0; l < 20; l++) if (ol_head_valid[l] && !offered_last[l]) offer_order.push_back(l);
    offered_last <= ol_head_valid;
  end

  // ==========================================================================================
  // INTERNAL EVENTS SEEN, reported at the end
  // ==========================================================================================
  int cover_append_inside = 0;
  int cover_append_head   = 0;
  int cover_append_tail   = 0;
  int cover_refill_wait   = 0;
  int cover_key_retry     = 0;
  int cover_commit_wait   = 0;
  int cover_engine_stall  = 0;
  int cover_queue_peak    = 0;
  int cover_pops          = 0;
  int cover_stack_pushes  = 0;
  int cover_bypasses      = 0;
  int cover_close_handover = 0;   // handovers in the cycle after a job closed the matched context
  int last_load_cycle     = 0;
  int open_time [64];
  bit job_closed_last     = 0;
  int job_closed_context  = 0;

  // commits under a backlog: cycle of each C7 and the descriptors waiting at its handover
  bit commit_log_on = 0;
  int commit_cycle  [$];
  int commit_behind [$];
  int behind_at_load = 0;

  always @(posedge clk) begin
    if (!rst && commit_log_on) begin
      if (dut.match.c_load) behind_at_load = int'(7'(dut.match.fifo_write - dut.match.fifo_read)) - 1;
      if (dut.match.c5_done) begin
        commit_cycle.push_back(cycle);
        commit_behind.push_back(behind_at_load);
      end
    end
  end

  // a scan read of a context in the cycle its state is written, and the jobs that follow
  int meet_count      = 0;
  int meet_context    = 0;
  int meet_cycle      = 0;
  int last_commit_cycle = 0;
  int jobs_dropped    = 0;
  int job_close_cycle [64];
  int job_found_cycle [64];
  int cover_rule18    = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.match.state_write && !dut.match.sweeping && !dut.match.job_pending
          && dut.match.state_address == dut.match.scan_index) begin
        meet_count++;
        meet_context = int'(dut.match.state_address);
        meet_cycle   = cycle;
      end
      if (dut.match.c5_done) last_commit_cycle = cycle;
      if (dut.match.j2_done && !dut.match.j_valid) jobs_dropped++;
      if (dut.match.j2_done && dut.match.j_valid) job_close_cycle[dut.match.job_index] = cycle;
      if (!dut.match.sweeping && !dut.match.job_pending && (dut.match.hold_due || dut.match.reasm_due))
        job_found_cycle[dut.match.scan_checked] = cycle;
      if (dut.lists.port_grant && dut.lists.group_close && dut.lists.e_active && dut.lists.e_kind == 3'd4
          && dut.lists.e_block && dut.lists.e_step >= 3'd6)
        cover_rule18++;
    end
  end

  // every cell is handed out once and freed once, and counted to the frame that took it
  bit cell_used [1024];
  int cells_in_use = 0;
  int cell_errors = 0;
  int tag_of_cell [1024];
  int freed_cells [4096];
  int frame_number [4096];

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.free_take) begin
        if (cell_used[dut.free_cell]) cell_errors++;
        cell_used[dut.free_cell] = 1;
        tag_of_cell[dut.free_cell] = input_tag;
        if (input_first) frame_number[input_tag] = int'(dut.free_cell);
        input_first = 0;
        cells_in_use++;
      end
      if (dut.push) begin
        if (!cell_used[dut.push_cell]) cell_errors++;
        cell_used[dut.push_cell] = 0;
        freed_cells[tag_of_cell[dut.push_cell]]++;
        cells_in_use--;
      end
      if (dut.pop_granted) cover_pops++;
      if (dut.free_cells.stack_push) cover_stack_pushes++;
      if (dut.free_cells.bypass) cover_bypasses++;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.lists.e_start_block) cover_append_inside++;
      if (dut.lists.act == 3'd4) cover_append_head++;
      if (dut.lists.act == 3'd3) cover_append_tail++;
      if (dut.lists.refill_arrive && dut.lists.port_grant) cover_refill_wait++;
      if (dut.match.retry_now) cover_key_retry++;
      if (dut.match.c_phase == 3'd1 && !dut.match.c0_go) cover_commit_wait++;
      if (dut.lists.e_stall) cover_engine_stall++;
      if (dut.match.meta_write) open_time[dut.match.meta_write_address] = int'(dut.match.now);
      if (dut.match.c_load) last_load_cycle = cycle;
      if (dut.match.c_load && job_closed_last && int'(dut.match.handover_ctx) == job_closed_context
          && (dut.match.k_state == 3'd4 ? dut.match.result_match : dut.match.final_match))
        cover_close_handover++;
      job_closed_last    = dut.match.j2_done && dut.match.j_valid;
      job_closed_context = int'(dut.match.job_index);
      if (int'(dut.match.fifo_write - dut.match.fifo_read) > cover_queue_peak)
        cover_queue_peak = int'(dut.match.fifo_write - dut.match.fifo_read);
    end
  end

  // ==========================================================================================
  // EXPECTATION HELPERS
  // ==========================================================================================
  int expect_tag  [$];
  int expect_bits [$];
  int counter_base [16];

  task automatic expect_clear();
    expect_tag = {};
    expect_bits = {};
  endtask

  task automatic expect_frame(input int tag, input bit group_end = 0, input bit overlap = 0,
                              input bit duplicate = 0, input bit tiny = 0);
    expect_tag.push_back(tag);
    expect_bits.push_back({tiny, duplicate, overlap, group_end, 1'b0});
  endtask

  task automatic expect_mark();
    expect_tag.push_back(0);
    expect_bits.push_back(3);
  endtask

  // Compares, and then forgets, everything released from one list.
  task automatic expect_list(input int list, input string what);
    string seen, want;
    int keep_list [$];
    int keep_tag  [$];
    int keep_bits [$];
    seen = ""; want = "";
    foreach (rec_tag[i]) begin
      if (rec_list[i] == list) begin
        seen = {seen, $sformatf(" %0d/%0h", rec_tag[i], rec_bits[i])};
      end else begin
        keep_list.push_back(rec_list[i]);
        keep_tag.push_back(rec_tag[i]);
        keep_bits.push_back(rec_bits[i]);
      end
    end
    foreach (expect_tag[i]) want = {want, $sformatf(" %0d/%0h", expect_tag[i], expect_bits[i])};
    check(seen == want, $sformatf("%s: list %0d released [%s ] expected [%s ]", what, list, seen, want));
    rec_list = keep_list;
    rec_tag  = keep_tag;
    rec_bits = keep_bits;
    expect_clear();
  endtask

  function automatic int list_count(input int list);
    int n = 0;
    foreach (rec_list[i]) if (rec_list[i] == list) n++;
    return n;
  endfunction

  task automatic forget_releases();
    rec_list = {};
    rec_tag  = {};
    rec_bits = {};
  endtask

  task automatic mark_counters();
    for (int n = 0; n < 16; n++) counter_base[n] = counter[n];
    for (int t = 0; t < 4; t++) discard_base[t] = discard_count[t];
  endtask

  task automatic expect_discards(input int tool, input int delta, input string what);
    check(discard_count[tool] - discard_base[tool] == delta,
          $sformatf("%s: %0d discards reported for tool %0d, expected %0d", what,
                    discard_count[tool] - discard_base[tool], tool, delta));
  endtask

  // A frame freed at the owner: every cell back on the free stack and nothing released.
  task automatic expect_freed(input int tag, input string what);
    int cells;
    cells = (tag_length[tag] + 31) / 32;
    check(!released_tag[tag] && freed_cells[tag] == cells,
          $sformatf("%s: tag %0d released %0d, %0d of %0d cells freed", what, tag, released_tag[tag],
                    freed_cells[tag], cells));
  endtask

  // Waits for the walker to hand back every cell and context credit that the sends expect.
  task automatic expect_credits_back(input string what);
    int waited = 0;
    bit back = 0;
    while (!back && waited < 20000) begin
      back = 1;
      for (int s = 0; s < 4; s++) back &= credit_cells[s] == expect_cells[s] && credit_ctx[s] == expect_ctx[s];
      if (!back) begin
        wait_cycles(10);
        waited += 10;
      end
    end
    for (int s = 0; s < 4; s++) begin
      check(credit_cells[s] == expect_cells[s] && credit_ctx[s] == expect_ctx[s],
            $sformatf("%s: credits of source %0d (cells %0d/%0d, contexts %0d/%0d)", what, s,
                      credit_cells[s], expect_cells[s], credit_ctx[s], expect_ctx[s]));
    end
  endtask

  // Owner identity once traffic has drained, and the discard strobe against its counter.
  task automatic check_identity(input string what);
    check(counter[0] == sent_fragments, $sformatf("%s: fragments in %0d of %0d sent", what, counter[0],
                                                  sent_fragments));
    check(counter[0] == counter[11] + counter[4] + counter[14],
          $sformatf("%s: fragments in %0d, released %0d + expired %0d + discarded %0d", what, counter[0],
                    counter[11], counter[4], counter[14]));
    check(strobe_mismatches == 0,
          $sformatf("%s: discard_valid and DISABLED_DISCARDS apart in %0d cycles", what, strobe_mismatches));
    check(discards_apart == 0,
          $sformatf("%s: %0d discard pulses outside the walker's cell return", what, discards_apart));
  endtask

  task automatic expect_count(input int n, input int delta, input string what);
    check(counter[n] - counter_base[n] == delta,
          $sformatf("%s: counter %0d moved by %0d, expected %0d", what, n, counter[n] - counter_base[n], delta));
  endtask

  task automatic expect_notice(input bit open, input int tap, input int tool, input logic [29:0] fp,
                               input string what);
    logic [40:0] n;
    if (notices.size() == 0) begin
      check(0, $sformatf("%s: notice missing", what));
      return;
    end
    n = notices.pop_front();
    check(n[40] == open && n[33:32] == 2'(tap) && n[31:30] == 2'(tool) && n[29:0] == fp,
          $sformatf("%s: notice open %0d tap %0d tool %0d fp %h, expected %0d %0d %0d %h",
                    what, n[40], n[33:32], n[31:30], n[29:0], open, tap, tool, fp));
  endtask

  task automatic expect_no_notice(input string what);
    check(notices.size() == 0, $sformatf("%s: %0d unexpected notices", what, notices.size()));
    notices = {};
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Lets the scheduler drain every list.
  // Lets the fragments in the pipeline finish, then the scheduler drains every list.
  task automatic wait_idle();
    wait_cycles(4);
    while (dut.match.fifo_filled || dut.match.k_state != 3'd0 || dut.match.c_phase != 3'd0
           || dut.lists.queue_filled || dut.lists.e_active) wait_cycles(1);
    wait_cycles(4);
  endtask

  function automatic bit lists_empty();
    for (int l = 0; l < 20; l++)
      if (dut.lists.head_valid[l] || dut.lists.marks_ahead[l]) return 0;
    return 1;
  endfunction

  task automatic drain();
    int waited = 0;
    wait_idle();
    grant_enable = 1;
    wait_cycles(40);
    while ((!lists_empty() || sched_busy) && waited < 20000) begin
      wait_cycles(10);
      waited += 10;
    end
    check(waited < 20000, "lists drained");
    wait_cycles(40);
  endtask

  task automatic wait_us(input int us);
    wait_cycles(us * TICK + 200);
  endtask

  task automatic all_lists_empty(input string what);
    check(rec_tag.size() == 0, $sformatf("%s: %0d released entries not accounted for", what, rec_tag.size()));
    forget_releases();
  endtask

  logic [29:0] fp_of_last;
  function automatic logic [29:0] current_fp();
    return f_fp_forced ? f_fp : fold_key();
  endfunction

  // ==========================================================================================
  // SCENARIOS
  // ==========================================================================================
  `include "scenarios.svh"
  `include "scenarios_match.svh"
  `include "scenarios_order.svh"

  initial begin
    repeat (5) @(posedge clk);
    rst = 0;
    wait (ready);
    check(1, "sweep finished");
    run_scenarios();
    check(cell_errors == 0, $sformatf("%0d cells handed out twice or freed while free", cell_errors));
    check(cells_in_use == 0, $sformatf("%0d cells still in use at the end", cells_in_use));
    $display("seen: appends inside %0d, at the head %0d, at the tail %0d; refills behind a grant %0d;",
             cover_append_inside, cover_append_head, cover_append_tail, cover_refill_wait);
    $display("seen: key retries %0d, commits waiting for a context %0d, engine stalls %0d, descriptor queue peak %0d",
             cover_key_retry, cover_commit_wait, cover_engine_stall, cover_queue_peak);
    $display("seen: cells popped %0d, pushed on the stack %0d, handed on directly %0d",
             cover_pops, cover_stack_pushes, cover_bypasses);
    $display("owner: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "owner unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("owner: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "owner unit test timed out");
  end

endmodule
