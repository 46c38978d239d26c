// Crossbar allocator: owner input arbiters, tool schedulers and bus arbiters.
module npb_xbar_sched #(
  parameter int FREE_LAG = 3   // return delay of a written word, for tx_free lagging up to FREE_LAG + 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         credit_rst,     // a copy of rst for the transmit FIFO credit counts

  // SOURCE HEADS, queue q of source b at index 5b + q
  input  logic [19:0]  head_valid,
  input  logic [19:0]  head_tag,
  input  logic [19:0]  head_placeholder,
  input  logic [39:0]  head_owner,

  // SOURCE REPORTS
  input  logic [3:0]   rep_done,
  input  logic [3:0]   rep_cancel,
  input  logic [7:0]   rep_tool,       // tool of a cancelled grant or of a streamed D0
  input  logic [3:0]   tool_cancel,    // rep_cancel decoded by tool
  input  logic [3:0]   rep_d0,
  input  logic [11:0]  rep_d0_sub,     // list within the tool, 4 for the free list
  input  logic [3:0]   rep_d0_group_end,
  input  logic [3:0]   rep_d0_frame,
  input  logic [15:0]  rep_group_end_tool, // 4b + T: a D0 from bus b ended a group of tool T
  input  logic [3:0]   rep_free,       // a discard grant answered
  input  logic [3:0]   rep_discard,    // a frame discarded at its grant

  // OWNER LISTS, list L of owner o at index 20o + L
  input  logic [79:0]  ol_head_valid,

  // CONSUMERS, owner inputs 3:0 and tool inputs 7:4
  input  logic [7:0]   con_done,
  input  logic [3:0]   tool_beat,
  input  logic [3:0]   tool_refund,
  input  logic [35:0]  tool_refund_length, // {any tail bytes, whole words} of the frame
  input  logic [39:0]  tx_free,
  input  logic [3:0]   tool_enable,    // registered copy of the CONTROL tool enables

  // GRANTS PER BUS
  output logic [3:0]   grant_valid,
  output logic [3:0]   grant_owner,
  output logic [11:0]  grant_queue,
  output logic [19:0]  grant_list,
  output logic [11:0]  grant_dest,     // {tool input, slice}
  output logic [3:0]   grant_cond,
  output logic [3:0]   grant_discard,
  output logic [19:0]  pop,

  output logic [3:0]   stat_groups,
  output logic [3:0]   stat_owner_frames,
  output logic [3:0]   stat_discards
);

  // Every grant of an enabled tool first reserves the largest frame, 250 words, and the tool
  // input returns the difference when the frame's D0 arrives. A discard reserves nothing. A tool is offered a frame only while its
  // credit covers one more such reservation, so no word count is compared on the request path.
  localparam logic [9:0]  MAX_WORDS = 10'd250;

  // HELPERS
  // First requester above the last one served, else the lowest.
  function automatic logic [2:0] rr_pick(input logic [7:0] req, input logic [2:0] last);
    logic [2:0] pick;
    logic       found;
    pick  = last;
    found = 1'b0;
    for (int k = 0; k < 8; k++)
      if (!found && req[k] && 3'(k) > last) begin
        pick  = 3'(k);
        found = 1'b1;
      end
    for (int k = 0; k < 8; k++)
      if (!found && req[k]) begin
        pick  = 3'(k);
        found = 1'b1;
      end
    return pick;
  endfunction

  // Small arithmetic is written as tables, so that it maps to LUTs and not to carry chains.
  // Next reservation count from {count, up, down, down}.
  function automatic logic [63:0] count_table();
    for (int n = 0; n < 32; n++)
      count_table[2*n +: 2] = 2'((n >> 3) + ((n >> 2) & 1) - ((n >> 1) & 1) - (n & 1));
  endfunction

  // List granted from {tool, pick}: picks 0 to 3 are the group lists, 4 to 7 the free list.
  function automatic logic [159:0] list_table();
    for (int n = 0; n < 32; n++)
      list_table[5*n +: 5] = 5'(5*(n >> 3) + ((n & 4) != 0 ? 4 : (n & 3)));
  endfunction

  // Credit change from {grant, cancel, refund, refund with tail bytes, written word}. A
  // refund returns the largest frame less the frame's own words, whose whole words are added
  // apart.
  function automatic logic [351:0] step_table();
    for (int n = 0; n < 32; n++)
      step_table[11*n +: 11] = 11'(int'(MAX_WORDS) * (((n >> 4) & 1) - ((n >> 3) & 1) - ((n >> 2) & 1))
                                   + ((n >> 1) & 1) - (n & 1));
  endfunction

  localparam logic [63:0]  COUNT_STEP = count_table();
  localparam logic [159:0] LIST_OF    = list_table();
  localparam logic [351:0] CREDIT_STEP = step_table();

  // One-hot pick: the lowest request under the mask, else the lowest request.
  function automatic logic [7:0] first_one(input logic [7:0] req, input logic [7:0] mask);
    logic [7:0] high, pick;
    logic       found;
    high  = req & mask;
    pick  = '0;
    found = 1'b0;
    for (int k = 0; k < 8; k++)
      if (!found && high[k]) begin
        pick[k] = 1'b1;
        found   = 1'b1;
      end
    for (int k = 0; k < 8; k++)
      if (!found && req[k]) begin
        pick[k] = 1'b1;
        found   = 1'b1;
      end
    return pick;
  endfunction

  // A consumer takes a reservation when idle, or behind one on the same bus, because frames
  // on one bus reach it in order.
  function automatic logic con_free(input logic [1:0] count, input logic [1:0] on_bus,
                                    input logic [1:0] b);
    return count == 2'd0 || (count == 2'd1 && on_bus == b);
  endfunction

  // STATE
  logic [7:0]            bus_count;      // transfers granted and not yet done, per bus
  logic [15:0]           con_count;      // reservations per consumer, all on con_bus
  logic [15:0]           con_bus;
  logic [19:0]           exp_tag;
  logic [15:0]           wait_group;     // 4T + i: queue (i, T) waits for a group
  logic [31:0]           wait_owner;
  logic [39:0]           reserved;       // one largest frame plus the words reserved at
                                         // tool T and not yet written
  logic [3:0]            credit_ok;
  logic [15:0]           recent;         // 4T + n: tool T granted n + 1 cycles ago
  logic [3:0]            recent_input;   // owner input j granted in the last cycle
  logic [3:0]            group_ended;    // a group of tool T ended in the last cycle
  logic [4*FREE_LAG-1:0] beat_delay;
  logic [31:0]           tool_mask;      // 8T + k: candidates above the one served last
  logic [7:0]            owner_rr;
  logic [19:0]           bus_mask;       // 5b + r: requesters above the one served last

  // CURRENT CONDITIONS
  logic [19:0] fresh;
  logic [3:0]  bus_free;
  logic [3:0]  bus_free_tool;            // a tool may take the bus
  logic [31:0] con_open;                 // 4c + b: consumer c may take a frame from bus b

  // A tool does not take the second slot of a bus while its redirect queue shows a frame,
  // and an owner input takes a second frame from its bus only while no other bus shows one
  // for it. Otherwise the owner's own slice, whose bus streams the releases to every tool,
  // finds that bus full whenever the input comes free, and a remote slice can keep the input
  // by chaining frames, at full skew.
  always_comb begin
    for (int n = 0; n < 20; n++)
      fresh[n] = head_valid[n] && head_tag[n] == exp_tag[n];
    for (int b = 0; b < 4; b++) begin
      bus_free[b]      = bus_count[2*b +: 2] != 2'd2;
      bus_free_tool[b] = bus_count[2*b +: 2] == 2'd0
                         || (bus_count[2*b +: 2] == 2'd1 && !fresh[5*b + 4]);
    end
    for (int c = 0; c < 8; c++)
      for (int b = 0; b < 4; b++)
        con_open[4*c + b] = con_free(con_count[2*c +: 2], con_bus[2*c +: 2], 2'(b));
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        if (con_count[2*j +: 2] != 2'd0)
          for (int o = 0; o < 4; o++)
            if (o != b && fresh[5*o + 4] && head_owner[2*(5*o + 4) +: 2] == 2'(j))
              con_open[4*j + b] = 1'b0;
  end

  // TOOL CANDIDATES
  // Stream i of tool T is queue (i, T), or while that queue waits for a group, list 5T + i of
  // the owner named by the placeholder. Candidates 4 to 7 are the free lists of owners 0 to 3.
  logic [15:0] stream_valid;             // 4T + i
  logic [31:0] stream_bus;               // 2(4T + i): bus of stream i
  logic [15:0] free_valid;               // 4T + o

  always_comb begin
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++) begin
        stream_bus[2*(4*t + i) +: 2] = wait_group[4*t + i] ? wait_owner[2*(4*t + i) +: 2] : 2'(i);
        stream_valid[4*t + i] = fresh[5*i + t] && !head_placeholder[5*i + t]
                                && !wait_group[4*t + i];
        for (int o = 0; o < 4; o++)
          if (wait_group[4*t + i] && wait_owner[2*(4*t + i) +: 2] == 2'(o))
            stream_valid[4*t + i] = ol_head_valid[20*o + 5*t + i];
        free_valid[4*t + i] = ol_head_valid[20*i + 5*t + 4];
      end
  end

  // CANDIDATE REGISTERS
  // Availability, pick and bus grant are three registered steps. A grant changes what the
  // earlier steps saw, so a tool is held back for five cycles after its grant (until credit_ok
  // includes it), an owner input for two, and a tool for two after one of its groups ends.
  // All but the last cycle of each hold are applied at the pick, to keep the grant step short.
  // A tool is also held from an owner grant or a discard grant until the source reports its
  // D0, its cancel or its discard. Otherwise a tool that needs no credit, as a disabled one,
  // takes its list again behind a group's last frame, and the void grant holds the second
  // slot of the owner's bus for a whole transfer before the source cancels it. The hold also
  // keeps a tool's discard reports one at a time.
  logic [3:0] group_end_now;
  logic [3:0] owner_wait;                // an owner grant of tool T not yet reported
  logic [3:0] owner_report;              // a D0 or cancel of tool T

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      owner_report[t] = tool_cancel[t];
      for (int b = 0; b < 4; b++)
        if ((rep_d0[b] || rep_free[b]) && rep_tool[2*b +: 2] == 2'(t)) owner_report[t] = 1'b1;
    end
  end

  // The sources decode the group end by tool, so the pick sees a four-input OR here and
  // not the report fields' decode (run 24 seed 3 missed by that decode).
  always_comb begin
    for (int t = 0; t < 4; t++)
      group_end_now[t] = rep_group_end_tool[t] || rep_group_end_tool[4 + t]
                         || rep_group_end_tool[8 + t] || rep_group_end_tool[12 + t];
  end

  logic [31:0] t_avail;                  // 8T + k
  logic [31:0] t_bus;                    // 2(4T + i): bus of stream i
  logic [15:0] t_group;                  // stream i is a group list
  logic [15:0] r_avail;                  // 4j + b
  logic [15:0] r_want;                   // 4j + b: bus b shows a redirect frame for input j
  logic [3:0]  t_discard;                // tool T was disabled at this sample
  logic [15:0] t_bus_avail;              // 4T + b: tool T has a candidate on bus b

  // LOW TOOLS
  // An enabled tool whose transmit FIFO holds 128 words or fewer and that has no frame on its
  // way is low. A tool that is not low does not ask for a bus on which a low tool that may
  // ask has a candidate, so the low tool takes its turn ahead of tools whose FIFOs still hold
  // frames. A tool at
  // its line rate that loses turns on the owner's bus to such tools never makes them up, and
  // its released frames hold their cells at the owner meanwhile.
  localparam logic [9:0] LOW_FREE = 10'd376;

  logic [3:0]  tool_low;

  always_ff @(posedge clk)
    for (int t = 0; t < 4; t++)
      tool_low[t] <= tool_enable[t] && tx_free[10*t +: 10] >= LOW_FREE
                     && con_count[2*(4 + t) +: 2] == 2'd0;

  // The enable is sampled once here. The same sample marks the grant a discard and lets it
  // pass without credit, so a discard never reserves words and an enabled grant never skips
  // the credit test.
  always_ff @(posedge clk) begin
    t_discard <= ~tool_enable;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++) begin
        t_avail[8*t + i] <= 1'b0;
        for (int b = 0; b < 4; b++)
          if (stream_bus[2*(4*t + i) +: 2] == 2'(b))
            t_avail[8*t + i] <= stream_valid[4*t + i] && bus_free_tool[b]
                                && con_open[4*(4 + t) + b] && (credit_ok[t] || !tool_enable[t]);
        t_avail[8*t + 4 + i] <= free_valid[4*t + i] && bus_free_tool[i]
                                && con_open[4*(4 + t) + i] && (credit_ok[t] || !tool_enable[t]);
        t_bus[2*(4*t + i) +: 2] <= stream_bus[2*(4*t + i) +: 2];
        t_group[4*t + i]        <= wait_group[4*t + i];
      end
    for (int t = 0; t < 4; t++)
      for (int b = 0; b < 4; b++) begin
        logic any;
        any = free_valid[4*t + b];
        for (int i = 0; i < 4; i++)
          if (stream_bus[2*(4*t + i) +: 2] == 2'(b) && stream_valid[4*t + i]) any = 1'b1;
        t_bus_avail[4*t + b] <= any && bus_free_tool[b] && con_open[4*(4 + t) + b]
                                && (credit_ok[t] || !tool_enable[t]);
      end
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++) begin
        r_avail[4*j + b] <= fresh[5*b + 4] && head_owner[2*(5*b + 4) +: 2] == 2'(j)
                            && bus_free[b] && con_open[4*j + b];
        r_want[4*j + b]  <= fresh[5*b + 4] && head_owner[2*(5*b + 4) +: 2] == 2'(j);
      end
  end

  // CONSUMER PICKS
  // Each pick names its bus one-hot, so a bus request is a single gate.
  logic [15:0] tp_sel;                   // 4T + b: tool T asks for bus b
  logic [31:0] tp_pick;                  // 8T + k: one-hot candidate
  logic [3:0]  tp_owner;                 // the pick is an owner list
  logic [3:0]  tp_discard;               // the pick is a discard
  logic [19:0] tp_list;                  // 5T: list of the pick
  logic [15:0] rp_sel;                   // 4j + b: owner input j asks for bus b
  logic [7:0]  rp_turn;                  // 2j: the bus whose turn it is at input j

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [7:0] p;
      logic       valid;
      p     = first_one(t_avail[8*t +: 8], tool_mask[8*t +: 8]);
      valid = t_avail[8*t +: 8] != 8'd0 && recent[4*t +: 4] == 4'd0
              && !group_end_now[t] && !group_ended[t] && !owner_wait[t];
      for (int b = 0; b < 4; b++) begin
        logic on_bus;
        logic low_waits;
        on_bus    = p[4 + b];
        low_waits = 1'b0;
        for (int i = 0; i < 4; i++)
          if (p[i] && t_bus[2*(4*t + i) +: 2] == 2'(b)) on_bus = 1'b1;
        for (int u = 0; u < 4; u++)
          if (u != t && tool_low[u] && t_bus_avail[4*u + b] && recent[4*u +: 4] == 4'd0
              && !owner_wait[u])
            low_waits = 1'b1;
        tp_sel[4*t + b] <= valid && on_bus && (tool_low[t] || !low_waits);
      end
      tp_pick[8*t +: 8] <= p;
      tp_owner[t]       <= (p[3:0] & t_group[4*t +: 4]) != 4'd0 || p[7:4] != 4'd0;
      tp_discard[t]     <= t_discard[t];
      tp_list[5*t +: 5] <= LIST_OF[5*{2'(t), p[7:4] != 4'd0, p[2] || p[3], p[1] || p[3]} +: 5];
    end
    for (int j = 0; j < 4; j++) begin
      logic [2:0] pick;
      pick = rr_pick({4'd0, r_avail[4*j +: 4]}, {1'b0, owner_rr[2*j +: 2]});
      rp_turn[2*j +: 2] <= 2'(rr_pick({4'd0, r_want[4*j +: 4]}, {1'b0, owner_rr[2*j +: 2]}));
      for (int b = 0; b < 4; b++)
        rp_sel[4*j + b] <= r_avail[4*j +: 4] != 4'd0 && !recent_input[j] && pick == 3'(b);
    end
  end

  // BUS GRANTS
  // Requester 0 of a bus is its redirect queue, requester 1 + T is tool T. The arbiter is
  // one-hot: the lowest requester above the last one served, else the lowest.
  logic [19:0] req;                      // 5b + r
  logic [19:0] grant;                    // one-hot per bus
  logic [7:0]  req_input;                // owner input asking for bus b
  logic [3:0]  granted;
  logic [3:0]  tool_granted;
  logic [3:0]  tool_reserved;            // an enabled tool's grant, which holds its input
  logic [3:0]  input_granted;

  always_comb begin
    req       = '0;
    req_input = '0;
    for (int b = 0; b < 4; b++) begin
      for (int j = 3; j >= 0; j--)
        if (rp_sel[4*j + b] && !recent_input[j]) begin
          req[5*b]            = 1'b1;
          req_input[2*b +: 2] = 2'(j);
        end
      for (int t = 0; t < 4; t++)
        req[5*b + 1 + t] = tp_sel[4*t + b] && !recent[4*t];
      if (!bus_free[b]) req[5*b +: 5] = '0;
      granted[b] = req[5*b +: 5] != 5'd0;
    end

    for (int b = 0; b < 4; b++) begin
      logic [4:0] high, pick;
      logic       found;
      high  = req[5*b +: 5] & bus_mask[5*b +: 5];
      pick  = '0;
      found = 1'b0;
      for (int r = 0; r < 5; r++)
        if (!found && high[r]) begin
          pick[r] = 1'b1;
          found   = 1'b1;
        end
      for (int r = 0; r < 5; r++)
        if (!found && req[5*b + r]) begin
          pick[r] = 1'b1;
          found   = 1'b1;
        end
      grant[5*b +: 5] = pick;
    end

    for (int t = 0; t < 4; t++) begin
      tool_granted[t]  = grant[1 + t] || grant[6 + t] || grant[11 + t] || grant[16 + t];
      tool_reserved[t] = tool_granted[t] && !tp_discard[t];
    end
    for (int j = 0; j < 4; j++) begin
      input_granted[j] = 1'b0;
      for (int b = 0; b < 4; b++)
        if (grant[5*b] && req_input[2*b +: 2] == 2'(j)) input_granted[j] = 1'b1;
    end
  end

  // RESERVATION COUNTS
  logic [7:0]  bus_next;
  logic [15:0] con_next;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bus_next[2*b +: 2] = COUNT_STEP[2*{bus_count[2*b +: 2], granted[b], rep_done[b], 1'b0} +: 2];
    for (int j = 0; j < 4; j++)
      con_next[2*j +: 2] = COUNT_STEP[2*{con_count[2*j +: 2], input_granted[j], con_done[j], 1'b0} +: 2];
    for (int t = 0; t < 4; t++)
      con_next[2*(4 + t) +: 2] = COUNT_STEP[2*{con_count[2*(4 + t) +: 2], tool_reserved[t],
                                                con_done[4 + t], tool_cancel[t]} +: 2];
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_count    <= '0;
      con_count    <= '0;
      con_bus      <= '0;
      exp_tag      <= '0;
      wait_group   <= '0;
      wait_owner   <= '0;
      recent       <= '0;
      recent_input <= '0;
      owner_wait   <= '0;
      group_ended  <= '0;
      tool_mask    <= {4{8'b11111110}};
      owner_rr     <= '0;
      bus_mask     <= '0;
      grant_valid  <= '0;
      pop          <= '0;
    end else begin
      bus_count   <= bus_next;
      con_count   <= con_next;
      grant_valid <= granted;

      // Group ends, then placeholder pops
      group_ended <= group_end_now;
      for (int t = 0; t < 4; t++)
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 4; i++)
            if (rep_d0[b] && rep_d0_group_end[b] && rep_tool[2*b +: 2] == 2'(t)
                && rep_d0_sub[3*b +: 3] == 3'(i))
              wait_group[4*t + i] <= 1'b0;

      for (int t = 0; t < 4; t++)
        for (int i = 0; i < 4; i++) begin
          pop[5*i + t] <= 1'b0;
          if (fresh[5*i + t] && head_placeholder[5*i + t] && !wait_group[4*t + i]) begin
            pop[5*i + t]                 <= 1'b1;
            wait_group[4*t + i]          <= 1'b1;
            wait_owner[2*(4*t + i) +: 2] <= head_owner[2*(5*i + t) +: 2];
            exp_tag[5*i + t]             <= ~exp_tag[5*i + t];
          end
        end

      // Grants
      // The grant fields are not cleared between grants, because a source reads them only
      // with grant_valid.
      for (int b = 0; b < 4; b++) begin
        grant_cond[b]         <= bus_count[2*b +: 2] != 2'd0;
        grant_owner[b]        <= (grant[5*b + 1 +: 4] & tp_owner) != 4'd0;
        grant_discard[b]      <= (grant[5*b + 1 +: 4] & tp_discard) != 4'd0;
        grant_queue[3*b +: 3] <= {grant[5*b], grant[5*b + 3] || grant[5*b + 4],
                                  grant[5*b + 2] || grant[5*b + 4]};
        for (int n = 0; n < 5; n++)
          grant_list[5*b + n] <= (grant[5*b + 1] && tp_list[n]) || (grant[5*b + 2] && tp_list[5 + n])
                                 || (grant[5*b + 3] && tp_list[10 + n])
                                 || (grant[5*b + 4] && tp_list[15 + n]);
        grant_dest[3*b +: 3]  <= grant[5*b] ? {1'b0, req_input[2*b +: 2]}
                                            : {1'b1, grant[5*b + 3] || grant[5*b + 4],
                                               grant[5*b + 2] || grant[5*b + 4]};

        if (granted[b])
          for (int r = 0; r < 5; r++)
            if (grant[5*b + r]) bus_mask[5*b +: 5] <= 5'(5'b11110 << r);
        if (grant[5*b]) exp_tag[5*b + 4] <= ~exp_tag[5*b + 4];
        for (int j = 0; j < 4; j++)
          if (grant[5*b] && req_input[2*b +: 2] == 2'(j)) begin
            con_bus[2*j +: 2]  <= 2'(b);
            // a bus passed over because it was full keeps its turn
            owner_rr[2*j +: 2] <= rp_turn[2*j +: 2] == 2'(b) ? 2'(b) : rp_turn[2*j +: 2] - 2'd1;
          end
        for (int t = 0; t < 4; t++)
          if (grant[5*b + 1 + t]) begin
            // A discard grant reserves nothing but writes con_bus too. Its candidate passed
            // con_open, so the tool holds no reservation or holds one on bus b.
            con_bus[2*(4 + t) +: 2] <= 2'(b);
            for (int k = 0; k < 8; k++)
              tool_mask[8*t + k] <= (tp_pick[8*t +: 8] & ((8'd1 << k) - 8'd1)) != 8'd0;
            if (!tp_owner[t]) exp_tag[5*b + t] <= ~exp_tag[5*b + t];
          end
      end
      for (int t = 0; t < 4; t++)
        recent[4*t +: 4] <= {recent[4*t +: 3], tool_granted[t]};
      recent_input <= input_granted;
      for (int t = 0; t < 4; t++)
        if (tool_granted[t] && (tp_owner[t] || tp_discard[t])) owner_wait[t] <= 1'b1;
        else if (owner_report[t])           owner_wait[t] <= 1'b0;
    end
  end

  // TRANSMIT FIFO CREDIT
  // The count is kept in three registered steps (change, count, comparison), so a grant shows
  // in credit_ok three cycles later. The count starts at one largest frame, so the comparison
  // needs no subtraction.
  logic [3:0]  granted_r;
  logic [43:0] delta;                    // signed change per tool, 11 bits each

  always_ff @(posedge clk) begin
    if (credit_rst) begin
      granted_r  <= '0;
      delta      <= '0;
      credit_ok  <= '0;
      beat_delay <= '0;
      for (int t = 0; t < 4; t++) reserved[10*t +: 10] <= MAX_WORDS;
    end else begin
      granted_r <= tool_reserved;
      for (int t = 0; t < 4; t++) begin
        logic [4:0] events;
        events = {granted_r[t], tool_cancel[t], tool_refund[t],
                  tool_refund[t] && tool_refund_length[9*t + 8],
                  beat_delay[FREE_LAG*t + FREE_LAG-1]};
        beat_delay[FREE_LAG*t +: FREE_LAG] <= {beat_delay[FREE_LAG*t +: FREE_LAG-1], tool_beat[t]};
        delta[11*t +: 11] <= CREDIT_STEP[11*events +: 11]
                             + (tool_refund[t] ? {3'd0, tool_refund_length[9*t +: 8]} : 11'd0);
        reserved[10*t +: 10] <= reserved[10*t +: 10] + delta[11*t +: 10];
        credit_ok[t] <= tx_free[10*t +: 10] >= reserved[10*t +: 10];
      end
    end
  end

  // STATISTICS
  // Streams to one tool hold its input one at a time, so at most one D0 per tool is reported
  // in a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_groups       <= '0;
      stat_owner_frames <= '0;
      stat_discards     <= '0;
    end else begin
      stat_groups       <= '0;
      stat_owner_frames <= '0;
      stat_discards     <= '0;
      for (int b = 0; b < 4; b++)
        for (int t = 0; t < 4; t++)
          if (rep_d0[b] && rep_tool[2*b +: 2] == 2'(t)) begin
            if (rep_d0_group_end[b] && rep_d0_sub[3*b +: 3] != 3'd4) stat_groups[t] <= 1'b1;
            if (rep_d0_frame[b]) stat_owner_frames[t] <= 1'b1;
          end
      for (int b = 0; b < 4; b++)
        for (int t = 0; t < 4; t++)
          if (rep_discard[b] && rep_tool[2*b +: 2] == 2'(t)) stat_discards[t] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // cycles since tool T last held a reservation or took a grant
  int quiet [4];

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      if (rst || credit_rst || con_count[2*(4 + t) +: 2] != 2'd0 || tool_granted[t]) quiet[t] <= 0;
      else if (quiet[t] < 1000)                                                   quiet[t] <= quiet[t] + 1;
  end

  always @(posedge clk) begin
    if (!rst)
      for (int t = 0; t < 4; t++) begin
        int reports, frees, discards;
        logic group_end;
        reports   = 0;
        frees     = 0;
        discards  = 0;
        group_end = 1'b0;
        for (int b = 0; b < 4; b++)
          if (rep_tool[2*b +: 2] == 2'(t)) begin
            if (rep_d0[b]) reports++;
            if (rep_free[b]) frees++;
            if (rep_discard[b]) discards++;
            if (rep_d0[b] && rep_d0_group_end[b] && rep_d0_sub[3*b +: 3] != 3'd4) group_end = 1'b1;
          end
        assert (reports <= 1) else $error("xbar sched: two D0 reports for tool %0d", t);
        assert (frees <= 1 && discards <= 1) else $error("xbar sched: two discards for tool %0d", t);
        assert (group_end_now[t] == group_end)
          else $error("xbar sched: group end of tool %0d decoded wrongly", t);
        // Every word reserved at the tool comes back, whatever its enable did meanwhile.
        assert (quiet[t] < FREE_LAG + 4 || reserved[10*t +: 10] == MAX_WORDS)
          else $error("xbar sched: tool %0d reservations not back at idle", t);
        assert (reserved[10*t +: 10] >= MAX_WORDS && reserved[10*t +: 10] <= MAX_WORDS + 10'd512)
          else $error("xbar sched: tool %0d reservations out of range", t);
        // discard grant beside a reservation on another bus
        for (int b = 0; b < 4; b++)
          assert (!(grant[5*b + 1 + t] && tp_discard[t]) || con_count[2*(4 + t) +: 2] == 2'd0
                  || con_bus[2*(4 + t) +: 2] == 2'(b))
            else $error("xbar sched: discard grant of tool %0d on bus %0d while it holds bus %0d",
                        t, b, con_bus[2*(4 + t) +: 2]);
        assert ($countones(rep_cancel & {rep_tool[7:6] == 2'(t), rep_tool[5:4] == 2'(t),
                                         rep_tool[3:2] == 2'(t), rep_tool[1:0] == 2'(t)}) <= 1)
          else $error("xbar sched: two cancels for tool %0d", t);
        assert (tool_cancel[t] == ((rep_cancel & {rep_tool[7:6] == 2'(t), rep_tool[5:4] == 2'(t),
                                                  rep_tool[3:2] == 2'(t), rep_tool[1:0] == 2'(t)}) != 4'd0))
          else $error("xbar sched: cancel of tool %0d decoded wrongly", t);
      end
  end
`endif

endmodule
