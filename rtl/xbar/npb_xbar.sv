// Two-class crossbar: source queues, source buses, owner and tool inputs, tool schedulers.
module npb_xbar
(
  input  logic         clk,
  input  logic         rst,
  output logic         ready,

  // PARSER TO SOURCE QUEUES
  input  logic [3:0]   pq_valid,
  input  logic [11:0]  pq_queue,       // source i at [3i +: 3]
  input  logic [255:0] pq_data,        // source i at [64i +: 64]
  input  logic [3:0]   pq_sop,
  input  logic [3:0]   pq_eop,
  input  logic [11:0]  pq_bytes,
  output logic [199:0] pq_free,        // source i queue q at [50i + 10q +: 10]

  // OWNER INPUTS
  output logic [3:0]   oi_valid,
  output logic [255:0] oi_data,
  output logic [3:0]   oi_sop,
  output logic [3:0]   oi_eop,
  output logic [11:0]  oi_bytes,

  // OWNER RELEASE LISTS
  input  logic [79:0]  ol_head_valid,  // owner o list L at [20o + L]
  // Unused: a grant reserves the largest frame and the tool input returns the difference.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [719:0] ol_head_words,  // owner o list L at [180o + 9L +: 9]
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   ol_grant,
  output logic [19:0]  ol_grant_list,  // owner o at [5o +: 5]
  input  logic [3:0]   oo_valid,
  input  logic [255:0] oo_data,
  input  logic [3:0]   oo_sop,
  input  logic [3:0]   oo_eop,
  input  logic [11:0]  oo_bytes,

  // TOOL INPUTS
  output logic [3:0]   ti_valid,
  output logic [255:0] ti_data,
  output logic [3:0]   ti_sop,
  output logic [3:0]   ti_eop,
  output logic [11:0]  ti_bytes,
  input  logic [39:0]  tx_free,        // tool t at [10t +: 10]
  input  logic [3:0]   tool_enable,    // CONTROL tool enables

  // STATISTICS
  output logic [3:0]   sched_stat_groups,
  output logic [3:0]   sched_stat_owner_frames,
  output logic [3:0]   sched_stat_discards
);

  // RESET COPIES
  // The sources and sinks sit in their slices' bands, so each takes its own registered
  // copy of rst in its generate block below. Every copy is one cycle behind rst, the
  // central ones included. The input registers of the lists and transmit FIFOs and the
  // allocator's credit counts each have their own copy, because one net across all of
  // them took most of a cycle to route.
  logic [3:0] source_rst, sink_rst;
  logic       central_rst, input_rst, credit_rst;

  npb_reg_copy #(.INIT(1'b1)) central_copy (.clk(clk), .in(rst), .out(central_rst));
  npb_reg_copy #(.INIT(1'b1)) input_copy   (.clk(clk), .in(rst), .out(input_rst));
  npb_reg_copy #(.INIT(1'b1)) credit_copy  (.clk(clk), .in(rst), .out(credit_rst));

  always_ff @(posedge clk) begin
    if (central_rst) ready <= 1'b0;
    else             ready <= 1'b1;
  end

  // OWNER LIST, TRANSMIT FIFO AND TOOL ENABLE INPUTS
  logic [79:0]  list_valid_r, list_valid_p;
  logic [39:0]  tx_free_r, tx_free_p;
  logic [3:0]   enable_r, enable_p;

  always_ff @(posedge clk) begin
    if (input_rst) begin
      list_valid_r <= '0;
      list_valid_p <= '0;
      tx_free_r    <= '0;
      tx_free_p    <= '0;
      enable_r     <= '1;
      enable_p     <= '1;
    end else begin
      list_valid_r <= ol_head_valid;
      list_valid_p <= list_valid_r;
      tx_free_r    <= tx_free;
      tx_free_p    <= tx_free_r;
      enable_r     <= tool_enable;
      enable_p     <= enable_r;
    end
  end

  // SOURCE PORTS
  logic [19:0]  head_valid, head_tag, head_placeholder;
  logic [39:0]  head_owner;
  logic [3:0]   rep_done, rep_cancel, rep_d0, rep_d0_group_end, rep_d0_frame;
  logic [3:0]   rep_free, rep_discard;
  logic [15:0]  rep_group_end_tool;
  logic [7:0]   rep_tool;
  logic [11:0]  rep_d0_sub;

  logic [3:0]   grant_valid, grant_owner, grant_cond, grant_discard;
  logic [11:0]  grant_queue;
  logic [19:0]  grant_list;
  logic [11:0]  grant_dest;
  logic [19:0]  pop;

  logic [3:0]   bus_valid;
  logic [275:0] bus_word;
  logic [11:0]  bus_dest;
  logic [3:0]   source_grant;
  logic [19:0]  source_grant_list;

  for (genvar b = 0; b < 4; b++) begin : g_source
    logic source_ready;      // ready, kept beside the source's queues

    npb_reg_copy #(.INIT(1'b1)) reset_copy (.clk(clk), .in(rst), .out(source_rst[b]));

    always_ff @(posedge clk) begin
      if (source_rst[b]) source_ready <= 1'b0;
      else               source_ready <= 1'b1;
    end

    // The source decides an owner grant in the cycle it takes it and hands it over
    // unregistered. This is the grant's only register between the source, at the parser's
    // end of the band, and the owner's list engine, so the placer can put it beside the
    // list engine, and back-to-back owner transfers lose no cycle to it.
    always_ff @(posedge clk) begin
      if (source_rst[b]) ol_grant[b] <= 1'b0;
      else               ol_grant[b] <= source_grant[b];
      ol_grant_list[5*b +: 5] <= source_grant_list[5*b +: 5];
    end

    npb_xbar_source source (
      .clk              (clk),
      .rst              (source_rst[b]),
      .ready            (source_ready),
      .pq_valid         (pq_valid[b]),
      .pq_queue         (pq_queue[3*b +: 3]),
      .pq_data          (pq_data[64*b +: 64]),
      .pq_sop           (pq_sop[b]),
      .pq_eop           (pq_eop[b]),
      .pq_bytes         (pq_bytes[3*b +: 3]),
      .pq_free          (pq_free[50*b +: 50]),
      .head_valid       (head_valid[5*b +: 5]),
      .head_tag         (head_tag[5*b +: 5]),
      .head_placeholder (head_placeholder[5*b +: 5]),
      .head_owner       (head_owner[10*b +: 10]),
      .grant_valid      (grant_valid[b]),
      .grant_owner      (grant_owner[b]),
      .grant_queue      (grant_queue[3*b +: 3]),
      .grant_list       (grant_list[5*b +: 5]),
      .grant_dest       (grant_dest[3*b +: 3]),
      .grant_cond       (grant_cond[b]),
      .grant_discard    (grant_discard[b]),
      .pop              (pop[5*b +: 5]),
      .rep_done         (rep_done[b]),
      .rep_cancel       (rep_cancel[b]),
      .rep_tool         (rep_tool[2*b +: 2]),
      .rep_d0           (rep_d0[b]),
      .rep_d0_sub       (rep_d0_sub[3*b +: 3]),
      .rep_d0_group_end (rep_d0_group_end[b]),
      .rep_d0_frame     (rep_d0_frame[b]),
      .rep_group_end_tool (rep_group_end_tool[4*b +: 4]),
      .rep_free         (rep_free[b]),
      .rep_discard      (rep_discard[b]),
      .ol_head_valid    (list_valid_r[20*b +: 20]),
      .ol_grant         (source_grant[b]),
      .ol_grant_list    (source_grant_list[5*b +: 5]),
      .oo_valid         (oo_valid[b]),
      .oo_data          (oo_data[64*b +: 64]),
      .oo_sop           (oo_sop[b]),
      .oo_eop           (oo_eop[b]),
      .oo_bytes         (oo_bytes[3*b +: 3]),
      .bus_valid        (bus_valid[b]),
      .bus_word         (bus_word[69*b +: 69]),
      .bus_dest         (bus_dest[3*b +: 3])
    );
  end

  // REQUEST AND GRANT WIRES
  // One register stage each way carries the heads, reports and grants across the die.
  logic [19:0]  head_valid_p, head_tag_p, head_placeholder_p;
  logic [39:0]  head_owner_p;
  logic [3:0]   rep_done_p, rep_cancel_p, rep_d0_p, rep_d0_group_end_p, rep_d0_frame_p;
  logic [3:0]   rep_free_p, rep_discard_p;
  logic [15:0]  rep_group_end_tool_p;
  logic [7:0]   rep_tool_p;
  logic [11:0]  rep_d0_sub_p;
  logic [3:0]   tool_cancel_p;               // a cancelled grant per tool

  logic [3:0]   sched_grant_valid, sched_grant_owner, sched_grant_cond, sched_grant_discard;
  logic [11:0]  sched_grant_queue;
  logic [19:0]  sched_grant_list;
  logic [11:0]  sched_grant_dest;
  logic [19:0]  sched_pop;

  always_ff @(posedge clk) begin
    if (central_rst) begin
      head_valid_p <= '0;
      rep_done_p   <= '0;
      rep_cancel_p <= '0;
      tool_cancel_p <= '0;
      rep_d0_p     <= '0;
      rep_free_p   <= '0;
      rep_discard_p <= '0;
      rep_group_end_tool_p <= '0;
      grant_valid  <= '0;
      pop          <= '0;
    end else begin
      head_valid_p <= head_valid;
      rep_done_p   <= rep_done;
      rep_cancel_p <= rep_cancel;
      // The cancels are decoded by tool here, a cycle ahead of the reservation counts.
      tool_cancel_p <= '0;
      for (int t = 0; t < 4; t++)
        for (int b = 0; b < 4; b++)
          if (rep_cancel[b] && rep_tool[2*b +: 2] == 2'(t)) tool_cancel_p[t] <= 1'b1;
      rep_d0_p     <= rep_d0;
      rep_free_p   <= rep_free;
      rep_discard_p <= rep_discard;
      rep_group_end_tool_p <= rep_group_end_tool;
      grant_valid  <= sched_grant_valid;
      pop          <= sched_pop;
    end
    head_tag_p         <= head_tag;
    head_placeholder_p <= head_placeholder;
    head_owner_p       <= head_owner;
    rep_tool_p         <= rep_tool;
    rep_d0_sub_p       <= rep_d0_sub;
    rep_d0_group_end_p <= rep_d0_group_end;
    rep_d0_frame_p     <= rep_d0_frame;
    grant_owner        <= sched_grant_owner;
    grant_queue        <= sched_grant_queue;
    grant_list         <= sched_grant_list;
    grant_dest         <= sched_grant_dest;
    grant_cond         <= sched_grant_cond;
    grant_discard      <= sched_grant_discard;
  end

  // SOURCE BUSES
  // Remote slices take each bus two registers after the source register, the diagonal takes
  // it straight from the source register.
  logic [3:0]   bus_valid_1, bus_valid_2;
  logic [275:0] bus_word_1, bus_word_2;
  logic [11:0]  bus_dest_1, bus_dest_2;

  always_ff @(posedge clk) begin
    if (central_rst) begin
      bus_valid_1 <= '0;
      bus_valid_2 <= '0;
    end else begin
      bus_valid_1 <= bus_valid;
      bus_valid_2 <= bus_valid_1;
    end
    bus_word_1 <= bus_word;
    bus_word_2 <= bus_word_1;
    bus_dest_1 <= bus_dest;
    bus_dest_2 <= bus_dest_1;
  end

  // SLICE INPUTS
  logic [7:0] con_done, con_done_p;
  logic [3:0] tool_beat, tool_beat_p, tool_refund, tool_refund_p;
  logic [35:0] tool_refund_length, tool_refund_length_p;

  for (genvar j = 0; j < 4; j++) begin : g_sink
    logic [3:0]   tap_valid;
    logic [275:0] tap_word;
    logic [11:0]  tap_dest;
    logic [68:0]  oi_word, ti_word;

    for (genvar b = 0; b < 4; b++) begin : g_tap
      if (b == j) begin : g_diagonal
        assign tap_valid[b]          = bus_valid[b];
        assign tap_word[69*b +: 69]  = bus_word[69*b +: 69];
        assign tap_dest[3*b +: 3]    = bus_dest[3*b +: 3];
      end else begin : g_remote
        assign tap_valid[b]          = bus_valid_2[b];
        assign tap_word[69*b +: 69]  = bus_word_2[69*b +: 69];
        assign tap_dest[3*b +: 3]    = bus_dest_2[3*b +: 3];
      end
    end

    npb_reg_copy #(.INIT(1'b1)) reset_copy (.clk(clk), .in(rst), .out(sink_rst[j]));

    npb_xbar_sink #(.SLICE(j)) sink (
      .clk        (clk),
      .rst        (sink_rst[j]),
      .bus_valid  (tap_valid),
      .bus_word   (tap_word),
      .bus_dest   (tap_dest),
      .oi_valid   (oi_valid[j]),
      .oi_word    (oi_word),
      .ti_valid   (ti_valid[j]),
      .ti_word    (ti_word),
      .owner_done (con_done[j]),
      .tool_done  (con_done[4+j]),
      .tool_beat  (tool_beat[j]),
      .tool_refund       (tool_refund[j]),
      .tool_refund_length (tool_refund_length[9*j +: 9])
    );

    assign oi_data[64*j +: 64] = oi_word[63:0];
    assign oi_sop[j]           = oi_word[64];
    assign oi_eop[j]           = oi_word[65];
    assign oi_bytes[3*j +: 3]  = oi_word[68:66];
    assign ti_data[64*j +: 64] = ti_word[63:0];
    assign ti_sop[j]           = ti_word[64];
    assign ti_eop[j]           = ti_word[65];
    assign ti_bytes[3*j +: 3]  = ti_word[68:66];
  end

  always_ff @(posedge clk) begin
    if (central_rst) begin
      con_done_p    <= '0;
      tool_beat_p   <= '0;
      tool_refund_p <= '0;
    end else begin
      con_done_p    <= con_done;
      tool_beat_p   <= tool_beat;
      tool_refund_p <= tool_refund;
    end
    tool_refund_length_p <= tool_refund_length;
  end

  // ALLOCATOR
  npb_xbar_sched sched (
    .clk               (clk),
    .rst               (central_rst),
    .credit_rst        (credit_rst),
    .head_valid        (head_valid_p),
    .head_tag          (head_tag_p),
    .head_placeholder  (head_placeholder_p),
    .head_owner        (head_owner_p),
    .rep_done          (rep_done_p),
    .rep_cancel        (rep_cancel_p),
    .rep_tool          (rep_tool_p),
    .tool_cancel       (tool_cancel_p),
    .rep_d0            (rep_d0_p),
    .rep_d0_sub        (rep_d0_sub_p),
    .rep_d0_group_end  (rep_d0_group_end_p),
    .rep_d0_frame      (rep_d0_frame_p),
    .rep_group_end_tool (rep_group_end_tool_p),
    .rep_free          (rep_free_p),
    .rep_discard       (rep_discard_p),
    .ol_head_valid     (list_valid_p),
    .con_done          (con_done_p),
    .tool_beat         (tool_beat_p),
    .tool_refund       (tool_refund_p),
    .tool_refund_length (tool_refund_length_p),
    .tx_free           (tx_free_p),
    .tool_enable       (enable_p),
    .grant_valid       (sched_grant_valid),
    .grant_owner       (sched_grant_owner),
    .grant_queue       (sched_grant_queue),
    .grant_list        (sched_grant_list),
    .grant_dest        (sched_grant_dest),
    .grant_cond        (sched_grant_cond),
    .grant_discard     (sched_grant_discard),
    .pop               (sched_pop),
    .stat_groups       (sched_stat_groups),
    .stat_owner_frames (sched_stat_owner_frames),
    .stat_discards     (sched_stat_discards)
  );

endmodule
