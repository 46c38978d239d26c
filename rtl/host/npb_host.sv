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
  output logic                cfg_word_valid,
  output logic [5:0]          cfg_word_index,
  output logic [31:0]         cfg_word_data,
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

  // TAG SETTINGS
  output logic [15:0]         tag_tpid,
  output logic [2:0]          tag_pcp,
  output logic [47:0]         tag_vid,           // tap k on 12k+11:12k
  output logic [3:0]          tag_enable,        // tool k on bit k
  output logic                tag_update,

  // STATISTICS
  input  logic [255:0]        stat_event,        // unit u, counter n at bit 16u + n
  input  logic [175:0]        stat_bytes,        // unit u at [11u +: 11], owners' discard tool at [11u +: 2]

  // STATUS
  input  logic                units_ready,       // sweeps of the other units done
  input  logic [3:0]          tap_clock_present,
  input  logic [3:0]          tap_link_up,
  input  logic                tx_ready,
  output logic                host_ready
);

  // SPI PORT
  logic        bus_request, bus_write, bus_done;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata, bus_rdata;
  logic        core_ready;

  npb_spi u_spi (
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .core_ready  (core_ready),
    .bus_request (bus_request),
    .bus_write   (bus_write),
    .bus_address (bus_address),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata)
  );

  // REGISTERS
  logic        counter_read, counter_valid;
  logic [7:0]  counter_index;
  logic [47:0] counter_value;
  logic        mdio_start, mdio_busy;
  logic [31:0] mdio_command;
  logic [15:0] mdio_read_data;
  logic        stats_ready, regs_ready;

  npb_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_rdata          (bus_rdata),
    .counter_read       (counter_read),
    .counter_index      (counter_index),
    .counter_valid      (counter_valid),
    .counter_value      (counter_value),
    .mdio_start         (mdio_start),
    .mdio_command       (mdio_command),
    .mdio_busy          (mdio_busy),
    .mdio_read_data     (mdio_read_data),
    .stats_ready        (stats_ready),
    .units_ready        (units_ready),
    .tap_clock_present  (tap_clock_present),
    .tap_link_up        (tap_link_up),
    .tx_ready           (tx_ready),
    .regs_ready         (regs_ready),
    .core_ready         (core_ready),
    .cfg_word_valid     (cfg_word_valid),
    .cfg_word_index     (cfg_word_index),
    .cfg_word_data      (cfg_word_data),
    .cfg_hold_us        (cfg_hold_us),
    .cfg_reasm_us       (cfg_reasm_us),
    .cfg_tiny_threshold (cfg_tiny_threshold),
    .cfg_tap_enable     (cfg_tap_enable),
    .cfg_tool_enable    (cfg_tool_enable),
    .tick_us            (tick_us),
    .phy_reset_n        (phy_reset_n),
    .commit_request     (commit_request),
    .parser_parked      (parser_parked),
    .cfg_commit         (cfg_commit),
    .tag_tpid           (tag_tpid),
    .tag_pcp            (tag_pcp),
    .tag_vid            (tag_vid),
    .tag_enable         (tag_enable),
    .tag_update         (tag_update)
  );

  // STATISTICS
  npb_stats u_stats (
    .clk          (core_clk),
    .rst          (core_rst),
    .stat_event   (stat_event),
    .stat_bytes   (stat_bytes),
    .read_request (counter_read),
    .read_index   (counter_index),
    .read_valid   (counter_valid),
    .read_value   (counter_value),
    .ready        (stats_ready)
  );

  // MDIO
  npb_mdio u_mdio (
    .clk       (core_clk),
    .rst       (core_rst),
    .start     (mdio_start),
    .command   (mdio_command),
    .busy      (mdio_busy),
    .read_data (mdio_read_data),
    .mdc       (mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in)
  );

  assign host_ready = stats_ready && regs_ready;

endmodule
