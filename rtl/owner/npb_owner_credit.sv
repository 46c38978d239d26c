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

  // The choice is made from registered copies of the counts and applied two cycles later,
  // and no choice is made in the two cycles after one. A choice therefore always sees the
  // counts after the previous choice was taken from them.
  logic [1:0]  quiet;                   // cycles left without a choice
  logic        chosen;
  logic [1:0]  chosen_source;
  logic [5:0]  chosen_cells;
  logic        chosen_context;

  // COPIES OF THE COUNTS
  logic [3:0] waiting;
  logic [5:0] capped_cells [4];
  logic [3:0] has_context;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      waiting[s]      <= pending_cells[s] != 11'd0 || pending_contexts[s] != 7'd0;
      capped_cells[s] <= pending_cells[s] > 11'd63 ? 6'd63 : pending_cells[s][5:0];
      has_context[s]  <= pending_contexts[s] != 7'd0;
    end
  end

  always @* begin
    send        = 1'b0;
    send_source = turn;
    for (int k = 3; k >= 0; k--) begin
      if (quiet == 2'd0 && waiting[2'(turn + 2'(k))]) begin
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
      quiet    <= 2'd2;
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
      quiet          <= send ? 2'd2 : (quiet == 2'd0 ? 2'd0 : quiet - 2'd1);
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

`ifndef SYNTHESIS
  // The registered copies must never show more than is pending when a choice is applied.
  always @(posedge clk) begin
    if (rst === 1'b0 && chosen) begin
      assert (11'(chosen_cells) <= pending_cells[chosen_source])
        else $error("npb_owner_credit: cells returned twice for source %0d", chosen_source);
      assert (!chosen_context || pending_contexts[chosen_source] != 7'd0)
        else $error("npb_owner_credit: context returned twice for source %0d", chosen_source);
    end
  end
`endif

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
