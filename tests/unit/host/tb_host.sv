// Unit testbench of the host block: SPI host model, MDIO PHY model, event sources with a count model.
module tb_host;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND DUT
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
  logic         tick_us;
  logic         commit_request, cfg_commit;
  logic [3:0]   parser_parked = 4'hF;
  logic [255:0] stat_event = '0;
  logic [175:0] stat_bytes = '0;
  logic         units_ready = 1'b0;
  logic [3:0]   tap_clock_present = '0;
  logic [3:0]   tap_link_up = '0;
  logic         tx_ready = 1'b0;
  logic         host_ready;
  logic [15:0]  tag_tpid;
  logic [2:0]   tag_pcp;
  logic [47:0]  tag_vid;
  logic [3:0]   tag_enable;
  logic         tag_update;

  always #5.556 core_clk = ~core_clk;

  // The asynchronous resets act on an edge in simulation, so core_rst and spi_cs_n rise
  // from unknown, as they do at the top level. In the device both act on their level.
  initial begin
    #1;
    core_rst = 1'b1;
    spi_cs_n = 1'b1;
  end

  npb_host dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, name);
    end
  endtask

  task automatic check_value(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s: got %h, expected %h", $realtime, name, got, want);
    end
  endtask

  // CONSTANTS OF THE INTERFACE NOTE
  localparam logic [15:0] A_ID = 16'h0000, A_VERSION = 16'h0001, A_STATUS = 16'h0002;
  localparam logic [15:0] A_CONTROL = 16'h0003, A_COMMIT = 16'h0004, A_PHY_RESET = 16'h0005;
  localparam logic [15:0] A_HOLD = 16'h0006, A_REASM = 16'h0007, A_TINY = 16'h0008;
  localparam logic [15:0] A_MDIO_COMMAND = 16'h0009, A_MDIO_STATUS = 16'h000A;
  localparam logic [15:0] A_SCRATCH = 16'h000F, A_KEY = 16'h0010, A_MAP = 16'h0020;
  localparam logic [15:0] A_TAG_TPID = 16'h0030, A_TAG_CONTROL = 16'h0031, A_TAG_VID = 16'h0032;
  localparam logic [15:0] A_FRAG_KEY = 16'h0040;
  localparam logic [31:0] VERSION = 32'h00020004;
  localparam logic [351:0] KEY_RESET = 352'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa6d5a56da;

  function automatic bit defined_counter(input int index);
    int kind = index / 64;
    int n = index % 16;
    case (kind)
      0:       return n <= 10;
      1:       return n <= 14;
      2:       return n <= 14;
      default: return n <= 9;
    endcase
  endfunction

  function automatic bit byte_counter(input int index);
    return index % 16 == 1 && (index / 64 == 0 || index / 64 == 3);
  endfunction

  // SPI HOST MODEL
  // Mode 0: MOSI changes after the falling edge, MISO is taken just before the rising edge.
  realtime spi_half     = 25.0;       // 20 MHz
  int      spi_gap_bits = 0;          // pause SCLK after every so many bits, 0 for none
  realtime spi_gap      = 0.0;

  task automatic spi_raw(input logic [63:0] bits_out, input int count, output logic [63:0] bits_in);
    bits_in  = '0;
    spi_cs_n = 1'b0;
    #(spi_half);
    for (int k = 0; k < count; k++) begin
      spi_mosi = bits_out[63 - k];
      #(spi_half);
      bits_in[63 - k] = spi_miso;
      spi_sclk = 1'b1;
      #(spi_half);
      spi_sclk = 1'b0;
      if (spi_gap_bits != 0 && k % spi_gap_bits == spi_gap_bits - 1)
        #(spi_gap);
    end
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * spi_half);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    logic [63:0] bits_in;
    spi_raw({8'h01, address, data, 8'h00}, 56, bits_in);
    status = bits_in[63:56];
    check("MISO low after the status byte of a write", bits_in[55:8] == '0);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    logic [63:0] bits_in;
    spi_raw({8'h02, address, 40'h0}, 64, bits_in);
    status = bits_in[63:56];
    data   = bits_in[31:0];
    check("MISO low during address and turnaround", bits_in[55:32] == '0);
  endtask

  task automatic spi_status(output logic [7:0] status);
    logic [63:0] bits_in;
    spi_raw(64'h0, 8, bits_in);
    status = bits_in[63:56];
  endtask

  // Accesses that must be accepted: the next status byte is checked too.
  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    spi_write(address, data, status);
    spi_status(status);
    check_value($sformatf("status after write of %h", address), status, 8'hA1);
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi_read(address, data, status);
    spi_status(status);
    check_value($sformatf("status after read of %h", address), status, 8'hA1);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_ok(address, data);
    check_value($sformatf("register %h", address), data, want);
  endtask

  // PORTS CLOSED DURING THE SWEEPS
  // The other units open their ports on host_ready, so it must stay low until both the
  // counter sweep and the register mirror sweep have finished.
  int early_ready = 0;

  always @(posedge core_clk) begin
    if (host_ready === 1'b1 && !(dut.u_stats.ready === 1'b1 && dut.u_regs.regs_ready === 1'b1))
      early_ready <= early_ready + 1;
  end

  // The parsers hold the reset key and map only once the first stream after a reset has
  // ended, so host_ready must wait for it as well. The counter sweep alone already keeps
  // host_ready low for longer, so the register block's own ready is watched too.
  bit streamed_since_reset = 1'b0;
  int early_stream = 0;

  always @(posedge core_clk) begin
    if (core_rst === 1'b1)
      streamed_since_reset <= 1'b0;
    else if (cfg_commit === 1'b1)
      streamed_since_reset <= 1'b1;
    if ((host_ready === 1'b1 || dut.u_regs.regs_ready === 1'b1) && !streamed_since_reset &&
        cfg_commit !== 1'b1)
      early_stream <= early_stream + 1;
  end

  // CORE RESET
  // Asserted and released on a core_clk edge; the other units become ready 1 us later.
  task automatic core_reset(input realtime duration);
    @(posedge core_clk);
    core_rst    <= 1'b1;
    units_ready <= 1'b0;
    #(duration);
    @(posedge core_clk);
    core_rst <= 1'b0;
    fork
      begin
        #1000;
        @(posedge core_clk);
        units_ready <= 1'b1;
      end
    join_none
  endtask

  // Starts a core reset and returns once the port is closed.
  task automatic reset_start(input realtime duration);
    fork
      core_reset(duration);
    join_none
    @(posedge core_rst);
    @(posedge core_clk);
    #1;
    check("port closed by the reset", dut.u_regs.core_ready === 1'b0);
  endtask

  task automatic wait_ready();
    fork : wait_block
      wait (dut.u_regs.core_ready === 1'b1);
      begin
        #100000;
        check("core ready within 100 us", 1'b0);
      end
    join_any
    disable wait_block;
  endtask

  // EVENT SOURCES AND COUNT MODEL
  localparam int TOOL_DISCARDS  = 9;    // TX_DISABLED_DISCARDS
  localparam int GRANT_STROBE   = 11;   // tool strobe of the discards at the grant
  localparam int OWNER_DISCARDS = 14;   // DISABLED_DISCARDS
  localparam int SCRIPT_CYCLES  = 24;   // length of one step of the mode 6 script

  function automatic int owner_counter(input int owner, input int n);
    return 16 * (8 + owner) + n;
  endfunction

  function automatic int tool_counter(input int tool, input int n);
    return 16 * (12 + tool) + n;
  endfunction

  // Strobes that count into a counter: TX_DISABLED_DISCARDS takes its own, the grant
  // strobe and the discard strobe of each owner.
  function automatic int strobes_into(input int index);
    return index >= 192 && index % 16 == TOOL_DISCARDS ? 6 : 1;
  endfunction

  longint unsigned model [256];
  bit              unchecked [256];     // driven past the strobe bound, not compared
  int              next_fire [256];
  int              event_mode    = 0;   // 0 off, 1 random spacing, 2 all counters in phase,
                                        // 3 grant discards every cycle, port discards spaced,
                                        // 4 grant and four owner discards for one tool every
                                        // cycle, 5 owner discards for several tools at once,
                                        // 6 owner discards on the script below
  int              spacing_min   = 10;
  int              spacing_max   = 40;
  int              follow_index  = -1;  // also fires when the host read slot takes this counter
  longint          cycle         = 0;
  longint          mode_start    = 0;
  int              follow_hits   = 0;   // events in the cycle of a host read of their counter
  int              target_tool   = 0;   // mode 4
  int              owner_rounds  = 0;   // mode 5, cycles with owner discards
  int              gated_steps   = 0;   // mode 6, discards with the owner field zero around them
  int              changed_steps = 0;   // mode 6, discards with another tool in the next cycle
  bit              script_first  = 1'b0;
  int              history_index = -1;  // counter whose model is kept per cycle
  longint unsigned history [2048];

  // Mode 6 runs steps of SCRIPT_CYCLES cycles. In its first cycle owner s % 4 frees a frame
  // for tool 1 + s % 3, never tool 0, because the field is zero around the strobe. In odd
  // steps the same owner frees another in the next cycle, for each of the other three tools
  // in turn, and in even steps the next cycle has no discard.
  function automatic int script_tool(input int step, input bit second);
    int first;
    first = 1 + step % 3;
    return second ? (first + 1 + (step / 6) % 3) % 4 : first;
  endfunction

  always @(posedge core_clk) begin
    logic [255:0] events;
    logic [175:0] amounts;
    int           owner_tool [4];
    int           offset;
    int           step;
    cycle++;
    events  = '0;
    amounts = '0;
    offset  = int'(cycle - mode_start);
    step    = offset / SCRIPT_CYCLES;
    for (int o = 0; o < 4; o++)
      owner_tool[o] = $urandom_range(3, 0);

    for (int i = 0; i < 256; i++) begin
      bit fire;
      bit spaced;
      fire   = 1'b0;
      spaced = cycle >= next_fire[i];
      case (event_mode)
        1, 2: begin
          fire = spaced;
          if (spaced)
            next_fire[i] = int'(cycle) + (event_mode == 2 ? spacing_min
                                                           : $urandom_range(spacing_max, spacing_min));
        end
        3: begin
          // Strobe 11 of each tool in every cycle, strobe 9 every spacing_min cycles
          if (i >= 192 && i % 16 == GRANT_STROBE) fire = 1'b1;
          if (i >= 192 && i % 16 == TOOL_DISCARDS && spaced) fire = 1'b1;
        end
        4: begin
          if (i == tool_counter(target_tool, GRANT_STROBE)) fire = 1'b1;
          if (i >= 128 && i < 192 && i % 16 == OWNER_DISCARDS) fire = 1'b1;
          if (i >= 192 && i % 16 == TOOL_DISCARDS && spaced) fire = 1'b1;
        end
        5: begin
          if (i >= 192 && i % 16 == GRANT_STROBE) fire = 1'b1;
          if (i >= 192 && i % 16 == TOOL_DISCARDS && spaced) fire = 1'b1;
          if (i >= 128 && i < 192 && i % 16 == OWNER_DISCARDS && offset % spacing_min == 0)
            fire = 1'b1;
        end
        6: begin
          if (i == owner_counter(step % 4, OWNER_DISCARDS))
            fire = offset % SCRIPT_CYCLES == 0 || (offset % SCRIPT_CYCLES == 1 && step % 2 == 1);
        end
        default: ;
      endcase
      if (fire && event_mode >= 3 && event_mode <= 5 && i >= 192 && i % 16 == TOOL_DISCARDS)
        next_fire[i] = int'(cycle) + spacing_min;
      if (follow_index == i && dut.u_stats.op0 == 2'd3 && dut.u_stats.index0 == 8'(i)) begin
        fire = 1'b1;
        follow_hits++;
      end
      events[i] = fire;
    end

    // tools named by the owner discards
    case (event_mode)
      4: for (int o = 0; o < 4; o++) owner_tool[o] = target_tool;
      5: for (int o = 0; o < 4; o++)
           owner_tool[o] = owner_rounds % 2 == 0 ? (o + owner_rounds / 2) % 4
                                                 : (2 * (o / 2) + owner_rounds / 2) % 4;
      6: owner_tool[step % 4] = script_tool(step, offset % SCRIPT_CYCLES == 1);
      default: ;
    endcase
    if (event_mode == 5 && events[owner_counter(0, OWNER_DISCARDS)])
      owner_rounds++;
    if (event_mode == 6 && offset % SCRIPT_CYCLES == 1 && script_first) begin
      if (events[owner_counter(step % 4, OWNER_DISCARDS)]) changed_steps++;
      else                                                 gated_steps++;
    end
    script_first = event_mode == 6 && offset % SCRIPT_CYCLES == 0 &&
                   events[owner_counter(step % 4, OWNER_DISCARDS)];

    for (int i = 0; i < 256; i++) begin
      if (!events[i]) continue;
      if (byte_counter(i)) begin
        logic [10:0] amount;
        amount = event_mode == 2 ? 11'd2000 : 11'($urandom_range(2000, 1));
        amounts[11 * (i / 16) +: 11] = amount;
        model[i] += amount;
      end else if (defined_counter(i)) begin
        model[i] += 1;
      end
      if (i >= 192 && i % 16 == GRANT_STROBE)
        model[i - GRANT_STROBE + TOOL_DISCARDS] += 1;
    end

    // An owner's discard names its tool in bits 1:0 of its byte amount, which the top
    // level gates with the strobe, so the field is zero in every other cycle.
    for (int o = 0; o < 4; o++)
      if (events[owner_counter(o, OWNER_DISCARDS)]) begin
        int index;
        index = tool_counter(owner_tool[o], TOOL_DISCARDS);
        amounts[11 * (8 + o) +: 2] = 2'(owner_tool[o]);
        model[index] += 1;
      end

    if (history_index >= 0)
      history[cycle % 2048] = model[history_index];
    stat_event <= events;
    stat_bytes <= amounts;
  end

  task automatic events_start(input int mode, input int minimum, input int maximum);
    spacing_min = minimum;
    spacing_max = maximum;
    for (int i = 0; i < 256; i++)
      next_fire[i] = int'(cycle) + 1 + (mode == 2 ? 0 : $urandom_range(maximum, 0));
    mode_start = cycle + 1;
    event_mode = mode;
  endtask

  task automatic events_stop();
    event_mode = 0;
    follow_index = -1;
    // two scan intervals drain every accumulator
    repeat (600) @(posedge core_clk);
  endtask

  task automatic model_clear();
    for (int i = 0; i < 256; i++) begin
      model[i] = 0;
      unchecked[i] = 1'b0;
    end
  endtask

  task automatic read_counter(input int index, output logic [47:0] value);
    logic [31:0] low, high;
    read_ok(16'h0100 + 16'(2 * index), low);
    read_ok(16'h0101 + 16'(2 * index), high);
    check("counter high word bits 31:16 zero", high[31:16] == '0);
    value = {high[15:0], low};
  endtask

  task automatic compare_all_counters(input string phase);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      logic [47:0] value;
      if (unchecked[i]) continue;
      read_counter(i, value);
      if (value !== 48'(model[i])) begin
        mismatches++;
        $display("  counter %0d (unit %0d, n %0d): read %0d, model %0d", i, i / 16, i % 16,
                 value, model[i]);
      end
    end
    check_value({phase, ": counters matching the model"}, 64'(mismatches), 64'd0);
  endtask

  // Sets a counter in the RAM with the events stopped. The write is repeated after five
  // cycles, because a drain of that counter in flight would put back the old value.
  task automatic preload_counter(input int index, input logic [47:0] value);
    repeat (2) begin
      @(negedge core_clk);
      dut.u_stats.counters[index][47:0] = value;
      repeat (5) @(posedge core_clk);
    end
    model[index] = 64'(value);
  endtask

  // MDIO PHY MODEL
  // Clause 22 slave at address 5; it drives read data 250 ns after the rising MDC edge.
  localparam logic [4:0] PHY_ADDRESS = 5'd5;
  realtime     phy_delay = 250.0;
  logic        phy_drive = 1'b0;
  logic        phy_out   = 1'b1;
  logic [15:0] phy_registers [32];
  int          phy_frames_written = 0;
  int          phy_frames_read    = 0;
  int          contention         = 0;
  logic [4:0]  phy_last_register;
  logic [15:0] phy_last_data;

  assign mdio_in = mdio_oe ? mdio_out : (phy_drive ? phy_out : 1'b1);

  always @(posedge core_clk)
    if (mdio_oe && phy_drive)
      contention++;

  task automatic phy_drive_later(input logic drive, input logic value);
    fork
      begin
        #(phy_delay);
        phy_drive = drive;
        phy_out   = value;
      end
    join_none
  endtask

  initial begin : phy
    int          ones;
    int          state;
    int          count;
    logic [11:0] header;
    logic [17:0] payload;
    logic [15:0] read_value;
    ones = 0;
    state = 0;
    count = 0;
    header = '0;
    payload = '0;
    read_value = '0;
    forever begin
      @(posedge mdc);
      case (state)
        0: begin
          if (mdio_in) begin
            ones++;
          end else begin
            if (ones >= 32)
              state = 1;
            ones = 0;
          end
        end
        1: begin
          state = mdio_in ? 2 : 0;
          count = 0;
        end
        2: begin
          header = {header[10:0], mdio_in};
          count++;
          if (count == 12) begin
            count = 0;
            if (header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS) begin
              state = 3;
              read_value = phy_registers[header[4:0]];
              phy_last_register = header[4:0];
            end else if (header[11:10] == 2'b01) begin
              state = 5;
            end else begin
              state = 0;
            end
          end
        end
        3: begin
          // first turnaround bit: both sides released, then drive the zero
          check("MDIO released in the first turnaround bit", mdio_in === 1'b1);
          phy_drive_later(1'b1, 1'b0);
          state = 4;
          count = 15;
        end
        4: begin
          if (count >= 0) begin
            phy_drive_later(1'b1, read_value[count]);
            count--;
          end else begin
            phy_drive_later(1'b0, 1'b1);
            phy_frames_read++;
            state = 0;
            ones = 0;
          end
        end
        5: begin
          payload = {payload[16:0], mdio_in};
          count++;
          if (count == 18) begin
            check_value("MDIO write turnaround", 64'(payload[17:16]), 64'd2);
            if (header[9:5] == PHY_ADDRESS) begin
              phy_registers[header[4:0]] = payload[15:0];
              phy_last_register = header[4:0];
              phy_last_data = payload[15:0];
              phy_frames_written++;
            end
            state = 0;
            ones = 0;
          end
        end
        default: state = 0;
      endcase
    end
  end

  // MDC period check
  realtime mdc_rise = 0.0, mdc_fall = 0.0;
  int      mdc_bad = 0, mdc_edges = 0;

  always @(posedge mdc) begin
    mdc_rise = $realtime;
    if (mdc_fall > 0.0 && ($realtime - mdc_fall < 199.0 || $realtime - mdc_fall > 201.0) &&
        $realtime - mdc_fall < 1000.0)
      mdc_bad++;
    mdc_edges++;
  end

  always @(negedge mdc) begin
    mdc_fall = $realtime;
    if ($realtime - mdc_rise < 210.0 || $realtime - mdc_rise > 212.0)
      mdc_bad++;
  end

  // HANDSHAKE LATENCY
  // From the request level leaving the SCLK domain to the acknowledge leaving core_clk.
  // Sampled on core_clk, so a figure can be up to one cycle long.
  realtime request_time = 0.0;
  realtime longest_read = 0.0;
  bit      request_is_read = 1'b0;
  logic    request_seen = 1'b0;
  logic    ack_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_spi.request !== request_seen) begin
      request_time    = $realtime;
      request_is_read = !dut.u_spi.held_write;
    end
    if (dut.u_spi.ack !== ack_seen && !core_rst && request_is_read &&
        $realtime - request_time > longest_read)
      longest_read = $realtime - request_time;
    request_seen = dut.u_spi.request;
    ack_seen     = dut.u_spi.ack;
  end

  // TICK CHECK
  longint tick_last = -1;
  int     tick_bad = 0, tick_count = 0;

  always @(posedge core_clk)
    if (core_rst) begin
      tick_last = -1;
    end else if (tick_us) begin
      if (tick_last >= 0 && cycle - tick_last != 90)
        tick_bad++;
      tick_last = cycle;
      tick_count++;
    end

  // PARSER MODEL AND COMMIT CHECK
  // The stream words are collected into the keys and map as the parsers keep them. Each
  // commit must carry KEY0 to KEY10, MAP0 to MAP15 and FRAG_KEY0 to FRAG_KEY10 once each, in
  // address order, with every parser parked and the request still up.
  logic [351:0] cfg_key;                     // active copies seen by the parsers
  logic [511:0] cfg_map;
  logic [351:0] cfg_frag_key;
  int           commit_pulses = 0;
  logic [351:0] key_at_commit;
  logic [511:0] map_at_commit;
  logic [351:0] frag_key_at_commit;
  int           stream_words = 0;
  int           stream_next = 0;
  bit           stream_bad = 1'b0;
  int           commit_cycles = 0;           // parked to cfg_commit, last commit
  int           stream_reads = 0;            // host reads that took a stream cycle
  int           stream_commits = 0;          // COMMIT writes while a stream ran
  localparam int COMMIT_CYCLES = 41;

  always @(posedge core_clk) begin
    if (dut.u_regs.streaming && dut.bus_request && !dut.bus_write)
      stream_reads++;
    if (dut.u_regs.stream_busy && dut.u_regs.commit_write)
      stream_commits++;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      stream_words = 0;
      stream_next  = 0;
    end else if (cfg_word_valid) begin
      if (int'(cfg_word_index) != stream_next) stream_bad = 1'b1;
      if (!(parser_parked == 4'hF && commit_request)) stream_bad = 1'b1;
      if (cfg_word_index < 6'd11)
        cfg_key[351 - 32 * int'(cfg_word_index) -: 32] = cfg_word_data;
      else if (cfg_word_index >= 6'd16 && cfg_word_index < 6'd32)
        cfg_map[32 * (int'(cfg_word_index) - 16) +: 32] = cfg_word_data;
      else if (cfg_word_index >= 6'd32 && cfg_word_index < 6'd43)
        cfg_frag_key[351 - 32 * (int'(cfg_word_index) - 32) -: 32] = cfg_word_data;
      stream_next = stream_next == 10 ? 16 : stream_next + 1;
      stream_words++;
    end
    if (cfg_commit) begin
      commit_pulses++;
      key_at_commit = cfg_key;
      map_at_commit = cfg_map;
      frag_key_at_commit = cfg_frag_key;
      check("commit only with every parser parked", parser_parked == 4'hF);
      check_value("stream words before the commit", 64'(stream_words), 64'd38);
      check("stream in address order, parked, request up", !stream_bad);
      stream_words = 0;
      stream_next  = 0;
      stream_bad   = 1'b0;
    end
  end

  // Cycles from the first one in which the register block sees every parser parked to
  // cfg_commit.
  int commit_wait = -1;

  always @(posedge core_clk) begin
    if (core_rst) begin
      commit_wait <= -1;
    end else if (cfg_commit) begin
      commit_cycles <= commit_wait;
      commit_wait   <= -1;
    end else if (commit_wait >= 0) begin
      commit_wait <= commit_wait + 1;
    end else if (commit_request && parser_parked == 4'hF) begin
      commit_wait <= 1;
    end
  end

  task automatic check_tag(input string name, input logic [70:0] got, input logic [70:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s: got TPID %h PCP %0d VIDs %h enables %h, expected %h %0d %h %h",
               $realtime, name, got[70:55], got[54:52], got[51:4], got[3:0], want[70:55],
               want[54:52], want[51:4], want[3:0]);
    end
  endtask

  // TAG SETTINGS MONITOR
  // The active tag settings change only in a cycle with tag_update, and tag_update comes
  // for one cycle in the cycle after every cfg_commit. From the fourth cycle of a core reset,
  // which allows for the reset's distribution to the host, they hold their reset values.
  localparam logic [70:0] TAG_RESET = {16'h8100, 3'd0, 12'd4, 12'd3, 12'd2, 12'd1, 4'hF};

  logic [70:0] tag_active;
  logic [70:0] tag_before;
  logic [70:0] tag_at_commit;
  bit          tag_seen = 1'b0;
  bit          update_before = 1'b0;
  bit          commit_before = 1'b0;
  int          reset_cycles = 0;
  int          tag_not_reset = 0;         // cycles late in a reset with other values
  int          tag_without_update = 0;    // changes without tag_update
  int          tag_update_apart = 0;      // cycles with tag_update unlike the last cfg_commit
  int          tag_update_long = 0;       // tag_update high two cycles running
  int          tag_changes = 0;           // changes seen with tag_update
  int          tag_updates = 0;
  int          commits_seen = 0;

  assign tag_active = {tag_tpid, tag_pcp, tag_vid, tag_enable};

  always @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 3 && tag_active !== TAG_RESET) begin
        tag_not_reset++;
        $display("FAIL %0t: tag settings %h in reset", $realtime, tag_active);
      end
      tag_before    = tag_active;
      update_before = 1'b0;
      commit_before = 1'b0;
      tag_seen      = 1'b1;
    end else if (core_rst === 1'b0 && tag_seen) begin
      reset_cycles = 0;
      if (cfg_commit === 1'b1) commits_seen++;
      if (tag_update !== commit_before) begin
        tag_update_apart++;
        if (tag_update_apart <= 4)
          $display("FAIL %0t: tag_update %b in the cycle after cfg_commit %b", $realtime, tag_update,
                   commit_before);
      end
      if (tag_update === 1'b1 && update_before) tag_update_long++;
      if (tag_active !== tag_before) begin
        if (tag_update === 1'b1) begin
          tag_changes++;
        end else begin
          tag_without_update++;
          $display("FAIL %0t: tag settings changed from %h to %h without tag_update", $realtime,
                   tag_before, tag_active);
        end
      end
      if (tag_update === 1'b1) begin
        tag_updates++;
        tag_at_commit = tag_active;
      end
      tag_before    = tag_active;
      update_before = tag_update === 1'b1;
      commit_before = cfg_commit === 1'b1;
    end
  end

  // TESTS
  `include "tb_host_tests.svh"

endmodule
