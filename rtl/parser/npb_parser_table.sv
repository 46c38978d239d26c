// Datagram table of one parser: tools of this tap's datagrams at each owner, from the context notices.
module npb_parser_table #(
  parameter int TAP_ID = 0
) (
  input  logic             clk,
  input  logic             rst,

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

  // ENTRIES
  // Each owner has four banks of sixteen entries (context % 4, context / 4), written only
  // by that owner's notices, so four notices can land in one cycle. Valid bits are
  // flip-flops so that a reset clears the table without a sweep.
  logic [3:0][63:0]     entry_valid;
  logic [4:0]           search_cycle;
  logic                 searching;
  logic [3:0]           read_group;
  logic [3:0][3:0][31:0] read_entry;         // owner, bank
  logic [3:0][3:0]      read_valid;

  assign read_group = search_cycle[3:0];

  for (genvar k = 0; k < 4; k++) begin : g_owner
    for (genvar b = 0; b < 4; b++) begin : g_bank
      (* ram_style = "distributed" *) logic [31:0] bank_memory [16];

      always_ff @(posedge clk) begin
        if (notice_valid[k] && notice_open[k] && notice_context[k][1:0] == 2'(b))
          bank_memory[notice_context[k][5:2]] <= {notice_fingerprint[k], notice_tool[k]};
        read_entry[k][b] <= bank_memory[read_group];
      end

      always_ff @(posedge clk) read_valid[k][b] <= entry_valid[k][{read_group, 2'(b)}];
    end

    always_ff @(posedge clk) begin
      if (rst) entry_valid[k] <= '0;
      else if (notice_valid[k]) entry_valid[k][notice_context[k]] <= notice_open[k];
    end
  end

  // OUTSTANDING FIRST FRAGMENTS
  logic [OUTSTANDING-1:0]        pending_valid;
  logic [OUTSTANDING-1:0][1:0]   pending_owner;
  logic [OUTSTANDING-1:0][29:0]  pending_fingerprint;
  logic [OUTSTANDING-1:0][1:0]   pending_tool;
  logic [OUTSTANDING-1:0]        pending_clear;
  logic [OUTSTANDING-1:0]        pending_add;

  // An open notice clears one matching entry only, the lowest, because a duplicate first
  // fragment may be outstanding twice.
  always_comb begin
    pending_clear = '0;
    for (int k = 0; k < 4; k++) begin
      logic taken;
      taken = 1'b0;
      for (int i = 0; i < OUTSTANDING; i++) begin
        if (!taken && notice_valid[k] && notice_open[k] && pending_valid[i] &&
            pending_owner[i] == 2'(k) && pending_fingerprint[i] == notice_fingerprint[k]) begin
          pending_clear[i] = 1'b1;
          taken = 1'b1;
        end
      end
    end
    pending_add = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--)
      if (!pending_valid[i]) pending_add = OUTSTANDING'(1) << i;
    if (!add_valid) pending_add = '0;
  end

  assign outstanding_full = &pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      for (int i = 0; i < OUTSTANDING; i++) begin
        if (pending_add[i]) begin
          pending_valid[i]       <= 1'b1;
          pending_owner[i]       <= add_owner;
          pending_fingerprint[i] <= add_fingerprint;
          pending_tool[i]        <= add_tool;
        end else if (pending_clear[i]) begin
          pending_valid[i] <= 1'b0;
        end
      end
    end
  end

  // SEARCH
  // Cycles 0 to 15 read the owner's groups of four entries, the next cycle compares a group
  // and the one after takes the result. The outstanding set is checked in the start cycle.
  // One registered notice clears an outstanding entry and writes the table in the same
  // cycle, so a datagram moving between the two during a search is found in one of them.
  logic [1:0]  owner;
  logic [29:0] fingerprint;
  logic        read_stage;                   // read_entry holds a group of this search
  logic        found;
  logic [1:0]  found_tool;
  logic [3:0]  bank_match;
  logic [1:0]  bank_tool;

  logic [3:0][31:0] owner_entry;
  logic [3:0]       owner_valid;
  logic [3:0]       bank_hit;

  assign owner_entry = owner == 2'd0 ? read_entry[0] : owner == 2'd1 ? read_entry[1] :
                       owner == 2'd2 ? read_entry[2] : read_entry[3];
  assign owner_valid = owner == 2'd0 ? read_valid[0] : owner == 2'd1 ? read_valid[1] :
                       owner == 2'd2 ? read_valid[2] : read_valid[3];

  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign bank_hit[b] = read_stage && owner_valid[b] && owner_entry[b][31:2] == fingerprint;
  end

  logic        outstanding_hit;
  logic [1:0]  outstanding_tool;

  always_comb begin
    outstanding_hit  = 1'b0;
    outstanding_tool = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--)
      if (pending_valid[i] && pending_owner[i] == search_owner &&
          pending_fingerprint[i] == search_fingerprint) begin
        outstanding_hit  = 1'b1;
        outstanding_tool = pending_tool[i];
      end
  end

  always_ff @(posedge clk) begin
    bank_match        <= bank_hit;
    bank_tool         <= bank_hit[0] ? owner_entry[0][1:0] : bank_hit[1] ? owner_entry[1][1:0] :
                         bank_hit[2] ? owner_entry[2][1:0] : owner_entry[3][1:0];
  end

  always_ff @(posedge clk) begin
    search_done <= 1'b0;
    if (rst) begin
      searching    <= 1'b0;
      read_stage   <= 1'b0;
      search_cycle <= '0;
      found        <= 1'b0;
    end else if (search_start) begin
      searching    <= 1'b1;
      read_stage   <= 1'b0;
      search_cycle <= '0;
      owner        <= search_owner;
      fingerprint  <= search_fingerprint;
      found        <= outstanding_hit;
      found_tool   <= outstanding_tool;
    end else if (searching) begin
      search_cycle <= search_cycle + 5'd1;
      read_stage   <= search_cycle < 5'd16;
      if (!found && |bank_match) begin
        found      <= 1'b1;
        found_tool <= bank_tool;
      end
      if (search_cycle == 5'd18) begin
        searching   <= 1'b0;
        search_done <= 1'b1;
        search_hit  <= found;
        search_tool <= found_tool;
      end
    end
  end

endmodule
