// Out-of-context timing top of npb_tap: the unit without its I/O cells, which need pads.
module npb_tap_ooc (
  // TAP PINS
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rx_rst,           // rx_clk domain reset request, asynchronous

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,       // reset sweep finished
  input  logic        tap_enable,
  input  logic        tick_us,

  // RECEIVE FIFO OUTPUT
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic [2:0]  rx_bytes,

  // STATUS AND COUNTERS
  output logic        clock_present,
  output logic        link_up,
  output logic [15:0] stat_event,
  output logic [10:0] stat_bytes
);

  npb_tap #(.IO_CELLS(1'b0)) tap (.*);

endmodule
