// Simple dual-port block RAM with a registered read port.
module npb_owner_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Reads and writes of one address never meet in the same cycle in this design, so no
  // collision logic is wanted around the block RAM.
  (* no_rw_check *) logic [WIDTH-1:0] cells [DEPTH];

  always_ff @(posedge clk) begin
    if (write) cells[write_address] <= write_data;
    read_data <= cells[read_address];
  end

endmodule
