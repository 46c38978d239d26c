// Reclaim order: lingering and released contexts, each list oldest last fragment first.
module npb_owner_lru (
  input  logic       clk,
  input  logic       rst,

  input  logic       remove,
  input  logic       append,
  input  logic [5:0] index,
  input  logic       append_released,   // 0 lingering list, 1 released list

  output logic       victim_valid,
  output logic [5:0] victim
);

  logic [5:0] next_index     [64];
  logic [5:0] previous_index [64];
  logic [63:0] member;
  logic [63:0] member_released;
  logic [5:0] head  [2];
  logic [5:0] tail  [2];
  logic [1:0] filled;

  assign victim_valid = |filled;
  assign victim       = filled[0] ? head[0] : head[1];

  // LIST UPDATE
  logic       list;
  logic [5:0] previous;
  logic [5:0] next;
  logic       at_head;
  logic       at_tail;

  assign list     = member_released[index];
  assign previous = previous_index[index];
  assign next     = next_index[index];
  assign at_head  = head[list] == index;
  assign at_tail  = tail[list] == index;

  always_ff @(posedge clk) begin
    if (rst) begin
      member          <= '0;
      member_released <= '0;
      filled          <= '0;
      for (int l = 0; l < 2; l++) begin
        head[l] <= '0;
        tail[l] <= '0;
      end
    end else if (remove && member[index]) begin
      member[index] <= 1'b0;
      if (at_head && at_tail) begin
        filled[list] <= 1'b0;
      end else if (at_head) begin
        head[list] <= next;
      end else if (at_tail) begin
        tail[list] <= previous;
      end else begin
        next_index[previous] <= next;
        previous_index[next] <= previous;
      end
    end else if (append && !member[index]) begin
      member[index]          <= 1'b1;
      member_released[index] <= append_released;
      tail[append_released]  <= index;
      if (!filled[append_released]) begin
        filled[append_released] <= 1'b1;
        head[append_released]   <= index;
      end else begin
        next_index[tail[append_released]] <= index;
        previous_index[index]             <= tail[append_released];
      end
    end
  end

endmodule
