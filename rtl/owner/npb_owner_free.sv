// Free cells: a stack linked through the cell-link RAM, filled by a sweep after reset.
module npb_owner_free (
  input  logic       clk,
  input  logic       rst,
  output logic       swept,

  // cells freed by the release path, one a cycle
  input  logic       push,
  input  logic [9:0] push_cell,

  // cells for the input path
  input  logic       take,
  output logic       cell_valid,
  output logic [9:0] next_cell,
  output logic       empty_take,     // a cell was taken while none was ready

  // link RAM write port, given up whenever the input path writes
  input  logic       input_writes,
  output logic       link_write,
  output logic [9:0] link_address,
  output logic [9:0] link_data,

  // link RAM read of the stack top
  output logic       pop_read,        // registered, so the link RAM address is near a flop
  output logic [9:0] pop_address,
  input  logic       pop_granted,
  input  logic       pop_data_valid,
  input  logic [9:0] pop_data
);

  // STACK
  logic        sweeping;
  logic [10:0] sweep_cell;
  logic [9:0]  sweep_link;        // sweep_cell + 1
  logic [9:0]  top;
  logic        top_pending;       // popped, the new top is on its way from the RAM
  logic [10:0] stacked;           // cells on the stack
  logic        top_pending_next;
  logic [10:0] stacked_next;

  // PUSH QUEUE
  logic [9:0]  pushes [4];
  logic [2:0]  push_write;
  logic [2:0]  push_read;
  logic [2:0]  push_write_next;
  logic [2:0]  push_read_next;
  logic        push_filled;       // push_write != push_read
  logic [9:0]  push_head;         // pushes[push_read]

  // READY CELLS: freed cells go straight here when there is room, the stack is read only
  // when no freed cell waits. Room is judged before this cycle's take, so the link RAM
  // ports never wait on the input beat.
  logic [9:0]  ready [2];
  logic [1:0]  ready_count;
  logic        ready_room;
  logic        bypass;
  logic        stack_push;
  logic        stack_push_ready;  // push_filled, ready_count == 2, !top_pending and swept
  logic        insert;
  logic [9:0]  insert_cell;
  logic [9:0]  ready_next [2];
  logic [1:0]  ready_count_next;

  assign cell_valid = ready_count != 2'd0;
  assign next_cell  = ready[0];
  assign ready_room = ready_count != 2'd2;

  assign pop_address = top;
  assign bypass      = push_filled && ready_room;
  assign stack_push  = stack_push_ready && !input_writes;

  assign link_write   = (sweeping || stack_push) && !input_writes;
  assign link_address = sweeping ? sweep_cell[9:0] : push_head;
  assign link_data    = sweeping ? sweep_link : top;

  assign insert      = pop_granted || bypass;
  assign insert_cell = pop_granted ? top : push_head;

  always @* begin
    ready_next[0]    = ready[0];
    ready_next[1]    = ready[1];
    ready_count_next = ready_count;
    if (take && ready_count != 2'd0) begin
      ready_next[0]    = ready[1];
      ready_count_next = ready_count - 2'd1;
    end
    if (insert) begin
      if (ready_count_next == 2'd0) ready_next[0] = insert_cell;
      else                          ready_next[1] = insert_cell;
      ready_count_next = ready_count_next + 2'd1;
    end
  end

  // next state of the pop condition
  assign push_write_next = push_write + 3'(push);
  assign push_read_next  = push_read + 3'(bypass || stack_push);

  always @* begin
    top_pending_next = top_pending;
    stacked_next     = stacked;
    if (sweeping && !input_writes && sweep_cell == 11'd1023) stacked_next = 11'd1024;
    if (pop_granted) begin
      top_pending_next = 1'b1;
      stacked_next     = stacked - 11'd1;
    end else if (stack_push) begin
      stacked_next = stacked + 11'd1;
    end
    if (pop_data_valid) top_pending_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      swept       <= 1'b0;
      sweep_cell  <= '0;
      sweep_link  <= 10'd1;
      top         <= '0;
      top_pending <= 1'b0;
      stacked     <= '0;
      push_write  <= '0;
      push_read   <= '0;
      push_filled <= 1'b0;
      ready_count <= '0;
      empty_take  <= 1'b0;
      pop_read    <= 1'b0;
      stack_push_ready <= 1'b0;
    end else begin
      empty_take <= take && !cell_valid;
      pop_read   <= swept && !top_pending_next && stacked_next != 11'd0
                 && ready_count_next != 2'd2 && push_write_next == push_read_next;
      stack_push_ready <= swept && !top_pending_next && ready_count_next == 2'd2
                       && push_write_next != push_read_next;

      // sweep: cell c links to c + 1, the stack holds every cell
      if (sweeping && !input_writes) begin
        sweep_cell <= sweep_cell + 11'd1;
        sweep_link <= sweep_link + 10'd1;
        if (sweep_cell == 11'd1023) begin
          sweeping <= 1'b0;
          swept    <= 1'b1;
        end
      end

      if (push) pushes[push_write[1:0]] <= push_cell;
      push_write  <= push_write_next;
      push_filled <= push_write_next != push_read_next;
      push_head   <= push_write == push_read_next ? push_cell : pushes[push_read_next[1:0]];

      ready[0]    <= ready_next[0];
      ready[1]    <= ready_next[1];
      ready_count <= ready_count_next;

      push_read <= push_read_next;

      top_pending <= top_pending_next;
      stacked     <= stacked_next;
      if (!pop_granted && stack_push) top <= push_head;
      if (pop_data_valid)             top <= pop_data;
    end
  end

`ifndef SYNTHESIS
  // registered pop and queue head against the conditions they stand for
  always @(posedge clk) begin
    if (!rst) begin
      assert (push_filled == (push_write != push_read)) else $error("free cells: push_filled");
      if (push_filled) assert (push_head == pushes[push_read[1:0]]) else $error("free cells: push_head");
      assert (stack_push_ready == (push_filled && !ready_room && !top_pending && swept))
        else $error("free cells: stack_push_ready");
      if (sweeping) assert (sweep_link == sweep_cell[9:0] + 10'd1) else $error("free cells: sweep_link");
      if (pop_read) begin
        assert (swept && !top_pending && stacked != 11'd0 && ready_count != 2'd2 && !push_filled)
          else $error("free cells: pop without its conditions");
        assert (!(link_write && link_address == pop_address))
          else $error("free cells: pop meets a link write");
      end
    end
  end
`endif

endmodule
