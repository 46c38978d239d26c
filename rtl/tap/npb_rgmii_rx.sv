// RGMII receive input cells: one byte with RX_DV and RX_ER per rx_clk cycle.
module npb_rgmii_rx #(
  parameter int DELAY    = 0,           // DELAYG taps on RXD and RX_CTL
  parameter bit IO_CELLS = 1'b1         // 0 only for timing the unit without pads
) (
  input  logic       rx_clk,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] rx_byte,
  output logic       rx_dv,
  output logic       rx_er
);

  logic [4:0] pins;
  logic [4:0] delayed;
  logic [4:0] rising;
  logic [4:0] falling;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  // INPUT CELLS
  if (IO_CELLS) begin : cells
    for (genvar i = 0; i < 5; i++) begin : lane
      DELAYG #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(DELAY)
      ) delay (
        .A(pins[i]),
        .Z(delayed[i])
      );

      IDDRX1F capture (
        .D   (delayed[i]),
        .SCLK(rx_clk),
        .RST (1'b0),
        .Q0  (rising[i]),
        .Q1  (falling[i])
      );
    end
  end else begin : fabric
    // Out-of-context builds have no pads, so nextpnr cannot place the I/O cells there.
    logic [4:0] rising_early;
    logic [4:0] falling_early;

    assign delayed = pins;

    always_ff @(posedge rx_clk) rising_early <= delayed;
    always_ff @(negedge rx_clk) falling_early <= delayed;

    always_ff @(posedge rx_clk) begin
      rising  <= rising_early;
      falling <= falling_early;
    end
  end

  // BYTE
  always_ff @(posedge rx_clk) begin
    rx_byte <= {falling[3:0], rising[3:0]};
    rx_dv   <= rising[4];
    rx_er   <= rising[4] ^ falling[4];
  end

endmodule
