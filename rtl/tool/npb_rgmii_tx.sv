// RGMII transmit output cells, TXC forwarded through its own ODDRX1F.
module npb_rgmii_tx (
  input  logic       tx_clk,
  input  logic [7:0] tx_byte,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // DATA
  for (genvar i = 0; i < 4; i++) begin : lane
    ODDRX1F data_cell (
      .SCLK(tx_clk),
      .RST (1'b0),
      .D0  (tx_byte[i]),
      .D1  (tx_byte[i+4]),
      .Q   (rgmii_txd[i])
    );
  end

  // CONTROL
  ODDRX1F control_cell (
    .SCLK(tx_clk),
    .RST (1'b0),
    .D0  (tx_en),
    .D1  (tx_en ^ tx_er),
    .Q   (rgmii_tx_ctl)
  );

  // CLOCK
  ODDRX1F clock_cell (
    .SCLK(tx_clk),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (rgmii_txc)
  );

endmodule
