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

  // RX_CLK RESETS
  // The hold reset follows the core reset only, for the frame accounting that must outlive
  // a reset of the tap's own domain.
  logic loss_reset;
  logic rx_domain_rst;
  logic rx_hold_rst;

  npb_reset_sync rx_reset   (.clk(rx_clk), .rst_in(rx_rst || loss_reset), .rst_out(rx_domain_rst));
  npb_reset_sync hold_reset (.clk(rx_clk), .rst_in(core_rst), .rst_out(rx_hold_rst));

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

  // The input registers sit beside the pins at the die's edge and the MAC inside the tap's
  // band. A second stage lets that route run from flop to flop, without the MAC's logic.
  logic [7:0] staged_byte;
  logic       staged_dv;
  logic       staged_er;

  always_ff @(posedge rx_clk) begin
    staged_byte <= rx_byte;
    staged_dv   <= rx_dv;
    staged_er   <= rx_er;
  end

  // RECEIVE MAC
  logic        accept;
  logic        wr_open;
  logic [9:0]  wr_used;
  logic        wr_en;
  logic [71:0] wr_data;
  logic        wr_commit;
  logic        wr_rewind;
  logic        rx_link_up;
  logic        frame_open;
  logic [6:0]  mac_event;
  logic [10:0] mac_bytes;

  // The enable and core_ready are combined in core_clk, so that a single flop feeds the
  // synchronizer.
  logic accept_request;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) accept_request <= 1'b0;
    else          accept_request <= tap_enable && core_ready;
  end

  npb_sync accept_sync (
    .clk(rx_clk), .rst(rx_domain_rst), .d(accept_request), .q(accept)
  );

  npb_rx_mac mac (
    .rx_clk    (rx_clk),
    .rx_rst    (rx_domain_rst),
    .hold_rst  (rx_hold_rst),
    .rx_byte   (staged_byte),
    .rx_dv     (staged_dv),
    .rx_er     (staged_er),
    .accept    (accept),
    .wr_open   (wr_open),
    .wr_used   (wr_used),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_commit (wr_commit),
    .wr_rewind (wr_rewind),
    .link_up   (rx_link_up),
    .frame_open(frame_open),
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
  logic        frame_fetched;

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
    .rx_bytes  (rx_bytes),
    .frame_fetched(frame_fetched)
  );

  // CLOCK MONITOR
  logic clock_lost;
  logic frame_cut;
  logic cut_crossed;

  npb_clock_monitor #(.RELEASE_US(RELEASE_US)) monitor (
    .rx_clk       (rx_clk),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .tick_us      (tick_us),
    .frame_open   (frame_open),
    .cut_crossed  (cut_crossed),
    .loss_reset   (loss_reset),
    .clock_present(clock_present),
    .clock_lost   (clock_lost),
    .frame_cut    (frame_cut)
  );

  // STATUS
  npb_sync link_sync (.clk(core_clk), .rst(core_rst), .d(rx_link_up), .q(link_up));

  // RECEIVE FIFO FRAME COUNTS
  // Committed frames are counted in rx_clk by a Gray counter that only the core reset
  // clears, and RX_FRAMES follows its synchronized copy. Frames counted there and not
  // fetched by the reader when the pair is closed are discarded and counted in
  // RX_RESET_DROPS. A fetch may be seen a few cycles before its commit, so the
  // difference is taken as signed and only a positive one is discarded.
  logic [3:0] commit_count;
  logic [3:0] commit_gray;

  always_ff @(posedge rx_clk or posedge rx_hold_rst) begin
    if (rx_hold_rst) begin
      commit_count <= '0;
      commit_gray  <= '0;
    end else if (wr_commit) begin
      commit_count <= commit_count + 1'b1;
      commit_gray  <= (commit_count + 1'b1) ^ ((commit_count + 1'b1) >> 1);
    end
  end

  logic [3:0] commit_sync;
  logic [3:0] commits_seen;
  logic [7:0] counted;
  logic [7:0] fetched;
  logic [7:0] stored;
  logic [7:0] drops_owed;
  logic [2:0] drop_spacing;
  logic       frame_counted;
  logic       discard;
  logic       reset_drop;

  npb_sync #(.WIDTH(4)) commit_sampler (.clk(core_clk), .rst(core_rst), .d(commit_gray), .q(commit_sync));

  assign stored     = counted - fetched;
  assign discard    = !rd_open && stored != '0 && !stored[7];
  assign reset_drop = drops_owed != '0 && drop_spacing == '0;

  // The drop strobe is spaced by seven cycles to stay within the statistics block's rate.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      commits_seen  <= '0;
      counted       <= '0;
      fetched       <= '0;
      drops_owed    <= '0;
      drop_spacing  <= '0;
      frame_counted <= 1'b0;
    end else begin
      commits_seen  <= commit_sync ^ (commit_sync >> 1) ^ (commit_sync >> 2) ^ (commit_sync >> 3);
      frame_counted <= counted[3:0] != commits_seen;
      if (counted[3:0] != commits_seen) counted <= counted + 1'b1;

      if (discard)            fetched <= counted;
      else if (frame_fetched) fetched <= fetched + 1'b1;

      drops_owed <= drops_owed + (discard ? stored : 8'd0) - 8'(reset_drop);
      if (reset_drop)              drop_spacing <= 3'd6;
      else if (drop_spacing != '0) drop_spacing <= drop_spacing - 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (core_rst === 1'b0)
      assert (!(discard && frame_fetched)) else $error("npb_tap: frame fetched while the pair is closed");
  end
`endif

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

  assign cut_crossed = crossed_event[6];
  assign stat_event  = {5'd0, reset_drop, crossed_event[5], frame_cut, clock_lost, crossed_event[4:0],
                        crossed_bytes_valid, frame_counted};
  assign stat_bytes  = crossed_bytes_valid ? crossed_bytes : 11'd0;

endmodule
