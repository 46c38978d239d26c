// Self-checking testbench of the parser, driven by the generated command file.
`timescale 1ns / 1ps

module tb_parser;

  localparam int TAP          = 1;
  localparam int STREAM_DEPTH = 1 << 17;
  localparam int EXPECT_MAX   = 4096;
  localparam int BEAT_MAX     = 1 << 18;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;

  // DUT PORTS
  logic             rx_valid;
  logic             rx_ready;
  logic [63:0]      rx_data;
  logic             rx_sop;
  logic             rx_eop;
  logic [2:0]       rx_bytes;
  logic             pq_valid;
  logic [2:0]       pq_queue;
  logic [63:0]      pq_data;
  logic             pq_sop;
  logic             pq_eop;
  logic [2:0]       pq_bytes;
  logic [4:0][9:0]  pq_free;
  logic [3:0]       cr_valid;
  logic [3:0][1:0]  cr_source;
  logic [3:0][5:0]  cr_cells;
  logic [3:0]       cr_context;
  logic [3:0]       rsv_request;
  logic [3:0]       rsv_answer_valid;
  logic [3:0][1:0]  rsv_answer_source;
  logic [3:0]       rsv_answer_granted;
  logic [3:0]       cn_valid;
  logic [3:0]       cn_open;
  logic [3:0][5:0]  cn_context;
  logic [3:0][1:0]  cn_tap;
  logic [3:0][1:0]  cn_tool;
  logic [3:0][29:0] cn_fingerprint;
  logic [351:0]     cfg_key;                // shadow copy, streamed at a commit
  logic [511:0]     cfg_map;
  logic [351:0]     cfg_frag_key;           // shadow copy, kept through a reset
  logic             cfg_word_valid;
  logic [5:0]       cfg_word_index;
  logic [31:0]      cfg_word_data;
  logic [10:0]      cfg_tiny_threshold;
  logic             commit_request;
  logic             parser_parked;
  logic             cfg_commit;
  logic             credits_ready;
  logic [15:0]      stat_event;
  logic             parser_idle;

  npb_parser #(.TAP_ID(TAP)) dut (.*);

  // RECEIVE FIFO MODEL
  // Whole frames are queued before their first word is shown, as the receive FIFO does.
  logic [63:0] stream_data  [STREAM_DEPTH];
  logic        stream_sop   [STREAM_DEPTH];
  logic        stream_eop   [STREAM_DEPTH];
  logic [2:0]  stream_bytes [STREAM_DEPTH];
  int          stream_tail = 0;              // written by the command process
  int          stream_head = 0;              // written on accept

  assign rx_valid = stream_head != stream_tail;
  assign rx_data  = stream_data[stream_head % STREAM_DEPTH];
  assign rx_sop   = stream_sop[stream_head % STREAM_DEPTH];
  assign rx_eop   = stream_eop[stream_head % STREAM_DEPTH];
  assign rx_bytes = stream_bytes[stream_head % STREAM_DEPTH];

  int sop_accepts = 0;
  int eop_accepts = 0;
  int last_sop_cycle = 0;
  int first_sop_cycle = -1;
  int rate_base = 0;                          // sop_accepts at RATE_BEGIN

  bit flush_request = 1'b0;                  // a core reset empties the receive FIFO

  always @(posedge clk) begin
    if (flush_request) begin
      stream_head <= stream_tail;
    end else if (rx_valid && rx_ready) begin
      stream_head <= stream_head + 1;
      if (rx_sop) begin
        sop_accepts    <= sop_accepts + 1;
        last_sop_cycle <= cycle;
        if (sop_accepts == rate_base) first_sop_cycle <= cycle;
      end
      if (rx_eop) eop_accepts <= eop_accepts + 1;
    end
  end

  // QUEUE MODEL
  // Each queue reports a fixed free figure set by the commands, as if drained at once.
  int free_level [5];

  always_comb
    for (int q = 0; q < 5; q++) pq_free[q] = 10'(free_level[q]);

  // EXPECTED QUEUE WRITES
  int          expect_count = 0;
  int          expect_next = 0;
  int          expect_queue  [EXPECT_MAX];
  int          expect_beats  [EXPECT_MAX];
  int          expect_bytes  [EXPECT_MAX];
  int          expect_offset [EXPECT_MAX];
  logic [63:0] expect_data   [BEAT_MAX];
  int          expect_fill = 0;
  string       section = "start";

  logic [63:0] seen_data [300];
  int          seen_beats = 0;
  int          seen_queue = 0;
  int          outputs = 0;

  // Credits the testbench returns by itself for every fragment it sees (AUTOCREDIT).
  bit          auto_credit = 1'b0;
  int          auto_owner [1024];
  int          auto_cells [1024];
  int          auto_tail = 0;
  int          auto_head = 0;

  task automatic check_frame(input int queue, input int beats, input logic [2:0] bytes);
    int index;
    bit good;
    string why;
    outputs++;
    if (expect_next >= expect_count) begin
      $display("FAIL [%s] unexpected write to queue %0d, %0d beats, D0 %016h", section, queue,
               beats, seen_data[0]);
      failed++;
      return;
    end
    index = expect_next;
    expect_next++;
    good = 1'b1;
    why = "";
    if (queue != expect_queue[index]) begin
      good = 1'b0;
      why = $sformatf("queue %0d, expected %0d", queue, expect_queue[index]);
    end else if (beats != expect_beats[index]) begin
      good = 1'b0;
      why = $sformatf("%0d beats, expected %0d", beats, expect_beats[index]);
    end else if (32'(bytes) != expect_bytes[index]) begin
      good = 1'b0;
      why = $sformatf("last bytes %0d, expected %0d", bytes, expect_bytes[index]);
    end else begin
      for (int b = 0; b < beats; b++)
        if (good && seen_data[b] !== expect_data[expect_offset[index] + b]) begin
          good = 1'b0;
          why = $sformatf("beat %0d is %016h, expected %016h", b, seen_data[b],
                          expect_data[expect_offset[index] + b]);
        end
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%s] write %0d: %s", section, index, why);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      // frames not yet written when the core is reset are lost
      expect_next = expect_count;
      seen_beats  = 0;
    end else if (pq_valid) begin
      if (pq_sop != (seen_beats == 0)) begin
        $display("FAIL [%s] sop out of place on beat %0d", section, seen_beats);
        failed++;
      end
      if (seen_beats != 0 && 32'(pq_queue) != seen_queue) begin
        $display("FAIL [%s] queue changed inside a frame", section);
        failed++;
      end
      if (seen_beats == 0) begin
        seen_queue = 32'(pq_queue);
        if (pq_queue > 3'd4) begin
          $display("FAIL [%s] queue %0d does not exist", section, pq_queue);
          failed++;
        end
      end
      if (seen_beats < 300) seen_data[seen_beats] = pq_data;
      seen_beats++;
      if (pq_eop) begin
        if (seen_beats > free_level[seen_queue]) begin
          $display("FAIL [%s] %0d words written to queue %0d with %0d free", section,
                   seen_beats, seen_queue, free_level[seen_queue]);
          failed++;
        end
        check_frame(seen_queue, seen_beats, pq_bytes);
        if (auto_credit && seen_queue == 4 && seen_data[0][63:62] == 2'd1 && !seen_data[0][54]) begin
          auto_owner[auto_tail % 1024] = 32'(seen_data[0][57:56]);
          auto_cells[auto_tail % 1024] = (32'(seen_data[0][42:32]) + 31) / 32;
          auto_tail++;
        end
        seen_beats = 0;
      end
    end
  end

  // TABLE SEARCH TIMES
  // From the cycle a search starts to the cycle its result is ready, per RATE_BEGIN window.
  int search_begin = 0;
  int search_count = 0;
  int search_least = 0;
  int search_most = 0;
  int search_total = 0;

  always @(posedge clk) begin
    if (dut.search_start) search_begin = cycle;
    if (dut.search_done) begin
      int span;
      span = cycle - search_begin;
      if (search_count == 0 || span < search_least) search_least = span;
      if (search_count == 0 || span > search_most) search_most = span;
      search_total += span;
      search_count++;
    end
  end

  // COUNTERS
  int counter [16];
  initial for (int n = 0; n < 16; n++) counter[n] = 0;
  always @(posedge clk)
    for (int n = 0; n < 16; n++)
      if (rst)                counter[n] = 0;
      else if (stat_event[n]) counter[n] = counter[n] + 1;

  // CREDIT RETURNS
  int command_owner [256];
  int command_source [256];
  int command_cells [256];
  int command_contexts [256];
  int command_tail = 0;
  int command_head = 0;

  always @(negedge clk) begin
    cr_valid <= '0;
    if (command_head != command_tail) begin
      int k;
      k = command_owner[command_head % 256];
      cr_valid[k]   <= 1'b1;
      cr_source[k]  <= 2'(command_source[command_head % 256]);
      cr_cells[k]   <= 6'(command_cells[command_head % 256]);
      cr_context[k] <= command_contexts[command_head % 256] != 0;
      command_head  <= command_head + 1;
    end else if (auto_head != auto_tail) begin
      int k;
      k = auto_owner[auto_head % 1024];
      cr_valid[k]   <= 1'b1;
      cr_source[k]  <= 2'(TAP);
      cr_cells[k]   <= 6'(auto_cells[auto_head % 1024]);
      cr_context[k] <= 1'b1;
      auto_head     <= auto_head + 1;
    end
  end

  // RESERVE ANSWERS
  int armed_count [4];
  int armed_granted [4][16];
  int armed_delay [4][16];
  int used_count [4];
  int answer_cycle [4];
  int answer_granted [4];

  initial for (int k = 0; k < 4; k++) begin
    armed_count[k] = 0;
    used_count[k] = 0;
    answer_cycle[k] = -1;
  end

  always @(negedge clk) begin
    rsv_answer_valid <= '0;
    for (int k = 0; k < 4; k++) begin
      if (rsv_request[k]) begin
        if (used_count[k] >= armed_count[k]) begin
          $display("FAIL [%s] unexpected reserve request to owner %0d", section, k);
          failed++;
        end else begin
          answer_cycle[k]   = cycle + armed_delay[k][used_count[k] % 16];
          answer_granted[k] = armed_granted[k][used_count[k] % 16];
          used_count[k]     = used_count[k] + 1;
        end
      end
      if (answer_cycle[k] == cycle) begin
        rsv_answer_valid[k]   <= 1'b1;
        rsv_answer_source[k]  <= 2'(TAP);
        rsv_answer_granted[k] <= answer_granted[k] != 0;
        answer_cycle[k]        = -1;
      end else if (answer_cycle[k] < 0 && k == 2) begin
        // another parser's answer on the same bus is ignored
        rsv_answer_valid[k]   <= 1'b1;
        rsv_answer_source[k]  <= 2'(TAP + 1);
        rsv_answer_granted[k] <= 1'b1;
      end
    end
  end

  // TOEPLITZ KNOWN ANSWERS
  // A second hash unit is loaded with the example tuples directly. Its fragment hash runs
  // on address, address and five tail bytes, so every example fits it. The flow hash sorts
  // the addresses, so it is compared on address-only examples whose source is the lower
  // address.
  localparam logic [351:0] RESET_KEY = {
    128'h6d5a56da_255b0ec2_4167253d_43a38fb0, 128'hd0ca2bcb_ae7b30b4_77cb2da3_8030f20c,
    96'h6a42b73b_beac01fa_6d5a56da};
  localparam logic [351:0] TEST_FRAG_KEY = {
    128'h3c8a17e5_d2916f40_b7a35e0c_981d24fb, 128'h6e02c7a9_514be8f3_190d7c62_a4f05b8e,
    96'h2d73c619_e0a84f57_c1365d9a};

  logic         kat_write = 1'b0;
  logic [3:0]   kat_address;
  logic [63:0]  kat_word;
  logic         kat_start = 1'b0;
  logic         kat_ipv6;
  logic [7:0]   kat_next;
  logic [31:0]  kat_ident;
  logic         kat_done;
  logic         kat_key_write = 1'b0;
  logic [5:0]   kat_key_address;
  logic [31:0]  kat_key_data;
  logic [31:0]  kat_flow;
  logic [31:0]  kat_frag;

  npb_parser_hash kat_hasher (
    .clk              (clk),
    .rst              (rst),
    .word_write       (kat_write),
    .word_address     (kat_address),
    .word_data        (kat_word),
    .start            (kat_start),
    .half             (1'b0),
    .ipv4             (!kat_ipv6),
    .ipv6             (kat_ipv6),
    .vlan_count       (2'd0),
    .tail_first       (8'd0),
    .port_source      (16'd0),
    .port_destination (16'd0),
    .frag_next        (kat_next),
    .frag_ident       (kat_ident),
    .config_write     (kat_key_write),
    .config_address   (kat_key_address),
    .config_data      (kat_key_data),
    .map_word         (),
    .done             (kat_done),
    .flow_hash        (kat_flow),
    .frag_hash        (kat_frag)
  );

  // tuple bit j is tuple[295 - j]; addresses of 4 or 16 bytes, then five tail bytes
  task automatic known_answer(input string name, input logic [295:0] tuple, input bit ipv6,
                              input logic [31:0] expected, input bit flow_too = 1'b1,
                              input logic [31:0] expected_flow = expected);
    logic [7:0]   frame [64];
    logic [127:0] source;
    logic [127:0] destination;
    int           length;
    int           first;
    bit           sorted;
    length = ipv6 ? 16 : 4;
    first  = ipv6 ? 22 : 26;
    source      = ipv6 ? tuple[295 -: 128] : {tuple[295 -: 32], 96'd0};
    destination = ipv6 ? tuple[167 -: 128] : {tuple[263 -: 32], 96'd0};
    for (int k = 0; k < 64; k++) frame[k] = 8'(k * 7 + 3);
    for (int k = 0; k < length; k++) begin
      frame[first + k]          = source[127 - 8 * k -: 8];
      frame[first + length + k] = destination[127 - 8 * k -: 8];
    end
    sorted = flow_too && source < destination &&
             (ipv6 ? tuple[39:0] == '0 : tuple[231:192] == '0);
    @(negedge clk);
    for (int w = 0; w < 8; w++) begin
      kat_write   = 1'b1;
      kat_address = 4'(w);
      for (int b = 0; b < 8; b++) kat_word[8 * b +: 8] = frame[8 * w + b];
      @(negedge clk);
    end
    kat_write = 1'b0;
    kat_ipv6  = ipv6;
    kat_next  = ipv6 ? tuple[39 -: 8] : tuple[231 -: 8];
    kat_ident = ipv6 ? tuple[31:0] : tuple[223 -: 32];
    kat_start = 1'b1;
    @(negedge clk);
    kat_start = 1'b0;
    while (!kat_done) @(negedge clk);
    if (kat_frag === expected && (!sorted || kat_flow === expected_flow)) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [toeplitz] %s: fragment %08h, flow %08h (checked %0d), expected %08h and %08h",
               name, kat_frag, kat_flow, sorted, expected, expected_flow);
    end
  endtask

  task automatic rss_ipv4(input logic [31:0] source, input logic [31:0] destination,
                          input logic [15:0] source_port, input logic [15:0] destination_port,
                          input logic [31:0] address_hash, input logic [31:0] port_hash);
    known_answer("IPv4 addresses", {source, destination, 232'd0}, 1'b0, address_hash);
    known_answer("IPv4 with ports", {source, destination, source_port, destination_port,
                                     200'd0}, 1'b0, port_hash);
  endtask

  task automatic rss_ipv6(input logic [127:0] source, input logic [127:0] destination,
                          input logic [15:0] source_port, input logic [15:0] destination_port,
                          input logic [31:0] address_hash, input logic [31:0] port_hash);
    known_answer("IPv6 addresses", {source, destination, 40'd0}, 1'b1, address_hash);
    known_answer("IPv6 with ports", {source, destination, source_port, destination_port,
                                     8'd0}, 1'b1, port_hash);
  endtask

  // Figures of the RSS verification examples (Microsoft, "Verifying the RSS Hash
  // Calculation"), source and destination as the hash input takes them.
  task automatic known_answers();
    section = "toeplitz";
    // the known-answer unit takes the reset key as both keys through its word port, last
    // word first
    load_kat_key(0, RESET_KEY);
    load_kat_key(32, RESET_KEY);
    rss_ipv4({8'd66, 8'd9, 8'd149, 8'd187}, {8'd161, 8'd142, 8'd100, 8'd80}, 16'd2794, 16'd1766,
             32'h323e8fc2, 32'h51ccc178);
    rss_ipv4({8'd199, 8'd92, 8'd111, 8'd2}, {8'd65, 8'd69, 8'd140, 8'd83}, 16'd14230, 16'd4739,
             32'hd718262a, 32'hc626b0ea);
    rss_ipv4({8'd24, 8'd19, 8'd198, 8'd95}, {8'd12, 8'd22, 8'd207, 8'd184}, 16'd12898, 16'd38024,
             32'hd2d0a5de, 32'h5c2b394a);
    rss_ipv4({8'd38, 8'd27, 8'd205, 8'd30}, {8'd209, 8'd142, 8'd163, 8'd6}, 16'd48228, 16'd2217,
             32'h82989176, 32'hafc7327f);
    rss_ipv4({8'd153, 8'd39, 8'd163, 8'd191}, {8'd202, 8'd188, 8'd127, 8'd2}, 16'd44251, 16'd1303,
             32'h5d1809c5, 32'h10e828a2);
    rss_ipv6(128'h3ffe_2501_0200_1fff_0000_0000_0000_0007,
             128'h3ffe_2501_0200_0003_0000_0000_0000_0001, 16'd2794, 16'd1766,
             32'h2cc18cd5, 32'h40207d3d);
    rss_ipv6(128'h3ffe_0501_0008_0000_0260_97ff_fe40_efab,
             128'hff02_0000_0000_0000_0000_0000_0000_0001, 16'd14230, 16'd4739,
             32'h0f0c461c, 32'hdde51bbf);
    rss_ipv6(128'h3ffe_1900_4545_0003_0200_f8ff_fe21_67cf,
             128'hfe80_0000_0000_0000_0200_f8ff_fe21_67cf, 16'd44251, 16'd38024,
             32'h4b61e985, 32'h02d1feef);
    // last input bits of the 296-bit tuple, from key bits 288 to 326 by hand
    known_answer("input bit 295", 296'd1, 1'b1, 32'h5600fd36);
    known_answer("input bits 289 to 295", 296'h7f, 1'b1, 32'hb0c8a888);
    known_answer("input bit 288", 296'h80, 1'b1, 32'hbeac01fa);

    // Fragment key other than the reset value, the model's known answers. The flow hash of
    // the first address-only example must keep the host key.
    load_kat_key(32, TEST_FRAG_KEY);
    known_answer("IPv4 fragment tuple, test key",
                 {8'd192, 8'd0, 8'd2, 8'd17, 8'd198, 8'd51, 8'd100, 8'd200, 8'd17, 16'h4d2e,
                  208'd0}, 1'b0, 32'h9813d172, 1'b0);
    known_answer("IPv6 fragment tuple, test key",
                 {128'h2001_0db8_0000_0000_0000_0000_0000_0017,
                  128'h2001_0db8_ffff_0000_0000_0000_0000_00c8, 8'd6, 32'h89abcdef}, 1'b1,
                 32'h378af8d9, 1'b0);
    known_answer("IPv4 addresses, test fragment key", {8'd66, 8'd9, 8'd149, 8'd187, 8'd161,
                 8'd142, 8'd100, 8'd80, 232'd0}, 1'b0, 32'he5cb8056, 1'b1, 32'h323e8fc2);
    load_kat_key(32, RESET_KEY);
    known_answer("IPv4 fragment tuple, reset key again",
                 {8'd192, 8'd0, 8'd2, 8'd17, 8'd198, 8'd51, 8'd100, 8'd200, 8'd17, 16'h4d2e,
                  208'd0}, 1'b0, 32'h6171ea3d, 1'b0);
  endtask

  task automatic load_kat_key(input int base, input logic [351:0] key);
    @(negedge clk);
    for (int w = 10; w >= 0; w--) begin
      kat_key_write   = 1'b1;
      kat_key_address = 6'(base + w);
      kat_key_data    = key[351 - 32 * w -: 32];
      @(negedge clk);
    end
    kat_key_write = 1'b0;
  endtask

  // COMMAND HELPERS
  function automatic logic [63:0] hex64(input string text);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      logic [3:0] digit;
      c = text[i];
      if (c >= "0" && c <= "9")      digit = 4'(c - "0");
      else if (c >= "a" && c <= "f") digit = 4'(c - "a" + 10);
      else                           digit = 4'(c - "A" + 10);
      value = {value[59:0], digit};
    end
    return value;
  endfunction

  function automatic int split(input string text, output string tokens [$]);
    string token;
    tokens.delete();
    token = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\n" || text[i] == "\r") begin
        if (token.len() != 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, text[i]};
      end
    end
    if (token.len() != 0) tokens.push_back(token);
    return tokens.size();
  endfunction

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 12) begin
      @(negedge clk);
      waited++;
      if (parser_idle && stream_head == stream_tail && !pq_valid &&
          command_head == command_tail && auto_head == auto_tail) quiet++;
      else quiet = 0;
      if (waited > 200000) begin
        $display("FAIL [%s] parser never became idle", section);
        failed++;
        $display("parser: %0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  // As the register block does: park every parser, stream KEY0 to KEY10, MAP0 to MAP15 and
  // FRAG_KEY0 to FRAG_KEY10 with idle cycles between some words (host reads take the mirror
  // port), then commit.
  int stream_gaps = 0;

  task automatic stream_words();
    int words;
    bit moved;
    words = 0;
    moved = 1'b0;
    for (int i = 0; i < 43; i++) begin
      if (i > 10 && i < 16) continue;
      if ((words * 7 + stream_gaps) % 5 == 0) begin
        @(negedge clk);
        if (rx_ready || !parser_parked) moved = 1'b1;
      end
      cfg_word_valid = 1'b1;
      cfg_word_index = 6'(i);
      cfg_word_data  = i < 16 ? cfg_key[351 - 32 * i -: 32] :
                       i < 32 ? cfg_map[32 * (i - 16) +: 32] : cfg_frag_key[351 - 32 * (i - 32) -: 32];
      @(negedge clk);
      if (rx_ready || !parser_parked) moved = 1'b1;
      cfg_word_valid = 1'b0;
      cfg_word_index = 6'(i * 13);
      cfg_word_data  = ~cfg_word_data;
      words++;
    end
    stream_gaps++;
    @(negedge clk);
    if (rx_ready || !parser_parked) moved = 1'b1;
    if (!moved) passed++;
    else begin
      failed++;
      $display("FAIL [%s] parser left its park during the configuration stream", section);
    end
    cfg_commit     = 1'b1;
    commit_request = 1'b0;
    @(negedge clk);
    cfg_commit = 1'b0;
  endtask

  task automatic commit();
    @(negedge clk);
    commit_request = 1'b1;
    while (!parser_parked) @(negedge clk);
    stream_words();
  endtask

  // COMMANDS
  initial begin
    int    file;
    string line;
    string tokens [$];
    string path;
    int    count;
    bit    ended;

    for (int q = 0; q < 5; q++) free_level[q] = 512;
    cr_valid = '0;
    cn_valid = '0;
    cn_open = '0;
    cn_context = '0;
    cn_tap = '0;
    cn_tool = '0;
    cn_fingerprint = '0;
    cr_source = '0;
    cr_cells = '0;
    cr_context = '0;
    rsv_answer_valid = '0;
    rsv_answer_source = '0;
    rsv_answer_granted = '0;
    cfg_key = RESET_KEY;
    cfg_map = {64{8'hE4}};
    cfg_frag_key = RESET_KEY;
    cfg_word_valid = 1'b0;
    cfg_word_index = '0;
    cfg_word_data = '0;
    cfg_tiny_threshold = '0;
    commit_request = 1'b0;
    cfg_commit = 1'b0;
    credits_ready = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $display("parser: 0 passed, 1 failed");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // no frame is taken before the first configuration stream ends
    for (int w = 0; w < 8; w++) begin
      stream_data[w]  = 64'h0;
      stream_sop[w]   = w == 0;
      stream_eop[w]   = w == 7;
      stream_bytes[w] = 3'd0;
    end
    stream_tail = 8;
    credits_ready = 1'b1;
    repeat (20) @(negedge clk);
    if (stream_head == 0) passed++;
    else begin
      failed++;
      $display("FAIL [start] frame taken before the first configuration stream");
    end

    // no frame is taken before the owners' sweeps end
    credits_ready = 1'b0;
    commit();
    repeat (20) @(negedge clk);
    if (stream_head == 0) passed++;
    else begin
      failed++;
      $display("FAIL [start] frame taken before credits_ready");
    end
    stream_tail = 0;
    @(negedge clk);
    credits_ready = 1'b1;

    known_answers();

    ended = 1'b0;
    while (!ended && !$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      count = split(line, tokens);
      if (count == 0 || tokens[0][0] == "#") continue;
      case (tokens[0])
        "SECTION": begin
          section = tokens[1];
        end
        "FRAME": begin
          int size;
          string text;
          size = tokens[1].atoi();
          text = tokens[2];
          for (int w = 0; w < (size + 7) / 8; w++) begin
            logic [63:0] word;
            word = '0;
            for (int b = 0; b < 8; b++)
              if (8 * w + b < size) word[8 * b +: 8] = 8'(hex64(text.substr(16 * w + 2 * b,
                                                                             16 * w + 2 * b + 1)));
            stream_data[stream_tail % STREAM_DEPTH]  = word;
            stream_sop[stream_tail % STREAM_DEPTH]   = w == 0;
            stream_eop[stream_tail % STREAM_DEPTH]   = w == (size + 7) / 8 - 1;
            stream_bytes[stream_tail % STREAM_DEPTH] = 3'(size % 8);
            stream_tail++;
          end
        end
        "EXPECT": begin
          expect_queue[expect_count]  = tokens[1].atoi();
          expect_beats[expect_count]  = tokens[2].atoi();
          expect_bytes[expect_count]  = tokens[3].atoi();
          expect_offset[expect_count] = expect_fill;
          for (int b = 0; b < expect_beats[expect_count]; b++)
            expect_data[expect_fill + b] = hex64(tokens[4 + b]);
          expect_fill += expect_beats[expect_count];
          expect_count++;
        end
        "WAIT_IDLE": wait_idle();
        "CYCLES": repeat (tokens[1].atoi()) @(negedge clk);
        "FREE": free_level[tokens[1].atoi()] = tokens[2].atoi();
        "CREDIT": begin
          command_owner[command_tail % 256]    = tokens[1].atoi();
          command_source[command_tail % 256]   = tokens[2].atoi();
          command_cells[command_tail % 256]    = tokens[3].atoi();
          command_contexts[command_tail % 256] = tokens[4].atoi();
          command_tail++;
        end
        "NOTICE": begin
          int k;
          @(negedge clk);
          k = tokens[1].atoi();
          cn_valid[k]       = 1'b1;
          cn_open[k]        = tokens[2].atoi() != 0;
          cn_context[k]     = 6'(tokens[3].atoi());
          cn_tap[k]         = 2'(tokens[4].atoi());
          cn_tool[k]        = 2'(tokens[5].atoi());
          cn_fingerprint[k] = 30'(hex64(tokens[6]));
          @(negedge clk);
          cn_valid = '0;
        end
        "NOTICES": begin
          int n;
          @(negedge clk);
          n = tokens[1].atoi();
          for (int i = 0; i < n; i++) begin
            int k;
            k = tokens[2 + 6 * i].atoi();
            cn_valid[k]       = 1'b1;
            cn_open[k]        = tokens[3 + 6 * i].atoi() != 0;
            cn_context[k]     = 6'(tokens[4 + 6 * i].atoi());
            cn_tap[k]         = 2'(tokens[5 + 6 * i].atoi());
            cn_tool[k]        = 2'(tokens[6 + 6 * i].atoi());
            cn_fingerprint[k] = 30'(hex64(tokens[7 + 6 * i]));
          end
          @(negedge clk);
          // fields of an idle bus change, so a late use of them shows
          cn_valid       = '0;
          cn_context     = ~cn_context;
          cn_tool        = ~cn_tool;
          cn_fingerprint = ~cn_fingerprint;
        end
        "NOTICE_TRAIN": begin
          int n;
          @(negedge clk);
          n = tokens[1].atoi();
          for (int i = 0; i < n; i++) begin
            int k;
            k = tokens[2 + 6 * i].atoi();
            cn_valid          = '0;
            cn_valid[k]       = 1'b1;
            cn_open[k]        = tokens[3 + 6 * i].atoi() != 0;
            cn_context[k]     = 6'(tokens[4 + 6 * i].atoi());
            cn_tap[k]         = 2'(tokens[5 + 6 * i].atoi());
            cn_tool[k]        = 2'(tokens[6 + 6 * i].atoi());
            cn_fingerprint[k] = 30'(hex64(tokens[7 + 6 * i]));
            @(negedge clk);
          end
          cn_valid       = '0;
          cn_context     = ~cn_context;
          cn_tool        = ~cn_tool;
          cn_fingerprint = ~cn_fingerprint;
        end
        "RESERVE": begin
          int k;
          k = tokens[1].atoi();
          armed_granted[k][armed_count[k] % 16] = tokens[2].atoi();
          armed_delay[k][armed_count[k] % 16]   = tokens[3].atoi();
          armed_count[k]++;
        end
        "TINY": cfg_tiny_threshold = 11'(tokens[1].atoi());
        "KEY": begin
          for (int w = 0; w < 11; w++)
            cfg_key[351 - 32 * w -: 32] = 32'(hex64(tokens[1].substr(8 * w, 8 * w + 7)));
        end
        "FRAG_KEY": begin
          for (int w = 0; w < 11; w++)
            cfg_frag_key[351 - 32 * w -: 32] = 32'(hex64(tokens[1].substr(8 * w, 8 * w + 7)));
        end
        "MAP": begin
          for (int w = 0; w < 16; w++)
            cfg_map[511 - 32 * w -: 32] = 32'(hex64(tokens[1].substr(8 * w, 8 * w + 7)));
        end
        "COMMIT": commit();
        "COMMIT_AFTER_FRAMES": begin
          int target;
          target = eop_accepts + tokens[1].atoi();
          while (eop_accepts < target) @(negedge clk);
          commit();
        end
        // commit_request raised the given number of cycles after a hash job starts, while
        // the job has not yet reached its map lookup
        "COMMIT_IN_JOB": begin
          while (!dut.header_valid) @(negedge clk);
          repeat (tokens[1].atoi()) @(negedge clk);
          if (dut.header_valid || dut.hash_stage == 2'd1) passed++;
          else begin
            failed++;
            $display("FAIL [%s] commit %0d cycles after the start came after the hash job",
                     section, tokens[1].atoi());
          end
          commit_request = 1'b1;
          while (!parser_parked) @(negedge clk);
          stream_words();
        end
        "COUNT": begin
          int n;
          int value;
          n = tokens[1].atoi();
          value = tokens[2].atoi();
          if (counter[n] == value) passed++;
          else begin
            failed++;
            $display("FAIL [%s] counter %0d is %0d, expected %0d", section, n, counter[n], value);
          end
        end
        "OUTPUTS": begin
          if (outputs == tokens[1].atoi()) passed++;
          else begin
            failed++;
            $display("FAIL [%s] %0d queue writes, expected %0d", section, outputs,
                     tokens[1].atoi());
          end
        end
        "AUTOCREDIT": auto_credit = tokens[1].atoi() != 0;
        "RESET": begin
          // in the middle of a frame's ingest after the given number of frames, while
          // the previous frame is still being forwarded, then the sweep keeps the parser
          // closed
          int target;
          target = eop_accepts + tokens[1].atoi();
          while (eop_accepts < target) @(negedge clk);
          while (!(rx_valid && rx_ready && !rx_sop)) @(negedge clk);
          if (!dut.handoff_valid) begin
            failed++;
            $display("FAIL [%s] reset came with no frame in the forwarder", section);
          end
          rst           = 1'b1;
          credits_ready = 1'b0;
          flush_request = 1'b1;
          repeat (3) @(negedge clk);
          flush_request = 1'b0;
          rst           = 1'b0;
          // the register block comes out of reset with its reset values and the held
          // fragment key, and streams them
          cfg_key = RESET_KEY;
          cfg_map = {64{8'hE4}};
          commit();
        end
        "NOT_TAKEN": begin
          bit taken;
          taken = 1'b0;
          repeat (tokens[1].atoi()) begin
            @(negedge clk);
            if (rx_ready || pq_valid || stat_event != '0) taken = 1'b1;
          end
          if (!taken && rx_valid) passed++;
          else begin
            failed++;
            $display("FAIL [%s] frame taken or written during the sweep", section);
          end
        end
        "READY": credits_ready = 1'b1;
        "RATE_BEGIN": begin
          rate_base = sop_accepts;
          first_sop_cycle = -1;
          search_count = 0;
          search_total = 0;
        end
        // RATE_END checks the pace against line rate, RATE_BOUND against a stated bound
        "RATE_END", "RATE_BOUND": begin
          int frames;
          int limit;
          int span;
          string against;
          frames  = tokens[2].atoi();
          limit   = tokens[3].atoi();
          span    = last_sop_cycle - first_sop_cycle;
          against = tokens[0] == "RATE_END" ? "line rate" : "bound";
          $display("rate %s: %0d frames, %0d.%02d cycles a frame, %s %0d.%02d", tokens[1],
                   frames, span / (frames - 1), (span * 100 / (frames - 1)) % 100, against,
                   limit / 100, limit % 100);
          if (search_count != 0)
            $display("rate %s: %0d searches of %0d to %0d cycles, %0d.%02d on average",
                     tokens[1], search_count, search_least, search_most,
                     search_total / search_count, (search_total * 100 / search_count) % 100);
          if (sop_accepts - rate_base == frames && span * 100 <= limit * (frames - 1)) passed++;
          else begin
            failed++;
            $display("FAIL [%s] %s slower than %s", section, tokens[1], against);
          end
        end
        "SEARCHES": begin
          if (search_count == tokens[1].atoi() && search_least >= tokens[2].atoi() &&
              search_most <= tokens[3].atoi()) passed++;
          else begin
            failed++;
            $display("FAIL [%s] %0d searches of %0d to %0d cycles, expected %s of %s to %s",
                     section, search_count, search_least, search_most, tokens[1], tokens[2],
                     tokens[3]);
          end
        end
        "END": ended = 1'b1;
        default: begin
          failed++;
          $display("FAIL unknown command %s", tokens[0]);
        end
      endcase
    end
    $fclose(file);

    if (!ended) begin
      failed++;
      $display("FAIL command file ended without END");
    end
    wait_idle();
    if (expect_next != expect_count) begin
      failed++;
      $display("FAIL %0d expected queue writes never came", expect_count - expect_next);
    end
    $display("parser: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
