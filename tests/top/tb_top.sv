`timescale 1ns / 1ps

module tb_top;

  import tb_pkg::*;

  localparam real DRAIN_IDLE_NS   = 20_000.0;      // no tool active for this long
  localparam int  ACCESS_ATTEMPTS = 400;
  localparam real LINE_RATE_MBPS  = 1000.0;        // on the wire at nominal clocks

  // OSCILLATOR
  logic clk_25m = 1'b0;
  always #20.0 clk_25m = !clk_25m;

  // DUT
  logic        start = 1'b0;
  logic [3:0]  tap_rxc, tap_rx_ctl;
  logic [15:0] tap_rxd;
  logic [3:0]  tool_txc, tool_tx_ctl;
  logic [15:0] tool_txd;
  logic        spi_sclk = 1'b0;
  logic        spi_host_cs_n = 1'b0;
  logic        spi_cut = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        mdc;
  wire         mdio;
  logic [3:0]  phy_reset_n;

  assign spi_cs_n = spi_host_cs_n || spi_cut;

  npb_top dut (
    .clk_25m, .tap_rxc, .tap_rx_ctl, .tap_rxd, .tool_txc, .tool_tx_ctl, .tool_txd,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .mdc, .mdio, .phy_reset_n
  );

  // PHY MODELS
  for (genvar i = 0; i < 4; i++) begin : taps
    tb_rgmii_phy #(.TAP(i)) phy (
      .start  (start),
      .rxc    (tap_rxc[i]),
      .rx_ctl (tap_rx_ctl[i]),
      .rxd    (tap_rxd[4*i +: 4])
    );
  end

  // Frames on the tool pins are checked from the end of the tx_clk power-on reset. Each port
  // must stay idle while its own copy of the reset is asserted, from 20 ns after that copy
  // rises, which covers the transmit MAC's output flops and the output cells.
  logic       tx_out_of_reset = 1'b0;
  logic [3:0] tx_in_reset = 4'h0;
  initial begin
    wait (dut.tx_rst === 1'b1);
    wait (dut.tx_rst === 1'b0);
    tx_out_of_reset = 1'b1;
  end

  for (genvar i = 0; i < 4; i++) begin : tools
    initial begin
`ifdef NPB_NETLIST
      // The synthesized netlist keeps no per-port reset net, so the shared one stands in.
      wait (dut.tx_rst === 1'b1);
`else
      wait (dut.slices[i].tool.tx_domain_rst === 1'b1);
`endif
      #20.0;
      tx_in_reset[i] = !tx_out_of_reset;
      wait (tx_out_of_reset);
      tx_in_reset[i] = 1'b0;
    end

    tb_rgmii_monitor #(.TOOL(i)) monitor (
      .quiet  (tx_in_reset[i]),
      .armed  (tx_out_of_reset),
      .txc    (tool_txc[i]),
      .tx_ctl (tool_tx_ctl[i]),
      .txd    (tool_txd[4*i +: 4])
    );
  end

  tb_mdio_phy #(.ADDRESS(1)) mdio_phy (.mdc(mdc), .mdio(mdio));

  tb_owner_probe owner_probe ();

  // SCENARIO RECORDS
  class HostAccess;
    int          line;
    byte         kind;                  // W, Q or R
    real         start_ns;
    logic [15:0] address;
    logic [31:0] data;
  endclass

  class DomainReset;
    int    line;
    string domain;
    real   start_ns;
    real   duration_ns;
  endclass

  class RateCheck;
    int     line;
    string  kind;                       // tap, tool or resume
    int     index;
    longint limit;                      // least kb/s, or most ns for resume
    real    from_ns = -1.0;             // tap rate over the frames starting in this window
    real    to_ns = -1.0;
  endclass

  class CounterCheck;
    int          line;
    byte         kind;                  // K, B or S
    longint      value;
    longint      low;
    longint      high;
    logic [15:0] addresses [$];
    int          signs [$];
  endclass

  string       scenario;
  string       scenario_dir;
  HostAccess   accesses [$];
  DomainReset  resets [$];
  CounterCheck counter_checks [$];
  RateCheck    rate_checks [$];
  real         end_ns = -1.0;
  bit          any_abort_line = 0;
  int          parse_errors = 0;
  longint      counters [logic [15:0]];
  bit          host_done = 0;
  int          status_pattern_errors = 0;
  int          spi_cut_count = 0;
  int          spi_cut_lines = 0;
  real         drain_limit_ns = 2_000_000.0;       // after E
  real         watchdog_ns = 8_000_000.0;          // after E
  bit          spi_trace = $test$plusargs("spi_trace");

  // FILE READING
  // A frame is one token of up to about 4,000 characters, so each token is cut out whole
  // rather than grown a character at a time.
  function automatic void split(input string line, ref string tokens [$]);
    int start = -1;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte c = i < line.len() ? line.getc(i) : " ";
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit parse_hex(input string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 16) return 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      value = value << 4;
      if (c >= "0" && c <= "9") value = value | longint'(c - "0");
      else if (c >= "a" && c <= "f") value = value | longint'(c - "a" + 10);
      else if (c >= "A" && c <= "F") value = value | longint'(c - "A" + 10);
      else return 0;
    end
    return 1;
  endfunction

  function automatic bit parse_dec(input string text, output longint value);
    bit negative = 0;
    int first = 0;
    value = 0;
    if (text.len() > 0 && text.getc(0) == "-") begin
      negative = 1;
      first = 1;
    end
    if (text.len() == first) return 0;
    for (int i = first; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c < "0" || c > "9") return 0;
      value = value * 10 + longint'(c - "0");
    end
    if (negative) value = -value;
    return 1;
  endfunction

  function automatic void parse_error(input string file, input int line, input string why);
    parse_errors++;
    board.fail($sformatf("%s line %0d: %s", file, line, why));
  endfunction

  // Frame bytes as one hex string in the last token, exactly count of them.
  function automatic bit parse_bytes(ref string tokens [$], input int first, input longint count,
                                     output bytes_t data);
    longint value;
    if (count < 1 || tokens.size() != first + 1 || tokens[first].len() != 2 * count) return 0;
    data = new[count];
    for (int i = 0; i < count; i++) begin
      if (!parse_hex(tokens[first].substr(2 * i, 2 * i + 1), value)) return 0;
      data[i] = 8'(value);
    end
    return 1;
  endfunction

  function automatic void read_stimulus(input string path);
    int    fd;
    int    number = 0;
    string line;
    string tokens [$];
    longint a, b, c;
    longint last_time = 0;
    int     ppm_lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      parse_error(path, 0, "cannot open");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;

      // ORDER
      if (tokens[0] == "P") begin
        if (last_time > 0 || ppm_lines == 4) parse_error(path, number, "P line out of place");
        ppm_lines++;
      end else begin
        longint at;
        int field = tokens[0] inside {"F", "L", "X"} ? 2 : 1;
        if (ppm_lines != 4) parse_error(path, number, "four P lines must come first");
        if (field < tokens.size() && parse_dec(tokens[field], at)) begin
          if (at < last_time) parse_error(path, number, "line out of time order");
          last_time = at;
        end
      end

      case (tokens[0])
        "P": begin
          if (tokens.size() != 3 || !parse_dec(tokens[1], a) || !parse_dec(tokens[2], b)
              || a < 0 || a > 3 || b < -100 || b > 100)
            parse_error(path, number, "bad P line");
          else tap_ppm[a] = real'(b);
        end
        "F": begin
          TapFrame frame = new();
          if (tokens.size() < 5 || !parse_dec(tokens[1], a) || !parse_dec(tokens[2], b)
              || !parse_dec(tokens[3], c) || a < 0 || a > 3
              || !parse_bytes(tokens, 4, c, frame.data))
            parse_error(path, number, "bad F line");
          else begin
            frame.line = number;
            frame.tap = int'(a);
            frame.start_ns = real'(b);
            tap_frames[a].push_back(frame);
          end
        end
        "W", "Q", "R": begin
          HostAccess access = new();
          bit good = tokens.size() == (tokens[0] == "R" ? 3 : 4) && parse_dec(tokens[1], a)
                     && tokens[2].len() == 4 && parse_hex(tokens[2], b);
          if (good && tokens[0] != "R") good = tokens[3].len() == 8 && parse_hex(tokens[3], c);
          if (!good) parse_error(path, number, $sformatf("bad %s line", tokens[0]));
          else begin
            access.line     = number;
            access.kind     = tokens[0].getc(0);
            access.start_ns = real'(a);
            access.address  = 16'(b);
            access.data     = tokens[0] == "R" ? 32'h0 : 32'(c);
            accesses.push_back(access);
          end
        end
        "L": begin
          ClockStop stop = new();
          if (tokens.size() != 4 || !parse_dec(tokens[1], a) || !parse_dec(tokens[2], b)
              || !parse_dec(tokens[3], c) || a < 0 || a > 3 || c <= 0)
            parse_error(path, number, "bad L line");
          else begin
            stop.line        = number;
            stop.start_ns    = real'(b);
            stop.duration_ns = real'(c);
            tap_stops[a].push_back(stop);
          end
        end
        "X": begin
          DomainReset reset = new();
          if (tokens.size() != 4 || !parse_dec(tokens[2], b) || !parse_dec(tokens[3], c)
              || c <= 0 || !(tokens[1] inside {"core", "tx", "spi", "rx0", "rx1", "rx2", "rx3"}))
            parse_error(path, number, "bad X line");
          else begin
            reset.line        = number;
            reset.domain      = tokens[1];
            reset.start_ns    = real'(b);
            reset.duration_ns = real'(c);
            resets.push_back(reset);
            if (reset.domain == "spi") spi_cut_lines++;
          end
        end
        "E": begin
          if (tokens.size() != 2 || !parse_dec(tokens[1], a)) parse_error(path, number, "bad E line");
          else end_ns = real'(a);
        end
        default: parse_error(path, number, $sformatf("unknown line type %s", tokens[0]));
      endcase
    end
    $fclose(fd);
    if (end_ns < 0.0) parse_error(path, number, "no E line");
    for (int t = 0; t < 4; t++)
      if (tap_stops[t].size() > 0)
        foreach (tap_frames[t][i]) traced[frame_key(tap_frames[t][i].data)] = tap_frames[t][i];
  endfunction

  function automatic void read_expected(input string path);
    int    fd;
    int    number = 0;
    string line;
    string tokens [$];
    string chain_tokens [$];
    longint a, b, c;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      parse_error(path, 0, "cannot open");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") continue;
      case (tokens[0])
        "A": begin
          if (tokens.size() != 2 || !parse_dec(tokens[1], a) || a < 0 || a > 3)
            parse_error(path, number, "bad A line");
          else begin
            board.allow_abort[a] = 1;
            any_abort_line = 1;
          end
        end
        "T", "U": begin
          ExpectedFrame frame = new();
          bit good = tokens.size() >= 6 && parse_dec(tokens[1], a) && a >= 0 && a <= 3
                     && parse_dec(tokens[2], b) && b >= 0 && parse_dec(tokens[4], c);
          if (good) begin
            if (b == 0) good = tokens[3] == "-";
            else begin
              string list = tokens[3];
              for (int i = 0; i < list.len(); i++) if (list.getc(i) == ",") list.putc(i, " ");
              split(list, chain_tokens);
              good = chain_tokens.size() == b;
              foreach (chain_tokens[i]) begin
                longint id;
                if (!parse_dec(chain_tokens[i], id) || id < 0) good = 0;
                else frame.chains.push_back(int'(id));
              end
            end
          end
          if (good) good = c <= TOOL_FRAME_LIMIT && parse_bytes(tokens, 5, c, frame.data);
          if (!good) parse_error(path, number, $sformatf("bad %s line", tokens[0]));
          else begin
            frame.line     = number;
            frame.tool     = int'(a);
            frame.optional = tokens[0] == "U";
            board.add_expected(frame);
          end
        end
        "Y": begin
          TagWindow window = new();
          longint old_tag, new_tag;
          bit good = tokens.size() == 6 && parse_dec(tokens[1], a) && a >= 0 && a <= 3
                     && parse_dec(tokens[2], b) && b >= 0 && parse_dec(tokens[3], c) && c >= b
                     && tokens[4].len() == 8 && parse_hex(tokens[4], old_tag)
                     && tokens[5].len() == 8 && parse_hex(tokens[5], new_tag)
                     && old_tag != new_tag;
          if (!good) parse_error(path, number, "bad Y line");
          else begin
            window.line    = number;
            window.tool    = int'(a);
            window.from_ns = real'(b);
            window.to_ns   = real'(c);
            window.old_tag = 32'(old_tag);
            window.new_tag = 32'(new_tag);
            board.add_window(window);
          end
        end
        "M": begin
          RateCheck check = new();
          bit good = (tokens.size() == 4 || tokens.size() == 6 && tokens[1] == "tap")
                     && tokens[1] inside {"tap", "tool", "resume"} && parse_dec(tokens[2], a)
                     && a >= 0 && a <= 3 && parse_dec(tokens[3], b) && b > 0;
          if (good && tokens.size() == 6) begin
            good = parse_dec(tokens[4], c) && c >= 0;
            check.from_ns = real'(c);
            good = good && parse_dec(tokens[5], c) && real'(c) > check.from_ns;
            check.to_ns = real'(c);
          end
          if (!good) parse_error(path, number, "bad M line");
          else begin
            check.line  = number;
            check.kind  = tokens[1];
            check.index = int'(a);
            check.limit = b;
            rate_checks.push_back(check);
          end
        end
        "K", "B", "S": begin
          CounterCheck check = new();
          bit good;
          check.line = number;
          check.kind = tokens[0].getc(0);
          if (tokens[0] == "K") begin
            good = tokens.size() == 3 && parse_hex(tokens[1], a) && parse_dec(tokens[2], check.value);
            check.addresses.push_back(16'(a));
            check.signs.push_back(1);
          end else if (tokens[0] == "B") begin
            good = tokens.size() == 4 && parse_hex(tokens[1], a) && parse_dec(tokens[2], check.low)
                   && parse_dec(tokens[3], check.high);
            check.addresses.push_back(16'(a));
            check.signs.push_back(1);
          end else begin
            good = tokens.size() >= 3 && parse_dec(tokens[1], check.value)
                   && parse_dec(tokens[2], b) && tokens.size() == 3 + b;
            for (int i = 3; good && i < tokens.size(); i++) begin
              string term = tokens[i];
              int sign = 1;
              if (term.getc(0) == "-") begin
                sign = -1;
                term = term.substr(1, term.len() - 1);
              end
              good = parse_hex(term, a);
              check.addresses.push_back(16'(a));
              check.signs.push_back(sign);
            end
          end
          foreach (check.addresses[i])
            if (check.addresses[i] < 16'h0100 || check.addresses[i] > 16'h02ff
                || check.addresses[i][0]) good = 0;
          if (!good) parse_error(path, number, $sformatf("bad %s line", tokens[0]));
          else counter_checks.push_back(check);
        end
        default: parse_error(path, number, $sformatf("unknown line type %s", tokens[0]));
      endcase
    end
    $fclose(fd);
  endfunction

  // SPI HOST
  // Scenario accesses run at a random SCLK from 10 to 20 MHz, the counter readout at 20 MHz.
  real spi_half_ns = 25.0;
  int  fixed_half_ns = 0;

  // MISO WHILE CS_N IS HIGH
  // The port must drive MISO low whenever CS_N is high, so any other level then is an error.
  int miso_errors = 0;

  function automatic void miso_idle_error();
    miso_errors++;
    if (miso_errors <= 3)
      board.fail($sformatf("MISO is %b while CS_N is high at %0.1f ns", spi_miso, $realtime));
  endfunction

  always @(spi_miso) if (board != null && spi_cs_n === 1'b1 && spi_miso !== 1'b0) miso_idle_error();

  always @(posedge spi_cs_n) begin
    #1.0;
    if (board != null && spi_cs_n === 1'b1 && spi_miso !== 1'b0) miso_idle_error();
  end

  // PHY RESET PINS
  // phy_reset_n must show the inverse of the last accepted PHY_RESET write, all high after a
  // core reset, and change only while such a write or a core reset is under way.
  localparam real PHY_RESET_SETTLE_NS = 1000.0;
  logic [3:0] phy_reset_expected = 4'h0;
  int         phy_reset_changing = 0;
  bit         phy_reset_armed = 0;
  int         phy_reset_errors = 0;

  function automatic void check_phy_reset_pins(input string when);
    if (phy_reset_n !== ~phy_reset_expected) begin
      phy_reset_errors++;
      if (phy_reset_errors <= 3)
        board.fail($sformatf("phy_reset_n is %b %s at %0.1f ns, expected %b", phy_reset_n, when,
                             $realtime, ~phy_reset_expected));
    end else begin
      board.pass();
    end
  endfunction

  initial begin
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    #(PHY_RESET_SETTLE_NS);
    check_phy_reset_pins("after power-on");
    phy_reset_armed = 1;
  end

  always @(phy_reset_n)
    if (phy_reset_armed && phy_reset_changing == 0) check_phy_reset_pins("with no write under way");

  // One transaction of bits MSB first. The status byte comes back in the first eight.
  task automatic spi_transfer(input logic [63:0] out, input int bits, output logic [63:0] in,
                              output bit cut);
    cut = 0;
    in  = '0;
    wait (!spi_cut);
    spi_host_cs_n = 1'b0;
    #(spi_half_ns);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out[63 - i];
      #(spi_half_ns);
      if (spi_cut) begin
        cut = 1;
        spi_cut_count++;
        break;
      end
      in[63 - i] = spi_miso;
      spi_sclk = 1'b1;
      #(spi_half_ns);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    if (spi_trace)
      $display("spi %0.1f ns: %0d bits out %016x in %016x%s", $realtime, bits, out, in,
               cut ? " cut" : "");
    if (!cut) #(spi_half_ns);
    spi_host_cs_n = 1'b1;
    if (cut) wait (!spi_cut);
    else #(2 * spi_half_ns);
  endtask

  function automatic void check_status(input logic [7:0] status);
    if (status[7:2] != 6'b101000) begin
      status_pattern_errors++;
      board.fail($sformatf("SPI status byte %02x at %0.1f ns lacks the 1010 00 pattern", status,
                           $realtime));
    end
  endfunction

  // An access followed by a status-only transaction, repeated while the core refuses it.
  task automatic spi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int line, output logic [31:0] result, output bit done);
    logic [63:0] out, in;
    bit cut;
    done   = 0;
    result = '0;
    if (write && address == 16'h0005) phy_reset_changing++;
    for (int attempt = 0; attempt < ACCESS_ATTEMPTS; attempt++) begin
      if (write) spi_transfer({8'h01, address, data, 8'h00}, 56, in, cut);
      else       spi_transfer({8'h02, address, 8'h00, 32'h0}, 64, in, cut);
      if (cut) break;
      check_status(in[63:56]);
      result = in[31:0];
      spi_transfer('0, 8, in, cut);
      if (cut) break;
      check_status(in[63:56]);
      if (!in[57]) begin
        done = 1;
        break;
      end
    end
    if (write && address == 16'h0005) begin
      if (done) phy_reset_expected = data[3:0];
      fork
        begin
          #(PHY_RESET_SETTLE_NS);
          phy_reset_changing--;
        end
      join_none
    end
    if (done || cut) return;
    board.fail($sformatf("%s line %0d: %s of %04x refused %0d times", scenario_dir, line,
                         write ? "write" : "read", address, ACCESS_ATTEMPTS));
  endtask

  task automatic run_host();
    logic [31:0] result;
    bit done;
    foreach (accesses[i]) begin
      HostAccess access = accesses[i];
      if ($realtime < access.start_ns) #(access.start_ns - $realtime);
      spi_half_ns = fixed_half_ns > 0 ? real'(fixed_half_ns) : real'($urandom_range(25, 50));
      spi_access(access.kind == "W", access.address, access.data, access.line, result, done);
      if (!done) begin
        $display("note %s: stimulus line %0d at %0.1f ns, the access was cut by chip select",
                 scenario, access.line, $realtime);
        continue;
      end
      if (access.kind == "Q")
        board.check(result == access.data,
                    $sformatf("stimulus line %0d: read of %04x returned %08x, expected %08x",
                              access.line, access.address, result, access.data));
    end
    spi_half_ns = 25.0;
    host_done = 1;
  endtask

  // DOMAIN RESETS
  task automatic run_reset(input DomainReset reset);
    #(reset.start_ns - $realtime);
    $display("note %s: %s reset from %0.1f ns for %0.1f ns", scenario, reset.domain, $realtime,
             reset.duration_ns);
    if (reset.domain == "core") begin
      phy_reset_changing++;
      phy_reset_expected = 4'h0;
    end
    case (reset.domain)
      "core": dut.sim_core_reset = 1'b1;
      "tx":   dut.sim_tx_reset = 1'b1;
      "spi":  spi_cut = 1'b1;
      "rx0":  dut.sim_rx_reset[0] = 1'b1;
      "rx1":  dut.sim_rx_reset[1] = 1'b1;
      "rx2":  dut.sim_rx_reset[2] = 1'b1;
      default: dut.sim_rx_reset[3] = 1'b1;
    endcase
    #(reset.duration_ns);
    if (reset.domain == "core")
      fork
        begin
          #(PHY_RESET_SETTLE_NS);
          phy_reset_changing--;
        end
      join_none
    case (reset.domain)
      "core": dut.sim_core_reset = 1'b0;
      "tx":   dut.sim_tx_reset = 1'b0;
      "spi":  spi_cut = 1'b0;
      "rx0":  dut.sim_rx_reset[0] = 1'b0;
      "rx1":  dut.sim_rx_reset[1] = 1'b0;
      "rx2":  dut.sim_rx_reset[2] = 1'b0;
      default: dut.sim_rx_reset[3] = 1'b0;
    endcase
  endtask

  // COUNTERS
  task automatic read_counter(input logic [15:0] address);
    logic [31:0] low, high;
    bit done_low, done_high;
    spi_access(0, address, '0, 0, low, done_low);
    spi_access(0, address + 16'd1, '0, 0, high, done_high);
    if (!done_low || !done_high)
      board.fail($sformatf("counter %04x could not be read", address));
    counters[address] = {16'h0, high[15:0], low};
  endtask

  // COUNTER NAMES
  string rx_names [16] = '{"RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_GIANTS",
    "RX_FIFO_DROPS", "RX_ERRORS", "RX_CLOCK_LOSSES", "RX_CUT_FRAMES", "RX_LINK_DOWNS",
    "RX_RESET_DROPS", "", "", "", "", ""};
  string parser_names [16] = '{"FRAMES_IN", "UNFRAGMENTED", "FRAGMENTS", "PLACEHOLDERS",
    "RELEASE_QUEUE_DROPS", "ADMISSION_DROPS_OWNER0", "ADMISSION_DROPS_OWNER1",
    "ADMISSION_DROPS_OWNER2", "ADMISSION_DROPS_OWNER3", "RESERVE_GRANTS", "IPV6_CHAIN_LIMIT",
    "NON_IP", "TABLE_HITS", "CONTEXT_REFUSALS", "UNCOVERED_FRAGMENTS", ""};
  string owner_names [16] = '{"FRAGMENTS_IN", "CONTEXTS_OPENED", "FIRST_FRAGMENTS",
    "HOLD_EXPIRIES", "HOLD_EXPIRED_FRAGMENTS", "RECLAIMS", "UNTRACKED", "OVERLAPS",
    "DUPLICATES", "TINY", "LATE_FRAGMENTS", "FRAGMENTS_RELEASED", "REASSEMBLY_CLOSES",
    "RESERVE_USES", "DISABLED_DISCARDS", ""};
  string tool_names [16] = '{"TX_FRAMES", "TX_BYTES", "TX_OVERLAP_FRAMES", "TX_DUPLICATE_FRAMES",
    "TX_TINY_FRAMES", "TX_RESET_DISCARDS", "TX_GROUPS", "TX_OWNER_FRAMES", "TX_ABORTS",
    "TX_DISABLED_DISCARDS", "", "", "", "", "", ""};

  function automatic string counter_name(input logic [15:0] address);
    int unit_number = (address - 16'h0100) / 32;
    int number = ((address - 16'h0100) % 32) / 2;
    string units [4] = '{"rx", "parser", "owner", "tool"};
    string name;
    case (unit_number / 4)
      0: name = rx_names[number];
      1: name = parser_names[number];
      2: name = owner_names[number];
      default: name = tool_names[number];
    endcase
    if (name == "") name = $sformatf("counter %0d", number);
    return $sformatf("%04x (%s %0d %s)", address, units[unit_number / 4], unit_number % 4, name);
  endfunction

  function automatic logic [15:0] counter_address(input int unit_number, input int number);
    return 16'h0100 + 16'(32 * unit_number + 2 * number);
  endfunction

  task automatic check_counters();
    foreach (counter_checks[i])
      foreach (counter_checks[i].addresses[j])
        if (!counters.exists(counter_checks[i].addresses[j]))
          read_counter(counter_checks[i].addresses[j]);
    for (int t = 0; t < 4; t++)
      if (!counters.exists(16'h0100 + 16'(32 * (12 + t)))) read_counter(16'h0100 + 16'(32 * (12 + t)));

    // Counters that the model leaves out are checked here: every tap's link-down count
    // against the transitions its PHY model sent, and each tool's disabled discards against
    // zero unless an expected line names them.
    for (int k = 0; k < 4; k++) begin
      logic [15:0] link_downs = counter_address(k, 9);
      logic [15:0] discards = counter_address(12 + k, 9);
      bit named = 0;
      foreach (counter_checks[i]) foreach (counter_checks[i].addresses[j])
        if (counter_checks[i].addresses[j] == discards) named = 1;
      if (!counters.exists(link_downs)) read_counter(link_downs);
      board.check(counters[link_downs] == longint'(tap_link_downs[k]),
                  $sformatf("counter %s reads %0d, the PHY model sent %0d link-down transitions",
                            counter_name(link_downs), counters[link_downs], tap_link_downs[k]));
      if (!named) begin
        if (!counters.exists(discards)) read_counter(discards);
        board.check(counters[discards] == 0,
                    $sformatf("counter %s reads %0d, expected 0", counter_name(discards),
                              counters[discards]));
      end
    end
    foreach (counters[address])
      $display("counter %s = %0d", counter_name(address), counters[address]);

    foreach (counter_checks[i]) begin
      CounterCheck check = counter_checks[i];
      longint value = counters[check.addresses[0]];
      case (check.kind)
        "K": board.check(value == check.value,
                         $sformatf("expected line %0d: counter %s reads %0d, expected %0d",
                                   check.line, counter_name(check.addresses[0]), value, check.value));
        "B": board.check(value >= check.low && value <= check.high,
                         $sformatf("expected line %0d: counter %s reads %0d, expected %0d to %0d",
                                   check.line, counter_name(check.addresses[0]), value, check.low,
                                   check.high));
        default: begin
          longint sum = 0;
          string terms = "";
          foreach (check.addresses[j]) begin
            sum += check.signs[j] * counters[check.addresses[j]];
            terms = {terms, $sformatf(" %s%04x=%0d", check.signs[j] < 0 ? "-" : "+",
                                      check.addresses[j], counters[check.addresses[j]])};
          end
          board.check(sum == check.value,
                      $sformatf("expected line %0d: sum is %0d, expected %0d:%s", check.line, sum,
                                check.value, terms));
        end
      endcase
    end

    // Without A lines every frame on the wire is one that TX_FRAMES counted.
    if (!any_abort_line)
      for (int t = 0; t < 4; t++) begin
        longint sent = counters[16'h0100 + 16'(32 * (12 + t))];
        board.check(sent == longint'(board.received[t]),
                    $sformatf("tool %0d: %0d frames on the wire, TX_FRAMES reads %0d", t,
                              board.received[t], sent));
      end
  endtask

  // MDIO
  task automatic mdio_command(input logic [31:0] command, output logic [31:0] status,
                              output bit done);
    spi_access(1, 16'h0009, command, 0, status, done);
    for (int i = 0; i < 100 && done; i++) begin
      spi_access(0, 16'h000A, '0, 0, status, done);
      if (!status[31]) break;
    end
    if (status[31]) done = 0;
  endtask

  // A read of the identifier, then a write that the PHY model must hold and a read of it.
  task automatic check_mdio();
    localparam logic [15:0] WRITTEN = 16'hA5C3;
    logic [31:0] result;
    bit done;
    mdio_command({1'b1, 5'b0, 5'd1, 5'd2, 16'h0}, result, done);
    board.check(done && result[15:0] == mdio_phy.registers[2],
                $sformatf("MDIO read of PHY 1 register 2 returned %08x, expected %04x", result,
                          mdio_phy.registers[2]));
    mdio_command({1'b0, 5'b0, 5'd1, 5'd9, WRITTEN}, result, done);
    board.check(done && mdio_phy.registers[9] == WRITTEN,
                $sformatf("MDIO write of %04x to PHY 1 register 9 left %04x in the PHY", WRITTEN,
                          mdio_phy.registers[9]));
    mdio_command({1'b1, 5'b0, 5'd1, 5'd9, 16'h0}, result, done);
    board.check(done && result[15:0] == WRITTEN,
                $sformatf("MDIO read of PHY 1 register 9 returned %08x, expected %04x", result,
                          WRITTEN));
  endtask

  // LINK DROPS
  // Tap k reports link down k + 1 times, 1 us each, after the traffic has drained.
  task automatic drop_links();
    for (int round = 0; round < 4; round++) begin
      for (int k = round; k < 4; k++) link_down_until[k] = $realtime + 1000.0;
      #2000.0;
    end
    #3000.0;
  endtask

  // PHY RESET WRITES
  task automatic check_phy_resets();
    logic [3:0] patterns [3] = '{4'h5, 4'hA, 4'h0};
    logic [31:0] result;
    bit done;
    foreach (patterns[i]) begin
      spi_access(1, 16'h0005, {28'h0, patterns[i]}, 0, result, done);
      #(PHY_RESET_SETTLE_NS);
      board.check(done, $sformatf("write of %0h to PHY_RESET not accepted", patterns[i]));
      check_phy_reset_pins($sformatf("after writing %0h to PHY_RESET", patterns[i]));
    end
  endtask

  // RATES
  // Wire bytes over the window from the first preamble to the end of the last gap, in kb/s.
  function automatic longint rate_kbps(input longint wire_bytes, input real first_ns,
                                       input real end_ns);
    if (first_ns < 0.0 || end_ns <= first_ns) return 0;
    return longint'(real'(wire_bytes) * 8.0e6 / (end_ns - first_ns));
  endfunction

  function automatic void report_rate(input string what, input int frames, input longint bytes,
                                      input longint wire_bytes, input real first_ns,
                                      input real end_ns);
    longint kbps = rate_kbps(wire_bytes, first_ns, end_ns);
    if (first_ns < 0.0) $display("rate %s: no frames", what);
    else
      $display("rate %s: %0d frames, %0d bytes, %0d wire bytes from %0.1f to %0.1f us, %0.3f Mb/s, %0.3f%% of line rate",
               what, frames, bytes, wire_bytes, first_ns / 1000.0, end_ns / 1000.0,
               real'(kbps) / 1000.0, real'(kbps) / (10.0 * LINE_RATE_MBPS));
  endfunction

  function automatic void check_rates();
    for (int t = 0; t < 4; t++)
      report_rate($sformatf("tap %0d", t), tap_frames_sent[t], tap_bytes[t], tap_wire_bytes[t],
                  tap_first_ns[t], tap_end_ns[t]);
    for (int t = 0; t < 4; t++)
      report_rate($sformatf("tool %0d", t), board.received[t], board.tool_bytes[t],
                  board.tool_wire_bytes[t], board.tool_first_ns[t], board.tool_end_ns[t]);
    foreach (rate_checks[i]) begin
      RateCheck check = rate_checks[i];
      int k = check.index;
      if (check.kind == "resume") begin
        board.check(tap_returns[k].size() > 0,
                    $sformatf("expected line %0d: tap %0d never lost its clock", check.line, k));
        foreach (tap_returns[k][j]) begin
          real resume = j < board.resume_ns[k].size() ? board.resume_ns[k][j] : -1.0;
          if (resume >= 0.0)
            $display("resume tap %0d: clock back at %0.1f us, its first frame left a tool %0.1f us later",
                     k, tap_returns[k][j] / 1000.0, resume / 1000.0);
          board.check(resume >= 0.0 && resume <= real'(check.limit),
                      $sformatf("expected line %0d: tap %0d, clock back at %0.1f ns, %s", check.line,
                                k, tap_returns[k][j], resume < 0.0 ? "no frame of it left a tool after that"
                                : $sformatf("first frame left a tool %0.1f ns later, limit %0d ns",
                                            resume, check.limit)));
        end
      end else if (check.from_ns >= 0.0) begin
        longint span_bytes = 0;
        int frames = 0;
        real first = -1.0;
        real last = -1.0;
        longint kbps;
        foreach (tap_starts[k][j])
          if (tap_starts[k][j] >= check.from_ns && tap_starts[k][j] < check.to_ns) begin
            if (first < 0.0) first = tap_starts[k][j];
            last = tap_ends[k][j];
            frames++;
            span_bytes += longint'((tap_ends[k][j] - tap_starts[k][j]) * (1.0 + tap_ppm[k] * 1.0e-6) / 8.0);
          end
        kbps = rate_kbps(span_bytes, first, last);
        report_rate($sformatf("tap %0d from %0.1f to %0.1f us", k, check.from_ns / 1000.0,
                              check.to_ns / 1000.0), frames, span_bytes - 20 * frames, span_bytes, first, last);
        board.check(kbps >= check.limit,
                    $sformatf("expected line %0d: tap %0d at %0d kb/s from %0.0f to %0.0f ns, at least %0d kb/s required",
                              check.line, k, kbps, check.from_ns, check.to_ns, check.limit));
      end else begin
        longint kbps = check.kind == "tap"
          ? rate_kbps(tap_wire_bytes[k], tap_first_ns[k], tap_end_ns[k])
          : rate_kbps(board.tool_wire_bytes[k], board.tool_first_ns[k], board.tool_end_ns[k]);
        board.check(kbps >= check.limit,
                    $sformatf("expected line %0d: %s %0d at %0d kb/s, at least %0d kb/s required",
                              check.line, check.kind, k, kbps, check.limit));
      end
    end
  endfunction

  // TRANSMIT CREDIT AT IDLE
  // Once the outputs are idle every tool's reservation count must be back at one largest
  // frame and its tx_free at the whole FIFO less the tool's margin. Words reserved for a
  // frame that never reached the tool would stop its scheduler for good.
  localparam int IDLE_RESERVED = 250;
  localparam int IDLE_TX_FREE  = 512 - 8;

  function automatic void check_tx_credit();
`ifndef NPB_NETLIST
    for (int t = 0; t < 4; t++) begin
      int reserved = int'(dut.xbar.sched.reserved[10*t +: 10]);
      int free_words = int'(dut.tx_free[t]);
      board.check(reserved == IDLE_RESERVED && free_words == IDLE_TX_FREE,
                  $sformatf("tool %0d at idle: %0d words reserved, tx_free %0d, expected %0d and %0d",
                            t, reserved, free_words, IDLE_RESERVED, IDLE_TX_FREE));
    end
`endif
  endfunction

  // OWNER BUS LOAD
  // Every rate run prints owner 0's bus load. A probe that is missing or saw no transfer
  // fails the run rather than printing a zero.
  function automatic void check_owner_bus();
    board.check(owner_probe.probe_present, "owner 0 bus probe not present in this build");
    if (!owner_probe.probe_present) return;
    $display("%s", owner_probe.bus_summary());
    board.check(owner_probe.busy_cycles > 0 && owner_probe.beats > 0
                && owner_probe.busy_cycles >= owner_probe.beats
                && owner_probe.unknown_samples == 0,
                $sformatf("owner 0 bus probe: %0d busy cycles, %0d beats, %0d unknown samples",
                          owner_probe.busy_cycles, owner_probe.beats,
                          owner_probe.unknown_samples));
  endfunction

`ifndef NPB_NETLIST
  function automatic void check_pool_probe();
    string left = owner_probe.pool_leftover();
    $display("probe: %0d refusals at owner 0 seen, %0d frames placed, %0d streamed, %0d discarded, %0d probe errors",
             owner_probe.refusals, owner_probe.placed, owner_probe.streamed,
             owner_probe.discarded, owner_probe.probe_errors);
    for (int k = 0; k < 4; k++)
      if (owner_probe.lowest_pool[k] < 256)
        $display("probe lowest pool %s", owner_probe.lowest_where[k]);
    for (int k = 0; k < 4; k++)
      $display("probe lowest pools of parser %0d at owners 0 to 3: %0d %0d %0d %0d", k,
               owner_probe.lowest_at_owner[k][0], owner_probe.lowest_at_owner[k][1],
               owner_probe.lowest_at_owner[k][2], owner_probe.lowest_at_owner[k][3]);
    board.check(owner_probe.probe_errors == 0 && left == "",
                $sformatf("pool probe: %0d errors,%s", owner_probe.probe_errors, left));
  endfunction
`endif

  // MAIN
  initial begin
    bit   idle;
    real  drain_start;
    int   limit;
    if (!$value$plusargs("scenario=%s", scenario_dir)) scenario_dir = "tests/cases/line_rate_min";
    scenario = scenario_dir;
    for (int i = scenario_dir.len() - 1; i >= 0; i--)
      if (scenario_dir.getc(i) == "/") begin
        scenario = scenario_dir.substr(i + 1, scenario_dir.len() - 1);
        break;
      end
    board = new(scenario);
    if ($value$plusargs("drain_limit_ns=%d", limit)) drain_limit_ns = real'(limit);
    if ($value$plusargs("watchdog_ns=%d", limit)) watchdog_ns = real'(limit);
    void'($value$plusargs("spi_half_ns=%d", fixed_half_ns));
    read_stimulus({scenario_dir, "/stimulus.txt"});
    read_expected({scenario_dir, "/expected.txt"});
    if (parse_errors > 0) begin
      $display("%s: %0d passed, %0d failed", scenario, board.passed, board.failed);
      $fatal(1, "%s: scenario files could not be read", scenario);
    end
    $display("note %s: %0d frames, %0d host accesses, %0d resets, end at %0.0f ns", scenario,
             tap_frames[0].size() + tap_frames[1].size() + tap_frames[2].size()
             + tap_frames[3].size(), accesses.size(), resets.size(), end_ns);

    fork
      begin
        #(end_ns + watchdog_ns);
        board.fail($sformatf("timeout at %0.1f ns", $realtime));
        $display("%s: %0d passed, %0d failed", scenario, board.passed, board.failed);
        $fatal(1, "%s: timeout", scenario);
      end
    join_none

    // CS_N rises once so that the shift logic is cleared as the device would be after
    // configuration. Its flops reset on the edge in simulation, not on the level.
    #1.0;
    spi_host_cs_n = 1'b1;
    start = 1'b1;
    fork
      run_host();
    join_none
    foreach (resets[i]) begin
      automatic DomainReset reset = resets[i];
      fork
        run_reset(reset);
      join_none
    end

    // DRAIN
    #(end_ns);
    drain_start = $realtime;
    forever begin
      idle = host_done;
      for (int t = 0; t < 4; t++)
        if ($realtime - board.last_activity[t] < DRAIN_IDLE_NS) idle = 0;
      for (int t = 0; t < 4; t++) if (tap_frames[t].size() > 0) idle = 0;
      if (idle) break;
      if ($realtime - drain_start > drain_limit_ns) begin
        board.fail($sformatf("outputs not idle %0.0f ns after E (taps left %0d %0d %0d %0d, host done %0d)",
                             drain_limit_ns, tap_frames[0].size(), tap_frames[1].size(),
                             tap_frames[2].size(), tap_frames[3].size(), host_done));
        break;
      end
      #1000.0;
    end
    $display("note %s: drained at %0.1f ns", scenario, $realtime);
    check_tx_credit();

    // CHECKS
    board.final_frames();
    check_rates();
`ifndef NPB_NETLIST
    if (rate_checks.size() > 0) check_owner_bus();
    if (owner_probe.pool_enabled) check_pool_probe();
`else
    // The netlist keeps no hierarchy for the probes, so the bus figure is not measured there.
    if (rate_checks.size() > 0) $display("owner 0 bus: not measured on the netlist");
`endif
    wait (host_done);
    drop_links();
    check_phy_resets();
    if (!$test$plusargs("no_counters")) check_counters();
    if ($test$plusargs("mdio")) check_mdio();
    board.check(status_pattern_errors == 0, "SPI status bytes");
    board.check(spi_cut_count == spi_cut_lines,
                $sformatf("%0d SPI transactions cut, %0d X spi lines", spi_cut_count, spi_cut_lines));
    $display("note %s: finished at %0.1f ns", scenario, $realtime);
    $display("%s: %0d passed, %0d failed", scenario, board.passed, board.failed);
    if (board.failed > 0) $fatal(1, "%s failed", scenario);
    $finish;
  end

endmodule
