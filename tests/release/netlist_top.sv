// Synthesized netlist under the name of the RTL top, with its simulation reset hooks held low.
module npb_top (
  input  logic        clk_25m,
  input  logic [3:0]  tap_rxc,
  input  logic [3:0]  tap_rx_ctl,
  input  logic [15:0] tap_rxd,
  output logic [3:0]  tool_txc,
  output logic [3:0]  tool_tx_ctl,
  output logic [15:0] tool_txd,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  phy_reset_n
);

  // The testbench names these hooks, and the netlist has them tied off, so a scenario with
  // a domain reset cannot run here.
  logic       sim_core_reset = 1'b0;
  logic       sim_tx_reset   = 1'b0;
  logic [3:0] sim_rx_reset   = 4'b0;

  npb_top_netlist netlist (
    .clk_25m, .tap_rxc, .tap_rx_ctl, .tap_rxd, .tool_txc, .tool_tx_ctl, .tool_txd,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .mdc, .mdio, .phy_reset_n
  );

  // The power-on resets that the testbench waits for, under the netlist's own names.
  logic core_rst, tx_rst;

  assign core_rst = netlist.\clocks.core_reset_sync.rst_out ;
  assign tx_rst   = netlist.\clocks.tx_reset_sync.rst_out ;

  always @(sim_core_reset or sim_tx_reset or sim_rx_reset)
    if (sim_core_reset || sim_tx_reset || |sim_rx_reset)
      $fatal(1, "netlist: domain resets are not wired in the synthesized netlist");

endmodule

// Yosys leaves the MDIO driver as its own tristate cell.
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);

  assign Y = E ? A : 1'bz;

endmodule
