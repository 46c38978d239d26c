// Event counters: per-counter accumulators drained into a 256 x 48-bit block RAM.
module npb_stats (
  input  logic          clk,
  input  logic          rst,
  input  logic [255:0]  stat_event,      // unit u, counter n at bit 16u + n
  input  logic [175:0]  stat_bytes,      // unit u at [11u +: 11]
  input  logic          read_request,
  input  logic [7:0]    read_index,      // 16u + n
  output logic          read_valid,
  output logic [47:0]   read_value,
  output logic          ready
);

  // COUNTER SET
  // Counters that the interface note defines, per unit kind: receive MAC, parser, owner, tool.
  localparam logic [63:0] DEFINED = {16'h03FF, 16'h7FFF, 16'h7FFF, 16'h07FF};
  localparam logic [15:0] LAST    = {4'd9, 4'd14, 4'd14, 4'd10};

  // Counter 1 of the receive MACs and tool ports counts bytes.
  function automatic logic byte_counter(input logic [1:0] kind, input logic [3:0] counter);
    return counter == 4'd1 && (kind == 2'b00 || kind == 2'b11);
  endfunction

  // EVENT ACCUMULATORS
  // Each event counter has a free-running 5-bit LFSR stepped by its strobe, which costs one
  // LUT where a binary counter costs five. The drain converts it back through a logarithm
  // table. The LFSR is never cleared: the RAM keeps the logarithm seen at the last drain.
  localparam int          ACC_BITS = 5;
  localparam int          PERIOD   = 31;
  localparam logic [4:0]  SEED     = 5'd1;

  function automatic logic [4:0] lfsr_step(input logic [4:0] state);
    return {state[3:0], state[4] ^ state[2]};
  endfunction

  function automatic logic [159:0] log_table();
    logic [159:0] table_bits;
    logic [4:0]   state;
    table_bits = '0;
    state      = SEED;
    for (int k = 0; k < PERIOD; k++) begin
      table_bits[5 * int'(state) +: 5] = 5'(k);
      state = lfsr_step(state);
    end
    return table_bits;
  endfunction

  localparam logic [159:0] LOG_TABLE = log_table();

  // A byte amount is at most 2,004 (a tagged frame at a tool port) and a unit strobes at
  // most 30 times between two drains of its counter, so the accumulator moves by at most
  // 60,120 between drains and its 16-bit difference at the drain never wraps.
  localparam int BYTE_BITS = 16;

  logic [255:0]           event_q;
  logic [10:0]            bytes_q [8];
  logic [ACC_BITS-1:0]    accumulator [256];
  logic [BYTE_BITS-1:0]   byte_accumulator [8];

  always_ff @(posedge clk)
    event_q <= stat_event;

  for (genvar i = 0; i < 256; i++) begin : g_accumulator
    if (DEFINED[16 * (i / 64) + i % 16] && !byte_counter(2'(i / 64), 4'(i % 16))) begin : g_event
      logic [ACC_BITS-1:0] state;
      always_ff @(posedge clk)
        if (rst)
          state <= SEED;
        else if (event_q[i])
          state <= lfsr_step(state);
      assign accumulator[i] = state;
    end else begin : g_none
      assign accumulator[i] = SEED;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bytes
    localparam int UNIT = b < 4 ? b : b + 8;
    always_ff @(posedge clk)
      bytes_q[b] <= stat_bytes[11 * UNIT +: 11];
    always_ff @(posedge clk)
      if (rst)
        byte_accumulator[b] <= '0;
      else if (event_q[16 * UNIT + 1])
        byte_accumulator[b] <= byte_accumulator[b] + BYTE_BITS'(bytes_q[b]);
  end

  // DISCARDS AT THE GRANT AND AT THE OWNERS
  // Strobe 11 of a tool port marks a frame discarded at its grant, up to one a cycle, and
  // strobe 14 of each owner a frame freed for a disabled tool, whose number comes in the
  // owner's byte amount. The LFSR cannot follow up to five events a cycle, so they step a
  // binary accumulator per tool, added into TX_DISABLED_DISCARDS at that counter's drain. The
  // counter word keeps it at the last drain in bits 63:53, and 5 x 205 events between drains
  // stay below its 2,048 states.
  localparam int          GRANT_BITS     = 11;
  localparam logic [3:0]  GRANT_COUNTER  = 4'd9;
  localparam int          GRANT_STROBE   = 11;
  localparam int          OWNER_STROBE   = 14;

  logic [GRANT_BITS-1:0] grant_accumulator [4];
  logic [1:0]            owner_tool_q [4];

  for (genvar o = 0; o < 4; o++) begin : g_owner_tool
    always_ff @(posedge clk)
      owner_tool_q[o] <= stat_bytes[11 * (8 + o) +: 2];
  end

  for (genvar t = 0; t < 4; t++) begin : g_grant
    logic [2:0] events;

    always @* begin
      events = 3'(event_q[16 * (12 + t) + GRANT_STROBE]);
      for (int o = 0; o < 4; o++)
        events = events + 3'(event_q[16 * (8 + o) + OWNER_STROBE] && owner_tool_q[o] == 2'(t));
    end

    always_ff @(posedge clk)
      if (rst)
        grant_accumulator[t] <= '0;
      else
        grant_accumulator[t] <= grant_accumulator[t] + GRANT_BITS'(events);
  end

  // Units 4 to 11 have no byte counter, and the owners use two bits for a discard's tool.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_bytes;
  assign unused_bytes = ^{stat_bytes[131:123], stat_bytes[120:112], stat_bytes[109:101],
                          stat_bytes[98:90], stat_bytes[87:44]};
  // verilator lint_on UNUSEDSIGNAL

  // COUNTER RAM
  // Word: bits 63:48 hold the accumulator value at the last drain (a logarithm for an event
  // counter, the binary sum for a byte counter), bits 47:0 the count.
  (* ram_style = "block", no_rw_check *)
  logic [63:0] counters [256];
  logic [63:0] counters_q;
  logic        write_enable;
  logic [7:0]  write_index;
  logic [63:0] write_data;

  // SLOT SELECTION
  // One slot per cycle: the reset sweep, a host read, or the next defined counter of the
  // scan. A host read waits one cycle rather than read the word being written.
  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_SWEEP = 2'd1;
  localparam logic [1:0] OP_SCAN  = 2'd2;
  localparam logic [1:0] OP_HOST  = 2'd3;

  logic [8:0] sweep_count;
  logic       sweeping;
  logic [7:0] scan_index;
  logic [7:0] scan_next;
  logic       host_pending;
  logic [7:0] host_index;
  logic [2:0] drain_count;

  logic [1:0] op0, op1, op2, op3;
  logic [7:0] index0, index1, index2, index3;

  logic       take_host;
  logic [7:0] index_next;

  assign sweeping  = !sweep_count[8];
  assign take_host = host_pending && !(op2 != OP_HOST && op2 != OP_IDLE && index2 == host_index);
  assign index_next = sweeping ? sweep_count[7:0] : take_host ? host_index : scan_index;
  assign scan_next = scan_index[3:0] == LAST[4 * scan_index[7:6] +: 4] ? {scan_index[7:4] + 4'd1, 4'd0}
                                                              : scan_index + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count  <= '0;
      scan_index   <= '0;
      host_pending <= 1'b0;
      host_index   <= '0;
      op0          <= OP_IDLE;
      index0       <= '0;
    end else begin
      if (read_request) begin
        host_pending <= 1'b1;
        host_index   <= read_index;
      end
      index0 <= index_next;
      if (sweeping) begin
        op0         <= OP_SWEEP;
        sweep_count <= sweep_count + 9'd1;
      end else if (take_host) begin
        op0          <= OP_HOST;
        host_pending <= 1'b0;
      end else begin
        op0        <= OP_SCAN;
        scan_index <= scan_next;
      end
    end
  end

  // STAGE 1: RAM READ, ACCUMULATOR OF EACH UNIT
  logic [ACC_BITS-1:0]  unit_acc [16];
  logic [BYTE_BITS-1:0] byte_acc1;
  logic [GRANT_BITS-1:0] grant_acc1;
  logic [3:0]           acc_index [4];

  // The accumulator select drives a 16-way multiplexer per bit of every unit, so each
  // group of four units gets its own copy of the counter index.
  for (genvar g = 0; g < 4; g++) begin : acc_index_copies
    for (genvar i = 0; i < 4; i++) begin : bits
      npb_reg_copy copy (.clk, .in(index_next[i]), .out(acc_index[g][i]));
    end
  end

  always_ff @(posedge clk) begin
    counters_q <= counters[index0];
    for (int u = 0; u < 16; u++)
      unit_acc[u] <= accumulator[16 * u + int'(acc_index[u / 4])];
    byte_acc1 <= byte_accumulator[{index0[7], index0[5:4]}];
    grant_acc1 <= grant_accumulator[index0[5:4]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op1    <= OP_IDLE;
      index1 <= '0;
    end else begin
      op1    <= op0;
      index1 <= index0;
    end
  end

  // STAGE 2: SELECT THE UNIT
  logic [ACC_BITS-1:0]  acc2;
  logic [BYTE_BITS-1:0] byte_acc2;
  logic [GRANT_BITS-1:0] grant_acc2;
  logic [63:0]          word2;

  always_ff @(posedge clk) begin
    acc2      <= unit_acc[index1[7:4]];
    byte_acc2 <= byte_acc1;
    grant_acc2 <= grant_acc1;
    word2     <= counters_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op2        <= OP_IDLE;
      index2     <= '0;
      read_valid <= 1'b0;
      read_value <= '0;
    end else begin
      op2        <= op1;
      index2     <= index1;
      read_valid <= op1 == OP_HOST;
      if (op1 == OP_HOST)
        read_value <= counters_q[47:0];
    end
  end

  // STAGE 3: DELTA SINCE THE LAST DRAIN
  logic [4:0]           log2_value;
  logic [5:0]           log_difference;
  logic [4:0]           log_delta;
  logic [GRANT_BITS-1:0] grant_delta;
  logic [BYTE_BITS-1:0] delta3;
  logic [15:0]          previous3;
  logic [47:0]          count3;
  logic                 clear3;

  assign log2_value     = LOG_TABLE[5 * int'(acc2) +: 5];
  assign log_difference = {1'b0, log2_value} - {1'b0, word2[52:48]};
  assign log_delta      = log_difference[5] ? log_difference[4:0] + 5'(PERIOD) : log_difference[4:0];
  assign grant_delta    = grant_acc2 - word2[63:53];

  always_ff @(posedge clk) begin
    count3 <= word2[47:0];
    clear3 <= op2 == OP_SWEEP;
    if (byte_counter(index2[7:6], index2[3:0])) begin
      delta3    <= byte_acc2 - word2[63:48];
      previous3 <= byte_acc2;
    end else if (index2[7:6] == 2'b11 && index2[3:0] == GRANT_COUNTER) begin
      delta3    <= BYTE_BITS'(log_delta) + BYTE_BITS'(grant_delta);
      previous3 <= {grant_acc2, log2_value};
    end else begin
      delta3    <= BYTE_BITS'(log_delta);
      previous3 <= 16'(log2_value);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op3    <= OP_IDLE;
      index3 <= '0;
    end else begin
      op3    <= op2;
      index3 <= index2;
    end
  end

  // STAGE 4: WRITE BACK
  assign write_enable = op3 == OP_SWEEP || op3 == OP_SCAN;
  assign write_index  = index3;
  assign write_data   = {previous3, clear3 ? 48'd0 : count3 + 48'(delta3)};

  always_ff @(posedge clk)
    if (write_enable)
      counters[write_index] <= write_data;

  // READY
  // Raised once the last sweep write has left the pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      ready       <= 1'b0;
    end else if (!sweeping) begin
      if (drain_count != 3'd4)
        drain_count <= drain_count + 3'd1;
      ready <= drain_count == 3'd4;
    end
  end

endmodule
