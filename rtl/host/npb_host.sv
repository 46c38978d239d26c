// Host side of the broker: SPI register port, configuration, statistics and MDIO master.
module npb_host (
  input  logic                core_clk,
  input  logic                core_rst,

  // SPI PINS
  input  logic                spi_sclk,
  input  logic                spi_cs_n,
  input  logic                spi_mosi,
  output logic                spi_miso,

  // MDIO PINS
  output logic                mdc,
  output logic                mdio_out,
  output logic                mdio_oe,
  input  logic                mdio_in,

  output logic [3:0]          phy_reset_n,

  // CONFIGURATION
  output logic [351:0]        cfg_key,
  output logic [511:0]        cfg_map,
  output logic [8:0]          cfg_hold_us,
  output logic [15:0]         cfg_reasm_us,
  output logic [10:0]         cfg_tiny_threshold,
  output logic [3:0]          cfg_tap_enable,
  output logic [3:0]          cfg_tool_enable,
  output logic                tick_us,

  // COMMIT BARRIER
  output logic                commit_request,
  input  logic [3:0]          parser_parked,
  output logic                cfg_commit,

  // STATISTICS
  input  logic [255:0]        stat_event,        // unit u, counter n at bit 16u + n
  input  logic [175:0]        stat_bytes,        // unit u at [11u +: 11], units 0-3 and 12-15

  // STATUS
  input  logic                units_ready,       // sweeps of the other units done
  input  logic [3:0]          tap_clock_present,
  input  logic [3:0]          tap_link_up,
  input  logic                tx_ready,
  output logic                host_ready
);

  assign spi_miso           = 1'b0;
  assign mdc                = 1'b0;
  assign mdio_out           = 1'b1;
  assign mdio_oe            = 1'b0;
  assign phy_reset_n        = 4'hF;
  assign cfg_key            = '0;
  assign cfg_map            = '0;
  assign cfg_hold_us        = 9'd500;
  assign cfg_reasm_us       = 16'd2000;
  assign cfg_tiny_threshold = '0;
  assign cfg_tap_enable     = 4'hF;
  assign cfg_tool_enable    = 4'hF;
  assign tick_us            = 1'b0;
  assign commit_request     = 1'b0;
  assign cfg_commit         = 1'b0;
  assign host_ready         = 1'b0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{core_clk, core_rst, spi_sclk, spi_cs_n, spi_mosi, mdio_in, parser_parked,
                    stat_event, stat_bytes, units_ready, tap_clock_present, tap_link_up, tx_ready};
  // verilator lint_on UNUSEDSIGNAL

endmodule
