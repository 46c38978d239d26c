// Behavioural model of the ECP5 IDDRX1F for simulation.
`ifndef SYNTHESIS
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(parameter GSR = "ENABLED") (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  // Q0 and Q1 leave together on the rising edge: the bit sampled on the previous rising
  // edge and the one sampled on the falling edge that followed it.
  reg rising;
  reg falling;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising <= 1'b0;
      Q0     <= 1'b0;
      Q1     <= 1'b0;
    end else begin
      rising <= D;
      Q0     <= rising;
      Q1     <= falling;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) falling <= 1'b0;
    else     falling <= D;
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
`endif
