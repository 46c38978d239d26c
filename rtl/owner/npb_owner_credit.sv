// Owner credit return bus and first-fragment reserve.
module npb_owner_credit (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,

  input  logic [3:0] rsv_request,
  output logic       rsv_answer_valid,
  output logic [1:0] rsv_answer_source,
  output logic       rsv_answer_granted,

  input  logic       context0_valid,
  input  logic [1:0] context0_source,
  input  logic       context1_valid,
  input  logic [1:0] context1_source,
  input  logic       cells0_valid,
  input  logic [1:0] cells0_source,
  input  logic [6:0] cells0_count,
  input  logic       cells0_reserve,
  input  logic       cells1_valid,
  input  logic [1:0] cells1_source,
  input  logic [6:0] cells1_count,
  input  logic       cells1_reserve,

  output logic       cr_valid,
  output logic [1:0] cr_source,
  output logic [5:0] cr_cells,
  output logic       cr_context
);

  // PENDING CREDITS PER SOURCE
  logic [10:0] pending_cells    [4];
  logic [6:0]  pending_contexts [4];
  logic [1:0]  turn;
  logic        send;
  logic [1:0]  send_source;
  logic [5:0]  send_cells;
  logic        send_context;

  // The choice is registered and taken from the counters in the following cycle, and no
  // choice is made in that cycle, so a choice never sees a count that is about to drop.
  logic        chosen;
  logic [1:0]  chosen_source;
  logic [5:0]  chosen_cells;
  logic        chosen_context;

  // every source's message is formed beside the round robin, which then only selects one
  logic [3:0] waiting;
  logic [5:0] capped_cells [4];
  logic [3:0] has_context;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      waiting[s]      = pending_cells[s] != 11'd0 || pending_contexts[s] != 7'd0;
      capped_cells[s] = pending_cells[s] > 11'd63 ? 6'd63 : pending_cells[s][5:0];
      has_context[s]  = pending_contexts[s] != 7'd0;
    end
    send        = 1'b0;
    send_source = turn;
    for (int k = 3; k >= 0; k--) begin
      if (!chosen && waiting[2'(turn + 2'(k))]) begin
        send        = 1'b1;
        send_source = 2'(turn + 2'(k));
      end
    end
    send_cells   = capped_cells[send_source];
    send_context = has_context[send_source];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        pending_cells[s]    <= '0;
        pending_contexts[s] <= '0;
      end
      turn     <= '0;
      cr_valid <= 1'b0;
      chosen   <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        pending_cells[s] <= pending_cells[s]
          + (cells0_valid && !cells0_reserve && cells0_source == 2'(s) ? 11'(cells0_count) : 11'd0)
          + (cells1_valid && !cells1_reserve && cells1_source == 2'(s) ? 11'(cells1_count) : 11'd0)
          - (chosen && chosen_source == 2'(s) ? 11'(chosen_cells) : 11'd0);
        pending_contexts[s] <= pending_contexts[s]
          + (context0_valid && context0_source == 2'(s) ? 7'd1 : 7'd0)
          + (context1_valid && context1_source == 2'(s) ? 7'd1 : 7'd0)
          - (chosen && chosen_source == 2'(s) && chosen_context ? 7'd1 : 7'd0);
      end
      chosen         <= send;
      chosen_source  <= send_source;
      chosen_cells   <= send_cells;
      chosen_context <= send_context;
      cr_valid       <= chosen;
      cr_source      <= chosen_source;
      cr_cells       <= chosen_cells;
      cr_context     <= chosen_context;
      if (send) turn <= send_source + 2'd1;
    end
  end

  // RESERVE: 63 cells and one context for one first fragment at a time
  logic       reserve_busy;
  logic [3:0] requests;
  logic       reserve_free;
  logic       answer;
  logic [1:0] answer_source;

  assign reserve_free = (cells0_valid && cells0_reserve) || (cells1_valid && cells1_reserve);
  assign answer       = |requests;

  always @* begin
    answer_source = '0;
    for (int i = 3; i >= 0; i--) if (requests[i]) answer_source = 2'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_busy     <= 1'b0;
      requests         <= '0;
      rsv_answer_valid <= 1'b0;
    end else begin
      requests <= (requests & ~(answer ? 4'(1) << answer_source : 4'd0))
                | (enable ? rsv_request : 4'd0);
      rsv_answer_valid   <= answer;
      rsv_answer_source  <= answer_source;
      rsv_answer_granted <= answer && (!reserve_busy || reserve_free);
      if (answer && (!reserve_busy || reserve_free)) reserve_busy <= 1'b1;
      else if (reserve_free)                          reserve_busy <= 1'b0;
    end
  end

endmodule
