// Datagram table of one parser: tools of this tap's datagrams at each owner, from the context notices.
module npb_parser_table #(
  parameter int TAP_ID = 0
) (
  input  logic             clk,
  input  logic             rst,
  output logic             ready,            // sweep after reset finished

  // CONTEXT NOTICES, ONE BUS PER OWNER
  input  logic [3:0]       cn_valid,
  input  logic [3:0]       cn_open,
  input  logic [3:0][5:0]  cn_context,
  input  logic [3:0][1:0]  cn_tap,
  input  logic [3:0][1:0]  cn_tool,
  input  logic [3:0][29:0] cn_fingerprint,

  // FIRST FRAGMENTS SENT AND NOT YET NOTICED
  input  logic             add_valid,
  input  logic [1:0]       add_owner,
  input  logic [29:0]      add_fingerprint,
  input  logic [1:0]       add_tool,
  output logic             outstanding_full,

  // SEARCH
  input  logic             search_start,
  input  logic [1:0]       search_owner,
  input  logic [29:0]      search_fingerprint,
  output logic             search_done,
  output logic             search_hit,
  output logic [1:0]       search_tool
);

  localparam int OUTSTANDING = 4;

  // NOTICE INPUT REGISTERS
  logic [3:0]       notice_valid;
  logic [3:0]       notice_open;
  logic [3:0][5:0]  notice_context;
  logic [3:0][1:0]  notice_tool;
  logic [3:0][29:0] notice_fingerprint;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      notice_valid[k] <= !rst && cn_valid[k] && cn_tap[k] == 2'(TAP_ID);
    end
    notice_open        <= cn_open;
    notice_context     <= cn_context;
    notice_tool        <= cn_tool;
    notice_fingerprint <= cn_fingerprint;
  end

  // SWEEP
  // The valid bits live in the entry RAM, so a reset is followed by sixteen cycles that
  // write every entry invalid. No owner can send a notice for this tap before the parser
  // has sent it a first fragment, so the sweep may take the write ports.
  logic       sweeping;
  logic [3:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
      ready         <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 4'd1;
      if (sweep_address == 4'd15) begin
        sweeping <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  // ENTRIES
  // Each owner has four banks of sixteen entries (context % 4, context / 4), written only by
  // that owner's notices, so four notices can land in one cycle. An entry is valid,
  // fingerprint and tool. The search reads one group of every bank a cycle and compares
  // all sixteen banks, because a comparator costs less than an owner multiplexer.
  logic [3:0]            read_group;
  logic [29:0]           fingerprint;
  logic [15:0]           entry_hit;          // 4 x owner + bank
  logic [15:0][1:0]      entry_tool;

  for (genvar k = 0; k < 4; k++) begin : g_owner
    logic [3:0] write_address;
    logic       write_valid;

    assign write_address = sweeping ? sweep_address : notice_context[k][5:2];
    assign write_valid   = notice_open[k] && !sweeping;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      (* ram_style = "distributed" *) logic [32:0] bank_memory [16];
      logic [32:0] entry;

      always_ff @(posedge clk) begin
        if (sweeping || (notice_valid[k] && notice_context[k][1:0] == 2'(b)))
          bank_memory[write_address] <= {write_valid, notice_fingerprint[k], notice_tool[k]};
      end

      assign entry = bank_memory[read_group];

      npb_parser_equal #(.WIDTH(31)) compare (
        .a     (entry[32:2]),
        .b     ({1'b1, fingerprint}),
        .equal (entry_hit[4 * k + b])
      );

      assign entry_tool[4 * k + b] = entry[1:0];
    end
  end

  // OUTSTANDING FIRST FRAGMENTS
  // An owner sends one open notice for every first fragment it processes, and it processes
  // the fragments of one source in queue order. So an open notice of owner k clears the
  // oldest outstanding entry of owner k. The age order is kept as a matrix. Fingerprint and
  // tool stay in a small LUT RAM, which the search reads one entry a cycle.
  logic [OUTSTANDING-1:0]        pending_valid;
  logic [OUTSTANDING-1:0][1:0]   pending_owner;
  logic [1:0]                    pending_slot;
  (* ram_style = "distributed" *) logic [31:0] pending_memory [OUTSTANDING];
  logic [OUTSTANDING*OUTSTANDING-1:0] older;   // bit 4i + j: entry i was added before j
  logic [OUTSTANDING-1:0]        pending_clear;
  logic [OUTSTANDING-1:0]        pending_add;

  always_comb begin
    pending_clear = '0;
    for (int k = 0; k < 4; k++) begin
      logic [OUTSTANDING-1:0] candidate;
      for (int i = 0; i < OUTSTANDING; i++)
        candidate[i] = notice_valid[k] && notice_open[k] && pending_valid[i] &&
                       pending_owner[i] == 2'(k);
      for (int i = 0; i < OUTSTANDING; i++) begin
        logic younger;
        younger = 1'b0;
        for (int j = 0; j < OUTSTANDING; j++)
          if (j != i && candidate[j] && older[OUTSTANDING * j + i]) younger = 1'b1;
        if (candidate[i] && !younger) pending_clear[i] = 1'b1;
      end
    end
    pending_add  = '0;
    pending_slot = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--)
      if (!pending_valid[i]) begin
        pending_add  = OUTSTANDING'(1) << i;
        pending_slot = 2'(i);
      end
    if (!add_valid) pending_add = '0;
  end

  always_ff @(posedge clk) begin
    if (add_valid) pending_memory[pending_slot] <= {add_fingerprint, add_tool};
  end

  assign outstanding_full = &pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      for (int i = 0; i < OUTSTANDING; i++) begin
        if (pending_add[i]) begin
          pending_valid[i] <= 1'b1;
          pending_owner[i] <= add_owner;
          for (int j = 0; j < OUTSTANDING; j++) begin
            older[OUTSTANDING * i + j] <= 1'b0;
            older[OUTSTANDING * j + i] <= 1'b1;
          end
        end else if (pending_clear[i]) begin
          pending_valid[i] <= 1'b0;
        end
      end
    end
  end

  // SEARCH
  // The outstanding entries of the owner are noted in the start cycle and compared in
  // cycles 0 to 3, while cycles 0 to 15 read and compare the groups of four table
  // entries. The second cycle after each compare takes its result. One registered notice
  // clears an outstanding entry and writes the table in the same cycle, and no entry is
  // added during a search, so a datagram moving between the two during a search is found
  // in one of them.
  logic [4:0]  search_cycle;
  logic        searching;
  logic [1:0]  owner;
  logic [3:0]  group_hit;
  logic [1:0]  group_tool;
  logic [3:0]  owner_hit;
  logic [3:0][1:0] owner_tool;
  logic        table_found;
  logic [1:0]  table_tool;

  logic scanning;                          // read_group holds a group of this search
  logic            compared;                // entry_compared holds a group of this search
  logic [15:0]     entry_compared;
  logic [15:0][1:0] entry_compared_tool;

  assign read_group = search_cycle[3:0];
  assign scanning   = searching && !search_cycle[4];

  // The sixteen compares are registered ahead of the owner select, which keeps the bank
  // read and the compare in a cycle of their own.
  always_ff @(posedge clk) begin
    compared            <= scanning;
    entry_compared      <= entry_hit;
    entry_compared_tool <= entry_tool;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      owner_hit[b]  = compared && entry_compared[{owner, 2'(b)}];
      owner_tool[b] = entry_compared_tool[{owner, 2'(b)}];
    end
  end

  always_ff @(posedge clk) begin
    group_hit  <= owner_hit;
    group_tool <= owner_hit[0] ? owner_tool[0] : owner_hit[1] ? owner_tool[1] :
                  owner_hit[2] ? owner_tool[2] : owner_tool[3];
  end

  logic [OUTSTANDING-1:0] candidates;
  logic [31:0]            pending_entry;
  logic                   pending_match;
  logic                   candidate_hit;
  logic [1:0]             candidate_tool;
  logic                   pending_found;
  logic [1:0]             pending_tool;
  logic                   checking;          // search cycles 0 to 3

  assign pending_entry = pending_memory[search_cycle[1:0]];
  assign checking      = searching && search_cycle[4:2] == 3'd0;

  npb_parser_equal #(.WIDTH(30)) pending_compare (
    .a     (pending_entry[31:2]),
    .b     (fingerprint),
    .equal (pending_match)
  );

  always_ff @(posedge clk) begin
    candidate_hit  <= checking && candidates[search_cycle[1:0]] && pending_match;
    candidate_tool <= pending_entry[1:0];
  end

  always_ff @(posedge clk) begin
    search_done <= 1'b0;
    if (rst) begin
      searching    <= 1'b0;
      search_cycle <= '0;
    end else if (search_start) begin
      searching     <= 1'b1;
      search_cycle  <= '0;
      owner         <= search_owner;
      fingerprint   <= search_fingerprint;
      pending_found <= 1'b0;
      table_found   <= 1'b0;
      for (int i = 0; i < OUTSTANDING; i++)
        candidates[i] <= pending_valid[i] && pending_owner[i] == search_owner;
    end else if (searching) begin
      search_cycle <= search_cycle + 5'd1;
      if (!pending_found && candidate_hit) begin
        pending_found <= 1'b1;
        pending_tool  <= candidate_tool;
      end
      if (!table_found && |group_hit) begin
        table_found <= 1'b1;
        table_tool  <= group_tool;
      end
      if (search_cycle == 5'd17) begin
        searching   <= 1'b0;
        search_done <= 1'b1;
        search_hit  <= pending_found || table_found || |group_hit;
        search_tool <= pending_found ? pending_tool : table_found ? table_tool : group_tool;
      end
    end
  end

endmodule
