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
  output logic       pop_read,
  output logic [9:0] pop_address,
  input  logic       pop_granted,
  input  logic       pop_data_valid,
  input  logic [9:0] pop_data
);

  // STACK
  logic        sweeping;
  logic [10:0] sweep_cell;
  logic [9:0]  top;
  logic        top_pending;       // popped, the new top is on its way from the RAM
  logic [10:0] stacked;           // cells on the stack

  // PUSH QUEUE
  logic [9:0]  pushes [4];
  logic [2:0]  push_write;
  logic [2:0]  push_read;
  logic        push_filled;
  logic [9:0]  push_head;

  assign push_filled = push_write != push_read;
  assign push_head   = pushes[push_read[1:0]];

  // READY CELLS: freed cells go straight here when there is room, the stack is read only
  // when no freed cell waits
  logic [9:0]  ready [2];
  logic [1:0]  ready_count;
  logic        ready_room;
  logic        bypass;
  logic        stack_push;
  logic        insert;
  logic [9:0]  insert_cell;
  logic [9:0]  ready_next [2];
  logic [1:0]  ready_count_next;

  assign cell_valid = ready_count != 2'd0;
  assign next_cell  = ready[0];
  assign ready_room = ready_count != 2'd2 || take;

  assign pop_read    = swept && !top_pending && stacked != 11'd0 && ready_room && !push_filled;
  assign pop_address = top;
  assign bypass      = push_filled && ready_room;
  assign stack_push  = push_filled && !ready_room && !top_pending && !input_writes && swept;

  assign link_write   = (sweeping || stack_push) && !input_writes;
  assign link_address = sweeping ? sweep_cell[9:0] : push_head;
  assign link_data    = sweeping ? sweep_cell[9:0] + 10'd1 : top;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      swept       <= 1'b0;
      sweep_cell  <= '0;
      top         <= '0;
      top_pending <= 1'b0;
      stacked     <= '0;
      push_write  <= '0;
      push_read   <= '0;
      ready_count <= '0;
      empty_take  <= 1'b0;
    end else begin
      empty_take <= take && !cell_valid;

      // sweep: cell c links to c + 1, the stack holds every cell
      if (sweeping && !input_writes) begin
        sweep_cell <= sweep_cell + 11'd1;
        if (sweep_cell == 11'd1023) begin
          sweeping <= 1'b0;
          swept    <= 1'b1;
          stacked  <= 11'd1024;
        end
      end

      if (push) begin
        pushes[push_write[1:0]] <= push_cell;
        push_write <= push_write + 3'd1;
      end

      ready[0]    <= ready_next[0];
      ready[1]    <= ready_next[1];
      ready_count <= ready_count_next;

      if (bypass || stack_push) push_read <= push_read + 3'd1;

      if (pop_granted) begin
        top_pending <= 1'b1;
        stacked     <= stacked - 11'd1;
      end else if (stack_push) begin
        top     <= push_head;
        stacked <= stacked + 11'd1;
      end
      if (pop_data_valid) begin
        top         <= pop_data;
        top_pending <= 1'b0;
      end
    end
  end

endmodule
