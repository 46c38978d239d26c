// Equality of two words, built as bit pairs and an AND tree.
module npb_parser_equal #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             equal
);

  localparam int PAIRS = (WIDTH + 1) / 2;

  // Kept nets stop the LUT mapper from trading area for depth on wide compares.
  (* keep *) logic [PAIRS-1:0] pair_equal;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < WIDTH) begin : g_two
      assign pair_equal[p] = a[2 * p +: 2] == b[2 * p +: 2];
    end else begin : g_one
      assign pair_equal[p] = a[2 * p] == b[2 * p];
    end
  end

  assign equal = &pair_equal;

endmodule
