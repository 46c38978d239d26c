// Reclaim order: lingering and released contexts, each list oldest last fragment first.
module npb_owner_lru (
  input  logic       clk,
  input  logic       rst,

  input  logic       remove_in,
  input  logic       append_in,
  input  logic [5:0] index_in,
  input  logic       released_in,       // append to the released list, else the lingering one

  output logic       victim_valid,
  output logic [5:0] victim
);

  // Commands take effect a cycle late. Every command is at least two cycles ahead of the next
  // victim choice, so the victim is never stale.
  logic        remove;
  logic        append;
  logic [5:0]  index;
  logic        append_released;

  always_ff @(posedge clk) begin
    if (rst) begin
      remove <= 1'b0;
      append <= 1'b0;
    end else begin
      remove <= remove_in;
      append <= append_in;
    end
    index           <= index_in;
    append_released <= released_in;
  end

  logic [63:0] member;
  logic [63:0] member_released;
  logic [5:0]  head [2];
  logic [5:0]  tail [2];
  logic [1:0]  filled;

  assign victim_valid = |filled;
  assign victim       = filled[0] ? head[0] : head[1];

  // LINKS: one write to each of the two link RAMs per operation
  logic       list;
  logic [5:0] previous;
  logic [5:0] next;
  logic       at_head;
  logic       at_tail;
  logic       unlink;
  logic       link;
  logic       next_write;
  logic [5:0] next_address;
  logic [5:0] next_data;
  logic       previous_write;
  logic [5:0] previous_address;
  logic [5:0] previous_data;

  npb_owner_lutram #(.WIDTH(6), .DEPTH(64)) next_ram (
    .clk, .write(next_write), .write_address(next_address), .write_data(next_data),
    .read_address(index), .read_data(next)
  );

  npb_owner_lutram #(.WIDTH(6), .DEPTH(64)) previous_ram (
    .clk, .write(previous_write), .write_address(previous_address), .write_data(previous_data),
    .read_address(index), .read_data(previous)
  );

  assign list    = member_released[index];
  assign at_head = head[list] == index;
  assign at_tail = tail[list] == index;
  assign unlink  = remove && member[index];
  assign link    = !unlink && append && !member[index];

  always @* begin
    next_write       = 1'b0;
    next_address     = previous;
    next_data        = next;
    previous_write   = 1'b0;
    previous_address = next;
    previous_data    = previous;
    if (unlink) begin
      next_write     = !at_head && !at_tail;
      previous_write = !at_head && !at_tail;
    end else if (link) begin
      next_write       = filled[append_released];
      next_address     = tail[append_released];
      next_data        = index;
      previous_write   = 1'b1;
      previous_address = index;
      previous_data    = tail[append_released];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      member          <= '0;
      member_released <= '0;
      filled          <= '0;
      for (int l = 0; l < 2; l++) begin
        head[l] <= '0;
        tail[l] <= '0;
      end
    end else if (unlink) begin
      member[index] <= 1'b0;
      if (at_head && at_tail) filled[list] <= 1'b0;
      else if (at_head)       head[list]   <= next;
      else if (at_tail)       tail[list]   <= previous;
    end else if (link) begin
      member[index]          <= 1'b1;
      member_released[index] <= append_released;
      tail[append_released]  <= index;
      if (!filled[append_released]) begin
        filled[append_released] <= 1'b1;
        head[append_released]   <= index;
      end
    end
  end

endmodule
