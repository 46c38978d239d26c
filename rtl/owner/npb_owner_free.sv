// Free cell queue, filled with every cell by a sweep after reset.
module npb_owner_free (
  input  logic       clk,
  input  logic       rst,
  output logic       swept,

  input  logic       push,
  input  logic [9:0] push_cell,

  input  logic       take,
  output logic       cell_valid,
  output logic [9:0] next_cell,
  output logic       empty_take     // a cell was taken while none was ready
);

  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        sweeping;
  logic        write;
  logic [9:0]  write_cell;
  logic [9:0]  read_cell;

  assign write      = sweeping | push;
  assign write_cell = sweeping ? write_pointer[9:0] : push_cell;

  npb_owner_lutram #(.WIDTH(10), .DEPTH(1024)) queue (
    .clk, .write, .write_address(write_pointer[9:0]), .write_data(write_cell),
    .read_address(read_pointer[9:0]), .read_data(read_cell)
  );

  // SWEEP AND WRITE SIDE
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping      <= 1'b1;
      swept         <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (write) write_pointer <= write_pointer + 11'd1;
      if (sweeping && write_pointer == 11'd1023) begin
        sweeping <= 1'b0;
        swept    <= 1'b1;
      end
    end
  end

  // PREFETCHED CELL
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_valid   <= 1'b0;
      next_cell    <= '0;
      read_pointer <= '0;
      empty_take   <= 1'b0;
    end else begin
      empty_take <= take & ~cell_valid;
      if (!cell_valid || take) begin
        if (read_pointer != write_pointer) begin
          next_cell    <= read_cell;
          cell_valid   <= 1'b1;
          read_pointer <= read_pointer + 11'd1;
        end else begin
          cell_valid <= 1'b0;
        end
      end
    end
  end

endmodule
