// Registered copy of a one-bit signal for one unit's part of the die.
module npb_reg_copy #(
  parameter bit INIT = 1'b0
) (
  input  logic clk,
  input  logic in,
  output logic out = INIT      // value before the first clock edge
);

  // Kept apart from identical copies, which synthesis would merge into one net across
  // the die.
  (* keep *) always_ff @(posedge clk) out <= in;

endmodule
