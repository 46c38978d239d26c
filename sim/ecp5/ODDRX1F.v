// Behavioural model of the ECP5 ODDRX1F for simulation.
`ifndef SYNTHESIS
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(parameter GSR = "ENABLED") (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  // D0 and D1 are registered on the rising edge and driven for the high and the low half
  // of the cycle that follows it.
  reg first;
  reg second;

  // With GSR enabled the device clears both flops at configuration, so the pins are low
  // before SCLK runs.
  initial begin
    first  = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule
/* verilator lint_on UNUSEDPARAM */
`endif
