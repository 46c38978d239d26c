// Unit testbench of the crossbar with parser, owner and tool models.
module tb_xbar;

  // SETTINGS
  string       test;
  int          seed;
  int          frames_per_source;
  int          owner_latency;         // 0 draws 1 to 8 per grant
  int          write_lag;             // cycles before a written tool word shows in tx_free
  int          read_lag;
  int          skew_owner;

  localparam int TX_WORDS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         ready;
  logic [3:0]   pq_valid, pq_sop, pq_eop;
  logic [11:0]  pq_queue, pq_bytes;
  logic [255:0] pq_data;
  logic [199:0] pq_free;
  logic [3:0]   oi_valid, oi_sop, oi_eop;
  logic [255:0] oi_data;
  logic [11:0]  oi_bytes;
  logic [79:0]  ol_head_valid;
  logic [719:0] ol_head_words;
  logic [3:0]   ol_grant;
  logic [19:0]  ol_grant_list;
  logic [3:0]   oo_valid, oo_sop, oo_eop;
  logic [255:0] oo_data;
  logic [11:0]  oo_bytes;
  logic [3:0]   ti_valid, ti_sop, ti_eop;
  logic [255:0] ti_data;
  logic [11:0]  ti_bytes;
  logic [39:0]  tx_free;
  logic [3:0]   stat_groups, stat_owner_frames, stat_discards;
  logic [3:0]   tool_enable = 4'hF;

  npb_xbar dut (
    .clk (clk), .rst (rst), .ready (ready),
    .pq_valid (pq_valid), .pq_queue (pq_queue), .pq_data (pq_data), .pq_sop (pq_sop),
    .pq_eop (pq_eop), .pq_bytes (pq_bytes), .pq_free (pq_free),
    .oi_valid (oi_valid), .oi_data (oi_data), .oi_sop (oi_sop), .oi_eop (oi_eop),
    .oi_bytes (oi_bytes),
    .ol_head_valid (ol_head_valid), .ol_head_words (ol_head_words), .ol_grant (ol_grant),
    .ol_grant_list (ol_grant_list),
    .oo_valid (oo_valid), .oo_data (oo_data), .oo_sop (oo_sop), .oo_eop (oo_eop),
    .oo_bytes (oo_bytes),
    .ti_valid (ti_valid), .ti_data (ti_data), .ti_sop (ti_sop), .ti_eop (ti_eop),
    .ti_bytes (ti_bytes), .tx_free (tx_free), .tool_enable (tool_enable),
    .sched_stat_groups (stat_groups), .sched_stat_owner_frames (stat_owner_frames),
    .sched_stat_discards (stat_discards)
  );

  // FRAME IDENTITY
  // id: 31:30 type, 29:28 source, 27:26 owner, 25:24 tool, 23:0 sequence
  localparam int T_QUEUE = 0, T_FRAGMENT = 1, T_GROUP = 2, T_FREE = 3;

  int errors = 0;
  int sequence_number = 0;

  function automatic int make_id(int kind, int source, int owner, int tool);
    sequence_number++;
    return (kind << 30) | (source << 28) | (owner << 26) | (tool << 24)
           | (sequence_number & 32'hFFFFFF);
  endfunction

  function automatic logic [63:0] data_word(int id, int k, int length);
    return {id[31:0], 16'(k), 5'd0, 11'(length)} ^ {32'h0, 32'(id) * 32'h9E3779B1};
  endfunction

  function automatic logic [63:0] d0_word(int kind, int source, int tool, int owner,
                                          bit group_end, int length, int id);
    logic [63:0] d;
    d = '0;
    d[63:62] = 2'(kind);
    d[61:60] = 2'(source);
    d[59:58] = 2'(tool);
    d[57:56] = 2'(owner);
    d[49]    = group_end;
    d[42:32] = 11'(length);
    d[31:0]  = id;
    return d;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // EXPECTED ORDER
  int exp_owner_input[4][4][$];        // owner j, source i: redirect frames
  int exp_tool_queue[4][4][$];         // tool T, source i: queue frames and group entries
  int exp_tool_free[4][4][$];          // tool T, owner o: free list entries
  int delivered_tool[4];
  int delivered_owner[4];
  longint last_delivery = 0;

  // PARSER MODELS
  typedef struct {
    int     source;
    int     queue;
    int     kind;                      // descriptor kind
    int     id;
    int     length;
    int     tool;
    int     owner;
    longint born;
  } frame_t;

  frame_t parser_fifo[4][$];
  int     parser_beat[4];
  int     parser_drops = 0;
  longint first_written = 0, first_delivered = 0;   // first frame's last word and its D0 out
  int     parser_backlog_max = 0;
  int     queue_used_max[4][5];

  function automatic int frame_beats(frame_t f);
    if (f.kind == 2) return 1;
    return (f.queue == 4 ? 2 : 1) + (f.length + 7) / 8;
  endfunction

  function automatic logic [63:0] parser_word(frame_t f, int k);
    if (k == 0) return d0_word(f.kind, f.source, f.tool, f.owner, 1'b0,
                               f.kind == 2 ? 0 : f.length, f.id);
    if (f.queue == 4 && k == 1) return ~{f.id, f.id};
    return data_word(f.id, f.queue == 4 ? k - 1 : k, f.length);
  endfunction

  bit reset_offer = 1'b0;               // offer single-word frames while not ready

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pq_valid[i] <= 1'b0;
      if (reset_offer && (rst || !ready)) begin
        pq_valid[i]         <= 1'b1;
        pq_queue[3*i +: 3]  <= 3'(i);
        pq_data[64*i +: 64] <= d0_word(0, i, i, 0, 1'b0, 0, make_id(T_QUEUE, i, 0, i));
        pq_sop[i]           <= 1'b1;
        pq_eop[i]           <= 1'b1;
        pq_bytes[3*i +: 3]  <= 3'd0;
      end
      if (!rst && ready) begin
        if (parser_beat[i] == 0 && parser_fifo[i].size() > 0) begin
          frame_t f;
          f = parser_fifo[i][0];
          if (pq_free[50*i + 10*f.queue +: 10] >= 10'(frame_beats(f))) parser_beat[i] = 1;
        end
        if (parser_beat[i] > 0) begin
          frame_t f;
          int k, beats;
          f = parser_fifo[i][0];
          k = parser_beat[i] - 1;
          beats = frame_beats(f);
          pq_valid[i]         <= 1'b1;
          pq_queue[3*i +: 3]  <= 3'(f.queue);
          pq_data[64*i +: 64] <= parser_word(f, k);
          pq_sop[i]           <= k == 0;
          pq_eop[i]           <= k == beats - 1;
          pq_bytes[3*i +: 3]  <= k == beats - 1 && f.kind != 2 ? 3'(f.length % 8) : 3'd0;
          if (k == beats - 1) begin
            if (first_written == 0) first_written = cycle;
            parser_beat[i] = 0;
            void'(parser_fifo[i].pop_front());
          end else begin
            parser_beat[i]++;
          end
        end
        for (int q = 0; q < 5; q++)
          if (512 - int'(pq_free[50*i + 10*q +: 10]) > queue_used_max[i][q])
            queue_used_max[i][q] = 512 - int'(pq_free[50*i + 10*q +: 10]);
      end
    end
  end

  // OWNER LIST MODELS
  typedef struct {
    int     id;
    int     length;                    // 0 for a mark
    bit     group_end;
    longint ready_at;
    int     source;
  } entry_t;

  // Arrays of queues are sized to powers of two: Verilator 5.046 loses pushes into an array
  // of queues of any other size when it is indexed by a variable.
  entry_t lists[128][$];               // owner o, list L at 32o + L
  longint list_last_ready[4][20];
  int     list_backlog_max = 0;

  bit     owner_busy[4];               // granted and not yet at eop
  entry_t owner_entry[4];
  int     owner_list[4];
  longint owner_stream_at[4];
  int     owner_beat[4];
  int     owner_grants = 0;
  int     groups_sent[4];
  int     owner_frames_sent[4];

  function automatic int entry_words(entry_t e);
    return e.length == 0 ? 0 : (e.length + 7) / 8;
  endfunction

  task automatic add_entry(int owner, int list, int id, int length, bit group_end,
                           int source, int delay);
    entry_t e;
    longint at;
    at = cycle + delay;
    if (at < list_last_ready[owner][list]) at = list_last_ready[owner][list];
    list_last_ready[owner][list] = at;
    e.id        = id;
    e.length    = length;
    e.group_end = group_end;
    e.ready_at  = at;
    e.source    = source;
    lists[32*owner + list].push_back(e);
  endtask

  always @(negedge clk) begin
    for (int o = 0; o < 4; o++) begin
      oo_valid[o] <= 1'b0;

      // Grant check and removal of the head
      if (!rst && ol_grant[o]) begin
        int list;
        list = int'(ol_grant_list[5*o +: 5]);
        owner_grants++;
        if (owner_busy[o]) fail($sformatf("owner %0d granted during a stream", o));
        else if (list >= 20 || lists[32*o + list].size() == 0
                 || lists[32*o + list][0].ready_at > cycle - 1)
          fail($sformatf("owner %0d granted list %0d without a head", o, list));
        else begin
          owner_busy[o]      = 1'b1;
          owner_entry[o]     = lists[32*o + list][0];
          void'(lists[32*o + list].pop_front());
          owner_list[o]      = list;
          owner_stream_at[o] = cycle + (owner_latency > 0 ? owner_latency
                                                          : 1 + $urandom_range(0, 7));
          owner_beat[o]      = 0;
        end
      end

      // Release stream
      if (owner_busy[o] && cycle >= owner_stream_at[o]) begin
        entry_t e;
        int beats, k, tool;
        e     = owner_entry[o];
        beats = 1 + entry_words(e);
        k     = owner_beat[o];
        tool  = owner_list[o] / 5;
        oo_valid[o] <= 1'b1;
        oo_sop[o]   <= k == 0;
        oo_eop[o]   <= k == beats - 1;
        oo_bytes[3*o +: 3] <= k == beats - 1 && e.length != 0 ? 3'(e.length % 8) : 3'd0;
        if (k == 0) begin
          oo_data[64*o +: 64] <= d0_word(e.length == 0 ? 3 : 1, e.source, tool, o, e.group_end,
                                         e.length, e.id);
          if (e.group_end && owner_list[o] % 5 != 4) groups_sent[tool]++;
          if (e.length != 0) owner_frames_sent[tool]++;
        end else begin
          oo_data[64*o +: 64] <= data_word(e.id, k, e.length);
        end
        owner_beat[o]++;
        if (k == beats - 1) owner_busy[o] = 1'b0;
      end

      // Heads seen by the crossbar from the next edge
      for (int l = 0; l < 20; l++) begin
        bit v;
        v = lists[32*o + l].size() > 0 && lists[32*o + l][0].ready_at <= cycle;
        ol_head_valid[20*o + l]       <= v;
        ol_head_words[9*(20*o + l) +: 9] <= v ? 9'(entry_words(lists[32*o + l][0])) : 9'd0;
        if (lists[32*o + l].size() > list_backlog_max) list_backlog_max = lists[32*o + l].size();
      end
    end
  end

  // OWNER INPUT CHECKS
  int     oi_beat[4];
  int     oi_id[4], oi_length[4], oi_source[4];
  longint oi_busy_cycles[4];
  int     skew_released = 0;

  always @(negedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!rst && oi_valid[j]) oi_busy_cycles[j]++;
      if (!rst && oi_beat[j] > 0 && !oi_valid[j]) begin
        fail($sformatf("owner input %0d: gap inside a frame", j));
        oi_beat[j] = 0;
      end
      if (!rst && oi_valid[j]) begin
        logic [63:0] w;
        w = oi_data[64*j +: 64];
        if (oi_sop[j]) begin
          if (oi_beat[j] != 0) fail($sformatf("owner input %0d: sop inside a frame", j));
          oi_id[j]     = int'(w[31:0]);
          oi_length[j] = int'(w[42:32]);
          oi_source[j] = int'(w[61:60]);
          if (w[63:62] != 2'd1 || int'(w[57:56]) != j)
            fail($sformatf("owner input %0d: wrong D0 %h", j, w));
          else if (exp_owner_input[j][oi_source[j]].size() == 0)
            fail($sformatf("owner input %0d: unexpected frame %h", j, oi_id[j]));
          else if (exp_owner_input[j][oi_source[j]][0] != oi_id[j])
            fail($sformatf("owner input %0d: frame %h out of order, expected %h", j, oi_id[j],
                           exp_owner_input[j][oi_source[j]][0]));
          else
            void'(exp_owner_input[j][oi_source[j]].pop_front());
          oi_beat[j] = 1;
        end else if (oi_beat[j] == 0) begin
          fail($sformatf("owner input %0d: beat outside a frame", j));
        end else begin
          logic [63:0] expect_word;
          int k, nbytes;
          k = oi_beat[j];
          expect_word = k == 1 ? ~{oi_id[j], oi_id[j]} : data_word(oi_id[j], k - 1, oi_length[j]);
          nbytes = oi_eop[j] && oi_length[j] % 8 != 0 ? oi_length[j] % 8 : 8;
          for (int n = 0; n < nbytes; n++)
            if (w[8*n +: 8] != expect_word[8*n +: 8])
              fail($sformatf("owner input %0d: frame %h beat %0d corrupt", j, oi_id[j], k));
          oi_beat[j]++;
        end
        if (oi_eop[j]) begin
          if (oi_beat[j] != 2 + (oi_length[j] + 7) / 8)
            fail($sformatf("owner input %0d: frame %h has %0d beats", j, oi_id[j], oi_beat[j]));
          if (oi_bytes[3*j +: 3] != 3'(oi_length[j] % 8))
            fail($sformatf("owner input %0d: frame %h bytes field", j, oi_id[j]));
          oi_beat[j] = 0;
          delivered_owner[j]++;
          last_delivery = cycle;
          // The full-skew run releases every fragment that reaches the owner.
          if (test == "skew") begin
            int tool, id;
            tool = skew_released % 4;
            skew_released++;
            id = make_id(T_FREE, 0, j, tool);
            exp_tool_free[tool][j].push_back(id);
            add_entry(j, 5*tool + 4, id, 530, 1'b0, 0, 20);
          end
        end
      end
    end
  end

  // TOOL MODELS
  int     ti_beat[4];
  int     ti_id[4], ti_length[4];
  int     fifo_used[4];
  int     fifo_used_max[4];
  int     fifo_frames[4][$];           // lengths of complete frames waiting
  int     fifo_partial_words[4];
  int     mac_length[4];               // frame in transmission, 0 when idle
  int     mac_units[4];
  int     mac_freed[4];
  longint words_written[4], words_read[4];
  longint written_at[4][$], read_at[4][$];
  int     groups_counted[4], owner_frames_counted[4], discards_counted[4];
  bit     tx_stall[4];                 // tx_free held at zero
  int     mac_rate[4] = '{default: 25}; // MAC progress per cycle, 25 at line rate
  bit     mac_hold[4];                 // MAC stopped, the FIFO keeps its words

  always @(negedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst) begin
        groups_counted[t]       += int'(stat_groups[t]);
        owner_frames_counted[t] += int'(stat_owner_frames[t]);
        discards_counted[t]     += int'(stat_discards[t]);
      end

      if (!rst && ti_beat[t] > 0 && !ti_valid[t]) begin
        fail($sformatf("tool input %0d: gap inside a frame", t));
        ti_beat[t] = 0;
      end

      if (!rst && ti_valid[t]) begin
        logic [63:0] w;
        w = ti_data[64*t +: 64];
        if (ti_sop[t]) begin
          int id, kind, source, owner;
          if (ti_beat[t] != 0) fail($sformatf("tool input %0d: sop inside a frame", t));
          id     = int'(w[31:0]);
          kind   = id >>> 30 & 3;
          source = id >> 28 & 3;
          owner  = id >> 26 & 3;
          ti_id[t]     = id;
          ti_length[t] = int'(w[42:32]);
          if (int'(w[59:58]) != t || w[63:62] > 2'd1)
            fail($sformatf("tool input %0d: wrong D0 %h", t, w));
          else if (kind == T_QUEUE || kind == T_GROUP) begin
            if (exp_tool_queue[t][source].size() == 0 || exp_tool_queue[t][source][0] != id)
              fail($sformatf("tool input %0d: frame %h out of order (source %0d, expected %h)",
                             t, id, source, exp_tool_queue[t][source].size() > 0
                             ? exp_tool_queue[t][source][0] : -1));
            else
              void'(exp_tool_queue[t][source].pop_front());
          end else if (kind == T_FREE) begin
            if (exp_tool_free[t][owner].size() == 0 || exp_tool_free[t][owner][0] != id)
              fail($sformatf("tool input %0d: free entry %h out of order", t, id));
            else
              void'(exp_tool_free[t][owner].pop_front());
          end else begin
            fail($sformatf("tool input %0d: fragment %h reached a tool", t, id));
          end
          ti_beat[t] = 1;
          if (first_delivered == 0) first_delivered = cycle;
        end else if (ti_beat[t] == 0) begin
          fail($sformatf("tool input %0d: beat outside a frame", t));
        end else begin
          logic [63:0] expect_word;
          int nbytes;
          expect_word = data_word(ti_id[t], ti_beat[t], ti_length[t]);
          nbytes = ti_eop[t] && ti_length[t] % 8 != 0 ? ti_length[t] % 8 : 8;
          for (int n = 0; n < nbytes; n++)
            if (w[8*n +: 8] != expect_word[8*n +: 8])
              fail($sformatf("tool input %0d: frame %h beat %0d corrupt", t, ti_id[t],
                             ti_beat[t]));
          ti_beat[t]++;
          fifo_used[t]++;
          fifo_partial_words[t]++;
          words_written[t]++;
          if (fifo_used[t] > fifo_used_max[t]) fifo_used_max[t] = fifo_used[t];
          if (fifo_used[t] > TX_WORDS)
            fail($sformatf("tool %0d: transmit FIFO overrun, %0d words", t, fifo_used[t]));
        end
        if (ti_eop[t]) begin
          if (ti_beat[t] != 1 + (ti_length[t] + 7) / 8)
            fail($sformatf("tool input %0d: frame %h has %0d beats", t, ti_id[t], ti_beat[t]));
          if (ti_bytes[3*t +: 3] != 3'(ti_length[t] % 8))
            fail($sformatf("tool input %0d: frame %h bytes field", t, ti_id[t]));
          fifo_frames[t].push_back(ti_length[t]);
          fifo_partial_words[t] = 0;
          ti_beat[t] = 0;
          delivered_tool[t]++;
          last_delivery = cycle;
        end
      end

      // Transmit MAC: line rate, 125 MB/s against 90 MHz, is 25/18 bytes per cycle (mac_rate
      // 25), and a frame costs its length plus 20 bytes of preamble and gap.
      if (!rst && !mac_hold[t]) begin
        if (mac_length[t] == 0 && fifo_frames[t].size() > 0) begin
          mac_length[t] = fifo_frames[t].pop_front();
          mac_units[t]  = 0;
          mac_freed[t]  = 0;
        end
        if (mac_length[t] != 0) begin
          int target;
          mac_units[t] += mac_rate[t];
          target = mac_units[t] / 144;
          if (target > (mac_length[t] + 7) / 8) target = (mac_length[t] + 7) / 8;
          while (mac_freed[t] < target) begin
            mac_freed[t]++;
            fifo_used[t]--;
            words_read[t]++;
          end
          if (mac_units[t] >= (mac_length[t] + 20) * 18) mac_length[t] = 0;
        end
      end

      // Reported free words: writes show after write_lag cycles, reads after read_lag.
      written_at[t].push_back(words_written[t]);
      read_at[t].push_back(words_read[t]);
      while (written_at[t].size() > write_lag + 1) void'(written_at[t].pop_front());
      while (read_at[t].size() > read_lag + 1) void'(read_at[t].pop_front());
      tx_free[10*t +: 10] <= rst || tx_stall[t] ? 10'd0
                             : 10'(TX_WORDS - int'(written_at[t][0] - read_at[t][0]));
    end
  end

  // TRAFFIC
  task automatic queue_frame(int source, int queue, int kind, int id, int length, int tool,
                             int owner);
    frame_t f;
    f.source = source;
    f.queue  = queue;
    f.kind   = kind;
    f.id     = id;
    f.length = length;
    f.tool   = tool;
    f.owner  = owner;
    f.born   = cycle;
    parser_fifo[source].push_back(f);
    if (parser_fifo[source].size() > parser_backlog_max)
      parser_backlog_max = parser_fifo[source].size();
  endtask

  function automatic int random_length();
    int r;
    r = $urandom_range(0, 99);
    if (r < 45) return $urandom_range(64, 128);
    if (r < 55) return $urandom_range(1, 63);
    return $urandom_range(129, 2000);
  endfunction

  // A placeholder in queue (i, T) naming owner o, answered by a group of 0 to 3 entries.
  task automatic placeholder(int source, int tool, int owner);
    int entries, list;
    bit end_on_fragment;
    list = 5*tool + source;
    entries = $urandom_range(0, 3);
    end_on_fragment = entries > 0 && $urandom_range(0, 1) == 1;
    queue_frame(source, tool, 2, make_id(T_QUEUE, source, owner, tool), 0, tool, owner);
    for (int n = 0; n < entries; n++) begin
      int id, length;
      id = make_id(T_GROUP, source, owner, tool);
      length = random_length();
      exp_tool_queue[tool][source].push_back(id);
      add_entry(owner, list, id, length, end_on_fragment && n == entries - 1, source,
                $urandom_range(0, 400));
    end
    if (!end_on_fragment)
      add_entry(owner, list, make_id(T_GROUP, source, owner, tool), 0, 1'b1, source,
                $urandom_range(0, 400));
  endtask

  task automatic random_traffic();
    int made[4];
    int free_made;
    made = '{default: 0};
    free_made = 0;
    while (made[0] < frames_per_source || made[1] < frames_per_source
           || made[2] < frames_per_source || made[3] < frames_per_source) begin
      @(negedge clk);
      for (int i = 0; i < 4; i++)
        if (made[i] < frames_per_source && parser_fifo[i].size() < 4
            && $urandom_range(0, 99) < 4) begin
          int r, tool, owner, length, id;
          r      = $urandom_range(0, 99);
          tool   = $urandom_range(0, 3);
          owner  = $urandom_range(0, 3);
          made[i]++;
          if (r < 30) begin
            length = $urandom_range(64, 2000);
            id = make_id(T_FRAGMENT, i, owner, 0);
            exp_owner_input[owner][i].push_back(id);
            queue_frame(i, 4, 1, id, length, 0, owner);
          end else if (r < 50) begin
            placeholder(i, tool, owner);
          end else begin
            length = random_length();
            id = make_id(T_QUEUE, i, 0, tool);
            exp_tool_queue[tool][i].push_back(id);
            queue_frame(i, tool, 0, id, length, tool, 0);
          end
        end
      // Free list entries appear at the owners on their own.
      if (free_made < frames_per_source && $urandom_range(0, 99) < 3) begin
        int owner, tool, id;
        owner = $urandom_range(0, 3);
        tool  = $urandom_range(0, 3);
        id    = make_id(T_FREE, 0, owner, tool);
        exp_tool_free[tool][owner].push_back(id);
        add_entry(owner, 5*tool + 4, id, random_length(), 1'b0, 0, $urandom_range(0, 50));
        free_made++;
      end
    end
  endtask

  // Minimum frames on every tap at line rate, tap i to tool i + 1: one frame every 60.5 cycles.
  task automatic line_rate_traffic();
    for (int n = 0; n < frames_per_source; n++) begin
      for (int i = 0; i < 4; i++) begin
        int tool, id;
        tool = (i + 1) % 4;
        if (pq_free[50*i + 10*tool +: 10] < 10'd9 || parser_fifo[i].size() > 0) parser_drops++;
        id = make_id(T_QUEUE, i, 0, tool);
        exp_tool_queue[tool][i].push_back(id);
        queue_frame(i, tool, 0, id, 64, tool, 0);
      end
      repeat (n % 2 == 0 ? 60 : 61) @(negedge clk);
    end
  endtask

  // Full skew: 530-byte fragments from every tap at 1 Gb/s into one owner, one every 396
  // cycles per tap, taps a quarter period apart.
  task automatic skew_traffic();
    for (int n = 0; n < frames_per_source; n++)
      for (int i = 0; i < 4; i++) begin
        int id;
        if (pq_free[50*i + 40 +: 10] < 10'd69 || parser_fifo[i].size() > 0) parser_drops++;
        id = make_id(T_FRAGMENT, i, skew_owner, 0);
        exp_owner_input[skew_owner][i].push_back(id);
        queue_frame(i, 4, 1, id, 530, 0, skew_owner);
        repeat (99) @(negedge clk);
      end
  endtask

  // Random traffic while one tool at a time is disabled for a while and enabled again.
  bit toggling = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (toggling && $urandom_range(0, 999) == 0) begin
        int t;
        t = $urandom_range(0, 3);
        tool_enable[t] = 1'b0;
        repeat ($urandom_range(200, 3000)) @(negedge clk);
        tool_enable[t] = 1'b1;
      end
    end
  end

  // Tool 2 stalled while every source fills its queue for tool 2 with minimum frames and
  // owner 1 gathers free entries and a group for it, then tool 2 disabled: all of it goes at
  // the grant. Then tool 2 enabled again for a second round that must be delivered.
  int flood_frames = 0;
  longint disabled_at = 0;

  task automatic flood_traffic();
    for (int i = 0; i < 4; i++)
      while (pq_free[50*i + 20 +: 10] >= 10'd9 + 10'(9 * parser_fifo[i].size())) begin
        int id;
        id = make_id(T_QUEUE, i, 0, 2);
        exp_tool_queue[2][i].push_back(id);
        queue_frame(i, 2, 0, id, 64, 2, 0);
        flood_frames++;
      end
    for (int n = 0; n < 20; n++) begin
      int id;
      id = make_id(T_FREE, 0, 1, 2);
      exp_tool_free[2][1].push_back(id);
      add_entry(1, 5*2 + 4, id, 64, 1'b0, 0, 0);
      flood_frames++;
    end
    placeholder(3, 2, 1);
    while (parser_fifo[0].size() + parser_fifo[1].size() + parser_fifo[2].size()
           + parser_fifo[3].size() > 0) @(negedge clk);
    repeat (100) @(negedge clk);
    if (delivered_tool[2] != 0 || discarded[2] != 0)
      fail($sformatf("flood: tool 2 took %0d frames while stalled, %0d discarded",
                     delivered_tool[2], discarded[2]));
    tool_enable[2] = 1'b0;
    disabled_at = cycle;
    begin
      longint limit;
      limit = cycle + 20000;
      while (outstanding_expected() > 0 && cycle < limit) @(negedge clk);
    end
    repeat (50) @(negedge clk);
    $display("flood: %0d frames for tool 2, %0d discarded, %0d strobes, %0d marks, in %0d cycles",
             flood_frames, discarded[2], discards_counted[2], discarded_marks,
             last_discard - disabled_at);
    if (discarded[2] < flood_frames)
      fail($sformatf("flood: %0d of %0d frames discarded", discarded[2], flood_frames));
    for (int i = 0; i < 4; i++)
      if (pq_free[50*i + 20 +: 10] != 10'd512)
        fail($sformatf("flood: source %0d queue 2 keeps %0d words", i,
                       512 - int'(pq_free[50*i + 20 +: 10])));
    check_idle("flood, disabled");
    tx_stall[2]    = 1'b0;
    tool_enable[2] = 1'b1;
    frames_per_source = 100;
    random_traffic();
  endtask

  // SOURCE BUS SWITCHES
  // A source takes the next queue frame in the cycle of the last beat, so the next D0 follows
  // the last beat two cycles later.
  int queue_switches = 0;

  for (genvar i = 0; i < 4; i++) begin : g_switch
    logic [1:0] after;                 // cycles since a switch was taken, 0 when none

    always @(posedge clk) begin
      if (rst) begin
        after <= '0;
      end else begin
        after <= '0;
        if (dut.g_source[i].source.queue_last && dut.g_source[i].source.take
            && !dut.g_source[i].source.e_owner) begin
          queue_switches++;
          after <= 2'd1;
        end
        if (after == 2'd1) begin
          if (!dut.bus_valid[i] || !dut.bus_word[69*i + 65])
            fail($sformatf("source %0d: last beat of a frame missing before a switch", i));
          after <= 2'd2;
        end
        if (after == 2'd2) after <= 2'd3;
        if (after == 2'd3 && (!dut.bus_valid[i] || !dut.bus_word[69*i + 64]))
          fail($sformatf("source %0d: next D0 not two cycles after the last beat", i));
      end
    end
  end

  // DISCARDS
  // A frame discarded at its grant is taken off the expected order where the source drops
  // it: a queue frame at its skip, an owner frame at its D0. It must be the next one of its
  // stream and belong to a tool that has been disabled at some time, and the frames are
  // counted against the scheduler's strobes at the end.
  int discarded[4];
  int discarded_marks = 0;
  longint last_discard = 0;
  bit disabled_seen[4];                // tool T has been disabled

  always @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      if (!tool_enable[t]) disabled_seen[t] = 1'b1;
  end

  task automatic take_discard(int id, string where);
    int kind, source, owner, tool;
    kind   = id >>> 30 & 3;
    source = id >> 28 & 3;
    owner  = id >> 26 & 3;
    tool   = id >> 24 & 3;
    if (!disabled_seen[tool])
      fail($sformatf("%s: frame %h of enabled tool %0d discarded", where, id, tool));
    if (kind == T_FREE) begin
      if (exp_tool_free[tool][owner].size() == 0 || exp_tool_free[tool][owner][0] != id)
        fail($sformatf("%s: discarded free entry %h out of order", where, id));
      else
        void'(exp_tool_free[tool][owner].pop_front());
    end else begin
      if (exp_tool_queue[tool][source].size() == 0 || exp_tool_queue[tool][source][0] != id)
        fail($sformatf("%s: discarded frame %h out of order", where, id));
      else
        void'(exp_tool_queue[tool][source].pop_front());
    end
    discarded[tool]++;
    last_discard = cycle;
  endtask

  for (genvar i = 0; i < 4; i++) begin : g_discard
    always @(posedge clk) begin
      if (!rst) begin
        for (int q = 0; q < 4; q++)
          if (dut.g_source[i].source.q_skip[q])
            take_discard(int'(dut.g_source[i].source.q_head[69*q +: 32]),
                         $sformatf("source %0d queue %0d", i, q));
        if (dut.g_source[i].source.owner_beat && dut.g_source[i].source.oo_sop_r
            && dut.g_source[i].source.act_discard) begin
          if (dut.g_source[i].source.oo_word_r[63:62] == 2'd3) discarded_marks++;
          else take_discard(int'(dut.g_source[i].source.oo_word_r[31:0]),
                            $sformatf("source %0d owner stream", i));
        end
      end
    end
  end

  // Every tool's reservation back at one largest frame, and its transmit FIFO empty once the
  // MAC model has sent what it holds.
  task automatic check_idle(string what);
    while (fifo_used[0] + fifo_used[1] + fifo_used[2] + fifo_used[3] > 0) @(negedge clk);
    repeat (read_lag + write_lag + 4) @(negedge clk);
    for (int t = 0; t < 4; t++) begin
      if (dut.sched.reserved[10*t +: 10] != 10'd250)
        fail($sformatf("%s: tool %0d reservation %0d words, not 250 at idle", what, t,
                       dut.sched.reserved[10*t +: 10]));
      if (!tx_stall[t] && tx_free[10*t +: 10] != 10'(TX_WORDS))
        fail($sformatf("%s: tool %0d tx_free %0d at idle", what, t, tx_free[10*t +: 10]));
    end
  endtask

  // DISCARD GRANTS AND THEIR NEIGHBOURS
  int     discard_grants[4];
  int     discard_reserved[4];         // the tool held a reservation at the discard grant
  int     enabled_after_discard[4];    // enabled grant within 20 cycles of a discard grant
  int     enabled_other_bus[4];        // the same, on another bus than that discard
  int     second_after_discard[4];     // enabled grant behind a reservation, after a discard
  longint discard_at[4];
  int     discard_bus[4];
  bit     discard_since_grant[4];

  always @(negedge clk) begin
    if (!rst)
      for (int t = 0; t < 4; t++)
        for (int b = 0; b < 4; b++)
          if (dut.sched.grant[5*b + 1 + t]) begin
            if (dut.sched.tp_discard[t]) begin
              discard_grants[t]++;
              discard_since_grant[t] = 1'b1;
              discard_at[t]  = cycle;
              discard_bus[t] = b;
              if (dut.sched.con_count[2*(4 + t) +: 2] != 2'd0) discard_reserved[t]++;
            end else begin
              if (discard_since_grant[t] && cycle - discard_at[t] <= 20) begin
                enabled_after_discard[t]++;
                if (b != discard_bus[t]) enabled_other_bus[t]++;
              end
              if (discard_since_grant[t] && dut.sched.con_count[2*(4 + t) +: 2] != 2'd0)
                second_after_discard[t]++;
              discard_since_grant[t] = 1'b0;
            end
          end
  end

  // ENABLE CHANGES AT TRANSFER EDGES
  // Tool 1 takes frames from sources 0 and 3 and from the free lists of owners 0 and 3.
  localparam int ET = 1, EA = 0, EB = 3;

  int phase_discards, phase_reserved, phase_after, phase_other;
  bit sending = 1'b0;

  task automatic send_queue(int source, int tool, int length, output int id);
    id = make_id(T_QUEUE, source, 0, tool);
    exp_tool_queue[tool][source].push_back(id);
    queue_frame(source, tool, 0, id, length, tool, 0);
  endtask

  task automatic send_free(int owner, int tool, int length);
    int id;
    id = make_id(T_FREE, 0, owner, tool);
    exp_tool_free[tool][owner].push_back(id);
    add_entry(owner, 5*tool + 4, id, length, 1'b0, 0, 0);
  endtask

  task automatic wait_tool_sop(int tool, int id);
    longint limit;
    limit = cycle + 2000;
    do @(negedge clk);
    while (!(ti_valid[tool] && ti_sop[tool] && int'(ti_data[64*tool +: 32]) == id)
           && cycle < limit);
    if (cycle >= limit) fail($sformatf("enable_timing: frame %h never reached tool %0d", id, tool));
  endtask

  task automatic wait_discard_grant(int tool, output bit seen);
    longint limit;
    limit = cycle + 400;
    do @(negedge clk);
    while (!(dut.sched.tool_granted[tool] && dut.sched.tp_discard[tool]) && cycle < limit);
    seen = cycle < limit;
  endtask

  task automatic drain(string what);
    longint limit;
    limit = cycle + 100000;
    while (outstanding_expected() > 0 && cycle < limit) @(negedge clk);
    if (outstanding_expected() > 0)
      fail($sformatf("%s: %0d frames never delivered", what, outstanding_expected()));
    tool_enable = 4'hF;
    check_idle(what);
  endtask

  task automatic phase_start();
    phase_discards = discard_grants[ET];
    phase_reserved = discard_reserved[ET];
    phase_after    = enabled_after_discard[ET];
    phase_other    = enabled_other_bus[ET];
  endtask

  task automatic phase_end(string what);
    $display("enable_timing: %s: %0d discard grants, %0d beside a reservation, %0d enabled grants after one, %0d of them on another bus",
             what, discard_grants[ET] - phase_discards, discard_reserved[ET] - phase_reserved,
             enabled_after_discard[ET] - phase_after, enabled_other_bus[ET] - phase_other);
    if (discard_grants[ET] == phase_discards)
      fail($sformatf("enable_timing: %s: no discard grant", what));
  endtask

  task automatic enable_timing_traffic();
    int  id, long_id;
    bit  seen;
    int  delays[] = '{0, 10, 60, 200, 240, 250, 260};
    int  widths[] = '{1, 6, 20, 30, 40, 80};
    int  missed;

    // Disabled during a 2,000-byte frame from source 0, with the next frames queued after the
    // disable so that none was granted before it. Only owner 0's free list can be granted on
    // bus 0 while that frame streams, because queue (0, 1) shows no head until it is read.
    phase_start();
    foreach (delays[d])
      foreach (widths[w]) begin
        send_queue(EA, ET, 2000, long_id);
        wait_tool_sop(ET, long_id);
        repeat (delays[d]) @(negedge clk);
        tool_enable[ET] = 1'b0;
        for (int n = 0; n < 3; n++) send_queue(EB, ET, 64, id);
        send_free(EB, ET, 64);
        send_free(EB, ET, 600);
        send_free(EA, ET, 64);
        send_free(EA, ET, 64);
        send_queue(EA, ET, 64, id);
        repeat (widths[w]) @(negedge clk);
        tool_enable[ET] = 1'b1;
        drain("enable_timing, disabled during a transfer");
      end
    phase_end("disabled during a transfer");

    // Disabled near the end of a 200-byte frame, enabled 0 to 8 cycles after the first
    // discard grant
    phase_start();
    missed = 0;
    for (int d = -24; d <= 12; d += 3)
      for (int e = 0; e <= 8; e += 2) begin
        send_queue(EA, ET, 200, long_id);
        wait_tool_sop(ET, long_id);
        for (int n = 0; n < 3; n++) send_queue(EB, ET, 64, id);
        send_free(EB, ET, 128);
        send_queue(EA, ET, 600, id);
        send_queue(EA, ET, 64, id);
        repeat (25 + d) @(negedge clk);
        tool_enable[ET] = 1'b0;
        wait_discard_grant(ET, seen);
        if (!seen) missed++;
        repeat (e) @(negedge clk);
        tool_enable[ET] = 1'b1;
        drain("enable_timing, enabled after a discard grant");
      end
    phase_end($sformatf("enabled after a discard grant (%0d of 65 without one)", missed));

    // Enabled 0 to 8 cycles after the discard grant of a 2,000-byte owner frame
    phase_start();
    for (int e = 0; e <= 8; e++) begin
      tool_enable[ET] = 1'b0;
      repeat (8) @(negedge clk);
      send_free(EB, ET, 2000);
      wait_discard_grant(ET, seen);
      if (!seen) fail("enable_timing: owner frame of a disabled tool not granted");
      repeat (e) @(negedge clk);
      tool_enable[ET] = 1'b1;
      for (int n = 0; n < 2; n++) send_queue(EA, ET, 1000, id);
      send_free(EB, ET, 64);
      send_queue(EB, ET, 64, id);
      drain("enable_timing, enabled behind an owner discard");
    end
    phase_end("enabled behind an owner discard");

    // Every source and owner feeding the tool, enable flipped every 1 to 40 cycles
    phase_start();
    sending = 1'b1;
    fork
      begin
        for (int n = 0; n < 1500; n++) begin
          int source;
          source = $urandom_range(0, 3);
          while (parser_fifo[source].size() >= 4) @(negedge clk);
          case ($urandom_range(0, 9))
            0:       placeholder(source, ET, $urandom_range(0, 3));
            1, 2:    send_free($urandom_range(0, 3), ET, random_length());
            default: send_queue(source, ET, random_length(), id);
          endcase
          repeat ($urandom_range(0, 30)) @(negedge clk);
        end
        sending = 1'b0;
      end
      while (sending) begin
        tool_enable[ET] = ~tool_enable[ET];
        repeat ($urandom_range(1, 40)) @(negedge clk);
      end
    join
    drain("enable_timing, enable flipping");
    phase_end("enable flipping");

    $display("enable_timing: %0d enabled grants behind a reservation after a discard grant",
             second_after_discard[ET]);
    if (discard_reserved[ET] == 0) fail("enable_timing: no discard grant beside a reservation");
    if (enabled_other_bus[ET] == 0)
      fail("enable_timing: no enabled grant on another bus right after a discard grant");
  endtask

  // LOW TOOLS AND PICKS
  // The model registers its view at the rising edge, as the scheduler does, and the checks
  // compare at the falling edge. A tool is low when it is enabled, shows tx_free of 376 or
  // more and holds no reservation. A pick asks for bus b when its round robin over t_avail
  // under tool_mask lands on a candidate on bus b and the tool is not held. A tool that is
  // not low then still holds back if another tool is low, has a candidate on bus b in t_avail
  // and has neither a recent grant nor an owner grant awaiting its report.
  localparam logic [9:0] LOW_FREE = 10'd376;

  logic [3:0]  low_seen;               // tool_low as rebuilt here
  logic [3:0]  pick_low;               // low_seen as the pick saw it
  logic [15:0] model_sel;              // 4T + b: the pick of tool T should ask for bus b
  logic [15:0] model_held;             // 4T + b: that pick held back for a low tool
  int          low_misses = 0;
  int          pick_misses = 0;
  int          held_picks = 0;
  int          low_contests = 0;       // grants to a low tool while a pick held back for it

  function automatic bit tool_is_low(int t);
    return dut.sched.tool_enable[t] && dut.sched.tx_free[10*t +: 10] >= LOW_FREE
           && dut.sched.con_count[2*(4 + t) +: 2] == 2'd0;
  endfunction

  function automatic bit candidate_on_bus(int t, int b);
    if (dut.sched.t_avail[8*t + 4 + b]) return 1'b1;
    for (int i = 0; i < 4; i++)
      if (dut.sched.t_avail[8*t + i] && dut.sched.t_bus[2*(4*t + i) +: 2] == 2'(b)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit pick_asks(int t, int b);
    logic [7:0] avail, above;
    int         k;
    avail = dut.sched.t_avail[8*t +: 8];
    if (avail == 8'd0 || dut.sched.recent[4*t +: 4] != 4'd0 || dut.sched.group_end_now[t]
        || dut.sched.group_ended[t] || dut.sched.owner_wait[t])
      return 1'b0;
    above = avail & dut.sched.tool_mask[8*t +: 8];
    if (above == 8'd0) above = avail;
    k = 0;
    while (!above[k]) k++;
    if (k >= 4) return k - 4 == b;
    return dut.sched.t_bus[2*(4*t + k) +: 2] == 2'(b);
  endfunction

  function automatic bit held_for_low(int t, int b);
    for (int u = 0; u < 4; u++)
      if (u != t && low_seen[u] && candidate_on_bus(u, b) && dut.sched.recent[4*u +: 4] == 4'd0
          && !dut.sched.owner_wait[u])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk)
    for (int t = 0; t < 4; t++) begin
      low_seen[t] <= tool_is_low(t);
      pick_low[t] <= low_seen[t];
      for (int b = 0; b < 4; b++) begin
        bit asks, holds;
        asks  = pick_asks(t, b);
        holds = !low_seen[t] && held_for_low(t, b);
        model_sel[4*t + b]  <= asks && !holds;
        model_held[4*t + b] <= asks && holds;
      end
    end

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.sched.tool_low != low_seen) begin
        low_misses++;
        fail($sformatf("tool_low %b, the rule gives %b", dut.sched.tool_low, low_seen));
      end
      if (dut.sched.tp_sel != model_sel) begin
        pick_misses++;
        fail($sformatf("picks ask for %h, the rule gives %h (tools low %b, held back %h)",
                       dut.sched.tp_sel, model_sel, pick_low, model_held));
      end
      held_picks += $countones(model_held);
      for (int b = 0; b < 4; b++)
        for (int u = 0; u < 4; u++)
          if (dut.sched.grant[5*b + 1 + u] && pick_low[u]
              && {model_held[12 + b], model_held[8 + b], model_held[4 + b], model_held[b]} != 4'd0)
            low_contests++;
    end
  end

  // BUS ARBITER MODEL
  // Every grant is compared with a plain round robin over the redirect queue and the four
  // tools: the lowest requester above the last one served, else the lowest.
  logic [19:0] model_mask;             // 5b + r: requesters above the one served last
  int          rule_misses = 0;

  function automatic logic [4:0] lowest_one(input logic [4:0] bits);
    for (int r = 0; r < 5; r++)
      if (bits[r]) return 5'd1 << r;
    return 5'd0;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      model_mask = '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic [4:0] asking, expect_grant;
        asking       = dut.sched.req[5*b +: 5];
        expect_grant = lowest_one(asking & model_mask[5*b +: 5]);
        if (expect_grant == 5'd0) expect_grant = lowest_one(asking);
        if (dut.sched.grant[5*b +: 5] != expect_grant) begin
          rule_misses++;
          fail($sformatf("bus %0d granted %b, the round robin gives %b (asking %b)", b,
                         dut.sched.grant[5*b +: 5], expect_grant, asking));
        end
        for (int r = 0; r < 5; r++)
          if (expect_grant[r]) model_mask[5*b +: 5] = 5'(5'b11110 << r);
      end
    end
  end

  // LOW TOOL TEST
  // Tool 3 takes owner 0's lists on bus 0 beside tools 0 to 2, whose FIFOs stay full. From the
  // cycle it is low, has a candidate and credit and is not held, it must be granted at the
  // first slot that frees, so at most one transfer ends before its grant. A slot taken by
  // another low tool adds one. Once its pick asks for the bus, no tool that is not low may be
  // granted before it. A wait is not followed further if tx_free, which lags the writes,
  // shows the tool above the mark.
  localparam int LT = 3;

  bit     low_waiting = 1'b0, low_asked;
  longint low_ready_at;
  int     low_ends, low_passed, low_others;
  int     low_waits = 0, low_wait_max = 0, low_ends_max = 0;
  int     low_dropped = 0;             // no longer low before its grant
  int     low_late = 0;                // granted later than the first free slot
  longint low_granted_at = 0;          // tool 3's last grant

  always @(negedge clk) begin
    if (!rst && test == "low_tool") begin
      if (!low_waiting && low_seen[LT] && dut.sched.credit_ok[LT]
          && (dut.sched.stream_valid[4*LT +: 4] != 4'd0 || dut.sched.free_valid[4*LT +: 4] != 4'd0)
          && dut.sched.recent[4*LT +: 4] == 4'd0 && !dut.sched.owner_wait[LT]
          && !dut.sched.group_end_now[LT] && !dut.sched.group_ended[LT]) begin
        low_waiting  = 1'b1;
        low_asked    = 1'b0;
        low_ready_at = cycle;
        low_ends     = 0;
        low_passed   = 0;
        low_others   = 0;
      end
      if (low_waiting && !low_seen[LT]) begin
        low_waiting = 1'b0;
        low_dropped++;
      end
      if (low_waiting && dut.sched.tp_sel[4*LT] && !dut.sched.recent[4*LT]) low_asked = 1'b1;
      if (low_waiting && dut.sched.grant[1 + LT]) begin
        low_waiting = 1'b0;
        low_waits++;
        if (cycle - low_ready_at > low_wait_max) low_wait_max = int'(cycle - low_ready_at);
        if (low_ends > low_ends_max) low_ends_max = low_ends;
        if (low_passed > 0 || low_ends > 1 + low_others) begin
          low_late++;
          fail($sformatf("low_tool: tool %0d ready at cycle %0d and granted after %0d transfers ended, %0d grants to tools not low after it asked",
                         LT, low_ready_at, low_ends, low_passed));
        end
      end else if (low_waiting) begin
        low_ends += int'(dut.sched.rep_done[0]);
        if (dut.sched.granted[0]) begin
          if ((dut.sched.grant[4:1] & low_seen) != 4'd0) low_others++;
          else if (low_asked)                           low_passed++;
        end
      end
      if (dut.sched.tool_granted[LT]) low_granted_at = cycle;
    end
  end

  // From 5,000 cycles after the start, while the traffic lasts, tools 0 to 2 must stay above
  // the low mark and every tool with a candidate and credit must be granted within 1,360
  // cycles. The bound is derived in the crossbar notes.
  localparam int STARVE_LIMIT = 1360;
  localparam int FILL_CYCLES  = 5000;

  bit     low_loading = 1'b0;          // traffic still offered
  bit     loaded = 1'b0;               // and tools 0 to 2 filled
  longint load_start;
  int     wait_now[4], wait_max[4];
  int     low_while_loaded[3];
  int     stalled_grants = 0;          // grants of tool 0 with its MAC stopped
  int     held_grants = 0;             // grants of tool 3 while another pick held back for it
  int     starved = 0;

  // The bound takes every transfer end on bus 0 within TRANSFER_CYCLES of the one before while
  // a tool waits, and that figure is checked too.
  localparam int TRANSFER_CYCLES = 90;

  longint last_end = 0;
  bit     waited_since_end = 1'b0;     // some tool waited in every cycle since the last end
  int     end_gap_max = 0;
  int     long_gaps = 0;

  always @(negedge clk) begin
    if (!rst && test == "low_tool") begin
      loaded = low_loading && cycle >= load_start + FILL_CYCLES;
      for (int t = 0; t < 4; t++) begin
        bit ready;
        ready = (dut.sched.stream_valid[4*t +: 4] != 4'd0 || dut.sched.free_valid[4*t +: 4] != 4'd0)
                && dut.sched.credit_ok[t];
        if (dut.sched.tool_granted[t] || !ready || !loaded) wait_now[t] = 0;
        else                                                wait_now[t]++;
        if (wait_now[t] > wait_max[t]) wait_max[t] = wait_now[t];
        if (wait_now[t] == STARVE_LIMIT + 1) begin
          starved++;
          fail($sformatf("low_tool: tool %0d waited %0d cycles with a candidate and credit",
                         t, STARVE_LIMIT + 1));
        end
      end
      if (wait_now[0] + wait_now[1] + wait_now[2] + wait_now[3] == 0) waited_since_end = 1'b0;
      if (dut.sched.rep_done[0]) begin
        if (waited_since_end && cycle - last_end > end_gap_max) end_gap_max = int'(cycle - last_end);
        if (waited_since_end && cycle - last_end > TRANSFER_CYCLES) begin
          long_gaps++;
          fail($sformatf("low_tool: bus 0 transfer ended %0d cycles after the one before",
                         cycle - last_end));
        end
        last_end         = cycle;
        waited_since_end = wait_now[0] + wait_now[1] + wait_now[2] + wait_now[3] != 0;
      end
      for (int t = 0; t < 3; t++)
        if (loaded && low_seen[t]) low_while_loaded[t]++;
      if (mac_hold[0] && dut.sched.tool_granted[0]) stalled_grants++;
      if (loaded && dut.sched.grant[1 + LT] && pick_low[LT]
          && (model_held[0] || model_held[4] || model_held[8]))
        held_grants++;
    end
  end

  // Tools 0 to 2 are kept loaded from owner 0's free lists: tool 0 with its MAC stopped for
  // stretches, tool 1 at half rate and tool 2 at line rate. Tool 3 gets bursts of one to four
  // entries from the same free lists or as a group of owner 0, each once its FIFO has drained.
  // Three bursts in four arrive while bus 0 carries two transfers and another tool, with
  // credit and nothing on its way, waits for the next slot.
  int late_bursts = 0;                 // found no busy bus within 2,000 cycles

  task automatic low_tool_traffic();
    mac_rate[1] = 12;
    load_start  = cycle;
    low_loading = 1'b1;
    fork
      while (low_loading) begin
        for (int t = 0; t < 3; t++)
          if (lists[5*t + 4].size() < 4) begin
            int id;
            id = make_id(T_FREE, 0, 0, t);
            exp_tool_free[t][0].push_back(id);
            add_entry(0, 5*t + 4, id, $urandom_range(64, 600), 1'b0, 0, 0);
          end
        @(negedge clk);
      end
      begin
        wait (loaded || !low_loading);
        while (low_loading) begin
          repeat ($urandom_range(1000, 4000)) @(negedge clk);
          mac_hold[0] = 1'b1;
          repeat ($urandom_range(1000, 4000)) @(negedge clk);
          mac_hold[0] = 1'b0;
        end
      end
      begin
        for (int n = 0; n < frames_per_source; n++) begin
          int entries, source;
          while (outstanding_tool(LT) > 0 || fifo_used[LT] > 0
                 || cycle - low_granted_at <= STARVE_LIMIT) @(negedge clk);
          repeat ($urandom_range(0, 200)) @(negedge clk);
          if (n % 4 != 0) begin
            longint limit;
            limit = cycle + 2000;
            while (!(dut.sched.bus_count[1:0] == 2'd2 && other_waiting()) && cycle < limit)
              @(negedge clk);
            if (cycle >= limit) late_bursts++;
          end
          entries = $urandom_range(1, 4);
          source  = $urandom_range(0, 3);
          if ($urandom_range(0, 1) == 0) begin
            for (int k = 0; k < entries; k++) send_free(0, LT, $urandom_range(64, 600));
          end else begin
            bit end_on_fragment;
            end_on_fragment = $urandom_range(0, 1) == 1;
            queue_frame(source, LT, 2, make_id(T_QUEUE, source, 0, LT), 0, LT, 0);
            for (int k = 0; k < entries - (end_on_fragment ? 0 : 1); k++) begin
              int id;
              id = make_id(T_GROUP, source, 0, LT);
              exp_tool_queue[LT][source].push_back(id);
              add_entry(0, 5*LT + source, id, $urandom_range(64, 600),
                        end_on_fragment && k == entries - 1, source, 0);
            end
            if (!end_on_fragment)
              add_entry(0, 5*LT + source, make_id(T_GROUP, source, 0, LT), 0, 1'b1, source, 0);
          end
        end
        low_loading = 1'b0;
      end
    join
    mac_hold[0] = 1'b0;
  endtask

  function automatic bit other_waiting();
    for (int t = 0; t < 3; t++)
      if (dut.sched.free_valid[4*t] && dut.sched.credit_ok[t] && !tool_is_low(t)
          && dut.sched.con_count[2*(4 + t) +: 2] == 2'd0 && !dut.sched.owner_wait[t])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int outstanding_tool(int tool);
    int n;
    n = ti_beat[tool] != 0 ? 1 : 0;
    for (int i = 0; i < 4; i++)
      n += exp_tool_queue[tool][i].size() + exp_tool_free[tool][i].size();
    for (int l = 0; l < 5; l++)
      n += lists[5*tool + l].size();
    return n;
  endfunction

  // QUEUE FREE COUNTS
  // Each queue's pq_free is compared in every cycle with a count kept from the parser's
  // writes and the words that leave: a beat, a popped placeholder, or a skipped frame at the
  // size it was written with. The count reads zero until ready and 512 in the first cycle of
  // ready.
  int free_compares = 0;
  int free_full = 0, free_skips = 0, free_pops = 0, free_write_skips = 0;

  for (genvar i = 0; i < 4; i++) begin : g_free
    for (genvar q = 0; q < 5; q++) begin : g_queue
      int model_free = 512;
      int partial    = 0;              // words written of the frame in progress
      int sizes[$];                    // words of each complete frame, in queue order

      always @(posedge clk) begin
        int observed, left, written;
        observed = int'(pq_free[50*i + 10*q +: 10]);
        if (!ready) begin
          if (observed != 0)
            fail($sformatf("source %0d queue %0d: free count %0d before ready", i, q, observed));
          model_free = 512;
          partial    = 0;
          sizes.delete();
        end else begin
          free_compares++;
          if (observed != model_free)
            fail($sformatf("source %0d queue %0d: free count %0d, expected %0d", i, q,
                           observed, model_free));
          if (model_free == 0) free_full++;

          left    = int'(dut.g_source[i].source.g_queue[q].queue.beat_valid);
          written = int'(pq_valid[i] && pq_queue[3*i +: 3] == 3'(q));
          if (dut.g_source[i].source.g_queue[q].queue.head_valid
              && (dut.g_source[i].source.g_queue[q].queue.start
                  || dut.g_source[i].source.g_queue[q].queue.pop
                  || dut.g_source[i].source.g_queue[q].queue.skip)) begin
            if (sizes.size() == 0) begin
              fail($sformatf("source %0d queue %0d: head taken with no frame written", i, q));
            end else begin
              int words;
              words = sizes.pop_front();
              if (dut.g_source[i].source.g_queue[q].queue.pop) begin
                if (words != 1)
                  fail($sformatf("source %0d queue %0d: pop of a frame of %0d words", i, q,
                                 words));
                left += 1;
                free_pops++;
              end
              if (dut.g_source[i].source.g_queue[q].queue.skip) begin
                left += words;
                free_skips++;
                if (written) free_write_skips++;
              end
            end
          end
          if (written) begin
            partial++;
            if (pq_eop[i]) begin
              sizes.push_back(partial);
              partial = 0;
            end
          end
          model_free = model_free - written + left;
        end
      end
    end
  end

  // CREDIT COUNTS
  // Each tool's reserved words are rebuilt from the scheduler's grant, cancel and refund
  // events, with the refunded frame's words taken from its D0 on ti_* one cycle earlier and
  // every data word on ti_* returned four cycles after it, and compared in every cycle.
  localparam int FRAME_WORDS = 250;
  int credit_compares = 0, credit_refunds = 0, credit_refund_grants = 0;

  for (genvar t = 0; t < 4; t++) begin : g_credit
    int model_reserved = FRAME_WORDS;
    int model_delta    = 0;
    int refund_words   = 0;            // words of the D0 on ti_* in the cycle before
    bit beat_history[4];               // data words on ti_*, newest first

    always @(posedge clk) begin
      if (dut.credit_rst) begin
        model_reserved = FRAME_WORDS;
        model_delta    = 0;
        refund_words   = 0;
        beat_history   = '{default: 1'b0};
      end else begin
        credit_compares++;
        if (int'(dut.sched.reserved[10*t +: 10]) != model_reserved)
          fail($sformatf("tool %0d: %0d words reserved, expected %0d", t,
                         dut.sched.reserved[10*t +: 10], model_reserved));
        model_reserved = model_reserved + model_delta;
        model_delta = FRAME_WORDS * (int'(dut.sched.granted_r[t]) - int'(dut.sched.tool_cancel[t])
                                     - int'(dut.sched.tool_refund[t]))
                      - int'(beat_history[3]);
        if (dut.sched.tool_refund[t]) begin
          model_delta += refund_words;
          credit_refunds++;
          if (dut.sched.granted_r[t]) credit_refund_grants++;
        end
        refund_words = ti_valid[t] && ti_sop[t] ? (int'(ti_data[64*t + 32 +: 11]) + 7) / 8 : 0;
        for (int n = 3; n > 0; n--) beat_history[n] = beat_history[n-1];
        beat_history[0] = ti_valid[t] && !ti_sop[t];
      end
    end
  end

  // QUEUE EDGES
  // Source 0's queue for tool 1, with tool 1 stalled, is filled to exactly 512 words and
  // drained, first from an offset of 9 words so that frames cross the RAM's end (word 511 to
  // 512) and the pointers' end (1023 to 0). Its frames are then skipped with tool 1 disabled
  // while the parser writes behind them, and finally the crossbar is reset in the middle of
  // a frame's write, with the next frame waiting to be written in the first ready cycle and
  // every source offering single-word frames to the crossbar until it is ready.
  localparam int EQ_SOURCE = 0, EQ_TOOL = 1;

  function automatic int edge_free();
    return int'(pq_free[50*EQ_SOURCE + 10*EQ_TOOL +: 10]);
  endfunction

  task automatic edge_frame(int length);
    int id;
    send_queue(EQ_SOURCE, EQ_TOOL, length, id);
  endtask

  // 251 + 251 + 9 + 1 words, one queue exactly
  task automatic edge_fill();
    edge_frame(2000);
    edge_frame(2000);
    edge_frame(64);
    edge_frame(0);
  endtask

  task automatic edge_wait_free(int words, string what);
    longint limit;
    limit = cycle + 5000;
    while (edge_free() != words && cycle < limit) @(negedge clk);
    if (edge_free() != words)
      fail($sformatf("queue_edges: %s, free count %0d, not %0d", what, edge_free(), words));
  endtask

  task automatic edge_drain(string what);
    tx_stall[EQ_TOOL] = 1'b0;
    edge_wait_free(512, what);
    while (exp_tool_queue[EQ_TOOL][EQ_SOURCE].size() > 0) @(negedge clk);
  endtask

  task automatic queue_edges_traffic();
    // Offset, then two exact fills that cross 511/512 and 1023/0
    edge_frame(64);
    edge_drain("offset frame");
    for (int round = 0; round < 2; round++) begin
      tx_stall[EQ_TOOL] = 1'b1;
      edge_fill();
      edge_wait_free(0, $sformatf("fill %0d", round));
      repeat (200) @(negedge clk);
      if (edge_free() != 0) fail("queue_edges: full queue changed while its tool stalled");
      edge_drain($sformatf("drain %0d", round));
    end

    // Skips of the largest and the single-word frame, with writes behind them
    tx_stall[EQ_TOOL] = 1'b1;
    edge_fill();
    edge_wait_free(0, "fill before the skips");
    for (int n = 0; n < 6; n++) edge_frame(n % 3 == 0 ? 0 : n % 3 == 1 ? 2000 : 8);
    tool_enable[EQ_TOOL] = 1'b0;
    while (parser_fifo[EQ_SOURCE].size() > 0) @(negedge clk);
    edge_wait_free(512, "skips");
    tx_stall[EQ_TOOL] = 1'b0;

    // A skip right after a stream: tool 1 disabled as its first frame starts
    tool_enable[EQ_TOOL] = 1'b1;
    repeat (20) @(negedge clk);
    edge_frame(2000);
    edge_frame(0);
    edge_frame(64);
    while (!(ti_valid[EQ_TOOL] && ti_sop[EQ_TOOL])) @(negedge clk);
    tool_enable[EQ_TOOL] = 1'b0;
    edge_wait_free(512, "skip after a stream");
    tool_enable[EQ_TOOL] = 1'b1;
    repeat (20) @(negedge clk);
    check_idle("queue_edges, before reset");

    // Reset in the middle of a frame's write
    tx_stall[EQ_TOOL] = 1'b1;
    edge_frame(2000);
    edge_frame(2000);
    while (!(parser_fifo[EQ_SOURCE].size() == 1 && parser_beat[EQ_SOURCE] > 100)) @(negedge clk);
    rst = 1'b1;
    reset_offer = 1'b1;
    repeat (6) @(negedge clk);
    parser_beat[EQ_SOURCE] = 0;
    parser_fifo[EQ_SOURCE].delete();
    exp_tool_queue[EQ_TOOL][EQ_SOURCE].delete();
    edge_frame(64);
    rst = 1'b0;
    wait (ready);
    reset_offer = 1'b0;
    @(negedge clk);
    edge_drain("after reset");
    frames_per_source = 100;
    random_traffic();
  endtask

  // WATCHDOG
  longint max_cycles;

  always @(posedge clk) begin
    if (max_cycles > 0 && cycle > max_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", max_cycles));
      $display("%s: FAIL, %0d errors", test, errors);
      $finish;
    end
  end

  // RUN
  function automatic int outstanding_expected();
    int n;
    n = 0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        n += exp_owner_input[a][b].size() + exp_tool_queue[a][b].size()
             + exp_tool_free[a][b].size();
    for (int i = 0; i < 4; i++)
      n += parser_fifo[i].size() + (oi_beat[i] != 0 ? 1 : 0) + (ti_beat[i] != 0 ? 1 : 0);
    for (int l = 0; l < 128; l++) n += lists[l].size();
    return n;
  endfunction

  initial begin
    longint start, stop, limit;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames_per_source)) frames_per_source = 600;
    if (!$value$plusargs("owner_latency=%d", owner_latency)) owner_latency = 0;
    if (!$value$plusargs("write_lag=%d", write_lag)) write_lag = 2;
    if (!$value$plusargs("read_lag=%d", read_lag)) read_lag = 8;
    if (!$value$plusargs("skew_owner=%d", skew_owner)) skew_owner = 2;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 1500000;
    void'($urandom(seed));

    pq_valid = '0; pq_sop = '0; pq_eop = '0; pq_queue = '0; pq_bytes = '0; pq_data = '0;
    oo_valid = '0; oo_sop = '0; oo_eop = '0; oo_bytes = '0; oo_data = '0;
    ol_head_valid = '0; ol_head_words = '0; tx_free = '0;

    tx_stall[2] = test == "flood";
    repeat (10) @(negedge clk);
    rst = 1'b0;
    wait (ready);
    @(negedge clk);
    start = cycle;

    case (test)
      "random": random_traffic();
      "line":   line_rate_traffic();
      "skew":   skew_traffic();
      "disable": begin
        toggling = 1'b1;
        random_traffic();
        toggling = 1'b0;
        tool_enable = 4'hF;
      end
      "flood":  flood_traffic();
      "enable_timing": enable_timing_traffic();
      "low_tool": low_tool_traffic();
      "queue_edges": queue_edges_traffic();
      default:  fail({"unknown test ", test});
    endcase
    stop = cycle;

    limit = cycle + 400000;
    while (outstanding_expected() > 0 && cycle < limit) @(negedge clk);
    repeat (50) @(negedge clk);

    if (outstanding_expected() > 0)
      fail($sformatf("%0d frames never delivered", outstanding_expected()));
    for (int o = 0; o < 4; o++)
      for (int l = 0; l < 20; l++)
        if (lists[32*o + l].size() > 0)
          fail($sformatf("owner %0d list %0d still holds %0d entries", o, l, lists[32*o + l].size()));
    for (int t = 0; t < 4; t++) begin
      if (groups_counted[t] != groups_sent[t])
        fail($sformatf("tool %0d: %0d group strobes for %0d groups", t, groups_counted[t],
                       groups_sent[t]));
      if (owner_frames_counted[t] != owner_frames_sent[t])
        fail($sformatf("tool %0d: %0d owner frame strobes for %0d frames", t,
                       owner_frames_counted[t], owner_frames_sent[t]));
    end
    if (parser_drops > 0) fail($sformatf("%0d frames found their queue full", parser_drops));
    for (int t = 0; t < 4; t++)
      if (discards_counted[t] != discarded[t])
        fail($sformatf("tool %0d: %0d discard strobes for %0d frames discarded", t,
                       discards_counted[t], discarded[t]));
    check_idle("end");

    // Rate checks: the fabric keeps pace with the offered load, so the last frame leaves
    // shortly after the last one is offered and no backlog builds anywhere.
    if (test == "line" && last_delivery - stop > 200)
      fail($sformatf("line: last frame delivered %0d cycles after the offer ended",
                     last_delivery - stop));
    if (test == "skew" && last_delivery - stop > 800)
      fail($sformatf("skew: last release delivered %0d cycles after the offer ended",
                     last_delivery - stop));
    if (test == "random" && queue_switches == 0)
      fail("random: no source switched between queue frames at a last beat");
    // The idle latency is the figure of the crossbar notes.
    if (test == "line" && first_delivered - first_written != 15)
      fail($sformatf("line: first D0 %0d cycles after its last word, not 15",
                     first_delivered - first_written));
    if (test == "skew" && list_backlog_max > 4)
      fail($sformatf("skew: owner release list grew to %0d entries", list_backlog_max));

    $display("%s: offered over %0d cycles, last delivery %0d cycles after the start",
             test, stop - start, last_delivery - start);
    $display("%s: tool frames %0d %0d %0d %0d, owner frames %0d %0d %0d %0d, owner grants %0d",
             test, delivered_tool[0], delivered_tool[1], delivered_tool[2], delivered_tool[3],
             delivered_owner[0], delivered_owner[1], delivered_owner[2], delivered_owner[3],
             owner_grants);
    $display("%s: transmit FIFO peak %0d %0d %0d %0d words, parser backlog peak %0d, list peak %0d",
             test, fifo_used_max[0], fifo_used_max[1], fifo_used_max[2], fifo_used_max[3],
             parser_backlog_max, list_backlog_max);
    if (test == "line")
      $display("line: first frame's D0 at its tool %0d cycles after its last word was written",
               first_delivered - first_written);
    if (test == "line")
      $display("line: %0d frames per tool in %0d cycles, %.2f cycles per frame per tap",
               frames_per_source, last_delivery - start,
               real'(last_delivery - start) / real'(frames_per_source));
    if (test == "skew")
      $display("skew: owner %0d input busy %.1f%% of %0d cycles, %0d fragments released",
               skew_owner, 100.0 * real'(oi_busy_cycles[skew_owner]) / real'(stop - start),
               stop - start, skew_released);
    if (test == "random")
      $display("random: %0d switches between queue frames at a last beat", queue_switches);
    if (test == "disable" || test == "flood")
      $display("%s: discarded at the grant %0d %0d %0d %0d frames and %0d marks", test,
               discarded[0], discarded[1], discarded[2], discarded[3], discarded_marks);
    if (test == "disable" && discarded[0] + discarded[1] + discarded[2] + discarded[3] == 0)
      fail("disable: no frame was discarded at a grant");
    if (test == "low_tool") begin
      for (int t = 0; t < 3; t++)
        if (low_while_loaded[t] > 0)
          fail($sformatf("low_tool: tool %0d low for %0d cycles while loaded", t,
                         low_while_loaded[t]));
      if (held_grants < 20)
        fail($sformatf("low_tool: only %0d grants of tool %0d with another pick held back for it",
                       held_grants, LT));
      if (stalled_grants == 0) fail("low_tool: tool 0 never granted with its MAC stopped");
      $display("low_tool: tool %0d ready while low %0d times, granted after at most %0d transfer ends and within %0d cycles, %0d late, %0d no longer low before the grant",
               LT, low_waits, low_ends_max, low_wait_max, low_late, low_dropped);
      $display("low_tool: %0d grants of tool %0d with another pick held back for it, %0d grants of tool 0 with its MAC stopped, %0d bursts without a busy bus",
               held_grants, LT, stalled_grants, late_bursts);
      $display("low_tool: longest wait with a candidate and credit %0d %0d %0d %0d cycles, %0d over %0d, tools 0 to 2 low while loaded for %0d %0d %0d cycles",
               wait_max[0], wait_max[1], wait_max[2], wait_max[3], starved, STARVE_LIMIT,
               low_while_loaded[0], low_while_loaded[1], low_while_loaded[2]);
      $display("low_tool: longest time between transfer ends on bus 0 while a tool waits %0d cycles, %0d over %0d",
               end_gap_max, long_gaps, TRANSFER_CYCLES);
    end
    if (test == "random" || test == "disable" || test == "low_tool")
      $display("%s: %0d picks held back for a low tool, %0d grants to a low tool beside one",
               test, held_picks, low_contests);
    $display("%s: %0d grants against the arbiter model, %0d cycles of picks and %0d of tool_low against the pick model",
             test, rule_misses, pick_misses, low_misses);
    $display("%s: free counts compared in %0d queue cycles, %0d of them full, %0d skips (%0d beside a write), %0d pops",
             test, free_compares, free_full, free_skips, free_write_skips, free_pops);
    $display("%s: credit counts compared in %0d tool cycles, %0d refunds, %0d of them beside a grant",
             test, credit_compares, credit_refunds, credit_refund_grants);
    $display("%s: %s, %0d errors", test, errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
