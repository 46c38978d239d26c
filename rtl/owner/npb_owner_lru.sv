// Reclaim order: lingering and released contexts, each list oldest last fragment first.
module npb_owner_lru (
  input  logic       clk,
  input  logic       rst,

  input  logic       remove_in,
  input  logic       append_in,
  input  logic [5:0] index_in,
  input  logic       released_in,       // the released list, else the lingering one

  output logic       victim_valid,
  output logic [5:0] victim,
  output logic       victim_released
);

  // The sender names the list of every command. It removes only a context that is in a
  // list and appends only one that is not, which it knows from the context's state.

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

  logic [5:0]  head [2];
  logic [5:0]  tail [2];
  logic [1:0]  filled;

  assign victim_valid = |filled;
  assign victim       = filled[0] ? head[0] : head[1];
  assign victim_released = !filled[0];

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

  // The lists are read in the cycle after a command arrives and written in the cycle after
  // that. Commands come at least two cycles apart, so a command always reads the lists as
  // the one before left them.
  logic       r_unlink;
  logic       r_link;
  logic [5:0] r_index;
  logic       r_list;
  logic       r_released;
  logic [5:0] r_previous;
  logic [5:0] r_next;
  logic       r_at_head;
  logic       r_at_tail;
  logic       r_filled;
  logic [5:0] r_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_unlink <= 1'b0;
      r_link   <= 1'b0;
    end else begin
      r_unlink <= remove;
      r_link   <= append;
    end
    r_index    <= index;
    r_list     <= append_released;
    r_released <= append_released;
    r_previous <= previous;
    r_next     <= next;
    r_at_head  <= head[append_released] == index;
    r_at_tail  <= tail[append_released] == index;
    r_filled   <= filled[append_released];
    r_tail     <= tail[append_released];
  end

  assign list    = r_list;
  assign at_head = r_at_head;
  assign at_tail = r_at_tail;
  assign unlink  = r_unlink;
  assign link    = r_link;

  always @* begin
    next_write       = 1'b0;
    next_address     = r_previous;
    next_data        = r_next;
    previous_write   = 1'b0;
    previous_address = r_next;
    previous_data    = r_previous;
    if (unlink) begin
      next_write     = !at_head && !at_tail;
      previous_write = !at_head && !at_tail;
    end else if (link) begin
      next_write       = r_filled;
      next_address     = r_tail;
      next_data        = r_index;
      previous_write   = 1'b1;
      previous_address = r_index;
      previous_data    = r_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled          <= '0;
      for (int l = 0; l < 2; l++) begin
        head[l] <= '0;
        tail[l] <= '0;
      end
    end else if (unlink) begin
      if (at_head && at_tail) filled[list] <= 1'b0;
      else if (at_head)       head[list]   <= r_next;
      else if (at_tail)       tail[list]   <= r_previous;
    end else if (link) begin
      tail[r_released]         <= r_index;
      if (!r_filled) begin
        filled[r_released] <= 1'b1;
        head[r_released]   <= r_index;
      end
    end
  end

`ifndef SYNTHESIS
  // list of every context as the commands left it: 0 none, 1 lingering, 2 released
  logic [1:0] member [64];

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 64; c++) member[c] <= 2'd0;
    end else begin
      if (remove) begin
        assert (member[index] == {append_released, !append_released})
          else $error("reclaim order: context %0d removed from a list it is not in", index);
        member[index] <= 2'd0;
      end
      if (append) begin
        assert (member[index] == 2'd0)
          else $error("reclaim order: context %0d appended while in a list", index);
        member[index] <= {append_released, !append_released};
      end
    end
  end
`endif

endmodule
