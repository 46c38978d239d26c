// Behavioural model of the ECP5 DELAYG for simulation, with no delay.
`ifndef SYNTHESIS
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);

  assign Z = A;

endmodule
/* verilator lint_on UNUSEDPARAM */
`endif
