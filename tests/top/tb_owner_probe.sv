`timescale 1ns / 1ps

module tb_owner_probe;

`ifndef NPB_NETLIST
  import npb_owner_pkg::*;
`endif

  localparam real WINDOW_NS = 1000.0;

  // OWNER 0 BUS LOAD
  // Slice 0's source bus carries tap 0's frames, its redirect frames to owner 0 among them,
  // and every release of owner 0. A cycle is busy while a transfer is outstanding on it, from
  // the take of its grant to its last beat, which counts the owner's turnaround too.
  longint core_cycles = 0;
  longint busy_cycles = 0;
  longint release_cycles = 0;
  longint queue_cycles = 0;
  longint beats = 0;
  longint unknown_samples = 0;
  real    first_busy_ns = -1.0;
  real    last_busy_ns = -1.0;
  int     window_index = -1;
  int     window_busy = 0;
  int     window_cycles = 0;
  int     peak_busy = 0;
  real    peak_at_ns = 0.0;
  bit     probe_present = 0;

`ifndef NPB_NETLIST
  wire       core_clk = tb_top.dut.core_clk;
  wire [1:0] bus_act = tb_top.dut.xbar.g_source[0].source.act;
  wire       bus_valid = tb_top.dut.xbar.g_source[0].source.bus_valid;

  initial probe_present = 1;

  always @(posedge core_clk) begin
    automatic int index = int'($realtime / WINDOW_NS);
    if (index != window_index) begin
      if (window_cycles > 0 && window_busy > peak_busy) begin
        peak_busy  = window_busy;
        peak_at_ns = real'(window_index) * WINDOW_NS;
      end
      window_index  = index;
      window_busy   = 0;
      window_cycles = 0;
    end
    core_cycles++;
    window_cycles++;
    if ($isunknown(bus_act) || $isunknown(bus_valid)) begin
      if (!tb_top.dut.core_rst) unknown_samples++;
    end else if (bus_act != 2'd0) begin
      busy_cycles++;
      window_busy++;
      if (bus_act == 2'd2) release_cycles++;
      else                 queue_cycles++;
      if (first_busy_ns < 0.0) first_busy_ns = $realtime;
      last_busy_ns = $realtime;
    end
    if (bus_valid === 1'b1) beats++;
  end
`endif

  // Busy cycles as a fraction of core cycles over the span from the first to the last busy
  // cycle, and per microsecond, mean and peak over whole 1 us windows.
  function automatic string bus_summary();
    real span_us = (last_busy_ns - first_busy_ns) / 1000.0;
    longint span_cycles = 0;
    if (first_busy_ns < 0.0) return "owner 0 bus: no transfer seen";
    span_cycles = longint'(span_us * 90.0);
    return $sformatf("owner 0 bus: busy %0d of %0d core cycles, %0.2f%% (releases %0.2f%%, tap 0 frames %0.2f%%) from %0.1f to %0.1f us, %0.1f busy cycles per us mean, %0d peak at %0.0f us, %0d beats",
                     busy_cycles, span_cycles, 100.0 * real'(busy_cycles) / real'(span_cycles),
                     100.0 * real'(release_cycles) / real'(span_cycles),
                     100.0 * real'(queue_cycles) / real'(span_cycles),
                     first_busy_ns / 1000.0, last_busy_ns / 1000.0,
                     real'(busy_cycles) / span_us, peak_busy, peak_at_ns / 1000.0, beats);
  endfunction

  // POOL PROBE
  // With +pool_probe, every refusal at owner 0's admission prints where the refused
  // source's cells are. Frames are followed by their head cell from the owner input to
  // their credit return. The parser's pool must equal the sum of the parts at every
  // refusal, or the probe reports an error.
  localparam int S_ARRIVED = 0, S_HELD = 1, S_LISTED = 2, S_STREAM = 3, S_EXPIRING = 4,
                 S_DISCARDING = 5;

  typedef struct {
    int state;
    int source;
    int cells;
    int tool;
    int context_number;
  } frame_t;

  bit       pool_enabled = $test$plusargs("pool_probe");
  frame_t   frames [int];
  int       chain_head [int];          // context to its first held frame
  int       spliced [int][$];          // first fragment to the held frames spliced with it
  int       discarded = 0;
  longint   arrived_cells [4];
  longint   returned_cells [4];
  longint   credited_cells [4];
  int       stream_order [$];
  int       probe_errors = 0;
  int       refusals = 0;
  int       placed = 0;                // frames held or listed
  int       streamed = 0;

  function automatic void probe_error(input string what);
    probe_errors++;
    if (probe_errors <= 5) $display("probe error at %0.1f ns: %s", $realtime, what);
  endfunction

  int       walk_order [$];            // frames in the order the walker read their entries

  function automatic void take_return(input int source, input int cells, input bit expiring);
    int found = -1;
    if (expiring) begin
      if (walk_order.size() != 0) begin
        found = walk_order.pop_front();
        if (!frames.exists(found) || !(frames[found].state == S_EXPIRING
                                       || frames[found].state == S_DISCARDING)) begin
          probe_error($sformatf("walker returns frame %0d, which is not expiring or discarding", found));
          found = -1;
        end else if (frames[found].source != source) begin
          probe_error($sformatf("walker returns frame %0d of source %0d as source %0d", found,
                                frames[found].source, source));
        end
      end
    end else begin
      foreach (stream_order[i])
        if (found < 0 && frames[stream_order[i]].source == source) begin
          found = stream_order[i];
          stream_order.delete(i);
        end
    end
    if (found < 0) begin
      probe_error($sformatf("%0d cells of source %0d returned, no frame of them", cells, source));
      return;
    end
    if (frames[found].cells != cells)
      probe_error($sformatf("frame at cell %0d of source %0d has %0d cells, %0d returned", found,
                            source, frames[found].cells, cells));
    returned_cells[source] += cells;
    frames.delete(found);
  endfunction

`ifndef NPB_NETLIST
  always @(posedge core_clk) begin
    if (pool_enabled && !tb_top.dut.core_rst) begin
      automatic logic [DESC_W-1:0] desc;
      automatic logic [OP_W-1:0]   op;
      desc = tb_top.dut.slices[0].owner.desc;
      op   = tb_top.dut.slices[0].owner.op;

      // owner input
      if (tb_top.dut.slices[0].owner.desc_push && !desc[DS_RSV]) begin
        automatic frame_t frame;
        frame.state          = S_ARRIVED;
        frame.source         = int'(desc[DS_SRC +: 2]);
        frame.cells          = int'(npb_pkg::frame_cells(desc[DS_LENGTH +: 11]));
        frame.tool           = -1;
        frame.context_number = -1;
        if (frames.exists(int'(desc[DS_HEAD +: 10])))
          probe_error($sformatf("cell %0d arrives twice", desc[DS_HEAD +: 10]));
        frames[int'(desc[DS_HEAD +: 10])] = frame;
        arrived_cells[frame.source] += frame.cells;
      end

      // list operations
      if (tb_top.dut.slices[0].owner.op_push) begin
        automatic int head_cell = int'(op[OP_FRAME +: 10]);
        automatic int context_number = int'(op[OP_CONTEXT +: 6]);
        case (op[OP_KIND +: 3])
          OP_HOLD: if (frames.exists(head_cell)) begin
            placed++;
            frames[head_cell].state          = S_HELD;
            frames[head_cell].context_number = context_number;
            if (!op[OP_HAS_CHAIN]) chain_head[context_number] = head_cell;
          end
          OP_ENQUEUE, OP_SPLICE, OP_APPEND: begin
            automatic int tool = op[OP_KIND +: 3] == OP_APPEND ? int'(op[OP_TOOL +: 2])
                                                     : int'(op[OP_LIST +: 5]) / 5;
            if (op[OP_KIND +: 3] == OP_SPLICE) begin
              spliced[head_cell] = {};
              foreach (frames[other])
                if (frames[other].state == S_HELD && frames[other].context_number == context_number) begin
                  frames[other].state = S_LISTED;
                  frames[other].tool  = tool;
                  spliced[head_cell].push_back(other);
                end
              chain_head.delete(context_number);
            end
            if (frames.exists(head_cell)) begin
              placed++;
              frames[head_cell].state = S_LISTED;
              frames[head_cell].tool  = tool;
            end
          end
          OP_FREE_CHAIN: begin
            automatic int head = int'(op[OP_CHAIN_HEAD +: 10]);
            automatic int owner_context = -1;
            foreach (chain_head[number]) if (chain_head[number] == head) owner_context = number;
            foreach (frames[other])
              if (frames[other].state == S_HELD && frames[other].context_number == owner_context)
                frames[other].state = S_EXPIRING;
            if (owner_context >= 0) chain_head.delete(owner_context);
          end
          default: ;
        endcase
      end

      // a discard for a disabled tool: the frame, and the held frames spliced with it
      if (tb_top.dut.slices[0].owner.lists.chain_push
          && tb_top.dut.slices[0].owner.lists.chain_record[CH_DISCARD]) begin
        automatic int head_cell = int'(tb_top.dut.slices[0].owner.lists.e_frame);
        if (frames.exists(head_cell)) begin
          discarded++;
          frames[head_cell].state = S_DISCARDING;
        end
        if (spliced.exists(head_cell)) begin
          foreach (spliced[head_cell][i])
            if (frames.exists(spliced[head_cell][i])) frames[spliced[head_cell][i]].state = S_DISCARDING;
        end
      end
      if (tb_top.dut.slices[0].owner.lists.chain_push) spliced.delete(tb_top.dut.slices[0].owner.lists.e_frame);
      if (tb_top.dut.slices[0].owner.lists.take_op
          && tb_top.dut.slices[0].owner.lists.queue_head[OP_KIND +: 3] != OP_SPLICE)
        spliced.delete(int'(tb_top.dut.slices[0].owner.lists.queue_head[OP_FRAME +: 10]));

      // release and returns
      if (tb_top.dut.slices[0].owner.release_start && !tb_top.dut.slices[0].owner.release_mark) begin
        automatic int head_cell = int'(tb_top.dut.slices[0].owner.release_frame);
        if (frames.exists(head_cell)) begin
          streamed++;
          frames[head_cell].state = S_STREAM;
          stream_order.push_back(head_cell);
        end
      end
      if (tb_top.dut.slices[0].owner.stream_return && !tb_top.dut.slices[0].owner.stream_reserve)
        take_return(int'(tb_top.dut.slices[0].owner.stream_source),
                    int'(tb_top.dut.slices[0].owner.stream_cells), 0);
      if (tb_top.dut.slices[0].owner.release_path.w_state == 3'd2
          && tb_top.dut.slices[0].owner.walk_data_valid)
        walk_order.push_back(int'(tb_top.dut.slices[0].owner.release_path.w_frame));
      if (tb_top.dut.slices[0].owner.walk_return && tb_top.dut.slices[0].owner.walk_reserve)
        void'(walk_order.pop_front());
      if (tb_top.dut.slices[0].owner.walk_return && !tb_top.dut.slices[0].owner.walk_reserve)
        take_return(int'(tb_top.dut.slices[0].owner.walk_source),
                    int'(tb_top.dut.slices[0].owner.walk_cells), 1);
    end
  end

  // credits and refusals at the parsers
  logic [7:0] parser_pool [4];
  logic [6:0] parser_handoff [4];
  logic [3:0] parser_contexts [4];

  for (genvar s = 0; s < 4; s++) begin : parsers
    assign parser_pool[s]     = tb_top.dut.slices[s].parser.pool_cells[0];
    assign parser_handoff[s]  = tb_top.dut.slices[s].parser.handoff_cells;
    assign parser_contexts[s] = tb_top.dut.slices[s].parser.pool_contexts[0];

    always @(posedge core_clk) begin
      if (pool_enabled && !tb_top.dut.core_rst) begin
        if (tb_top.dut.slices[s].parser.credit_valid[0])
          credited_cells[s] += longint'(tb_top.dut.slices[s].parser.credit_cells[0]);
        if (tb_top.dut.slices[s].parser.stat_event[5]) report_refusal(s);
      end
    end
  end

  // with +grant_trace, every grant of owner 0 and every D0 at a tool input
  bit trace_enabled = $test$plusargs("grant_trace");

  always @(posedge core_clk)
    if (trace_enabled && !tb_top.dut.core_rst && tb_top.dut.slices[0].owner.release_start)
      $display("trace grant %0d list %0d frame %0d at %0.3f", tb_top.dut.slices[0].owner.release_mark,
               tb_top.dut.slices[0].owner.release_list, tb_top.dut.slices[0].owner.release_frame,
               $realtime / 1000.0);

  logic [19:0] head_valid_q;

  always @(posedge core_clk) begin
    head_valid_q <= tb_top.dut.slices[0].owner.ol_head_valid;
    if (trace_enabled && !tb_top.dut.core_rst) begin
      if (tb_top.dut.slices[0].owner.lists.take_op)
        $display("trace take kind %0d list %0d mark %0d marklist %0d frame %0d at %0.3f",
                 tb_top.dut.slices[0].owner.lists.queue_head[OP_KIND +: 3],
                 tb_top.dut.slices[0].owner.lists.queue_head[OP_LIST +: 5],
                 tb_top.dut.slices[0].owner.lists.queue_head[OP_MARK],
                 tb_top.dut.slices[0].owner.lists.queue_head[OP_MARK_LIST +: 5],
                 tb_top.dut.slices[0].owner.lists.queue_head[OP_FRAME +: 10], $realtime / 1000.0);
      for (int l = 15; l < 20; l++)
        if (tb_top.dut.slices[0].owner.ol_head_valid[l] != head_valid_q[l])
          $display("trace offer list %0d %0d at %0.3f", l, tb_top.dut.slices[0].owner.ol_head_valid[l],
                   $realtime / 1000.0);
    end
  end

  // lowest pool per source, with where its cells were at that moment
  int    lowest_pool [4] = '{256, 256, 256, 256};
  string lowest_where [4];

  for (genvar s = 0; s < 4; s++) begin : lowest
    always @(posedge core_clk)
      if (pool_enabled && !tb_top.dut.core_rst && int'(parser_pool[s]) < lowest_pool[s]) begin
        lowest_pool[s]  = int'(parser_pool[s]);
        lowest_where[s] = $sformatf("at %0.3f us: %s", $realtime / 1000.0, breakdown(s));
      end
  end

  // lowest pool of every source at every owner, without the breakdown
  int lowest_at_owner [4][4];

  initial foreach (lowest_at_owner[s, o]) lowest_at_owner[s][o] = 256;

  for (genvar s = 0; s < 4; s++) begin : lowest_owners
    always @(posedge core_clk)
      if (pool_enabled && !tb_top.dut.core_rst)
        for (int o = 0; o < 4; o++)
          if (int'(tb_top.dut.slices[s].parser.pool_cells[o]) < lowest_at_owner[s][o])
            lowest_at_owner[s][o] = int'(tb_top.dut.slices[s].parser.pool_cells[o]);
  end

  // with +pool_low, every 2 us a source's pool is below 40 cells its breakdown is printed
  bit  low_enabled = $test$plusargs("pool_low");
  real low_last [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};

  for (genvar s = 0; s < 4; s++) begin : low_pools
    always @(posedge core_clk)
      if (pool_enabled && low_enabled && !tb_top.dut.core_rst && int'(parser_pool[s]) < 40
          && $realtime - low_last[s] >= 2000.0) begin
        low_last[s] = $realtime;
        $display("probe low at %0.3f us: %s", $realtime / 1000.0, breakdown(s));
      end
  end

  function automatic void report_refusal(input int source);
    refusals++;
    $display("probe refusal %0d at %0.3f us: %s", refusals, $realtime / 1000.0, breakdown(source));
  endfunction

  function automatic string breakdown(input int source);
    int parts [6];
    int tools [4];
    int pool = int'(parser_pool[source]);
    int used = npb_pkg::POOL_CELLS - pool;
    longint freed = returned_cells[source] - credited_cells[source];
    longint to_owner;
    string lists = "";
    parts = '{0, 0, 0, 0, 0, 0};
    tools = '{0, 0, 0, 0};
    foreach (frames[head_cell]) begin
      frame_t frame = frames[head_cell];
      if (frame.source == source) begin
        parts[frame.state] = parts[frame.state] + frame.cells;
        if (frame.state == S_LISTED) tools[frame.tool] = tools[frame.tool] + frame.cells;
      end
    end
    to_owner = longint'(used) + credited_cells[source] - arrived_cells[source];
    if (to_owner < 0 || longint'(parts[0] + parts[1] + parts[2] + parts[3] + parts[4] + parts[5])
                        != arrived_cells[source] - returned_cells[source])
      probe_error($sformatf("parser %0d pool %0d does not match the parts", source, pool));
    for (int t = 0; t < 4; t++) begin
      string mark = "";
      if (!tb_top.dut.cfg_tool_enable[t]) mark = " disabled";
      lists = {lists, $sformatf(" tool %0d%s %0d", t, mark, tools[t])};
    end
    return $sformatf("parser %0d pool %0d free, handoff %0d cells, contexts %0d; to owner %0d, arrived %0d, held %0d, expiring %0d, discarding %0d, lists%s, streaming %0d, freed not back %0d",
             source, pool,
             parser_handoff[source],
             parser_contexts[source], to_owner, parts[S_ARRIVED],
             parts[S_HELD], parts[S_EXPIRING], parts[S_DISCARDING], lists, parts[S_STREAM], freed);
  endfunction
`endif

  // After the drain every frame must have left owner 0 and every cell be back at its parser.
  function automatic string pool_leftover();
    string left = "";
`ifndef NPB_NETLIST
    for (int s = 0; s < 4; s++) begin
      int pool = int'(parser_pool[s]);
      if (pool != npb_pkg::POOL_CELLS || arrived_cells[s] != returned_cells[s]
          || returned_cells[s] != credited_cells[s])
        left = {left, $sformatf(" parser %0d pool %0d, arrived %0d, returned %0d, credited %0d;",
                                s, pool, arrived_cells[s], returned_cells[s], credited_cells[s])};
    end
`endif
    if (frames.size() != 0) left = {left, $sformatf(" %0d frames still followed", frames.size())};
    return left;
  endfunction

endmodule
