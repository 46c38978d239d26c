// Four-slice fragment-aware packet broker on the LFE5U-85F-8BG381.
module npb_top (
  input  logic        clk_25m,

  // TAP PORTS
  input  logic [3:0]  tap_rxc,
  input  logic [3:0]  tap_rx_ctl,
  input  logic [15:0] tap_rxd,

  // TOOL PORTS
  output logic [3:0]  tool_txc,
  output logic [3:0]  tool_tx_ctl,
  output logic [15:0] tool_txd,

  // HOST
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  phy_reset_n
);

  // SIMULATION RESET HOOKS
`ifndef SYNTHESIS
  logic       sim_core_reset = 1'b0;
  logic       sim_tx_reset   = 1'b0;
  logic [3:0] sim_rx_reset   = 4'b0;
`else
  logic       sim_core_reset;
  logic       sim_tx_reset;
  logic [3:0] sim_rx_reset;
  assign sim_core_reset = 1'b0;
  assign sim_tx_reset   = 1'b0;
  assign sim_rx_reset   = 4'b0;
`endif

  // CLOCKS AND RESETS
  logic core_clk, tx_clk, core_rst, tx_rst;

  npb_clocks clocks (
    .clk_25m            (clk_25m),
    .core_reset_request (sim_core_reset),
    .tx_reset_request   (sim_tx_reset),
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .core_rst           (core_rst),
    .tx_rst             (tx_rst)
  );

  // One copy of the core reset per slice, crossbar and host, each released two cycles
  // after core_rst and so in the same cycle. A single core_rst net across the die was the
  // worst core_clk path of run 7 on seed 4 (9.1 ns of routing).
  logic [3:0] slice_rst;
  logic       xbar_rst, host_rst;

  for (genvar copy = 0; copy < 6; copy++) begin : reset_copies
    logic rst_out;
    npb_reset_sync copy_sync (.clk(core_clk), .rst_in(core_rst), .rst_out(rst_out));
    if (copy < 4) begin : slice_copy
      assign slice_rst[copy] = rst_out;
    end else if (copy == 4) begin : xbar_copy
      assign xbar_rst = rst_out;
    end else begin : host_copy
      assign host_rst = rst_out;
    end
  end

  // CONFIGURATION AND STATUS
  logic         cfg_word_valid;
  logic [5:0]   cfg_word_index;
  logic [31:0]  cfg_word_data;
  logic [8:0]   cfg_hold_us;
  logic [15:0]  cfg_reasm_us;
  logic [10:0]  cfg_tiny_threshold;
  logic [3:0]   cfg_tap_enable, cfg_tool_enable;
  logic         tick_us;
  logic         commit_request, cfg_commit;
  logic [15:0]  tag_tpid;
  logic [2:0]   tag_pcp;
  logic [47:0]  tag_vid;
  logic [3:0]   tag_enable;
  logic         tag_update;
  logic [3:0]   parser_parked;
  logic [3:0]   parser_idle;            // observed by the testbench only
  logic [255:0] stat_event;
  logic [175:0] stat_bytes;
  logic         host_ready, units_ready;
  logic         core_ready;             // observed by the testbench only
  logic [3:0]   tap_clock_present, tap_link_up, tool_up, owner_ready;
  logic         xbar_ready;

  assign units_ready = &owner_ready && xbar_ready;

  // The taps and tools carry core_ready into their own clocks, so it leaves a register,
  // one kept copy for each, placed near it.
  logic       all_ready;
  logic [7:0] core_ready_copy;

  assign all_ready = units_ready && host_ready;

  for (genvar copy = 0; copy < 8; copy++) begin : ready_copies
    npb_reg_copy ready_copy (.clk(core_clk), .in(all_ready), .out(core_ready_copy[copy]));
  end

  assign core_ready = core_ready_copy[0];

  // SIDE-BAND BUSES
  logic [3:0]        cr_valid, cr_context;
  logic [3:0][1:0]   cr_source;
  logic [3:0][5:0]   cr_cells;
  logic [3:0]        rsv_answer_valid, rsv_answer_granted;
  logic [3:0][1:0]   rsv_answer_source;
  logic [3:0]        cn_valid, cn_open;
  logic [3:0][5:0]   cn_context;
  logic [3:0][1:0]   cn_tap, cn_tool;
  logic [3:0][29:0]  cn_fingerprint;
  logic [3:0][3:0]   rsv_request_by_parser, rsv_request_by_owner;

  // CROSSBAR PORTS
  logic [3:0]         pq_valid, pq_sop, pq_eop;
  logic [3:0][2:0]    pq_queue, pq_bytes;
  logic [3:0][63:0]   pq_data;
  logic [3:0][4:0][9:0] pq_free;
  logic [3:0]         oi_valid, oi_sop, oi_eop;
  logic [3:0][63:0]   oi_data;
  logic [3:0][2:0]    oi_bytes;
  logic [3:0][19:0]   ol_head_valid;
  logic [3:0][179:0]  ol_head_words;
  logic [3:0]         ol_grant;
  logic [3:0][4:0]    ol_grant_list;
  logic [3:0]         oo_valid, oo_sop, oo_eop;
  logic [3:0][63:0]   oo_data;
  logic [3:0][2:0]    oo_bytes;
  logic [3:0]         ti_valid, ti_sop, ti_eop;
  logic [3:0][63:0]   ti_data;
  logic [3:0][2:0]    ti_bytes;
  logic [3:0][9:0]    tx_free;
  logic [3:0]         sched_stat_groups, sched_stat_owner_frames, sched_stat_discards;

  // SLICES
  for (genvar slice = 0; slice < 4; slice++) begin : slices
    // Each unit of the slice takes its own registered copy of the slice's reset, one cycle
    // behind it like the crossbar's and the host's copies, so all still leave reset in one
    // cycle. One copy for the whole slice reached across its band (run 8).
    logic tap_rst, parser_rst, owner_rst, tool_rst;

    npb_reg_copy #(.INIT(1'b1)) tap_reset (.clk(core_clk), .in(slice_rst[slice]), .out(tap_rst));
    npb_reg_copy #(.INIT(1'b1)) parser_reset (.clk(core_clk), .in(slice_rst[slice]), .out(parser_rst));
    npb_reg_copy #(.INIT(1'b1)) owner_reset (.clk(core_clk), .in(slice_rst[slice]), .out(owner_rst));
    npb_reg_copy #(.INIT(1'b1)) tool_reset (.clk(core_clk), .in(slice_rst[slice]), .out(tool_rst));

    // The parser takes no frame before every owner is ready. It reads that from a registered
    // copy of its own, so the ready flags of the owners in other bands do not reach into the
    // parser's start logic in the same cycle. The copy delays the first frame after a reset
    // by one cycle; the owners' flags fall only with the core reset, which resets the parser
    // too.
    logic credits_ready;

    npb_reg_copy credits_ready_copy (.clk(core_clk), .in(&owner_ready), .out(credits_ready));

    logic        rx_valid, rx_ready, rx_sop, rx_eop;
    logic [63:0] rx_data;
    logic [2:0]  rx_bytes;
    logic [15:0] tap_event, parser_event, owner_event, tool_event;
    logic [3:0]  owner_tool_enable;
    logic        owner_tick_us;
    logic        owner_discard_valid;
    logic [1:0]  owner_discard_tool;
    logic [10:0] tap_bytes, tool_bytes;
    logic        cr_valid_raw, cr_context_raw, rsv_valid_raw, rsv_granted_raw;
    logic [1:0]  cr_source_raw, rsv_source_raw;
    logic [5:0]  cr_cells_raw;
    logic        cn_valid_raw, cn_open_raw;
    logic [5:0]  cn_context_raw;
    logic [1:0]  cn_tap_raw, cn_tool_raw;
    logic [29:0] cn_fingerprint_raw;

    // RX_DELAY from the receive budget, to be confirmed by a sweep on the board
    npb_tap #(.RX_DELAY(98)) tap (
      .rgmii_rxc     (tap_rxc[slice]),
      .rgmii_rx_ctl  (tap_rx_ctl[slice]),
      .rgmii_rxd     (tap_rxd[4*slice +: 4]),
      .rx_rst        (sim_rx_reset[slice]),
      .core_clk      (core_clk),
      .core_rst      (tap_rst),
      .core_ready    (core_ready_copy[slice]),
      .tap_enable    (cfg_tap_enable[slice]),
      .tick_us       (tick_us),
      .rx_valid      (rx_valid),
      .rx_ready      (rx_ready),
      .rx_data       (rx_data),
      .rx_sop        (rx_sop),
      .rx_eop        (rx_eop),
      .rx_bytes      (rx_bytes),
      .clock_present (tap_clock_present[slice]),
      .link_up       (tap_link_up[slice]),
      .stat_event    (tap_event),
      .stat_bytes    (tap_bytes)
    );

    npb_parser #(.TAP_ID(slice)) parser (
      .clk                (core_clk),
      .rst                (parser_rst),
      .rx_valid           (rx_valid),
      .rx_ready           (rx_ready),
      .rx_data            (rx_data),
      .rx_sop             (rx_sop),
      .rx_eop             (rx_eop),
      .rx_bytes           (rx_bytes),
      .pq_valid           (pq_valid[slice]),
      .pq_queue           (pq_queue[slice]),
      .pq_data            (pq_data[slice]),
      .pq_sop             (pq_sop[slice]),
      .pq_eop             (pq_eop[slice]),
      .pq_bytes           (pq_bytes[slice]),
      .pq_free            (pq_free[slice]),
      .cr_valid           (cr_valid),
      .cr_source          (cr_source),
      .cr_cells           (cr_cells),
      .cr_context         (cr_context),
      .rsv_request        (rsv_request_by_parser[slice]),
      .rsv_answer_valid   (rsv_answer_valid),
      .rsv_answer_source  (rsv_answer_source),
      .rsv_answer_granted (rsv_answer_granted),
      .cn_valid           (cn_valid),
      .cn_open            (cn_open),
      .cn_context         (cn_context),
      .cn_tap             (cn_tap),
      .cn_tool            (cn_tool),
      .cn_fingerprint     (cn_fingerprint),
      .cfg_word_valid     (cfg_word_valid),
      .cfg_word_index     (cfg_word_index),
      .cfg_word_data      (cfg_word_data),
      .cfg_tiny_threshold (cfg_tiny_threshold),
      .commit_request     (commit_request),
      .parser_parked      (parser_parked[slice]),
      .cfg_commit         (cfg_commit),
      .credits_ready      (credits_ready),
      .stat_event         (parser_event),
      .parser_idle        (parser_idle[slice])
    );

    npb_owner #(.OWNER_ID(slice)) owner (
      .clk                (core_clk),
      .rst                (owner_rst),
      .ready              (owner_ready[slice]),
      .oi_valid           (oi_valid[slice]),
      .oi_data            (oi_data[slice]),
      .oi_sop             (oi_sop[slice]),
      .oi_eop             (oi_eop[slice]),
      .oi_bytes           (oi_bytes[slice]),
      .ol_head_valid      (ol_head_valid[slice]),
      .ol_head_words      (ol_head_words[slice]),
      .ol_grant           (ol_grant[slice]),
      .ol_grant_list      (ol_grant_list[slice]),
      .oo_valid           (oo_valid[slice]),
      .oo_data            (oo_data[slice]),
      .oo_sop             (oo_sop[slice]),
      .oo_eop             (oo_eop[slice]),
      .oo_bytes           (oo_bytes[slice]),
      .cr_valid           (cr_valid_raw),
      .cr_source          (cr_source_raw),
      .cr_cells           (cr_cells_raw),
      .cr_context         (cr_context_raw),
      .rsv_request        (rsv_request_by_owner[slice]),
      .rsv_answer_valid   (rsv_valid_raw),
      .rsv_answer_source  (rsv_source_raw),
      .rsv_answer_granted (rsv_granted_raw),
      .cn_valid           (cn_valid_raw),
      .cn_open            (cn_open_raw),
      .cn_context         (cn_context_raw),
      .cn_tap             (cn_tap_raw),
      .cn_tool            (cn_tool_raw),
      .cn_fingerprint     (cn_fingerprint_raw),
      .cfg_hold_us        (cfg_hold_us),
      .cfg_reasm_us       (cfg_reasm_us),
      .cfg_tool_enable    (owner_tool_enable),
      .tick_us            (owner_tick_us),
      .discard_valid      (owner_discard_valid),
      .discard_tool       (owner_discard_tool),
      .stat_event         (owner_event)
    );

    // The owner samples the tool enables for its discards from its own register behind these
    // two, three registers behind the register block.
    npb_pipe #(.WIDTH(4), .STAGES(2)) tool_enable_pipe (
      .clk (core_clk), .rst (owner_rst),
      .in  (cfg_tool_enable),
      .out (owner_tool_enable)
    );

    // The microsecond strobe crosses the die from the register block too. Run 30 missed
    // core_clk on its route to owner 3 alone.
    npb_pipe #(.WIDTH(1), .STAGES(2)) tick_pipe (
      .clk (core_clk), .rst (owner_rst),
      .in  (tick_us),
      .out (owner_tick_us)
    );

    // Side-band buses cross the die, so each gets two register stages. Credits, reserve
    // answers and notices all tolerate the added latency.
    npb_pipe #(.WIDTH(10), .STAGES(2)) credit_pipe (
      .clk (core_clk), .rst (owner_rst),
      .in  ({cr_valid_raw, cr_source_raw, cr_cells_raw, cr_context_raw}),
      .out ({cr_valid[slice], cr_source[slice], cr_cells[slice], cr_context[slice]})
    );

    npb_pipe #(.WIDTH(4), .STAGES(2)) reserve_pipe (
      .clk (core_clk), .rst (owner_rst),
      .in  ({rsv_valid_raw, rsv_source_raw, rsv_granted_raw}),
      .out ({rsv_answer_valid[slice], rsv_answer_source[slice], rsv_answer_granted[slice]})
    );

    npb_pipe #(.WIDTH(42), .STAGES(2)) notice_pipe (
      .clk (core_clk), .rst (owner_rst),
      .in  ({cn_valid_raw, cn_open_raw, cn_context_raw, cn_tap_raw, cn_tool_raw, cn_fingerprint_raw}),
      .out ({cn_valid[slice], cn_open[slice], cn_context[slice], cn_tap[slice], cn_tool[slice],
             cn_fingerprint[slice]})
    );

    npb_tool tool (
      .core_clk     (core_clk),
      .core_rst     (tool_rst),
      .core_ready   (core_ready_copy[4 + slice]),
      .tool_enable  (cfg_tool_enable[slice]),
      .tag_tpid     (tag_tpid),
      .tag_pcp      (tag_pcp),
      .tag_vid      (tag_vid),
      .tag_enable   (tag_enable[slice]),
      .tag_update   (tag_update),
      .ti_valid     (ti_valid[slice]),
      .ti_data      (ti_data[slice]),
      .ti_sop       (ti_sop[slice]),
      .ti_eop       (ti_eop[slice]),
      .ti_bytes     (ti_bytes[slice]),
      .tx_free      (tx_free[slice]),
      .tx_up        (tool_up[slice]),
      .stat_event   (tool_event),
      .stat_bytes   (tool_bytes),
      .tx_clk       (tx_clk),
      .tx_rst       (tx_rst),
      .rgmii_txc    (tool_txc[slice]),
      .rgmii_tx_ctl (tool_tx_ctl[slice]),
      .rgmii_txd    (tool_txd[4*slice +: 4])
    );

    // COUNTER SOURCES
    // Strobe 11 of a tool port carries its discards at the grant, and strobe 14 of an owner
    // its discards for a disabled tool. The statistics block adds both into
    // TX_DISABLED_DISCARDS of the tool.
    assign stat_event[16*(slice + 0)  +: 16] = tap_event;
    assign stat_event[16*(slice + 4)  +: 16] = parser_event;
    assign stat_event[16*(slice + 8)  +: 16] = owner_event;
    assign stat_event[16*(slice + 12) +: 16] = tool_event
                                               | (16'(sched_stat_groups[slice]) << 6)
                                               | (16'(sched_stat_owner_frames[slice]) << 7)
                                               | (16'(sched_stat_discards[slice]) << 11);
    assign stat_bytes[11*(slice + 0)  +: 11] = tap_bytes;
    assign stat_bytes[11*(slice + 4)  +: 11] = '0;
    // The tool of an owner's discard rides on its byte amount, valid with strobe 14.
    assign stat_bytes[11*(slice + 8)  +: 11] = {9'd0, owner_discard_valid ? owner_discard_tool : 2'd0};
    assign stat_bytes[11*(slice + 12) +: 11] = tool_bytes;
  end

  // Reserve requests run from each parser to each owner.
  for (genvar parser = 0; parser < 4; parser++) begin : reserve_requests
    for (genvar owner = 0; owner < 4; owner++) begin : per_owner
      npb_pipe #(.WIDTH(1), .STAGES(2)) request_pipe (
        .clk (core_clk), .rst (xbar_rst),
        .in  (rsv_request_by_parser[parser][owner]),
        .out (rsv_request_by_owner[owner][parser])
      );
    end
  end

  // CROSSBAR
  npb_xbar xbar (
    .clk                     (core_clk),
    .rst                     (xbar_rst),
    .ready                   (xbar_ready),
    .pq_valid                (pq_valid),
    .pq_queue                (pq_queue),
    .pq_data                 (pq_data),
    .pq_sop                  (pq_sop),
    .pq_eop                  (pq_eop),
    .pq_bytes                (pq_bytes),
    .pq_free                 (pq_free),
    .oi_valid                (oi_valid),
    .oi_data                 (oi_data),
    .oi_sop                  (oi_sop),
    .oi_eop                  (oi_eop),
    .oi_bytes                (oi_bytes),
    .ol_head_valid           (ol_head_valid),
    .ol_head_words           (ol_head_words),
    .ol_grant                (ol_grant),
    .ol_grant_list           (ol_grant_list),
    .oo_valid                (oo_valid),
    .oo_data                 (oo_data),
    .oo_sop                  (oo_sop),
    .oo_eop                  (oo_eop),
    .oo_bytes                (oo_bytes),
    .ti_valid                (ti_valid),
    .ti_data                 (ti_data),
    .ti_sop                  (ti_sop),
    .ti_eop                  (ti_eop),
    .ti_bytes                (ti_bytes),
    .tx_free                 (tx_free),
    .tool_enable             (cfg_tool_enable),
    .sched_stat_groups       (sched_stat_groups),
    .sched_stat_owner_frames (sched_stat_owner_frames),
    .sched_stat_discards     (sched_stat_discards)
  );

  // HOST PORT
  logic mdio_out, mdio_oe;

  // Registered like every other unit's copy, so the host leaves reset with the slices.
  logic host_unit_rst;

  npb_reg_copy #(.INIT(1'b1)) host_reset (.clk(core_clk), .in(host_rst), .out(host_unit_rst));

  npb_host host (
    .core_clk           (core_clk),
    .core_rst           (host_unit_rst),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio),
    .phy_reset_n        (phy_reset_n),
    .cfg_word_valid     (cfg_word_valid),
    .cfg_word_index     (cfg_word_index),
    .cfg_word_data      (cfg_word_data),
    .cfg_hold_us        (cfg_hold_us),
    .cfg_reasm_us       (cfg_reasm_us),
    .cfg_tiny_threshold (cfg_tiny_threshold),
    .cfg_tap_enable     (cfg_tap_enable),
    .cfg_tool_enable    (cfg_tool_enable),
    .tick_us            (tick_us),
    .commit_request     (commit_request),
    .parser_parked      (parser_parked),
    .cfg_commit         (cfg_commit),
    .tag_tpid           (tag_tpid),
    .tag_pcp            (tag_pcp),
    .tag_vid            (tag_vid),
    .tag_enable         (tag_enable),
    .tag_update         (tag_update),
    .stat_event         (stat_event),
    .stat_bytes         (stat_bytes),
    .units_ready        (units_ready),
    .tap_clock_present  (tap_clock_present),
    .tap_link_up        (tap_link_up),
    .tx_ready           (&tool_up),
    .host_ready         (host_ready)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // parser_idle and core_ready are for observation only.
  logic unused;
  assign unused = ^{parser_idle, core_ready};

endmodule
