// Four slices that register a bus broadcast by slice 0, beside a four-port crossbar.
module slice_unit #(
  parameter int ID = 0
) (
  input  logic       clk,
  input  logic [7:0] shared,
  input  logic [7:0] local_in,
  output logic [7:0] result
);

  logic [7:0] shared_q;

  always_ff @(posedge clk) begin
    shared_q <= shared;
    result   <= (shared_q ^ local_in) + 8'(ID);
  end

endmodule

module slice_pipe (
  input  logic       clk,
  input  logic [7:0] in,
  output logic [7:0] out
);

  always_ff @(posedge clk) out <= in;

endmodule

module slices_top (
  input  logic        clk,
  input  logic [7:0]  source,
  input  logic [31:0] local_in,
  output logic [31:0] result,
  input  logic        rst,
  input  logic [3:0]  request,
  input  logic [3:0]  enable,
  input  logic [31:0] xbar_in,
  input  logic [7:0]  xbar_dest,
  output logic [3:0]  xbar_seen,
  output logic [31:0] xbar_out
);

  logic [7:0] broadcast;

  for (genvar slice = 0; slice < 4; slice++) begin : slices
    if (slice == 0) begin : source_copy
      slice_pipe pipe (.clk(clk), .in(source), .out(broadcast));
    end

    slice_unit #(.ID(slice)) unit (
      .clk      (clk),
      .shared   (broadcast),
      .local_in (local_in[8*slice +: 8]),
      .result   (result[8*slice +: 8])
    );
  end

  slices_xbar xbar (
    .clk      (clk),
    .rst      (rst),
    .request  (request),
    .enable   (enable),
    .data_in  (xbar_in),
    .dest     (xbar_dest),
    .seen     (xbar_seen),
    .data_out (xbar_out)
  );

endmodule
