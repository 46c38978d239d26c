// RGMII transmit output cells, TXC forwarded through its own ODDRX1F.
module npb_rgmii_tx #(
  parameter bit IO_CELLS = 1'b1         // 0 only for timing the unit without pads
) (
  input  logic       tx_clk,
  input  logic [7:0] tx_byte,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic [5:0] first;
  logic [5:0] second;
  logic [5:0] pins;

  assign first  = {1'b1, tx_en, tx_byte[3:0]};
  assign second = {1'b0, tx_en ^ tx_er, tx_byte[7:4]};
  assign {rgmii_txc, rgmii_tx_ctl, rgmii_txd} = pins;

  // OUTPUT CELLS
  if (IO_CELLS) begin : cells
    for (genvar i = 0; i < 6; i++) begin : lane
      ODDRX1F output_cell (
        .SCLK(tx_clk),
        .RST (1'b0),
        .D0  (first[i]),
        .D1  (second[i]),
        .Q   (pins[i])
      );
    end
  end else begin : fabric
    // Out-of-context builds have no pads. Two flops with an exclusive or stand in for each
    // cell, so that the logic feeding the cells is kept and timed.
    logic [5:0] rising;
    logic [5:0] falling;
    logic [5:0] second_held;

    always_ff @(posedge tx_clk) begin
      rising      <= first ^ falling;
      second_held <= second;
    end

    always_ff @(negedge tx_clk) falling <= second_held ^ rising;

    assign pins = rising ^ falling;
  end

endmodule
