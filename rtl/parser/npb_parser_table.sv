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
  logic [3:0]       notice_arrive;              // an open notice for this tap
  logic [3:0]       notice_open;
  logic [3:0][5:0]  notice_context;
  logic [3:0][1:0]  notice_tool;
  logic [3:0][29:0] notice_fingerprint;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      notice_valid[k]  <= !rst && cn_valid[k] && cn_tap[k] == 2'(TAP_ID);
      notice_arrive[k] <= !rst && cn_valid[k] && cn_tap[k] == 2'(TAP_ID) && cn_open[k];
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

  // TAGS
  // Each owner has four banks of sixteen tags (context % 4, context / 4), written only by
  // that owner's notices, so four notices can land in one cycle. A tag is the valid bit
  // and the low fingerprint bits. The search reads one group of every bank a cycle and
  // compares all sixteen banks.
  localparam int TAG = 3;

  logic [3:0]            read_group;
  logic [29:0]           fingerprint;
  logic [15:0]           entry_hit;          // 4 x owner + bank

  for (genvar k = 0; k < 4; k++) begin : g_owner
    logic [3:0] write_address;
    logic       write_valid;

    assign write_address = sweeping ? sweep_address : notice_context[k][5:2];
    assign write_valid   = notice_open[k] && !sweeping;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      (* ram_style = "distributed" *) logic [TAG:0] tag_memory [16];

      always_ff @(posedge clk) begin
        if (sweeping || (notice_valid[k] && notice_context[k][1:0] == 2'(b)))
          tag_memory[write_address] <= {write_valid, notice_fingerprint[k][TAG-1:0]};
      end

      assign entry_hit[4 * k + b] = tag_memory[read_group] == {1'b1, fingerprint[TAG-1:0]};
    end
  end

  // ENTRIES
  // The rest of the fingerprint and the tool of every context sit in one block RAM at
  // {owner, context}, which takes one write a cycle. Every open notice waits in its owner's
  // hold register and lands from there, one a cycle. An owner sends at most one open notice
  // in 15 cycles and a waiting one lands within four, so at most one owner can have both a
  // waiting notice and a new one, and that owner lands first.
  localparam int REST = 30 - TAG;

  (* ram_style = "block", no_rw_check *) logic [REST+1:0] entry_memory [256];

  logic [3:0]            hold_valid;
  logic [3:0][5:0]       hold_context;
  logic [3:0][REST-1:0]  hold_rest;
  logic [3:0][1:0]       hold_tool;
  logic [3:0]            arrive;
  logic [3:0]            land;
  logic [1:0]            land_owner;
  logic [5:0]            land_context;
  logic [REST+1:0]       land_data;
  logic [3:0][REST-1:0]  notice_rest;

  for (genvar k = 0; k < 4; k++) begin : g_rest
    assign notice_rest[k] = notice_fingerprint[k][29:TAG];
  end

  // The landing priority takes its own copies of the arrivals, held beside the entry RAM.
  // With one register for the priority, the hold enables and the search guard, run 24's seed
  // 4 path went 4.63 ns from it to the priority and on to landed_data (+0.30 ns).
  logic [3:0] land_arrive;

  for (genvar k = 0; k < 4; k++) begin : g_land_arrive
    npb_reg_copy arrive_copy (
      .clk,
      .in  (!rst && cn_valid[k] && cn_tap[k] == 2'(TAP_ID) && cn_open[k]),
      .out (land_arrive[k])
    );
  end

  // The search guard has copies of its own too: with the shared register, run 25's seed 1
  // path from arrive into the scan's clock enables kept -0.06 ns.
  logic [3:0] guard_arrive;

  for (genvar k = 0; k < 4; k++) begin : g_guard_arrive
    npb_reg_copy arrive_copy (
      .clk,
      .in  (!rst && cn_valid[k] && cn_tap[k] == 2'(TAP_ID) && cn_open[k]),
      .out (guard_arrive[k])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0)
      assert (land_arrive == notice_arrive && guard_arrive == notice_arrive)
        else $error("parser table: arrival copies differ");
`endif

  always_comb begin
    logic [3:0] urgent;
    logic [3:0] waiting;
    arrive  = notice_arrive;
    urgent  = hold_valid & land_arrive;
    waiting = hold_valid;
    land       = '0;
    land_owner = '0;
    for (int k = 3; k >= 0; k--)
      if (waiting[k]) begin
        land       = 4'(1) << k;
        land_owner = 2'(k);
      end
    for (int k = 3; k >= 0; k--)
      if (urgent[k]) begin
        land       = 4'(1) << k;
        land_owner = 2'(k);
      end
    // land is one-hot or zero, so the select is an AND-OR rather than a priority chain
    land_context = '0;
    land_data    = '0;
    for (int k = 0; k < 4; k++) begin
      land_context |= {6{land[k]}} & hold_context[k];
      land_data    |= {(REST + 2){land[k]}} & {hold_rest[k], hold_tool[k]};
    end
  end

  // The landing notice is registered and written into the block RAM a cycle later, because
  // the landing priority and the data select leave no time for the route to the RAM.
  logic [3:0]      landed;                     // owner whose notice is written this cycle
  logic [7:0]      landed_address;
  logic [REST+1:0] landed_data;

  always_ff @(posedge clk) begin
    landed         <= rst ? 4'd0 : land;
    landed_address <= {land_owner, land_context};
    landed_data    <= land_data;
    if (|landed) entry_memory[landed_address] <= landed_data;
  end

  // Every open notice is copied into its hold register, so the copy does not wait for the
  // landing priority. The copy counts only while hold_valid is set.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (arrive[k]) begin
        hold_context[k] <= notice_context[k];
        hold_rest[k]    <= notice_rest[k];
        hold_tool[k]    <= notice_tool[k];
      end
      if (rst)            hold_valid[k] <= 1'b0;
      else if (arrive[k]) hold_valid[k] <= 1'b1;
      else if (land[k])   hold_valid[k] <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int k = 0; k < 4; k++)
      if (rst === 1'b0)
        assert (!arrive[k] || !hold_valid[k] || land[k])
          else $error("parser table: owner %0d open notice lost, hold register full", k);
`endif

  // OUTSTANDING FIRST FRAGMENTS
  // An owner sends one open notice for every first fragment it processes, and it processes
  // the fragments of one source in queue order. So an open notice of owner k clears the
  // oldest outstanding entry of owner k when its entry is written, a cycle after it lands.
  // The landing priority is kept out of the clear this way, and an entry that stays a
  // cycle longer acts as a notice that came a cycle later. The age order is kept as a matrix. Fingerprint and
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
        candidate[i] = landed[k] && pending_valid[i] && pending_owner[i] == 2'(k);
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
  // cycles 0 to 3. The groups of sixteen tags are read and compared one a cycle, the
  // owner's tag hits of a group are registered, and each hit is checked against the rest
  // of the fingerprint in the entry RAM, in context order, until the first one matches.
  // An entry of the owner is not read while an open notice of that owner arrives, waits or
  // is written, because its tag is written before its entry. No entry is added during a
  // search, and an outstanding entry is cleared only when its table entry is written, so a
  // datagram moving between the two during a search is found in one of them.
  logic            searching;
  logic [1:0]      owner;
  logic [2:0]      pending_cycle;
  logic            scanning;               // read_group holds a group of this search
  logic [3:0]      group;
  logic            compared;               // entry_compared holds a group of this search
  logic [3:0]      compared_group;
  logic [15:0]     entry_compared;
  logic [3:0]      owner_hit;
  logic            mask_valid;             // tag hits of mask_group still to be read
  logic [3:0]      mask;
  logic [3:0]      mask_group;
  logic [3:0]      mask_first;
  logic [1:0]      mask_bank;
  logic [3:0]      mask_rest;
  logic            issue;
  logic            advance;
  logic            read_valid;
  logic [REST+1:0] entry_read;
  logic            verify_valid;
  logic            verify_hit;
  logic [1:0]      verify_tool;
  logic            table_found;
  logic [1:0]      table_tool;
  logic            table_empty;

  assign read_group = group;

  always_comb begin
    for (int b = 0; b < 4; b++) owner_hit[b] = compared && entry_compared[{owner, 2'(b)}];
    mask_first = '0;
    mask_bank  = '0;
    for (int b = 3; b >= 0; b--)
      if (mask[b]) begin
        mask_first = 4'(1) << b;
        mask_bank  = 2'(b);
      end
    mask_rest = mask & ~mask_first;
  end

  // A new open notice of the owner blocks the read even when it is not the one that lands,
  // so the guard does not wait for the landing priority. It is held the next cycle anyway.
  // The cycle in which a landed notice is written into the block RAM is blocked as well.
  assign issue       = searching && mask_valid && !table_found && !hold_valid[owner] &&
                       !guard_arrive[owner] && !landed[owner];
  assign advance     = !mask_valid || (issue && mask_rest == '0);
  assign table_empty = !scanning && !compared && !mask_valid && !read_valid && !verify_valid;

  // The block RAM output leaves time for two LUT levels, so the rest is compared in parts
  // of eight bits that are registered, and the parts are combined where the result is used.
  localparam int PARTS = (REST + 7) / 8;

  logic [PARTS-1:0] part_equal;
  logic [PARTS-1:0] verify_parts;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int WIDTH = REST - 8 * p < 8 ? REST - 8 * p : 8;

    npb_parser_equal #(.WIDTH(WIDTH)) part_compare (
      .a     (entry_read[2 + 8 * p +: WIDTH]),
      .b     (fingerprint[TAG + 8 * p +: WIDTH]),
      .equal (part_equal[p])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && issue && |landed)
      assert (landed_address != {owner, mask_group, mask_bank})
        else $error("parser table: entry read in the cycle it is written");
`endif

  always_ff @(posedge clk) begin
    read_valid   <= issue;
    entry_read   <= entry_memory[{owner, mask_group, mask_bank}];
    verify_valid <= read_valid;
    verify_parts <= part_equal;
    verify_tool  <= entry_read[1:0];
  end

  assign verify_hit = &verify_parts;

  logic [OUTSTANDING-1:0] candidates;
  logic [31:0]            pending_entry;
  logic                   pending_match;
  logic                   candidate_hit;
  logic [1:0]             candidate_tool;
  logic                   pending_found;
  logic [1:0]             pending_tool;
  logic                   checking;          // search cycles 0 to 3

  assign pending_entry = pending_memory[pending_cycle[1:0]];
  assign checking      = searching && !pending_cycle[2];

  npb_parser_equal #(.WIDTH(30)) pending_compare (
    .a     (pending_entry[31:2]),
    .b     (fingerprint),
    .equal (pending_match)
  );

  always_ff @(posedge clk) begin
    candidate_hit  <= checking && candidates[pending_cycle[1:0]] && pending_match;
    candidate_tool <= pending_entry[1:0];
  end

  // The scan's data registers follow the search alone. A start or a reset clears their
  // valid flags, so these enables need not wait for the start decision.
  always_ff @(posedge clk) begin
    if (searching && advance) begin
      compared_group <= group;
      entry_compared <= entry_hit;
      mask           <= owner_hit;
      mask_group     <= compared_group;
    end else if (searching && issue) begin
      mask <= mask_rest;
    end
  end

  always_ff @(posedge clk) begin
    search_done <= 1'b0;
    if (rst) begin
      searching  <= 1'b0;
      scanning   <= 1'b0;
      compared   <= 1'b0;
      mask_valid <= 1'b0;
    end else if (search_start) begin
      searching     <= 1'b1;
      scanning      <= 1'b1;
      group         <= '0;
      compared      <= 1'b0;
      mask_valid    <= 1'b0;
      pending_cycle <= '0;
      owner         <= search_owner;
      fingerprint   <= search_fingerprint;
      pending_found <= 1'b0;
      table_found   <= 1'b0;
      for (int i = 0; i < OUTSTANDING; i++)
        candidates[i] <= pending_valid[i] && pending_owner[i] == search_owner;
    end else if (searching) begin
      if (pending_cycle != 3'd5) pending_cycle <= pending_cycle + 3'd1;
      if (!pending_found && candidate_hit) begin
        pending_found <= 1'b1;
        pending_tool  <= candidate_tool;
      end

      // tag scan, held while hits of the group before are read
      if (advance) begin
        compared   <= scanning;
        mask_valid <= |owner_hit;
        if (scanning) begin
          group <= group + 4'd1;
          if (group == 4'd15) scanning <= 1'b0;
        end
      end

      if (!table_found && verify_valid && verify_hit) begin
        table_found <= 1'b1;
        table_tool  <= verify_tool;
      end

      if (pending_cycle == 3'd5 && (table_found || table_empty)) begin
        searching   <= 1'b0;
        scanning    <= 1'b0;
        compared    <= 1'b0;
        mask_valid  <= 1'b0;
        search_done <= 1'b1;
        search_hit  <= pending_found || table_found;
        search_tool <= pending_found ? pending_tool : table_tool;
      end
    end
  end

endmodule
