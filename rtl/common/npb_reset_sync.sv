// Reset synchronizer: asserts asynchronously, deasserts after two clock edges.
module npb_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [1:0] stages;

  // Kept apart from identical copies: synthesis would otherwise merge the synchronizers of
  // the four tool ports into one and route its output across the die.
  (* keep *) always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stages <= 2'b11;
    else        stages <= {stages[0], 1'b0};
  end

  assign rst_out = stages[1];

endmodule
