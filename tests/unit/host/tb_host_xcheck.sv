// Four-state smoke test of the host block for Icarus: known outputs in and after reset, a few accesses.
module tb_host_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk = 1'b0;
  logic         core_rst;
  logic         spi_sclk = 1'b0;
  logic         spi_cs_n;
  logic         spi_mosi = 1'b0;
  logic         spi_miso;
  logic         mdc, mdio_out, mdio_oe, mdio_in;
  logic [3:0]   phy_reset_n;
  logic         cfg_word_valid;
  logic [5:0]   cfg_word_index;
  logic [31:0]  cfg_word_data;
  logic [8:0]   cfg_hold_us;
  logic [15:0]  cfg_reasm_us;
  logic [10:0]  cfg_tiny_threshold;
  logic [3:0]   cfg_tap_enable, cfg_tool_enable;
  logic         tick_us, commit_request, cfg_commit, host_ready;
  logic [3:0]   parser_parked = 4'hF;
  logic [255:0] stat_event = '0;
  logic [175:0] stat_bytes = '0;
  logic         units_ready = 1'b0;
  logic [3:0]   tap_clock_present = '0;
  logic [3:0]   tap_link_up = '0;
  logic         tx_ready = 1'b0;
  logic [15:0]  tag_tpid;
  logic [2:0]   tag_pcp;
  logic [47:0]  tag_vid;
  logic [3:0]   tag_enable;
  logic         tag_update;

  assign mdio_in = mdio_oe ? mdio_out : 1'b1;

  always #5.556 core_clk = ~core_clk;

  npb_host dut (.*);

  integer passed = 0;
  integer failed = 0;

  task expect_value(input [8*40-1:0] name, input [63:0] got, input [63:0] want);
    if (got === want) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %0s: got %h, expected %h", name, got, want);
    end
  endtask

  task expect_known(input [8*40-1:0] name);
    expect_value(name, {63'd0, $isunknown({spi_miso, mdc, mdio_out, mdio_oe, phy_reset_n,
                 cfg_word_valid, cfg_word_index, cfg_word_data, cfg_hold_us, cfg_reasm_us,
                 cfg_tiny_threshold,
                 cfg_tap_enable, cfg_tool_enable, tick_us, commit_request, cfg_commit,
                 host_ready}) || $isunknown({tag_tpid, tag_pcp, tag_vid, tag_enable,
                 tag_update})}, 64'd0);
  endtask

  // 20 MHz, mode 0
  logic [63:0] bits_in;

  task spi(input [63:0] bits_out, input integer count);
    integer k;
    begin
      bits_in  = '0;
      spi_cs_n = 1'b0;
      #25;
      for (k = 0; k < count; k = k + 1) begin
        spi_mosi = bits_out[63 - k];
        #25;
        bits_in[63 - k] = spi_miso;
        spi_sclk = 1'b1;
        #25;
        spi_sclk = 1'b0;
      end
      #25;
      spi_cs_n = 1'b1;
      #50;
    end
  endtask

  initial begin
    #1;
    core_rst = 1'b1;
    spi_cs_n = 1'b1;
    repeat (20) @(posedge core_clk);
    expect_known("outputs known in reset");
    core_rst <= 1'b0;
    #1000;
    units_ready = 1'b1;
    #4000;
    expect_known("outputs known after reset");
    expect_value("ready after the sweeps", {63'd0, dut.u_regs.core_ready}, 64'd1);

    spi({8'h02, 16'h0000, 40'h0}, 64);
    expect_value("ID", bits_in, 64'hA30000004E504231);
    spi({8'h01, 16'h000F, 32'h12345678, 8'h0}, 56);
    expect_value("write status", bits_in, 64'hA100000000000000);
    spi({8'h02, 16'h000F, 40'h0}, 64);
    expect_value("SCRATCH", bits_in, 64'hA100000012345678);
    spi({8'h02, 16'h0010, 40'h0}, 64);
    expect_value("KEY0", bits_in, 64'hA10000006D5A56DA);
    spi({8'h02, 16'h0030, 40'h0}, 64);
    expect_value("TAG_TPID", bits_in, 64'hA100000000008100);
    expect_value("active TPID", {48'd0, tag_tpid}, 64'h8100);
    spi({8'h02, 16'h0100, 40'h0}, 64);
    expect_value("counter 0", bits_in, 64'hA100000000000000);
    expect_known("outputs known after accesses");

    $display("host four-state: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state smoke test failed");
    $finish;
  end

endmodule
