// Frame parser, flow and fragment hashes, redirect admission and queue writer of one slice.
module npb_parser #(
  parameter int TAP_ID = 0
) (
  input  logic              clk,
  input  logic              rst,

  // RECEIVE FIFO
  input  logic              rx_valid,
  output logic              rx_ready,
  input  logic [63:0]       rx_data,
  input  logic              rx_sop,
  input  logic              rx_eop,
  input  logic [2:0]        rx_bytes,

  // SOURCE PORT QUEUES
  output logic              pq_valid,
  output logic [2:0]        pq_queue,
  output logic [63:0]       pq_data,
  output logic              pq_sop,
  output logic              pq_eop,
  output logic [2:0]        pq_bytes,
  input  logic [4:0][9:0]   pq_free,

  // CREDIT RETURNS, ONE BUS PER OWNER
  input  logic [3:0]        cr_valid,
  input  logic [3:0][1:0]   cr_source,
  input  logic [3:0][5:0]   cr_cells,
  input  logic [3:0]        cr_context,

  // RESERVE
  output logic [3:0]        rsv_request,
  input  logic [3:0]        rsv_answer_valid,
  input  logic [3:0][1:0]   rsv_answer_source,
  input  logic [3:0]        rsv_answer_granted,

  // CONTEXT NOTICES, ONE BUS PER OWNER
  input  logic [3:0]        cn_valid,
  input  logic [3:0]        cn_open,
  input  logic [3:0][5:0]   cn_context,
  input  logic [3:0][1:0]   cn_tap,
  input  logic [3:0][1:0]   cn_tool,
  input  logic [3:0][29:0]  cn_fingerprint,

  // CONFIGURATION
  input  logic              cfg_word_valid,
  input  logic [5:0]        cfg_word_index,
  input  logic [31:0]       cfg_word_data,
  input  logic [10:0]       cfg_tiny_threshold,
  input  logic              commit_request,
  output logic              parser_parked,
  input  logic              cfg_commit,
  input  logic              credits_ready,

  // STATUS
  output logic [15:0]       stat_event,
  output logic              parser_idle
);

  localparam int SETTLE_CYCLES = 4;

  // INPUT REGISTERS
  logic [3:0]       credit_valid;
  logic [3:0][5:0]  credit_cells;
  logic [3:0]       credit_context;
  logic [3:0]       answer_valid;
  logic [3:0]       answer_granted;
  logic [4:0][9:0]  queue_free;
  logic [10:0]      tiny_threshold;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      credit_valid[k] <= !rst && cr_valid[k] && cr_source[k] == 2'(TAP_ID);
      answer_valid[k] <= !rst && rsv_answer_valid[k] && rsv_answer_source[k] == 2'(TAP_ID);
    end
    credit_cells   <= cr_cells;
    credit_context <= cr_context;
    answer_granted <= rsv_answer_granted;
    queue_free     <= pq_free;
    tiny_threshold <= cfg_tiny_threshold;
  end

  // ACTIVE KEYS AND MAP
  // The register block streams the key, map and fragment key words while every parser is
  // parked, and ends the stream with cfg_commit. Index 0 to 10 is KEY0 to KEY10, 16 to 31
  // is MAP0 to MAP15, 32 to 42 is FRAG_KEY0 to FRAG_KEY10. No frame is taken after a reset
  // until the first stream has ended.
  logic        config_valid;
  logic [5:0]  config_index;
  logic [31:0] config_data;
  logic        configured;

  always_ff @(posedge clk) begin
    config_valid <= !rst && cfg_word_valid;
    config_index <= cfg_word_index;
    config_data  <= cfg_word_data;
    if (rst)             configured <= 1'b0;
    else if (cfg_commit) configured <= 1'b1;
  end

  // FRAME STORE
  // A ring of 512 words. Ingest writes at store_write, the forwarder reads the frame it
  // sends and frees it at the end, and two frames of 2,000 bytes fit at once.
  logic [63:0] store_memory [512];
  logic [9:0]  store_write;
  logic [9:0]  store_base;                   // first word still owned by the forwarder
  logic [9:0]  store_used;
  logic [8:0]  store_read_address;
  logic [63:0] store_read_data;
  logic        store_accept;

  assign store_used = store_write - store_base;

  always_ff @(posedge clk) begin
    if (store_accept) store_memory[store_write[8:0]] <= rx_data;
    store_read_data <= store_memory[store_read_address];
  end

  // INGEST
  // The ingest engine writes a frame into the store while the header parse runs on its
  // words, and it takes the next frame once the parse has handed its result to the hash
  // stage. So one frame is parsed while the one before it is hashed.
  logic table_ready;

  typedef enum logic [1:0] {E_IDLE, E_INGEST, E_PARSE} engine_t;
  engine_t engine;

  logic        handoff_valid;
  logic        handoff_take;                 // forwarder releases the handoff slot
  logic [9:0]  frame_start;
  logic [8:0]  frame_words;
  logic        frame_empty;                  // frame_words is zero
  logic [2:0]  frame_last_bytes;
  logic        frame_half;                   // half of the header memory for this frame

  // The room test is registered with two words of margin, one word being written a cycle.
  logic store_room;
  logic ingest;                              // engine is in E_INGEST

  always_ff @(posedge clk) store_room <= store_used <= 10'd509;

  assign rx_ready     = ingest && store_room;
  assign store_accept = rx_valid && rx_ready;

  // HEADER INPUT STAGE
  // The header parse takes each word a cycle after the store does, from its own
  // registers, so the tap's valid flag and the store's accept strobe do not run through
  // the parse logic.
  logic        header_word_valid;
  logic [63:0] header_word_data;
  logic        header_word_sop;
  logic        header_word_eop;
  logic [2:0]  header_word_bytes;

  always_ff @(posedge clk) begin
    header_word_valid <= !rst && store_accept;
    header_word_data  <= rx_data;
    header_word_sop   <= rx_sop && frame_empty;
    header_word_eop   <= rx_eop;
    header_word_bytes <= rx_bytes;
  end

  logic          header_valid;
  logic [10:0]   header_length;
  logic [1:0]    header_vlans;
  logic          header_ipv4;
  logic          header_ipv6;
  logic          header_non_ip;
  logic          header_limit;
  logic          header_fragment;
  logic          header_first;
  logic          header_more;
  logic [12:0]   header_offset;
  logic [15:0]   header_payload;
  logic [5:0]    header_distance;
  logic          header_tiny;
  logic [7:0]    header_tail_first;
  logic [15:0]   header_port_source;
  logic [15:0]   header_port_destination;
  logic [7:0]    header_frag_next;
  logic [31:0]   header_frag_ident;
  logic          hash_stage_busy;

  npb_parser_header header (
    .clk              (clk),
    .rst              (rst),
    .word_valid       (header_word_valid),
    .word_data        (header_word_data),
    .word_sop         (header_word_sop),
    .word_eop         (header_word_eop),
    .word_bytes       (header_word_bytes),
    .tiny_threshold   (tiny_threshold),
    .hold             (hash_stage_busy),
    .result_valid     (header_valid),
    .length           (header_length),
    .vlan_count       (header_vlans),
    .is_ipv4          (header_ipv4),
    .is_ipv6          (header_ipv6),
    .non_ip           (header_non_ip),
    .chain_limit      (header_limit),
    .fragment         (header_fragment),
    .first            (header_first),
    .more             (header_more),
    .offset           (header_offset),
    .payload_length   (header_payload),
    .frag_distance    (header_distance),
    .tiny_hint        (header_tiny),
    .tail_first       (header_tail_first),
    .port_source      (header_port_source),
    .port_destination (header_port_destination),
    .frag_next        (header_frag_next),
    .frag_ident       (header_frag_ident)
  );

  logic event_frames_in;
  logic event_chain_limit;
  logic event_non_ip;

  // rx_valid and rx_eop come from the tap's registers across the die, so the local terms
  // of the ingest decisions are kept apart and the tap's signals enter in the last LUT.
  (* keep *) logic start_ready;              // idle, and a frame may be taken
  (* keep *) logic frame_end;                // last word of the frame accepted

  assign start_ready = engine == E_IDLE && !commit_request && configured && credits_ready &&
                       table_ready;
  assign frame_end   = store_accept && rx_eop;

  always_ff @(posedge clk) begin
    event_frames_in   <= 1'b0;
    event_chain_limit <= 1'b0;
    event_non_ip      <= 1'b0;
    if (rst) begin
      engine      <= E_IDLE;
      ingest      <= 1'b0;
      store_write <= '0;
      frame_words <= '0;
      frame_empty <= 1'b1;
      frame_half  <= 1'b0;
    end else begin
      case (engine)
        E_IDLE: begin
          frame_words <= '0;
          frame_empty <= 1'b1;
          frame_start <= store_write;
          if (start_ready && rx_valid) begin
            frame_half <= !frame_half;
            engine     <= E_INGEST;
            ingest     <= 1'b1;
          end
        end
        E_INGEST: begin
          if (store_accept) begin
            store_write <= store_write + 10'd1;
            frame_words <= frame_words + 9'd1;
            frame_empty <= 1'b0;
          end
          if (frame_end) begin
            frame_last_bytes <= rx_bytes;
            event_frames_in  <= 1'b1;
            engine           <= E_PARSE;
            ingest           <= 1'b0;
          end
        end
        E_PARSE: begin
          if (header_valid) begin
            event_chain_limit <= header_limit;
            event_non_ip      <= header_non_ip;
            engine            <= E_IDLE;
          end
        end
        default: begin
          engine <= E_IDLE;
          ingest <= 1'b0;
        end
      endcase
    end
  end

  // HASHES
  logic        hash_done;
  logic [31:0] map_word;
  logic [31:0] flow_hash;
  logic [31:0] frag_hash;

  npb_parser_hash hashes (
    .clk              (clk),
    .rst              (rst),
    .word_write       (store_accept && frame_words < 9'd8),
    .word_address     ({frame_half, frame_words[2:0]}),
    .word_data        (rx_data),
    .start            (header_valid),
    .half             (frame_half),
    .ipv4             (header_ipv4),
    .ipv6             (header_ipv6),
    .vlan_count       (header_vlans),
    .tail_first       (header_tail_first),
    .port_source      (header_port_source),
    .port_destination (header_port_destination),
    .frag_next        (header_frag_next),
    .frag_ident       (header_frag_ident),
    .config_write     (config_valid),
    .config_address   (config_index),
    .config_data      (config_data),
    .map_word         (map_word),
    .done             (hash_done),
    .flow_hash        (flow_hash),
    .frag_hash        (frag_hash)
  );

  // HASH STAGE
  // The header result stays in place until this stage is idle again, because the parse
  // of the next frame waits for it.
  typedef enum logic [1:0] {H_IDLE, H_HASH, H_MAP, H_HANDOFF} hash_stage_t;
  hash_stage_t hash_stage;

  logic [9:0]  job_start;
  logic [8:0]  job_words;
  logic [2:0]  job_last_bytes;
  logic [3:0]  map_index;
  logic [1:0]  mapped_tool;

  assign hash_stage_busy = hash_stage != H_IDLE;

  always_ff @(posedge clk) begin
    if (hash_stage == H_MAP) mapped_tool <= map_word[{map_index, 1'b0} +: 2];
  end

  logic [63:0] handoff_d0;
  logic [63:0] handoff_d1;
  logic        handoff_fragment;
  logic        handoff_first;
  logic [1:0]  handoff_owner;
  logic [29:0] handoff_fingerprint;
  logic [1:0]  handoff_tool;
  logic [6:0]  handoff_cells;
  logic [9:0]  handoff_start;
  logic [8:0]  handoff_words;
  logic [2:0]  handoff_bytes;
  logic [9:0]  handoff_redirect_words;       // D0, D1 and the frame
  logic [9:0]  handoff_release_words;        // D0 and the frame

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_stage    <= H_IDLE;
      handoff_valid <= 1'b0;
    end else begin
      if (handoff_take) handoff_valid <= 1'b0;
      case (hash_stage)
        H_IDLE: if (header_valid) hash_stage <= H_HASH;
        H_HASH: if (hash_done) hash_stage <= H_MAP;
        H_MAP:  hash_stage <= H_HANDOFF;
        H_HANDOFF: begin
          if (!handoff_valid) begin
            handoff_valid <= 1'b1;
            hash_stage    <= H_IDLE;
          end
        end
        default: hash_stage <= H_IDLE;
      endcase
    end
  end

  // The handoff fields load in the cycle in which the stage hands off, decided a cycle
  // ahead into kept copies, one per group of about 80 registers. One enable decoded from
  // the stage had reached all of them through two LUTs late.
  logic handoff_load_next;
  logic load_d0, load_d1, load_fields;

  assign handoff_load_next = !rst && ((hash_stage == H_MAP && !(handoff_valid && !handoff_take))
                                      || (hash_stage == H_HANDOFF && handoff_valid && handoff_take));

  npb_reg_copy load_d0_copy     (.clk, .in(handoff_load_next), .out(load_d0));
  npb_reg_copy load_d1_copy     (.clk, .in(handoff_load_next), .out(load_d1));
  npb_reg_copy load_fields_copy (.clk, .in(handoff_load_next), .out(load_fields));

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0)
      assert ({load_d0, load_d1, load_fields} == {3{hash_stage == H_HANDOFF && !handoff_valid}})
        else $error("parser: handoff load copies differ from the stage");
`endif

  // The job and handoff fields follow the stage alone and are read only while their stage
  // or handoff_valid says so, so the parser's reset stays off their enables. The reset net
  // spans the parser and had reached the handoff registers' set and reset inputs late.
  always_ff @(posedge clk) begin
    if (hash_stage == H_IDLE) begin
      job_start      <= frame_start;
      job_words      <= frame_words;
      job_last_bytes <= frame_last_bytes;
    end
    if (hash_stage == H_HASH && hash_done) map_index <= flow_hash[3:0];
    if (load_fields) begin
      handoff_fragment    <= header_fragment;
      handoff_first       <= header_fragment && header_first;
      handoff_owner       <= frag_hash[1:0];
      handoff_fingerprint <= frag_hash[31:2];
      handoff_tool        <= (header_fragment && !header_first) ? 2'd0 : mapped_tool;
      handoff_cells       <= npb_pkg::frame_cells(header_length);
      handoff_start       <= job_start;
      handoff_words       <= job_words;
      handoff_redirect_words <= {1'b0, job_words} + 10'd2;
      handoff_release_words  <= {1'b0, job_words} + 10'd1;
      handoff_bytes       <= job_last_bytes;
    end
    if (load_d0) begin
      handoff_d0 <= '0;
      handoff_d0[npb_pkg::D0_SRC_HI:npb_pkg::D0_SRC_LO]       <= 2'(TAP_ID);
      handoff_d0[npb_pkg::D0_LENGTH_HI:npb_pkg::D0_LENGTH_LO] <= header_length;
      if (header_fragment) begin
        handoff_d0[npb_pkg::D0_KIND_HI:npb_pkg::D0_KIND_LO]   <= npb_pkg::KIND_FRAGMENT;
        handoff_d0[npb_pkg::D0_OWNER_HI:npb_pkg::D0_OWNER_LO] <= frag_hash[1:0];
        handoff_d0[npb_pkg::D0_TINY_HINT]                     <= header_tiny;
        handoff_d0[npb_pkg::D0_FRAG_DIST_HI:npb_pkg::D0_FRAG_DIST_LO] <= header_distance;
        handoff_d0[npb_pkg::D0_HASH_HI:npb_pkg::D0_HASH_LO]   <= header_first ? flow_hash : 32'd0;
      end else begin
        handoff_d0[npb_pkg::D0_KIND_HI:npb_pkg::D0_KIND_LO]   <= npb_pkg::KIND_FRAME;
        handoff_d0[npb_pkg::D0_HASH_HI:npb_pkg::D0_HASH_LO]   <= flow_hash;
      end
    end
    if (load_d1) begin
      handoff_d1 <= '0;
      if (header_fragment) begin
        handoff_d1[npb_pkg::D1_VLAN_HI:npb_pkg::D1_VLAN_LO]   <= header_vlans;
        handoff_d1[npb_pkg::D1_IPV6]                          <= header_ipv6;
        handoff_d1[npb_pkg::D1_MORE]                          <= header_more;
        handoff_d1[npb_pkg::D1_OFFSET_HI:npb_pkg::D1_OFFSET_LO]   <= header_offset;
        handoff_d1[npb_pkg::D1_PAYLOAD_HI:npb_pkg::D1_PAYLOAD_LO] <= header_payload;
        handoff_d1[npb_pkg::D1_FP_HI:npb_pkg::D1_FP_LO]       <= frag_hash[31:2];
      end
    end
  end

  // The stream rewrites the key and map RAMs that the hash stage reads step by step, so
  // a parked parser has no frame between its parse and its map lookup.
  assign parser_parked = commit_request && engine == E_IDLE &&
                         (hash_stage == H_IDLE || hash_stage == H_HANDOFF);

  // DATAGRAM TABLE
  logic        table_add;
  logic        outstanding_full;
  logic        search_start;
  logic        search_done;
  logic        search_hit;
  logic [1:0]  search_tool;

  npb_parser_table #(.TAP_ID(TAP_ID)) datagram_table (
    .clk                (clk),
    .rst                (rst),
    .ready              (table_ready),
    .cn_valid           (cn_valid),
    .cn_open            (cn_open),
    .cn_context         (cn_context),
    .cn_tap             (cn_tap),
    .cn_tool            (cn_tool),
    .cn_fingerprint     (cn_fingerprint),
    .add_valid          (table_add),
    .add_owner          (handoff_owner),
    .add_fingerprint    (handoff_fingerprint),
    .add_tool           (handoff_tool),
    .outstanding_full   (outstanding_full),
    .search_start       (search_start),
    .search_owner       (handoff_owner),
    .search_fingerprint (handoff_fingerprint),
    .search_done        (search_done),
    .search_hit         (search_hit),
    .search_tool        (search_tool)
  );

  // CREDIT POOLS
  // Every pool has its own subtractor for the debit, so the owner select is not in the
  // pool update. The borrow of the owner's one is the cell test of the admission.
  logic [3:0][7:0] pool_cells;
  logic [3:0][3:0] pool_contexts;
  logic [3:0]      pool_debit;
  logic [3:0][7:0] cells_left;                 // pool less the frame
  logic [3:0]      cells_short;                // borrow of that subtraction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        pool_cells[k]    <= 8'(npb_pkg::POOL_CELLS);
        pool_contexts[k] <= 4'(npb_pkg::POOL_CONTEXTS);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        pool_cells[k] <= (pool_debit[k] ? cells_left[k] : pool_cells[k])
                         + (credit_valid[k] ? {2'd0, credit_cells[k]} : 8'd0);
        pool_contexts[k] <= pool_contexts[k]
                            + {3'd0, credit_valid[k] && credit_context[k]}
                            - {3'd0, pool_debit[k]};
      end
    end
  end

  // FORWARDER
  typedef enum logic [2:0] {
    F_IDLE, F_SEARCH, F_CHECK, F_ADMIT, F_RESERVE, F_RESERVE_SPACE, F_SEND, F_RELEASE
  } forward_t;
  forward_t forward;

  typedef enum logic [1:0] {B_PLACEHOLDER, B_D0, B_D1, B_DATA} beat_t;
  beat_t beat_kind;

  logic        covered;                      // tool known for a placeholder
  logic [1:0]  send_tool;
  logic        uses_reserve;
  logic        with_placeholder;
  logic        context_short;
  logic [2:0]  settle;
  logic [8:0]  words_left;
  logic [8:0]  read_pointer;
  logic [2:0]  send_queue;
  logic        fits;
  logic        redirect_room;
  logic        release_room;
  logic        placeholder_room;
  logic [1:0]  owner;
  logic [3:0]  request;
  logic [15:0] events;
  logic [9:0]  release_free;
  logic        outstanding_drop;             // first fragment with no outstanding entry free
  logic        context_empty;

  assign owner        = handoff_owner;
  for (genvar k = 0; k < 4; k++) begin : g_pool
    assign {cells_short[k], cells_left[k]} = {1'b0, pool_cells[k]} - {2'd0, handoff_cells};
  end
  assign release_free = queue_free[send_tool];

  // ADMISSION TERMS
  // The terms are registered every cycle and used in the next one, so a decision in
  // F_ADMIT sees pools, queue figures and outstanding entries one cycle old. F_CHECK comes
  // first, so the queue figures are sampled as late after a frame as they were before.
  always_ff @(posedge clk) begin
    fits             <= !cells_short[owner] && pool_contexts[owner] != 4'd0;
    context_empty    <= pool_contexts[owner] == 4'd0;
    redirect_room    <= queue_free[npb_pkg::QUEUE_REDIRECT] >= handoff_redirect_words;
    release_room     <= release_free >= handoff_release_words;
    placeholder_room <= release_free != 10'd0;
    outstanding_drop <= handoff_first && outstanding_full;
  end

  // A later fragment starts its search without waiting for the settling cycles, because
  // the queue figures are sampled only after the search, which takes at least 19 cycles.
  assign search_start = forward == F_IDLE && handoff_valid &&
                        handoff_fragment && !handoff_first;
  assign handoff_take = forward == F_RELEASE;

  // The store is read one cycle ahead: the address moves on from the last descriptor beat.
  assign store_read_address = read_pointer;

  always_ff @(posedge clk) begin
    events      <= '0;
    request     <= '0;
    pool_debit  <= '0;
    table_add   <= 1'b0;
    pq_valid    <= 1'b0;
    pq_sop      <= 1'b0;
    pq_eop      <= 1'b0;
    pq_bytes    <= '0;
    if (rst) begin
      forward    <= F_IDLE;
      store_base <= '0;
      settle     <= '0;
      pq_queue   <= '0;
    end else begin
      if (settle != '0) settle <= settle - 3'd1;
      case (forward)
        F_IDLE: begin
          covered      <= handoff_first;
          send_tool    <= handoff_tool;
          uses_reserve <= 1'b0;
          read_pointer <= handoff_start[8:0];
          words_left   <= handoff_words - 9'd1;
          if (handoff_valid && handoff_fragment && !handoff_first) forward <= F_SEARCH;
          else if (handoff_valid && settle == '0)                  forward <= F_CHECK;
        end

        F_SEARCH: begin
          if (search_done) begin
            covered    <= search_hit;
            send_tool  <= search_hit ? search_tool : 2'd0;
            events[12] <= search_hit;
            forward    <= F_CHECK;
          end
        end

        F_CHECK: forward <= F_ADMIT;

        F_ADMIT: begin
          context_short <= context_empty;
          if (!handoff_fragment) begin
            with_placeholder <= 1'b0;
            beat_kind        <= B_D0;
            send_queue       <= {1'b0, send_tool};
            if (release_room) begin
              events[1] <= 1'b1;
              forward   <= F_SEND;
            end else begin
              events[4] <= 1'b1;
              forward   <= F_RELEASE;
            end
          end else if (outstanding_drop) begin
            // Dropped rather than held for an open notice, because a slow owner would
            // stall the whole slice behind it. It takes no credit and no reserve.
            events[5 + 32'(owner)] <= 1'b1;
            forward                <= F_RELEASE;
          end else if (fits) begin
            if (redirect_room) begin
              pool_debit[owner] <= 1'b1;
              with_placeholder  <= covered && placeholder_room;
              if (covered && placeholder_room) beat_kind <= B_PLACEHOLDER;
              else                             beat_kind <= B_D0;
              send_queue        <= npb_pkg::QUEUE_REDIRECT;
              table_add         <= handoff_first;
              events[2]         <= 1'b1;
              events[3]         <= covered && placeholder_room;
              events[14]        <= covered && !placeholder_room;
              forward           <= F_SEND;
            end
          end else if (handoff_first) begin
            request[owner] <= 1'b1;
            forward        <= F_RESERVE;
          end else begin
            events[5 + 32'(owner)] <= 1'b1;
            events[13]             <= context_empty;
            forward                <= F_RELEASE;
          end
        end

        F_RESERVE: begin
          if (answer_valid[owner]) begin
            if (answer_granted[owner]) begin
              uses_reserve <= 1'b1;
              events[9]    <= 1'b1;
              forward      <= F_RESERVE_SPACE;
            end else begin
              events[5 + 32'(owner)] <= 1'b1;
              events[13]             <= context_short;
              forward                <= F_RELEASE;
            end
          end
        end

        F_RESERVE_SPACE: begin
          if (redirect_room) begin
            with_placeholder <= placeholder_room;
            if (placeholder_room) beat_kind <= B_PLACEHOLDER;
            else                  beat_kind <= B_D0;
            send_queue       <= npb_pkg::QUEUE_REDIRECT;
            table_add        <= 1'b1;
            events[2]        <= 1'b1;
            events[3]        <= placeholder_room;
            events[14]       <= !placeholder_room;
            forward          <= F_SEND;
          end
        end

        F_SEND: begin
          pq_valid <= 1'b1;
          pq_queue <= send_queue;
          case (beat_kind)
            B_PLACEHOLDER: begin
              pq_queue  <= {1'b0, send_tool};
              pq_data   <= npb_pkg::marker_beat(npb_pkg::KIND_PLACEHOLDER, 2'(TAP_ID),
                                                send_tool, owner, 1'b0);
              pq_sop    <= 1'b1;
              pq_eop    <= 1'b1;
              beat_kind <= B_D0;
            end
            B_D0: begin
              pq_data <= handoff_d0;
              pq_data[npb_pkg::D0_TOOL_HI:npb_pkg::D0_TOOL_LO] <= send_tool;
              pq_data[npb_pkg::D0_TOOL_VALID]   <= with_placeholder;
              pq_data[npb_pkg::D0_USES_RESERVE] <= uses_reserve;
              pq_sop    <= 1'b1;
              if (handoff_fragment) beat_kind <= B_D1;
              else                  beat_kind <= B_DATA;
              if (!handoff_fragment) read_pointer <= read_pointer + 9'd1;
            end
            B_D1: begin
              pq_data      <= handoff_d1;
              beat_kind    <= B_DATA;
              read_pointer <= read_pointer + 9'd1;
            end
            default: begin
              pq_data      <= store_read_data;
              read_pointer <= read_pointer + 9'd1;
              words_left   <= words_left - 9'd1;
              if (words_left == 9'd0) begin
                pq_eop   <= 1'b1;
                pq_bytes <= handoff_bytes;
                forward  <= F_RELEASE;
              end
            end
          endcase
        end

        F_RELEASE: begin
          store_base <= handoff_start + {1'b0, handoff_words};
          settle     <= 3'(SETTLE_CYCLES);
          forward    <= F_IDLE;
        end

        default: forward <= F_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0)
      assert (ingest == (engine == E_INGEST)) else $error("parser: ingest flag differs from the engine");

  always @(posedge clk)
    if (rst === 1'b0 && forward == F_CHECK)
      assert (settle == '0) else $error("parser: queue figures sampled while settling");
`endif

  assign rsv_request = request;

  always_ff @(posedge clk) begin
    stat_event     <= events;
    stat_event[0]  <= event_frames_in;
    stat_event[10] <= event_chain_limit;
    stat_event[11] <= event_non_ip;
  end

  assign parser_idle = engine == E_IDLE && hash_stage == H_IDLE && !handoff_valid &&
                       forward == F_IDLE;

  logic unused;
  assign unused = ^{store_used[9]};

endmodule
