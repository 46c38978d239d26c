  // RESET VALUES
  task automatic test_reset_values();
    expect_register(A_ID, 32'h4E504231);
    expect_register(A_VERSION, VERSION);
    expect_register(A_CONTROL, 32'h000000FF);
    expect_register(A_COMMIT, 32'h0);
    expect_register(A_PHY_RESET, 32'h0);
    expect_register(A_HOLD, 32'd500);
    expect_register(A_REASM, 32'd2000);
    expect_register(A_TINY, 32'h0);
    expect_register(A_MDIO_COMMAND, 32'h0);
    expect_register(A_SCRATCH, 32'h0);
    for (int w = 0; w < 11; w++)
      expect_register(A_KEY + 16'(w), KEY_RESET[32 * (10 - w) +: 32]);
    for (int r = 0; r < 16; r++)
      expect_register(A_MAP + 16'(r), 32'hE4E4E4E4);
    expect_register(A_TAG_TPID, 32'h00008100);
    expect_register(A_TAG_CONTROL, 32'h000000F0);
    for (int k = 0; k < 4; k++)
      expect_register(A_TAG_VID + 16'(k), 32'(k + 1));
    check_tag("active tag settings reset", tag_active, TAG_RESET);
    check_value("tag_update after the sweep's commit", 64'(tag_updates), 64'd1);
    // the stream after the sweep gives the parsers the reset key and map
    check_value("cfg_key reset", cfg_key[351:288], KEY_RESET[351:288]);
    check("cfg_key reset, all bits", cfg_key == KEY_RESET);
    check("cfg_map reset", cfg_map == {16{32'hE4E4E4E4}});
    check("cfg_frag_key at power-up is the reset key", cfg_frag_key == KEY_RESET);
    for (int w = 0; w < 11; w++)
      expect_register(A_FRAG_KEY + 16'(w), 32'h0);
    check_value("one stream after the reset", 64'(commit_pulses), 64'd1);
    for (int n = 0; n < 256; n++)
      if (cfg_map[2 * n +: 2] != 2'(n % 4))
        check($sformatf("map entry %0d maps to tool n %% 4", n), 1'b0);
    check_value("cfg_hold_us reset", 64'(cfg_hold_us), 64'd500);
    check_value("cfg_reasm_us reset", 64'(cfg_reasm_us), 64'd2000);
    check_value("cfg_tiny_threshold reset", 64'(cfg_tiny_threshold), 64'd0);
    check_value("tap and tool enables reset", 64'({cfg_tool_enable, cfg_tap_enable}), 64'hFF);
    check_value("PHY resets released", 64'(phy_reset_n), 64'hF);
    check("no commit request after reset", !commit_request);
  endtask

  // READ AND WRITE OF EVERY REGISTER
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] key_words [11];
    logic [31:0] map_words [16];

    write_ok(A_SCRATCH, 32'hDEADBEEF);
    expect_register(A_SCRATCH, 32'hDEADBEEF);
    write_ok(A_SCRATCH, 32'h12345678);
    expect_register(A_SCRATCH, 32'h12345678);

    write_ok(A_CONTROL, 32'hFFFF_FF5A);
    expect_register(A_CONTROL, 32'h0000005A);
    check_value("tap enable", 64'(cfg_tap_enable), 64'hA);
    check_value("tool enable", 64'(cfg_tool_enable), 64'h5);
    write_ok(A_CONTROL, 32'h000000FF);

    write_ok(A_PHY_RESET, 32'hFFFF_FFF6);
    expect_register(A_PHY_RESET, 32'h6);
    check_value("PHY reset pins", 64'(phy_reset_n), 64'h9);
    write_ok(A_PHY_RESET, 32'h0);
    check_value("PHY reset pins released", 64'(phy_reset_n), 64'hF);

    write_ok(A_TINY, 32'hFFFF_FFFF);
    expect_register(A_TINY, 32'h7FF);
    check_value("tiny threshold", 64'(cfg_tiny_threshold), 64'h7FF);
    write_ok(A_TINY, 32'd200);
    expect_register(A_TINY, 32'd200);
    check_value("tiny threshold 200", 64'(cfg_tiny_threshold), 64'd200);

    // clamping
    write_ok(A_HOLD, 32'd0);
    expect_register(A_HOLD, 32'd1);
    check_value("hold clamped to 1", 64'(cfg_hold_us), 64'd1);
    write_ok(A_HOLD, 32'd501);
    expect_register(A_HOLD, 32'd500);
    write_ok(A_HOLD, 32'hFFFF_FFFF);
    expect_register(A_HOLD, 32'd500);
    check_value("hold clamped to 500", 64'(cfg_hold_us), 64'd500);
    write_ok(A_HOLD, 32'h0000_0200);
    expect_register(A_HOLD, 32'd500);
    write_ok(A_HOLD, 32'd123);
    expect_register(A_HOLD, 32'd123);
    check_value("hold 123", 64'(cfg_hold_us), 64'd123);
    write_ok(A_HOLD, 32'd500);
    expect_register(A_HOLD, 32'd500);

    write_ok(A_REASM, 32'd0);
    expect_register(A_REASM, 32'd1);
    check_value("reassembly clamped to 1", 64'(cfg_reasm_us), 64'd1);
    write_ok(A_REASM, 32'd70000);
    expect_register(A_REASM, 32'd65535);
    check_value("reassembly clamped to 65535", 64'(cfg_reasm_us), 64'd65535);
    write_ok(A_REASM, 32'h8000_0001);
    expect_register(A_REASM, 32'd65535);
    write_ok(A_REASM, 32'd2000);
    expect_register(A_REASM, 32'd2000);
    check_value("reassembly 2000", 64'(cfg_reasm_us), 64'd2000);

    // key and map
    for (int w = 0; w < 11; w++) begin
      key_words[w] = $urandom;
      write_ok(A_KEY + 16'(w), key_words[w]);
    end
    for (int r = 0; r < 16; r++) begin
      map_words[r] = $urandom;
      write_ok(A_MAP + 16'(r), map_words[r]);
    end
    // shadow writes reach the parsers only with a commit
    check("active key unchanged before the commit", cfg_key == KEY_RESET);
    check("active map unchanged before the commit", cfg_map == {16{32'hE4E4E4E4}});
    write_ok(A_COMMIT, 32'h1);
    repeat (40) @(posedge core_clk);
    for (int w = 0; w < 11; w++) begin
      expect_register(A_KEY + 16'(w), key_words[w]);
      check_value($sformatf("cfg_key word %0d", w), 64'(cfg_key[32 * (10 - w) +: 32]),
                  64'(key_words[w]));
    end
    for (int r = 0; r < 16; r++) begin
      expect_register(A_MAP + 16'(r), map_words[r]);
      check_value($sformatf("cfg_map word %0d", r), 64'(cfg_map[32 * r +: 32]), 64'(map_words[r]));
    end
    check_value("key bit 351 is the MSB of key byte 0", 64'(cfg_key[351]), 64'(key_words[0][31]));

    // read-only registers ignore writes
    write_ok(A_ID, 32'h0);
    expect_register(A_ID, 32'h4E504231);
    write_ok(A_VERSION, 32'h0);
    expect_register(A_VERSION, VERSION);
    write_ok(A_MDIO_STATUS, 32'hFFFF_FFFF);
    expect_register(A_MDIO_STATUS, 32'h0);
    write_ok(A_STATUS, 32'hFFFF_FFFF);

    // unmapped addresses read zero and do not alias into the map
    begin
      logic [15:0] unmapped [15];
      unmapped = '{16'h000B, 16'h000C, 16'h000E, 16'h001B, 16'h001F, 16'h0036, 16'h003F,
                   16'h004B, 16'h0050, 16'h0060, 16'h00FF, 16'h0300, 16'h0500, 16'h8010,
                   16'hFFFF};
      foreach (unmapped[k]) begin
        write_ok(unmapped[k], 32'hFFFF_FFFF);
        expect_register(unmapped[k], 32'h0);
      end
    end
    expect_register(A_KEY, key_words[0]);
    expect_register(A_MAP, map_words[0]);
    expect_register(A_SCRATCH, 32'h12345678);

    // status inputs
    tap_clock_present = 4'b1010;
    tap_link_up       = 4'b0110;
    tx_ready          = 1'b1;
    repeat (4) @(posedge core_clk);
    read_ok(A_STATUS, data);
    check_value("STATUS fields", 64'(data), 64'({2'b0, 1'b1, 4'b0110, 4'b1010, 3'b0, 1'b1}));
    tap_clock_present = 4'b0101;
    tap_link_up       = 4'b1001;
    tx_ready          = 1'b0;
    repeat (4) @(posedge core_clk);
    read_ok(A_STATUS, data);
    check_value("STATUS fields, other pattern", 64'(data),
                64'({2'b0, 1'b0, 4'b1001, 4'b0101, 3'b0, 1'b1}));
  endtask

  // STATUS BYTE, SCLK RATES AND GAPS
  task automatic test_rates();
    logic [63:0] bits_in;
    logic [31:0] data;
    logic [7:0]  status;

    spi_status(status);
    check_value("status byte, ready and nothing refused", 64'(status), 64'hA1);

    begin
      realtime halves [4];
      halves = '{25.0, 50.0, 100.0, 500.0};
      foreach (halves[k]) begin
        spi_half = halves[k];
        write_ok(A_SCRATCH, 32'hA5A50000 + 32'(k));
        expect_register(A_SCRATCH, 32'hA5A50000 + 32'(k));
        expect_register(A_KEY + 16'd3, cfg_key[32 * 7 +: 32]);
      end
    end

    // SCLK stopped between bytes and inside the fields
    spi_half = 25.0;
    spi_gap_bits = 8;
    spi_gap = 2000.0;
    write_ok(A_SCRATCH, 32'h0BADCAFE);
    expect_register(A_SCRATCH, 32'h0BADCAFE);
    spi_gap_bits = 3;
    spi_gap = 333.0;
    write_ok(A_SCRATCH, 32'h13572468);
    expect_register(A_SCRATCH, 32'h13572468);
    spi_gap_bits = 1;
    spi_gap = 70.0;
    expect_register(A_ID, 32'h4E504231);
    spi_gap_bits = 0;

    // a counter read is too slow for the turnaround at 100 MHz: refused, zero data,
    // reported in the next status byte
    spi_half = 5.0;
    spi_read(16'h0100, data, status);
    check_value("counter read at 100 MHz returns zero", 64'(data), 64'h0);
    spi_half = 25.0;
    spi_status(status);
    check_value("counter read at 100 MHz reported as refused", 64'(status), 64'hA3);
    expect_register(A_SCRATCH, 32'h13572468);
    spi_status(status);
    check_value("refused flag cleared by an accepted access", 64'(status), 64'hA1);

    // An access never overtakes one still in the core. A counter read is cut just after
    // its request leaves, and a write follows at once, far above the SCLK limit, so that
    // its last bit comes before the read's acknowledge.
    expect_register(A_SCRATCH, 32'h13572468);
    spi_half = 5.0;
    spi_raw({8'h02, 16'h0100, 40'h0}, 24, bits_in);
    spi_half = 0.5;
    spi_write(A_SCRATCH, 32'hFA57FA57, status);
    spi_half = 25.0;
    spi_status(status);
    check_value("write during a pending read refused", 64'(status), 64'hA3);
    expect_register(A_SCRATCH, 32'h13572468);

    // a 100 MHz write has no turnaround and is accepted
    spi_half = 5.0;
    spi_write(A_SCRATCH, 32'h600DF00D, status);
    spi_half = 25.0;
    #200;
    expect_register(A_SCRATCH, 32'h600DF00D);
  endtask

  // CUT TRANSACTIONS
  task automatic test_cut();
    logic [63:0] bits_in;
    logic [31:0] data;
    logic [7:0]  status;
    int          write_cuts [9];
    int          read_cuts [7];

    write_ok(A_SCRATCH, 32'h11111111);
    write_cuts = '{1, 4, 7, 8, 16, 24, 31, 40, 55};
    foreach (write_cuts[k]) begin
      spi_raw({8'h01, A_SCRATCH, 32'hBAD0BAD0 + 32'(k), 8'h00}, write_cuts[k], bits_in);
      read_ok(A_SCRATCH, data);
      check_value($sformatf("write cut after %0d bits does nothing", write_cuts[k]), 64'(data),
                  64'h11111111);
      write_ok(A_SCRATCH, 32'h11111111 + 32'(k));
      expect_register(A_SCRATCH, 32'h11111111 + 32'(k));
      write_ok(A_SCRATCH, 32'h11111111);
    end

    // a write cut in its last bit, then one on a neighbouring register
    spi_raw({8'h01, A_KEY, 32'hFFFFFFFF, 8'h00}, 55, bits_in);
    write_ok(A_KEY + 16'd1, 32'h01020304);
    expect_register(A_KEY + 16'd1, 32'h01020304);
    read_ok(A_KEY, data);
    check("key word 0 untouched by the cut write", data != 32'hFFFFFFFF);

    read_cuts = '{3, 10, 23, 24, 30, 33, 50};
    foreach (read_cuts[k]) begin
      spi_raw({8'h02, A_ID, 40'h0}, read_cuts[k], bits_in);
      expect_register(A_SCRATCH, 32'h11111111);
    end
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [63:0] bits_in;
    logic [31:0] data;
    logic [7:0]  status;

    write_ok(A_SCRATCH, 32'h55AA55AA);

    // a write during the reset is refused, reported, and retried after it
    fork
      core_reset(20000.0);
    join_none
    #500;
    spi_write(A_SCRATCH, 32'hC0FFEE00, status);
    check_value("status byte during reset: not ready", 64'(status & 8'hF1), 64'hA0);
    spi_status(status);
    check_value("write during reset refused", 64'(status), 64'hA2);
    spi_read(A_SCRATCH, data, status);
    spi_status(status);
    check_value("read during reset refused", 64'(status), 64'hA2);
    check_value("read during reset returns zero", 64'(data), 64'h0);
    wait_ready();
    spi_write(A_SCRATCH, 32'hC0FFEE00, status);
    check_value("first status after reset: refused set by the reset, ready", 64'(status), 64'hA3);
    spi_status(status);
    check_value("retried write accepted", 64'(status), 64'hA1);
    expect_register(A_SCRATCH, 32'hC0FFEE00);
    expect_register(A_KEY, KEY_RESET[351:320]);
    expect_register(A_HOLD, 32'd500);
    check("reset key streamed after the reset", cfg_key == KEY_RESET);
    check("reset map streamed after the reset", cfg_map == {16{32'hE4E4E4E4}});

    // a read during the sweep, after core_rst has gone
    fork
      core_reset(1000.0);
    join_none
    @(negedge core_rst);
    spi_read(A_ID, data, status);
    check_value("read during the sweep returns zero", 64'(data), 64'h0);
    spi_status(status);
    check_value("read during the sweep refused", 64'(status & 8'hFE), 64'hA2);
    wait_ready();

    // a reset inside the turnaround of a slow read: the data must not be taken
    spi_half = 1000.0;
    fork
      begin
        #((2 * 24 + 4) * 1000.0);
        core_reset(200.0);
      end
    join_none
    spi_read(A_ID, data, status);
    check_value("read cut by a core reset returns zero", 64'(data), 64'h0);
    spi_half = 25.0;
    spi_status(status);
    check_value("read cut by a core reset refused", 64'(status & 8'hFE), 64'hA2);
    wait_ready();

    // a reset in the data phase of a slow write that lasts past its last bit
    spi_half = 500.0;
    fork
      begin
        #((2 * 40) * 500.0);
        core_reset(30000.0);
      end
    join_none
    spi_write(A_SCRATCH, 32'h77777777, status);
    spi_half = 25.0;
    spi_status(status);
    check_value("write ending in a core reset refused", 64'(status), 64'hA2);
    wait_ready();
    expect_register(A_SCRATCH, 32'h0);

    // a short reset early in a slow write: the core is ready again at its last bit
    spi_half = 500.0;
    fork
      begin
        #((2 * 10) * 500.0);
        core_reset(200.0);
      end
    join_none
    spi_write(A_SCRATCH, 32'h77777777, status);
    spi_half = 25.0;
    spi_status(status);
    check_value("write after a short reset inside it accepted", 64'(status), 64'hA1);
    expect_register(A_SCRATCH, 32'h77777777);

    // the first transaction after the reset and the sweep end, started on that edge
    reset_start(3000.0);
    wait_ready();
    spi_read(A_ID, data, status);
    check_value("first read after the reset: data", 64'(data), 64'h4E504231);
    check_value("first read after the reset: status", 64'(status), 64'hA3);
    spi_status(status);
    check_value("first read after the reset accepted", 64'(status), 64'hA1);
    reset_start(3000.0);
    wait_ready();
    spi_write(A_SCRATCH, 32'h31415926, status);
    check_value("first write after the reset: status", 64'(status), 64'hA3);
    expect_register(A_SCRATCH, 32'h31415926);
  endtask

  // FRAGMENT KEY
  task automatic test_frag_key();
    logic [351:0] written;
    logic [351:0] second;
    logic [31:0]  key_word;
    logic [31:0]  map_word;
    int           pulses;

    for (int w = 0; w < 11; w++) begin
      written[351 - 32 * w -: 32] = $urandom;
      second[351 - 32 * w -: 32]  = $urandom;
    end
    key_word = $urandom;
    map_word = $urandom;

    // shadow writes, read as zero, and no alias on the low registers
    write_ok(A_CONTROL, 32'h000000FF);
    write_ok(A_KEY + 16'd3, KEY_RESET[32 * 7 +: 32]);
    for (int w = 0; w < 11; w++)
      write_ok(A_FRAG_KEY + 16'(w), written[351 - 32 * w -: 32]);
    for (int w = 0; w < 11; w++)
      expect_register(A_FRAG_KEY + 16'(w), 32'h0);
    expect_register(A_FRAG_KEY + 16'd11, 32'h0);
    expect_register(A_CONTROL, 32'h000000FF);
    expect_register(A_KEY + 16'd3, KEY_RESET[32 * 7 +: 32]);
    check("fragment key unchanged before the commit", cfg_frag_key == KEY_RESET);

    // one commit makes key, map and fragment key active together
    write_ok(A_KEY, key_word);
    write_ok(A_MAP, map_word);
    pulses = commit_pulses;
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 2) @(posedge core_clk);
    check_value("one commit for the three", 64'(commit_pulses - pulses), 64'd1);
    check("fragment key seen at the commit", frag_key_at_commit == written);
    check_value("host key seen at the same commit", 64'(key_at_commit[351:320]), 64'(key_word));
    check_value("map seen at the same commit", 64'(map_at_commit[31:0]), 64'(map_word));
    for (int w = 0; w < 11; w++)
      expect_register(A_FRAG_KEY + 16'(w), 32'h0);

    // a core reset keeps the fragment key and streams it, the host key returns to reset
    core_reset(2000.0);
    wait_ready();
    check("host key reset by the core reset", cfg_key == KEY_RESET);
    check("fragment key kept through the core reset", cfg_frag_key == written);
    check("reset stream carries the kept fragment key", frag_key_at_commit == written);
    expect_register(A_FRAG_KEY, 32'h0);

    // written and not committed: the reset stream loads the written value
    for (int w = 0; w < 11; w++)
      write_ok(A_FRAG_KEY + 16'(w), second[351 - 32 * w -: 32]);
    check("second fragment key not active before a commit", cfg_frag_key == written);
    core_reset(2000.0);
    wait_ready();
    check("reset stream loads the written fragment key", cfg_frag_key == second);

    // back to the reset value for the other tests
    for (int w = 0; w < 11; w++)
      write_ok(A_FRAG_KEY + 16'(w), KEY_RESET[351 - 32 * w -: 32]);
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 2) @(posedge core_clk);
    check("fragment key back to the reset value", cfg_frag_key == KEY_RESET);
  endtask

  // COMMIT BARRIER
  task automatic test_commit();
    logic [31:0] data;
    int          pulses;

    parser_parked = 4'h0;
    pulses = commit_pulses;
    write_ok(A_COMMIT, 32'h0000_0002);
    check("bit 0 clear: no commit", !commit_request);
    write_ok(A_KEY, 32'hCAFEF00D);
    write_ok(A_COMMIT, 32'h1);
    check("commit request raised", commit_request);
    read_ok(A_STATUS, data);
    check("STATUS commit pending", data[13]);
    expect_register(A_COMMIT, 32'h0);
    begin
      logic [3:0] partial [5];
      partial = '{4'b0001, 4'b0011, 4'b0111, 4'b1011, 4'b1110};
      foreach (partial[k]) begin
        @(negedge core_clk);
        parser_parked = partial[k];
        repeat (20) @(posedge core_clk);
        check("no commit with a parser still running", commit_pulses == pulses && commit_request);
      end
    end
    @(negedge core_clk);
    parser_parked = 4'hF;
    repeat (COMMIT_CYCLES - 1) @(posedge core_clk);
    #1;
    check("request still up during the stream", commit_request && !cfg_commit);
    @(posedge core_clk);
    #1;
    check("commit pulse with the request dropped", cfg_commit && !commit_request);
    @(posedge core_clk);
    #1;
    check_value("one commit pulse", 64'(commit_pulses - pulses), 64'd1);
    check_value("cycles from parked to the commit", 64'(commit_cycles), 64'(COMMIT_CYCLES));
    check("commit request dropped", !commit_request);
    check_value("key seen at the commit", 64'(key_at_commit[351:320]), 64'hCAFEF00D);
    repeat (50) @(posedge core_clk);
    check_value("still one commit pulse", 64'(commit_pulses - pulses), 64'd1);
    read_ok(A_STATUS, data);
    check("STATUS commit no longer pending", !data[13]);

    // parsers already parked: the commit follows at once
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 1) @(posedge core_clk);
    check_value("second commit", 64'(commit_pulses - pulses), 64'd2);

    // a host read during the stream takes the mirror port for one cycle
    @(negedge core_clk);
    parser_parked = 4'h0;
    write_ok(A_MAP + 16'd5, 32'h1B1B1B1B);
    write_ok(A_COMMIT, 32'h1);
    stream_reads = 0;
    fork
      read_ok(A_SCRATCH, data);
      begin
        wait (dut.u_spi.bit_count == 7'd21);
        @(negedge core_clk);
        parser_parked = 4'hF;
      end
    join
    repeat (COMMIT_CYCLES + 2) @(posedge core_clk);
    check_value("a read met the stream", 64'(stream_reads), 64'd1);
    check_value("third commit", 64'(commit_pulses - pulses), 64'd3);
    check_value("commit one cycle longer for the read", 64'(commit_cycles),
                64'(COMMIT_CYCLES + 1));
    check_value("map word 5 streamed", 64'(cfg_map[32 * 5 +: 32]), 64'h1B1B1B1B);

    // a COMMIT written while a stream runs is followed by a second stream
    @(negedge core_clk);
    parser_parked = 4'h0;
    write_ok(A_MAP + 16'd6, 32'h2D2D2D2D);
    write_ok(A_COMMIT, 32'h1);
    stream_commits = 0;
    fork
      begin
        write_ok(A_MAP + 16'd6, 32'h3C3C3C3C);
        write_ok(A_COMMIT, 32'h1);
      end
      begin
        wait (dut.u_spi.bit_count == 7'd52 && dut.u_spi.address == A_COMMIT);
        @(negedge core_clk);
        parser_parked = 4'hF;
      end
    join
    repeat (2 * COMMIT_CYCLES + 2) @(posedge core_clk);
    check_value("the COMMIT write met the stream", 64'(stream_commits), 64'd1);
    check_value("two more commits", 64'(commit_pulses - pulses), 64'd5);
    check("request dropped after the second stream", !commit_request);
    check_value("map word 6 from the second stream", 64'(cfg_map[32 * 6 +: 32]), 64'h3C3C3C3C);
    write_ok(A_MAP + 16'd5, 32'hE4E4E4E4);
    write_ok(A_MAP + 16'd6, 32'hE4E4E4E4);
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 1) @(posedge core_clk);
  endtask

  // TAG REGISTERS
  task automatic test_tag();
    logic [31:0] data;
    logic [70:0] written;
    int          pulses;
    int          updates;

    // readback masked to the fields
    write_ok(A_TAG_TPID, 32'hFFFF_FFFF);
    expect_register(A_TAG_TPID, 32'h0000_FFFF);
    write_ok(A_TAG_CONTROL, 32'hFFFF_FFFF);
    expect_register(A_TAG_CONTROL, 32'h0000_00F7);
    for (int k = 0; k < 4; k++) begin
      write_ok(A_TAG_VID + 16'(k), 32'hFFFF_FFFF);
      expect_register(A_TAG_VID + 16'(k), 32'h0000_0FFF);
    end
    write_ok(A_TAG_TPID, 32'h1234_88A8);
    write_ok(A_TAG_CONTROL, 32'hFFFF_FF5E);
    write_ok(A_TAG_VID + 16'd0, 32'hABCD_E065);
    write_ok(A_TAG_VID + 16'd1, 32'hFFFF_FFFE);
    write_ok(A_TAG_VID + 16'd2, 32'h0000_F800);
    write_ok(A_TAG_VID + 16'd3, 32'h1234_50C8);
    expect_register(A_TAG_TPID, 32'h0000_88A8);
    expect_register(A_TAG_CONTROL, 32'h0000_0056);
    expect_register(A_TAG_VID + 16'd0, 32'h0000_0065);
    expect_register(A_TAG_VID + 16'd1, 32'h0000_0FFE);
    expect_register(A_TAG_VID + 16'd2, 32'h0000_0800);
    expect_register(A_TAG_VID + 16'd3, 32'h0000_00C8);
    written = {16'h88A8, 3'd6, 12'h0C8, 12'h800, 12'hFFE, 12'h065, 4'h5};

    // shadow copies: nothing moves before the commit
    repeat (100) @(posedge core_clk);
    check_tag("active tag settings unchanged by the writes", tag_active, TAG_RESET);

    // active in the cycle after cfg_commit, with one tag_update
    pulses = commit_pulses;
    updates = tag_updates;
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 5) @(posedge core_clk);
    check_value("tag commit: one commit", 64'(commit_pulses - pulses), 64'd1);
    check_value("tag commit: one tag_update", 64'(tag_updates - updates), 64'd1);
    check_tag("tag settings with tag_update", tag_at_commit, written);
    check_value("TPID output", 64'(tag_tpid), 64'h88A8);
    check_value("PCP output", 64'(tag_pcp), 64'd6);
    check_value("VID outputs", 64'(tag_vid), 64'h0C8_800_FFE_065);
    check_value("enable outputs", 64'(tag_enable), 64'h5);
    check("tag_update low after its cycle", tag_update === 1'b0);

    // a commit without tag writes reloads the same settings
    updates = tag_updates;
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 5) @(posedge core_clk);
    check_value("reload: one tag_update", 64'(tag_updates - updates), 64'd1);
    check_tag("reload: settings kept", tag_active, written);

    // a tag write made after COMMIT and before cfg_commit is in the new settings
    @(negedge core_clk);
    parser_parked = 4'h0;
    updates = tag_updates;
    write_ok(A_TAG_CONTROL, 32'h0000_00A3);
    write_ok(A_COMMIT, 32'h1);
    write_ok(A_TAG_VID + 16'd2, 32'h0000_0321);
    check_tag("no tag change while the parsers run", tag_active, written);
    @(negedge core_clk);
    parser_parked = 4'hF;
    repeat (COMMIT_CYCLES + 5) @(posedge core_clk);
    check_value("late writes: one tag_update", 64'(tag_updates - updates), 64'd1);
    check_value("late writes: PCP and enables", 64'({tag_pcp, tag_enable}), 64'({3'd3, 4'hA}));
    check_value("late writes: VIDs", 64'(tag_vid), 64'h0C8_321_FFE_065);
    expect_register(A_TAG_CONTROL, 32'h0000_00A3);
  endtask

  // A core reset returns the tag registers and outputs to their reset values, and the
  // sweep's commit raises tag_update once.
  task automatic test_tag_core_reset();
    int updates;
    write_ok(A_TAG_TPID, 32'h0000_9100);
    write_ok(A_TAG_VID + 16'd3, 32'h0000_0ABC);
    write_ok(A_COMMIT, 32'h1);
    repeat (COMMIT_CYCLES + 5) @(posedge core_clk);
    check_value("TPID before the reset", 64'(tag_tpid), 64'h9100);
    check("settings before the reset are not the reset values", tag_active !== TAG_RESET);
    updates = tag_updates;
    reset_start(2000.0);
    repeat (3) @(posedge core_clk);
    check_tag("tag settings in the reset", tag_active, TAG_RESET);
    @(negedge core_rst);
    check_tag("tag settings after the reset ends", tag_active, TAG_RESET);
    wait_ready();
    check_value("one tag_update with the sweep's commit", 64'(tag_updates - updates), 64'd1);
    check_tag("tag settings in the cycle of the sweep's commit", tag_at_commit, TAG_RESET);
    check_tag("tag settings after the sweep", tag_active, TAG_RESET);
    expect_register(A_TAG_TPID, 32'h0000_8100);
    expect_register(A_TAG_CONTROL, 32'h0000_00F0);
    for (int k = 0; k < 4; k++)
      expect_register(A_TAG_VID + 16'(k), 32'(k + 1));
  endtask

  // MDIO
  task automatic wait_mdio(output logic [31:0] status_value);
    int polls;
    polls = 0;
    do begin
      read_ok(A_MDIO_STATUS, status_value);
      polls++;
    end while (status_value[31] && polls < 100);
    check("MDIO frame finished", !status_value[31]);
  endtask

  task automatic test_mdio();
    logic [31:0] data;
    int          written, reads;

    written = phy_frames_written;
    reads   = phy_frames_read;
    phy_registers[2] = 16'h0141;
    phy_registers[9] = 16'h0000;

    write_ok(A_MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd9, 16'hBEEF});
    read_ok(A_MDIO_STATUS, data);
    check("MDIO busy after a command", data[31]);
    // a command while busy is ignored
    write_ok(A_MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd4, 16'h1111});
    expect_register(A_MDIO_COMMAND, {1'b0, 5'd0, PHY_ADDRESS, 5'd9, 16'hBEEF});
    wait_mdio(data);
    check_value("PHY saw one write", 64'(phy_frames_written - written), 64'd1);
    check_value("PHY write register", 64'(phy_last_register), 64'd9);
    check_value("PHY write data", 64'(phy_last_data), 64'hBEEF);

    write_ok(A_MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd2, 16'h0});
    wait_mdio(data);
    check_value("MDIO read data", 64'(data), 64'h0141);
    check_value("PHY answered one read", 64'(phy_frames_read - reads), 64'd1);

    write_ok(A_MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd9, 16'h0});
    wait_mdio(data);
    check_value("MDIO read back of the written register", 64'(data), 64'hBEEF);

    phy_delay = 290.0;
    phy_registers[3] = 16'hA55A;
    write_ok(A_MDIO_COMMAND, {1'b1, 5'd0, PHY_ADDRESS, 5'd3, 16'h0});
    wait_mdio(data);
    check_value("MDIO read with 290 ns PHY delay", 64'(data), 64'hA55A);
    phy_delay = 250.0;

    // no PHY at that address: the pull-up reads ones
    write_ok(A_MDIO_COMMAND, {1'b1, 5'd0, 5'd17, 5'd2, 16'h0});
    wait_mdio(data);
    check_value("MDIO read of an absent PHY", 64'(data), 64'hFFFF);

    check_value("MDIO contention cycles", 64'(contention), 64'd0);
    check_value("MDC half periods not 200 ns", 64'(mdc_bad), 64'd0);
    check("MDC ran", mdc_edges >= 5 * 64);
    check("MDC low when idle", mdc == 1'b0 && mdio_oe == 1'b0);
  endtask

  // COUNTERS
  task automatic test_counters_random();
    logic [47:0] value;
    logic [47:0] last [256];

    model_clear();
    reset_start(1000.0);
    wait_ready();
    for (int i = 0; i < 256; i++)
      last[i] = 0;

    // random spacing from 10 cycles, reads of busy counters on the way
    events_start(1, 10, 30);
    for (int k = 0; k < 60; k++) begin
      int index;
      longint unsigned value_before;
      index = $urandom_range(255, 0);
      value_before = model[index];
      read_counter(index, value);
      check($sformatf("counter %0d under load: no more than the model", index),
            64'(value) <= model[index]);
      check($sformatf("counter %0d under load: not below its last read", index),
            value >= last[index]);
      check($sformatf("counter %0d under load: lag of at most 31 events per strobe", index),
            byte_counter(index) || 64'(value) + 64'(31 * strobes_into(index)) >= value_before);
      last[index] = value;
    end
    events_stop();
    compare_all_counters("random events from every unit");

    // every counter of every unit at once, every 10 cycles, bytes at 2,000 per event
    model_clear();
    reset_start(1000.0);
    wait_ready();
    events_start(2, 10, 10);
    repeat (20000) @(posedge core_clk);
    events_stop();
    compare_all_counters("all counters every 10 cycles");

    // the design margin: every 7 cycles
    model_clear();
    reset_start(1000.0);
    wait_ready();
    events_start(2, 7, 7);
    repeat (20000) @(posedge core_clk);
    events_stop();
    compare_all_counters("all counters every 7 cycles");
  endtask

  // Discards at the grant in every cycle for 3,000 cycles on all four tools, port discards
  // every 7 cycles beside them, some in the same cycle: TX_DISABLED_DISCARDS exact.
  task automatic test_grant_discards();
    logic [47:0] value;
    model_clear();
    reset_start(1000.0);
    wait_ready();
    events_start(3, 7, 7);
    repeat (3000) @(posedge core_clk);
    events_stop();
    for (int t = 0; t < 4; t++) begin
      read_counter(16 * (12 + t) + 9, value);
      check_value($sformatf("tool %0d: TX_DISABLED_DISCARDS after grant discards every cycle", t),
                  64'(value), model[16 * (12 + t) + 9]);
    end
    check("grant discards: more than 3,000 events per tool", model[16 * 12 + 9] > 3000);
    compare_all_counters("grant discards every cycle");
  endtask

  // A read under load returns the count of the counter's last drain, which may miss the
  // events of the last 210 cycles, so the value must be the model's count in one cycle of
  // that window. The model is kept per cycle for history_index.
  task automatic read_in_window(input string name, input int index);
    logic [47:0] value;
    longint      first;
    bit          found;
    first = cycle;
    read_counter(index, value);
    found = 1'b0;
    for (longint c = first - 210; c <= cycle; c++)
      if (history[c % 2048] == 64'(value))
        found = 1'b1;
    check(name, found);
    if (!found)
      $display("  read %0d, model %0d to %0d in the window", value, history[(first - 210) % 2048],
               history[cycle % 2048]);
  endtask

  // One tool's discards at five points in every cycle: its grant strobe and strobe 14 of
  // all four owners naming it, beside port discards every 7 cycles. Two runs of 3,000
  // cycles, each read under load and exactly once drained.
  task automatic test_five_discards();
    logic [47:0] value;
    int          index;

    model_clear();
    reset_start(1000.0);
    wait_ready();
    target_tool = 2;
    index = tool_counter(target_tool, TOOL_DISCARDS);
    history_index = index;

    // Counter 14 of every owner fires in every cycle here, far beyond the 30 strobes in 205
    // cycles that its LFSR can follow, so it is left out of the comparison.
    for (int o = 0; o < 4; o++)
      unchecked[owner_counter(o, OWNER_DISCARDS)] = 1'b1;

    for (int run = 0; run < 2; run++) begin
      longint start;
      start = cycle;
      events_start(4, 7, 7);
      repeat (600) @(posedge core_clk);
      read_in_window($sformatf("tool %0d: TX_DISABLED_DISCARDS under five discards a cycle, run %0d",
                               target_tool, run), index);
      while (cycle < start + 3000)
        @(posedge core_clk);
      events_stop();
      read_counter(index, value);
      check_value($sformatf("tool %0d: TX_DISABLED_DISCARDS after run %0d of five discards a cycle",
                            target_tool, run), 64'(value), model[index]);
    end

    history_index = -1;
    check("five discards a cycle: 30,000 events on the tool", model[index] >= 30000);
    compare_all_counters("five discards a cycle for one tool");
  endtask

  // Every 10 cycles all four owners free a frame in one cycle, for four different tools or
  // for two tools with two owners each, while every tool has a grant discard in every cycle
  // and a port discard every 10 cycles.
  task automatic test_owner_tools();
    logic [47:0] value;

    model_clear();
    reset_start(1000.0);
    wait_ready();
    owner_rounds = 0;
    events_start(5, 10, 10);
    repeat (4000) @(posedge core_clk);
    events_stop();

    for (int t = 0; t < 4; t++) begin
      read_counter(tool_counter(t, TOOL_DISCARDS), value);
      check_value($sformatf("tool %0d: TX_DISABLED_DISCARDS with owners naming several tools", t),
                  64'(value), model[tool_counter(t, TOOL_DISCARDS)]);
    end
    for (int o = 0; o < 4; o++) begin
      read_counter(owner_counter(o, OWNER_DISCARDS), value);
      check_value($sformatf("owner %0d: DISABLED_DISCARDS with owners naming several tools", o),
                  64'(value), model[owner_counter(o, OWNER_DISCARDS)]);
    end
    check("owners naming several tools: 390 cycles of owner discards", owner_rounds >= 390);
    compare_all_counters("owner discards for several tools in one cycle");
  endtask

  // The owner field names a tool in the strobe cycle only, and the script follows a lone
  // discard by a zero field or by a discard of the same owner for another tool.
  task automatic test_owner_field();
    logic [47:0] value;

    model_clear();
    reset_start(1000.0);
    wait_ready();
    gated_steps   = 0;
    changed_steps = 0;
    events_start(6, 10, 10);
    repeat (96 * SCRIPT_CYCLES) @(posedge core_clk);
    events_stop();

    for (int t = 0; t < 4; t++) begin
      read_counter(tool_counter(t, TOOL_DISCARDS), value);
      check_value($sformatf("tool %0d: TX_DISABLED_DISCARDS with the tool field in the strobe cycle only",
                            t), 64'(value), model[tool_counter(t, TOOL_DISCARDS)]);
    end
    for (int o = 0; o < 4; o++) begin
      read_counter(owner_counter(o, OWNER_DISCARDS), value);
      check_value($sformatf("owner %0d: DISABLED_DISCARDS with the tool field in the strobe cycle only",
                            o), 64'(value), model[owner_counter(o, OWNER_DISCARDS)]);
    end
    check("owner field script: 40 lone discards and 40 pairs", gated_steps >= 40 &&
          changed_steps >= 40);
    compare_all_counters("owner discards with the tool field in the strobe cycle only");
  endtask

  // A counter incremented while its two words are read, across a carry into bit 32.
  task automatic test_counter_snapshot();
    logic [31:0] low, high;
    logic [47:0] value;
    int          index;
    longint unsigned value_before;

    index = 16 * 9 + 0;
    for (int round = 0; round < 6; round++) begin
      model_clear();
      preload_counter(index, 48'h0_FFFF_FFFF - 48'(20 + 10 * round));
      follow_index = index;
      events_start(2, 10, 10);
      value_before = model[index];
      read_ok(16'h0100 + 16'(2 * index), low);
      read_ok(16'h0101 + 16'(2 * index), high);
      value = {high[15:0], low};
      check($sformatf("snapshot round %0d: not above the model", round), 64'(value) <= model[index]);
      check($sformatf("snapshot round %0d: not below the value before", round),
            64'(value) + 31 >= value_before);
      check($sformatf("snapshot round %0d: consistent words (%h)", round, value),
            value >= 48'h0_FFFF_FF00 && value <= 48'h1_0000_0100);
      while (model[index] < 64'h1_0000_0010)
        @(posedge core_clk);
      events_stop();
      read_counter(index, value);
      check_value($sformatf("snapshot round %0d: final count", round), 64'(value), model[index]);
      check($sformatf("snapshot round %0d: carry into the high word", round), value[47:32] == 16'd1);
    end

    check("events fired in the cycle of their counter's host read", follow_hits >= 6);

    // a high word read without its low word gives the live value
    read_ok(16'h0100, low);
    read_ok(16'h0101 + 16'(2 * index), high);
    check_value("high word without snapshot", 64'(high), 64'h1);

    // a byte counter across the carry
    index = 16 * 13 + 1;
    model_clear();
    preload_counter(index, 48'h0_FFFF_0000);
    events_start(2, 10, 10);
    repeat (6) begin
      value_before = model[index];
      read_counter(index, value);
      check("byte counter under load: not above the model", 64'(value) <= model[index]);
      check("byte counter under load: consistent words", value >= 48'h0_FFFF_0000 &&
            64'(value) + 64'd62000 >= value_before);
    end
    events_stop();
    read_counter(index, value);
    check_value("byte counter final count", 64'(value), model[index]);
    check("byte counter carried into the high word", value[47:32] == 16'd1);
  endtask

  initial begin
    for (int i = 0; i < 256; i++) begin
      model[i] = 0;
      next_fire[i] = 0;
    end
    for (int r = 0; r < 32; r++)
      phy_registers[r] = 16'(r * 16'h0101);

    #300;
    @(posedge core_clk);
    check("no unknown output in reset", !$isunknown(
          {spi_miso, mdc, mdio_out, mdio_oe, phy_reset_n, cfg_word_valid, cfg_word_index,
           cfg_word_data, cfg_hold_us, cfg_reasm_us, cfg_tiny_threshold, cfg_tap_enable,
           cfg_tool_enable, tick_us, commit_request, cfg_commit, host_ready, tag_tpid, tag_pcp,
           tag_vid, tag_enable, tag_update}));
    core_rst <= 1'b0;
    #1000;
    units_ready <= 1'b1;
    wait_ready();
    test_reset_values();
    check("no unknown output after reset", !$isunknown(
          {spi_miso, mdc, mdio_out, mdio_oe, phy_reset_n, cfg_word_valid, cfg_word_index,
           cfg_word_data, cfg_hold_us, cfg_reasm_us, cfg_tiny_threshold, cfg_tap_enable,
           cfg_tool_enable, tick_us, commit_request, cfg_commit, host_ready, tag_tpid, tag_pcp,
           tag_vid, tag_enable, tag_update}));
    test_registers();
    test_rates();
    test_cut();
    test_commit();
    test_frag_key();
    test_tag();
    test_tag_core_reset();
    test_mdio();
    test_core_reset();
    test_counter_snapshot();
    test_counters_random();
    test_grant_discards();
    test_five_discards();
    test_owner_tools();
    test_owner_field();
    $display("longest read handshake: %0.1f ns", longest_read);
    check("read handshake within 12 core cycles", longest_read > 0.0 && longest_read < 12 * 11.112);
    check_value("microsecond tick period", 64'(tick_bad), 64'd0);
    check("microsecond tick seen", tick_count > 100);
    check_value("cycles with host_ready before both sweeps ended", 64'(early_ready), 64'd0);
    check_value("cycles with host or register ready before the first stream ended",
                64'(early_stream), 64'd0);
    check_value("cycles late in a reset with tag settings other than the reset values",
                64'(tag_not_reset), 64'd0);
    check_value("tag settings changed without tag_update", 64'(tag_without_update), 64'd0);
    check_value("tag_update longer than one cycle", 64'(tag_update_long), 64'd0);
    check_value("one tag_update for every commit", 64'(tag_updates), 64'(commits_seen));
    check_value("cycles with tag_update unlike the last cfg_commit", 64'(tag_update_apart), 64'd0);
    check("tag settings changed with tag_update", tag_changes >= 3);

    $display("host: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host unit test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("host: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end
