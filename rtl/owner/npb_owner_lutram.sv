// Distributed RAM with an asynchronous read port.
module npb_owner_lutram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] cells [DEPTH];

  always_ff @(posedge clk) begin
    if (write) cells[write_address] <= write_data;
  end

  assign read_data = cells[read_address];

endmodule
