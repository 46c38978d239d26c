// Tap port of one slice: RGMII input, receive MAC and receive FIFO into core_clk.
module npb_tap #(
  parameter int RX_DELAY   = 0,         // DELAYG taps on RXD and RX_CTL
  parameter int RELEASE_US = 100,       // clean clock needed before the tap reopens
  parameter bit IO_CELLS   = 1'b1       // 0 only for timing the unit without pads
) (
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

  logic rx_clk;

  assign rx_clk = rgmii_rxc;

  // RX_CLK RESET
  logic loss_reset;
  logic rx_domain_rst;

  npb_reset_sync rx_reset (.clk(rx_clk), .rst_in(rx_rst || loss_reset), .rst_out(rx_domain_rst));

  // RGMII INPUT
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  npb_rgmii_rx #(.DELAY(RX_DELAY), .IO_CELLS(IO_CELLS)) rgmii (
    .rx_clk      (rx_clk),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd   (rgmii_rxd),
    .rx_byte     (rx_byte),
    .rx_dv       (rx_dv),
    .rx_er       (rx_er)
  );

  // RECEIVE MAC
  logic        accept;
  logic        wr_open;
  logic [9:0]  wr_used;
  logic        wr_en;
  logic [71:0] wr_data;
  logic        wr_commit;
  logic        wr_rewind;
  logic        rx_link_up;
  logic        in_frame;
  logic [6:0]  mac_event;
  logic [10:0] mac_bytes;

  npb_sync accept_sync (
    .clk(rx_clk), .rst(rx_domain_rst), .d(tap_enable && core_ready), .q(accept)
  );

  npb_rx_mac mac (
    .rx_clk    (rx_clk),
    .rx_rst    (rx_domain_rst),
    .rx_byte   (rx_byte),
    .rx_dv     (rx_dv),
    .rx_er     (rx_er),
    .accept    (accept),
    .wr_open   (wr_open),
    .wr_used   (wr_used),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_commit (wr_commit),
    .wr_rewind (wr_rewind),
    .link_up   (rx_link_up),
    .in_frame  (in_frame),
    .frame_event(mac_event),
    .frame_bytes(mac_bytes)
  );

  // RECEIVE FIFO
  logic        rd_open;
  logic        rd_hold;
  logic [9:0]  rd_ptr;
  logic [9:0]  rd_limit;
  logic        rd_release;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [71:0] rd_data;

  npb_async_fifo #(.WIDTH(72), .ADDR_BITS(9), .READ_MASTER(1'b1)) fifo (
    .wr_clk    (rx_clk),
    .wr_rst    (rx_domain_rst),
    .wr_open   (wr_open),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_commit (wr_commit),
    .wr_rewind (wr_rewind),
    .wr_used   (wr_used),
    .rd_clk    (core_clk),
    .rd_rst    (core_rst),
    .rd_open   (rd_open),
    .rd_hold   (rd_hold),
    .rd_ptr    (rd_ptr),
    .rd_limit  (rd_limit),
    .rd_release(rd_release),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  npb_rx_reader reader (
    .clk       (core_clk),
    .rst       (core_rst),
    .rd_open   (rd_open),
    .rd_ptr    (rd_ptr),
    .rd_limit  (rd_limit),
    .rd_release(rd_release),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .rd_hold   (rd_hold),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_bytes  (rx_bytes)
  );

  // CLOCK MONITOR
  logic clock_lost;
  logic frame_cut;

  npb_clock_monitor #(.RELEASE_US(RELEASE_US)) monitor (
    .rx_clk       (rx_clk),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .tick_us      (tick_us),
    .in_frame     (in_frame),
    .rx_rst       (rx_rst),
    .loss_reset   (loss_reset),
    .clock_present(clock_present),
    .clock_lost   (clock_lost),
    .frame_cut    (frame_cut)
  );

  // STATUS
  npb_sync link_sync (.clk(core_clk), .rst(core_rst), .d(rx_link_up), .q(link_up));

  // COUNTERS
  logic [6:0]  crossed_event;
  logic        crossed_bytes_valid;
  logic [10:0] crossed_bytes;

  npb_event_cross #(.EVENTS(7), .COUNT_BITS(4), .AMOUNT_BITS(11), .ACCUMULATOR_BITS(16)) events (
    .src_clk         (rx_clk),
    .src_event       (mac_event),
    .src_amount      (mac_bytes),
    .dst_clk         (core_clk),
    .dst_rst         (core_rst),
    .dst_event       (crossed_event),
    .dst_amount_valid(crossed_bytes_valid),
    .dst_amount      (crossed_bytes)
  );

  assign stat_event = {6'd0, crossed_event[6], frame_cut, clock_lost, crossed_event[5:1],
                       crossed_bytes_valid, crossed_event[0]};
  assign stat_bytes = crossed_bytes_valid ? crossed_bytes : 11'd0;

endmodule
