`timescale 1ns / 1ps

module tb_four_state;

  localparam real READY_LIMIT_NS = 200_000.0;
  localparam real SPI_HALF_NS    = 50.0;          // 10 MHz

  // CLOCKS
  // Every flop starts unknown, and the resets rise from the power-on logic alone.
  logic clk_25m = 1'b0;
  always #20.0 clk_25m = !clk_25m;

  logic [3:0] tap_rxc = 4'b0;
  always #4.0004 tap_rxc[0] = !tap_rxc[0];
  always #3.9996 tap_rxc[1] = !tap_rxc[1];
  always #4.0002 tap_rxc[2] = !tap_rxc[2];
  always #3.9998 tap_rxc[3] = !tap_rxc[3];

  // DUT
  logic [3:0]  tap_rx_ctl = 4'b0;
  logic [15:0] tap_rxd = 16'b0;
  logic [3:0]  tool_txc, tool_tx_ctl;
  logic [15:0] tool_txd;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'bx;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        mdc;
  wire         mdio;
  logic [3:0]  phy_reset_n;

  // MDIO carries the pull-up that clause 22 requires on the board.
  pullup (mdio);

  npb_top dut (
    .clk_25m, .tap_rxc, .tap_rx_ctl, .tap_rxd, .tool_txc, .tool_tx_ctl, .tool_txd,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .mdc, .mdio, .phy_reset_n
  );

  // UNKNOWN OUTPUTS
  int  errors = 0;
  int  checks = 0;
  int  data_unknown = 0;
  bit  watching = 0;

  wire [14:0] controls = {tool_tx_ctl, tool_txc, spi_miso, mdc, dut.mdio_oe, phy_reset_n};
  wire        mdio_bad = dut.mdio_oe !== 1'b0 && (mdio !== 1'b0 && mdio !== 1'b1);

  function automatic string control_names(input logic [14:0] value);
    string names = "";
    string labels [15] = '{"tool_tx_ctl[3]", "tool_tx_ctl[2]", "tool_tx_ctl[1]", "tool_tx_ctl[0]",
                            "tool_txc[3]", "tool_txc[2]", "tool_txc[1]", "tool_txc[0]", "spi_miso",
                            "mdc", "mdio_oe", "phy_reset_n[3]", "phy_reset_n[2]",
                            "phy_reset_n[1]", "phy_reset_n[0]"};
    for (int i = 0; i < 15; i++)
      if (value[14 - i] !== 1'b0 && value[14 - i] !== 1'b1)
        names = {names, " ", labels[i], "=", value[14 - i] === 1'bz ? "z" : "x"};
    return names;
  endfunction

  task automatic check_controls(input string when);
    checks++;
    if ((^controls) === 1'bx) begin
      errors++;
      if (errors <= 20) $display("ERROR %0.1f ns (%s): unknown control output:%s", $realtime, when,
                                 control_names(controls));
    end
    if (mdio_bad) begin
      errors++;
      if (errors <= 20) $display("ERROR %0.1f ns (%s): mdio driven with %b", $realtime, when, mdio);
    end
    if ((^tool_txd) === 1'bx) data_unknown++;
  endtask

  always @(controls or mdio_bad)
    if (watching) check_controls("change");

  always #1.0 if (watching) check_controls("sample");

  // TOOL FRAMES
  // The first frame of each tool is kept, sampled 2 ns after each TXC edge as the PHY does.
  localparam int FRAME_LIMIT = 2004 + 8;

  logic [7:0] tool_frame [4][FRAME_LIMIT];
  int         tool_length [4] = '{0, 0, 0, 0};
  int         tool_frames [4] = '{0, 0, 0, 0};
  int         frame_unknown = 0;

  for (genvar k = 0; k < 4; k++) begin : tools
    logic [3:0] low;
    logic       enable;
    logic       in_frame = 1'b0;
    int         length = 0;

    always @(posedge tool_txc[k]) begin
      #2.0;
      low    = tool_txd[4*k +: 4];
      enable = tool_tx_ctl[k];
      @(negedge tool_txc[k]);
      #2.0;
      if (watching && enable === 1'b1) begin
        if ((^{tool_txd[4*k +: 4], low, tool_tx_ctl[k]}) === 1'bx) frame_unknown++;
        if (tool_frames[k] == 0 && length < FRAME_LIMIT) tool_frame[k][length] = {tool_txd[4*k +: 4], low};
        length++;
        in_frame = 1'b1;
      end else if (in_frame) begin
        if (tool_frames[k] == 0) tool_length[k] = length;
        tool_frames[k]++;
        in_frame = 1'b0;
        length   = 0;
      end
    end
  end

  // TAP FRAME
  // The first frame of line_rate_min on tap 0, centred on both RXC edges. Between frames
  // the tap sends the in-band status of a link that is up at 1000 Mb/s in full duplex.
  logic [7:0] tap_frame [64] = '{
    8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
    8'h08, 8'h00, 8'h45, 8'h00, 8'h00, 8'h2e, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h11,
    8'hae, 8'h15, 8'h0a, 8'h00, 8'h01, 8'h01, 8'hc0, 8'ha8, 8'h01, 8'h01, 8'h04, 8'h04,
    8'h00, 8'h50, 8'h00, 8'h1a, 8'h5c, 8'h51, 8'h00, 8'h00, 8'h00, 8'h3d, 8'hab, 8'hb8,
    8'hc5, 8'hd2, 8'hdf, 8'hec, 8'hf9, 8'h06, 8'h13, 8'h20, 8'h2d, 8'h3a, 8'h47, 8'h54,
    8'hf2, 8'hed, 8'h63, 8'hea};

  task automatic tap_byte(input logic [7:0] value, input logic valid);
    @(negedge tap_rxc[0]);
    #2.0;
    tap_rxd[3:0]  = value[3:0];
    tap_rx_ctl[0] = valid;
    @(posedge tap_rxc[0]);
    #2.0;
    tap_rxd[3:0]  = value[7:4];
  endtask

  task automatic send_tap_frame();
    for (int i = 0; i < 7; i++) tap_byte(8'h55, 1'b1);
    tap_byte(8'hD5, 1'b1);
    for (int i = 0; i < 64; i++) tap_byte(tap_frame[i], 1'b1);
    for (int i = 0; i < 12; i++) tap_byte(8'hDD, 1'b0);
  endtask

  function automatic logic [31:0] fcs_of(input int tool, input int first, input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + length; i++) begin
      crc = crc ^ {24'h0, tool_frame[tool][i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // SPI HOST
  task automatic spi_transfer(input logic [63:0] out, input int bits, output logic [63:0] in);
    in = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out[63 - i];
      #(SPI_HALF_NS);
      in[63 - i] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF_NS);
  endtask

  // The first transaction after power-on may report a refusal, because core_rst was
  // asserted after the previous access, of which there was none.
  bit first_status = 1;

  task automatic expect_status(input logic [7:0] status, input string what);
    logic refused_allowed = first_status;
    first_status = 0;
    if (refused_allowed) $display("note: first status byte %b", status);
    if (status[7:4] !== 4'b1010 || status[3:2] !== 2'b00 || status[0] !== 1'b1
        || (status[1] !== 1'b0 && !(refused_allowed && status[1] === 1'b1))) begin
      errors++;
      $display("ERROR %0.1f ns: status byte %b after %s, expected 1010 0001", $realtime, status, what);
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] in;
    spi_transfer({8'h01, address, data, 8'h00}, 56, in);
    expect_status(in[63:56], "a write command");
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] in;
    spi_transfer({8'h02, address, 8'h00, 32'h0}, 64, in);
    expect_status(in[63:56], "a read command");
    data = in[31:0];
    spi_transfer('0, 8, in);
    expect_status(in[63:56], "a read, in the next status byte");
  endtask

  // RESET EDGES
  initial begin
    $display("note: at power-on core_rst %b, tx_rst %b", dut.core_rst, dut.tx_rst);
    wait (dut.core_rst === 1'b1);
    $display("note: core_rst asserted at %0.1f ns", $realtime);
    wait (dut.core_rst === 1'b0);
    $display("note: core_rst released at %0.1f ns", $realtime);
  end

  initial begin
    wait (dut.tx_rst === 1'b1);
    $display("note: tx_rst asserted at %0.1f ns", $realtime);
    wait (dut.tx_rst === 1'b0);
    $display("note: tx_rst released at %0.1f ns", $realtime);
  end

  // MAIN
  initial begin
    logic [31:0] data;
    real ready_at;
    int tool;
    int frames;
    logic [7:0] expected;
    logic [31:0] fcs;

    // CS_N rises out of the unknown as the host's pin leaves configuration.
    #1.0;
    spi_cs_n = 1'b1;
    tap_rxd[3:0] = 4'hD;

    fork
      wait (dut.core_ready === 1'b1 && dut.tool_up === 4'hF);
      #(READY_LIMIT_NS);
    join_any
    disable fork;
    if (dut.core_ready !== 1'b1 || dut.tool_up !== 4'hF) begin
      $display("ERROR: core not ready after %0.0f ns (core_ready %b, tool_up %b)", READY_LIMIT_NS,
               dut.core_ready, dut.tool_up);
      $display("four_state: FAIL");
      $fatal(1, "four_state: core never ready");
    end
    ready_at = $realtime;
    $display("note: core ready and transmitters out of reset at %0.1f ns", ready_at);

    // The check starts once the reset and the sweeps are over.
    watching = 1;
    check_controls("ready");
    #2000.0;

    // FIRST ACCESS
    spi_read(16'h0000, data);
    if (data !== 32'h4E504231) begin
      errors++;
      $display("ERROR: first read of ID returned %h, expected 4e504231", data);
    end else begin
      $display("note: first read of ID returned %h", data);
    end

    // An MDIO read puts the data pin through a drive and a turnaround.
    spi_write(16'h0009, {1'b1, 5'b0, 5'd1, 5'd2, 16'h0});
    for (int i = 0; i < 20; i++) begin
      #5000.0;
      spi_read(16'h000A, data);
      if (data[31] === 1'b0) break;
    end
    if (data[31] !== 1'b0) begin
      errors++;
      $display("ERROR: MDIO read still busy, status %h", data);
    end else begin
      $display("note: MDIO read finished, status %h", data);
    end

    // TAGGED FRAME
    // New tag settings are committed, and the frame of tap 0 must leave one tool with them.
    spi_write(16'h0030, 32'h0000_88A8);
    spi_write(16'h0031, 32'h0000_00F5);
    spi_write(16'h0032, 32'h0000_0123);
    spi_write(16'h0004, 32'h0000_0001);
    #5000.0;
    spi_read(16'h0031, data);
    if (data !== 32'h0000_00F5) begin
      errors++;
      $display("ERROR: TAG_CONTROL reads %h after the commit, expected 000000f5", data);
    end
    send_tap_frame();
    fork
      wait (tool_frames[0] + tool_frames[1] + tool_frames[2] + tool_frames[3] > 0);
      #50000.0;
    join_any
    disable fork;
    #2000.0;
    frames = tool_frames[0] + tool_frames[1] + tool_frames[2] + tool_frames[3];
    tool = tool_frames[0] > 0 ? 0 : tool_frames[1] > 0 ? 1 : tool_frames[2] > 0 ? 2 : 3;
    if (frames != 1) begin
      errors++;
      $display("ERROR: %0d frames at the tools for one tap frame", frames);
      for (int i = 0; i < 16; i++) begin
        spi_read(16'h0100 + 16'(2 * i), data);
        $display("note: tap 0 counter %0d reads %0d", i, data);
      end
      for (int k = 0; k < 4; k++) begin
        spi_read(16'h0100 + 16'(32 * (4 + k)), data);
        $display("note: parser %0d FRAMES_IN reads %0d", k, data);
        spi_read(16'h0100 + 16'(32 * (12 + k)), data);
        $display("note: tool %0d TX_FRAMES reads %0d", k, data);
      end
    end else if (tool_length[tool] != 8 + 68) begin
      errors++;
      $display("ERROR: tool %0d sent %0d bytes with the preamble, expected 76", tool,
               tool_length[tool]);
    end else begin
      for (int i = 0; i < 8 + 64; i++) begin
        if (i < 7) expected = 8'h55;
        else if (i == 7) expected = 8'hD5;
        else if (i < 8 + 12) expected = tap_frame[i - 8];
        else if (i < 8 + 16) expected = i == 20 ? 8'h88 : i == 21 ? 8'hA8 : i == 22 ? 8'hA1 : 8'h23;
        else expected = tap_frame[i - 12];
        if (tool_frame[tool][i] !== expected) begin
          errors++;
          $display("ERROR: tool %0d byte %0d of the frame with its preamble is %h, expected %h",
                   tool, i, tool_frame[tool][i], expected);
        end
      end
      fcs = fcs_of(tool, 8, 64);
      if ({tool_frame[tool][75], tool_frame[tool][74], tool_frame[tool][73],
           tool_frame[tool][72]} !== fcs) begin
        errors++;
        $display("ERROR: tool %0d frame FCS is %h%h%h%h, expected %h", tool,
                 tool_frame[tool][75], tool_frame[tool][74], tool_frame[tool][73],
                 tool_frame[tool][72], fcs);
      end else begin
        $display("note: tool %0d sent the frame of tap 0 with tag 88a8a123 and a good FCS", tool);
      end
    end
    if (frame_unknown > 0) begin
      errors++;
      $display("ERROR: TXD or TX_CTL unknown in %0d byte times of a frame", frame_unknown);
    end

    #10000.0;
    $display("note: %0d checks of the control outputs from %0.1f to %0.1f ns, TXD unknown in %0d",
             checks, ready_at, $realtime, data_unknown);
    if (errors == 0) $display("four_state: PASS");
    else begin
      $display("four_state: FAIL, %0d errors", errors);
      $fatal(1, "four_state failed");
    end
    $finish;
  end

endmodule
