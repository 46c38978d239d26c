// Owner context engine: fingerprint match, key check, interval update, timers and reclaim.
module npb_owner_match
  import npb_pkg::*;
  import npb_owner_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              desc_push,
  input  logic [DESC_W-1:0] desc,
  input  logic              key_write,
  input  logic [8:0]        key_address,
  input  logic [35:0]       key_data,
  output logic              desc_overflow,

  output logic              op_push,
  output logic [OP_W-1:0]   op,
  input  logic              op_space,

  output logic              context0_valid,   // credit of the fragment itself
  output logic [1:0]        context0_source,
  output logic              context1_valid,   // credit of the fragment that opened the context
  output logic [1:0]        context1_source,

  output logic              cn_valid,
  output logic              cn_open,
  output logic [5:0]        cn_context,
  output logic [1:0]        cn_tap,
  output logic [1:0]        cn_tool,
  output logic [29:0]       cn_fingerprint,

  input  logic [8:0]        cfg_hold_us,
  input  logic [15:0]       cfg_reasm_us,
  input  logic              tick_us,

  output logic [15:0]       stat_event
);

  localparam logic [2:0] K_IDLE = 3'd0;
  localparam logic [2:0] K_PICK = 3'd1;
  localparam logic [2:0] K_READ = 3'd2;
  localparam logic [2:0] K_WAIT = 3'd3;
  localparam logic [2:0] K_DONE = 3'd4;
  localparam logic [2:0] K_SCAN = 3'd5;

  // C0 reads the record of the matched context. The handover cycle reads its interval pair
  // 0 and C0 to C2 read pairs 1 to 3. C1 to C4 compare one pair each, and C2 to C5 take
  // the registered compares into the merge.
  localparam logic [3:0] C_IDLE = 4'd0;
  localparam logic [3:0] C_0    = 4'd1;
  localparam logic [3:0] C_1    = 4'd2;   // record arrives
  localparam logic [3:0] C_2    = 4'd3;   // reclaim victim's record arrives
  localparam logic [3:0] C_3    = 4'd4;   // reclaim victim's close notice queued
  localparam logic [3:0] C_4    = 4'd5;
  localparam logic [3:0] C_6    = 4'd7;   // merge and decision
  localparam logic [3:0] C_7    = 4'd8;   // writes

  localparam logic [2:0] J_WAIT  = 3'd0;
  localparam logic [2:0] J_READ  = 3'd1;
  localparam logic [2:0] J_LOAD  = 3'd2;
  localparam logic [2:0] J_CHECK = 3'd3;
  localparam logic [2:0] J_DONE  = 3'd4;

  // DESCRIPTOR QUEUE
  logic [6:0]        fifo_write;
  logic [6:0]        fifo_read;
  logic [DESC_W-1:0] head;
  logic              fifo_filled;
  logic              fifo_pop;

  // The queue is kept in block RAM, with the fields that the fingerprint and key stages read
  // in a block RAM of their own. The next entry is read in the cycle of a pop, so its read
  // data is current from its first cycle at the head unless it was written in the cycle of
  // that read. Then it is current from the second cycle.
  logic [DESC_BLOCK_W-1:0] head_block;
  logic [DESC_FAST_W-1:0]  head_fast;
  logic [5:0]              desc_read_address;

  // The next entry is read in every cycle that can end with a pop, decided from registers, so
  // the key decision stays off the address pins. Only a key retry reads it without a pop, and
  // the cycle after a retry is a pick, which takes the IP version from the registered meta.
  // Every other reader copies the head again before it is used.
  logic [5:0]              fifo_read_next;
  logic                    pop_possible;

  assign desc_read_address = pop_possible ? fifo_read_next : fifo_read[5:0];

  npb_owner_ram #(.WIDTH(DESC_BLOCK_W), .DEPTH(DESC_DEPTH)) desc_block (
    .clk, .write(desc_push), .write_address(fifo_write[5:0]), .write_data(desc_block_fields(desc)),
    .read_address(desc_read_address), .read_data(head_block)
  );

  npb_owner_ram #(.WIDTH(DESC_FAST_W), .DEPTH(DESC_DEPTH)) desc_fast (
    .clk, .write(desc_push), .write_address(fifo_write[5:0]), .write_data(desc_fast_fields(desc)),
    .read_address(desc_read_address), .read_data(head_fast)
  );

  assign head = desc_join(head_block, head_fast);

  assign fifo_filled = fifo_write != fifo_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write     <= '0;
      fifo_read      <= '0;
      fifo_read_next <= 6'd1;
      desc_overflow  <= 1'b0;
    end else begin
      if (desc_push) fifo_write <= fifo_write + 7'd1;
      if (fifo_pop) begin
        fifo_read      <= fifo_read + 7'd1;
        fifo_read_next <= fifo_read_next + 6'd1;
      end
      desc_overflow <= desc_push && (fifo_write - fifo_read) == 7'(DESC_DEPTH);
    end
  end

  // DESCRIPTOR KEYS: one copy for the key check of the head, one for the key rows of a context
  // opened by the commit
  logic [5:0]  c_slot;
  logic [8:0]  check_row_address;
  logic [8:0]  copy_row_address;
  logic [35:0] check_row;
  logic [35:0] copy_row;

  npb_owner_ram #(.WIDTH(36), .DEPTH(8 * DESC_DEPTH)) check_keys (
    .clk, .write(key_write), .write_address(key_address), .write_data(key_data),
    .read_address(check_row_address), .read_data(check_row)
  );

  npb_owner_ram #(.WIDTH(36), .DEPTH(8 * DESC_DEPTH)) copy_keys (
    .clk, .write(key_write), .write_address(key_address), .write_data(key_data),
    .read_address(copy_row_address), .read_data(copy_row)
  );

  logic [15:0] head_fp;
  logic [8:0]  head_meta;
  logic        head_ipv6;

  assign head_fp   = head_fast[DESC_FAST_W-1 -: 16];
  assign head_ipv6 = head[DS_IPV6];
  assign head_meta = {head_ipv6, head[DS_NH +: 8]};

  // CONTEXT REGISTERS
  logic [63:0] open_flags;
  logic [63:0] in_use;

  always @* begin
    for (int i = 0; i < 64; i++) in_use[i] = open_flags[i];
  end


  // MICROSECOND TIME
  logic [16:0] now;

  always_ff @(posedge clk) begin
    if (rst)          now <= '0;
    else if (tick_us) now <= now + 17'd1;
  end

  // KEY RAM: eight rows of 36 bits per context
  logic        ctx_key_write;
  logic [8:0]  ctx_key_write_address;
  logic [35:0] ctx_key_write_data;
  logic [8:0]  ctx_key_read_address;
  logic [35:0] ctx_key_read_data;

  npb_owner_ram #(.WIDTH(36), .DEPTH(512)) key_ram (
    .clk, .write(ctx_key_write), .write_address(ctx_key_write_address), .write_data(ctx_key_write_data),
    .read_address(ctx_key_read_address), .read_data(ctx_key_read_data)
  );

  // PER-CONTEXT RAMS
  logic        meta_write;
  logic [5:0]  meta_write_address;
  logic [8:0]  meta_write_data;
  logic [5:0]  candidate;
  logic [8:0]  candidate_meta;

  logic [5:0]  scan_index;
  logic [5:0]  job_index;
  logic        job_pending;
  logic [16:0] scan_open_time;

  logic             record_write;
  logic [5:0]       record_address;
  logic [CX_W-1:0]  record_write_data;
  logic [CX_W-1:0]  record_read_data;
  logic [5:0]       c_ctx;
  logic [5:0]       c_kctx;
  logic [3:0]       c_phase;
  logic             c_at_0;         // c_phase == C_0
  logic             c_at_1;         // c_phase == C_1
  logic             c_at_7;         // c_phase == C_7
  logic             c_early;        // c_phase is C_IDLE or C_0
  logic [2:0]       job_phase;

  // STATE RAM: one write a cycle, from C1 (open), C7 (commit) or a job (close), which
  // writes the free state. It is swept to free after reset, so a context is free exactly
  // when its open flag is clear. The commit and the scan have their own read copies.
  logic       state_write;
  logic [5:0] state_address;
  logic [2:0] state_data;
  logic [5:0] state_commit_address;
  logic [2:0] state_commit;
  logic [2:0] state_job;
  logic [2:0] state_scan;
  logic       sweeping;
  logic [5:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 6'd1;
      if (sweep_index == 6'd63) sweeping <= 1'b0;
    end
  end

  // the handover checks its context here, C0 reads the matched context's state
  npb_owner_lutram #(.WIDTH(3), .DEPTH(64)) state_commit_ram (
    .clk, .write(state_write), .write_address(state_address), .write_data(state_data),
    .read_address(state_commit_address), .read_data(state_commit)
  );

  // The scan and the job read the state and the open time from one block RAM. The scan stops
  // while a job is pending, so the two share its read port. The state and the time are in
  // separate byte lanes, because only an opening writes the time.
  // A scan read that meets a write of the same context may return a wrong word. A wrong due
  // is dropped by the job's own check, and a missed one is found 64 cycles later.
  logic [26:0] scan_word;

  (* ram_style = "block", no_rw_check *) logic [26:0] scan_cells [64];

  always_ff @(posedge clk) begin
    if (state_write) scan_cells[state_address][8:0] <= {6'd0, state_data};
    if (meta_write)  scan_cells[state_address][26:9] <= {1'b0, now};
    scan_word <= scan_cells[job_pending ? job_index : scan_index];
  end

  assign state_scan     = scan_word[2:0];
  assign scan_open_time = scan_word[25:9];
  assign state_job      = state_scan;

  logic scan_word_unused;
  assign scan_word_unused = ^{scan_word[26], scan_word[8:3]};

  // A matched context is read from C0, so its record and first interval pair are on their way
  // before the choice. An opened context ignores what was read, since its mask is empty.
  assign record_address = job_phase != J_WAIT ? job_index : c_at_0 ? c_kctx : c_ctx;

  npb_owner_ram #(.WIDTH(CX_W), .DEPTH(64)) record_ram (
    .clk, .write(record_write), .write_address(c_ctx), .write_data(record_write_data),
    .read_address(record_address), .read_data(record_read_data)
  );

  // INTERVAL RAMS: even and odd intervals, row {context, pair}, one pair read a cycle
  logic             iv_write;
  logic [2:0]       iv_write_slot;
  logic [IV_W-1:0]  iv_write_data;
  logic [5:0]       iv_ctx;
  logic [1:0]       iv_pair;
  logic [IV_W-1:0]  iv_even_data;
  logic [IV_W-1:0]  iv_odd_data;

  // The upper half of the even RAM holds the key meta of every context (IP version and Next
  // Header). It is written at C1 of an opening and read in the cycle after the pick of the
  // key stage, which comes after C5 of the commit ahead and before its own handover, so
  // neither meets the interval reads of the handover and C0 to C2 or the interval write of C7.
  logic [2:0]      k_state;
  logic [5:0]      pick;
  logic [3:0]      row_next;
  logic            meta_read;
  logic            even_write;
  logic [8:0]      even_write_address;
  logic [IV_W-1:0] even_write_data;
  logic [8:0]      even_read_address;

  assign meta_read = k_state == K_READ && row_next == 4'd1;

  always @* begin
    even_write         = iv_write && !iv_write_slot[0];
    even_write_address = {1'b0, c_ctx, iv_write_slot[2:1]};
    even_write_data    = iv_write_data;
    if (meta_write) begin
      even_write         = 1'b1;
      even_write_address = {3'b100, meta_write_address};
      even_write_data    = IV_W'(meta_write_data);
    end
    even_read_address = meta_read ? {3'b100, candidate} : {1'b0, iv_ctx, iv_pair};
  end

  npb_owner_ram #(.WIDTH(IV_W), .DEPTH(512)) interval_even (
    .clk, .write(even_write), .write_address(even_write_address), .write_data(even_write_data),
    .read_address(even_read_address), .read_data(iv_even_data)
  );

  assign candidate_meta = iv_even_data[8:0];

  // The meta and the head's meta are registered before their compare, which then lands in the
  // cycle before an IPv4 decision.
  logic [8:0] meta_q;
  logic [8:0] head_meta_q;
  logic       meta_tag;

  always_ff @(posedge clk) begin
    meta_q      <= candidate_meta;
    head_meta_q <= head_meta;
    meta_tag    <= k_state == K_READ && row_next == 4'd2;
  end

  npb_owner_ram #(.WIDTH(IV_W), .DEPTH(256)) interval_odd (
    .clk, .write(iv_write && iv_write_slot[0]), .write_address({c_ctx, iv_write_slot[2:1]}),
    .write_data(iv_write_data), .read_address({iv_ctx, iv_pair}), .read_data(iv_odd_data)
  );

  // LRU RECLAIM ORDER
  logic       lru_remove;
  logic       lru_append;
  logic [5:0] lru_index;
  logic       lru_released;
  logic       victim_valid;
  logic [5:0] victim;
  logic       victim_released;

  npb_owner_lru lru (
    .clk, .rst, .remove_in(lru_remove), .append_in(lru_append), .index_in(lru_index),
    .released_in(lru_released), .victim_valid, .victim, .victim_released
  );

  // ==========================================================================================
  // FINGERPRINT AND KEY STAGES
  // ==========================================================================================
  logic [63:0] hits;
  logic [15:0] hits_top;
  logic [47:0] hits_low;
  logic [3:0]  rows_total;
  logic        meta_ok;
  logic        acc_eq;
  logic        result_match;
  logic        key_writing;

  logic        f_fire;
  logic        any_hit;
  logic        c_accept;
  logic        c_load;
  logic [5:0]  handover_ctx;
  logic        final_now;
  logic        final_match;
  logic        retry_now;

  // compare pipeline
  logic        tag1_valid, tag2_valid;
  logic        tag1_last,  tag2_last;
  logic [17:0] row_pairs;          // 2-bit equalities of the context and descriptor rows
  logic        row_equal;

  // The head's fingerprint is registered, so the compares start from a register; a head
  // is matched from its second cycle at the head of the queue. An entry read in the cycle
  // it is written is taken from the descriptor input instead, because the block RAM read
  // data is not yet its own.
  logic [15:0] head_fp_q;
  logic        head_seen;
  logic        fp_bypass;
  logic [15:0] fp_bypass_data;

  always_ff @(posedge clk) begin
    fp_bypass      <= desc_push && (pop_possible ? fifo_write[5:0] == fifo_read_next
                                                 : fifo_write[5:0] == fifo_read[5:0]);
    fp_bypass_data <= desc[DS_FP +: 16];
    head_fp_q      <= fp_bypass ? fp_bypass_data : head_fp;
    head_seen      <= !rst && fifo_filled && !fifo_pop;
  end

  // FINGERPRINT BANKS: context c is row c[5:4] of bank c[3:0], and the fingerprint stage
  // compares one row of all sixteen banks a cycle. No context is opened while it runs, since
  // the only opening commit is the one ahead, whose C0 lies before the stage. Only the low
  // 16 fingerprint bits are kept, because the key check decides the match anyway.
  logic        fp_write;
  logic [1:0]  fp_row;
  logic [15:0] fp_bank [16];
  logic [15:0] row_hits;

  // Each row's compare is written into the top slice of hits only, and moves to its own slice
  // in the next scan cycle, so the compare has one destination near the row 3 pick. The pick
  // ends at the key RAM address, so the lowest hit of rows 0 to 2 is registered ahead, taking
  // row 2 from the top slice in the last scan cycle.
  logic [5:0]  pick_low;
  logic        pick_low_any;
  logic [1:0]  fp_row_prev;

  assign fp_row_prev = fp_row - 2'd1;
  assign hits        = {hits_top, hits_low};

  // Both row orders are encoded straight from the registers, and the last scan cycle picks
  // one of the two results. With the row 2 select ahead of the 48-bit carry chain, run 24's
  // seed 2 path from hits to pick_low kept +0.30 ns.
  logic       pick_last;                     // row 2 still in the top slice
  logic [6:0] pick_scan;
  logic [6:0] pick_top;

  assign pick_last = k_state == K_SCAN && fp_row == 2'd3;
  assign pick_scan = {|hits[47:0], lowest_set({16'd0, hits[47:0]})};
  assign pick_top  = {|{hits[63:48], hits[31:0]}, lowest_set({16'd0, hits[63:48], hits[31:0]})};

  // The top slice is loaded in every idle cycle, not only at the fire, and the clears of a
  // pick need no hit check, so neither enable waits for the fire or the hit decision. The
  // hits are only read from K_SCAN on, and fp_row is 0 while idle.
  always_ff @(posedge clk) begin
    if (k_state == K_IDLE || k_state == K_SCAN)
      hits_top <= row_hits & in_use[16 * fp_row +: 16];
    else if (k_state == K_PICK && !pick_low_any)
      hits_top <= hits_top & (hits_top - 16'd1);
  end

  logic [2:0] scan_shift;
  logic       pick_clear;

  assign pick_clear = k_state == K_PICK && pick_low_any;

  always @* begin
    for (int r = 0; r < 3; r++) scan_shift[r] = k_state == K_SCAN && fp_row_prev == 2'(r);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 48; i++) begin
      if (scan_shift[i / 16])                   hits_low[i] <= hits_top[i % 16];
      else if (pick_clear && pick_low == 6'(i)) hits_low[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    {pick_low_any, pick_low} <= pick_last ? pick_top : pick_scan;
  end

  // The hits are cleared at a pick, at least R + 1 cycles before its decision, so the decision
  // takes the remaining hits from a register.
  logic hits_left;

  assign pick      = pick_low_any ? pick_low : {2'd3, lowest_set16(hits[63:48])};
  assign any_hit   = pick_low_any || |hits[63:48];

  always_ff @(posedge clk) hits_left <= any_hit;
  assign row_equal = &row_pairs;

  // A fragment starts its fingerprint match only once the commit ahead of it has written the
  // fingerprint banks and open flags, so a context opened by that commit is seen.
  assign f_fire    = k_state == K_IDLE && head_seen && c_phase != C_0;
  assign c_accept  = c_phase == C_IDLE && job_phase == J_WAIT && !job_pending && !key_writing;
  assign pop_possible = c_accept && (k_state == K_DONE || (tag2_valid && tag2_last));

  always @* begin
    final_now   = 1'b0;
    final_match = 1'b0;
    retry_now   = 1'b0;
    if (tag2_valid && tag2_last) begin
      if (acc_eq && row_equal && meta_ok) begin
        final_now   = 1'b1;
        final_match = 1'b1;
      end else if (hits_left) begin
        retry_now = 1'b1;
      end else begin
        final_now = 1'b1;
      end
    end
  end

  assign c_load       = c_accept && (final_now || k_state == K_DONE);
  // the candidate is only replaced at a pick, so it is also the context of a held result
  assign handover_ctx = candidate;
  assign state_commit_address = c_phase == C_0 ? c_kctx : handover_ctx;
  assign fifo_pop = c_load;

  always @* begin
    ctx_key_read_address = {candidate, row_next[2:0]};
    if (k_state == K_PICK) ctx_key_read_address = {pick, 3'd0};
  end

  assign check_row_address = {fifo_read[5:0], ctx_key_read_address[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      k_state    <= K_IDLE;
      fp_row     <= 2'd0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= 1'b0;
      tag2_valid <= tag1_valid;
      tag2_last  <= tag1_last;
      // one LUT level behind the block RAM outputs, so the decision sees a shorter AND tree
      for (int j = 0; j < 18; j++)
        row_pairs[j] <= ctx_key_read_data[2 * j +: 2] == check_row[2 * j +: 2];

      case (k_state)
        K_IDLE: begin
          if (f_fire) begin
            fp_row     <= 2'd1;
            k_state    <= K_SCAN;
          end
        end
        K_SCAN: begin
          fp_row                  <= fp_row + 2'd1;
          if (fp_row == 2'd3) k_state <= K_PICK;
        end
        K_PICK: begin
          // The candidate and its row count are taken at every pick, so their enables do not
          // wait for the hit check. After a pick without a hit they are not read, because the
          // result is no match.
          candidate  <= pick;
          rows_total <= head_meta_q[8] ? 4'd8 : 4'd3;
          row_next   <= 4'd1;
          acc_eq     <= 1'b1;
          if (any_hit) begin
            tag1_valid      <= 1'b1;
            tag1_last       <= 1'b0;
            k_state         <= K_READ;
          end else begin
            // no hit left: the handover waits for the registered result, which costs nothing,
            // because a fragment without a match waits for the commit ahead anyway
            k_state <= K_DONE;
          end
        end
        K_READ: begin
          tag1_valid <= 1'b1;
          tag1_last  <= row_next == rows_total - 4'd1;
          row_next   <= row_next + 4'd1;
          if (row_next == rows_total - 4'd1) k_state <= K_WAIT;
        end
        K_WAIT: begin
          if (tag2_valid && !tag2_last) acc_eq <= acc_eq & row_equal;
          if (retry_now) begin
            k_state <= K_PICK;
          end else if (final_now) begin
            if (c_load) begin
              k_state <= K_IDLE;
            end else begin
              k_state <= K_DONE;
            end
          end
        end
        K_DONE: begin
          if (c_load) k_state <= K_IDLE;
        end
        default: k_state <= K_IDLE;
      endcase

      if (k_state == K_READ && tag2_valid) acc_eq <= acc_eq & row_equal;

      if (meta_tag) meta_ok <= meta_q == head_meta_q;

      // the result is kept as it enters K_DONE, and only read there
      if (k_state != K_DONE) result_match <= k_state == K_WAIT && final_match;
    end
  end

  // ==========================================================================================
  // COMMIT
  // ==========================================================================================
  logic [DESC_W-1:0] cdesc;
  logic              c_match;
  logic              c_open;
  logic              c_reclaim;
  logic [2:0]        c_prev_state;

  logic              c_first;
  logic [12:0]       c_start;
  logic [13:0]       c_end;
  logic [1:0]        c_src;
  logic [1:0]        c_tool;
  logic              c_tv;
  logic              c_rsv;
  logic              c_tiny;
  logic              c_more;
  logic [10:0]       c_length;
  logic [9:0]        c_frame;
  logic [29:0]       c_fp;

  assign c_start  = cdesc[DS_START +: 13];
  assign c_end    = cdesc[DS_END +: 14];

  // The last fragment's end has a copy of its own for the completion compare. The shared
  // register also feeds the interval flags of every pair, and run 26's seed 4 routed it
  // 5.84 ns to that compare (-0.10 ns).
  logic [13:0] c_end_copy;

  for (genvar b = 0; b < 14; b++) begin : g_end_copy
    npb_reg_copy end_copy (
      .clk,
      .in  (c_phase == C_IDLE && !key_writing ? head[DS_END + b] : c_end_copy[b]),
      .out (c_end_copy[b])
    );
  end
  assign c_first  = c_start == 13'd0;
  assign c_src    = cdesc[DS_SRC +: 2];
  assign c_tool   = cdesc[DS_TOOL +: 2];
  assign c_tv     = cdesc[DS_TV];
  assign c_rsv    = cdesc[DS_RSV];
  assign c_tiny   = cdesc[DS_TINY];
  assign c_more   = cdesc[DS_MORE];
  assign c_length = cdesc[DS_LENGTH +: 11];
  assign c_frame  = cdesc[DS_HEAD +: 10];
  assign c_fp     = cdesc[DS_FP +: 30];

  // C0 context choice
  logic       match_ok;
  logic       any_free;
  logic [5:0] first_free;
  logic       c0_go;
  logic [5:0] chosen;

  // The free context is chosen from last cycle's state. Every state change is at least one
  // cycle ahead of a C0, and a C0 held up by a stale view only waits one more cycle.
  always_ff @(posedge clk) begin
    any_free   <= ~&in_use;
    first_free <= lowest_set(~in_use);
  end

  assign match_ok   = c_match;
  assign c0_go      = c_at_0 && job_phase == J_WAIT && (match_ok || any_free || victim_valid);
  assign chosen     = match_ok ? c_kctx : any_free ? first_free : victim;

  for (genvar b = 0; b < 16; b++) begin : fp_banks
    npb_owner_lutram #(.WIDTH(16), .DEPTH(4)) bank (
      .clk, .write(fp_write && chosen[3:0] == 4'(b)), .write_address(chosen[5:4]),
      .write_data(c_fp[15:0]), .read_address(fp_row), .read_data(fp_bank[b])
    );
  end

  // The compare is kept as 2-bit equalities and an AND, one LUT level each. Left whole, the
  // compares are mapped to about 80% more LUTs.
  (* keep *) logic [7:0] fp_pairs [16];

  always @* begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 8; j++) fp_pairs[i][j] = fp_bank[i][2 * j +: 2] == head_fp_q[2 * j +: 2];
      row_hits[i] = &fp_pairs[i];
    end
  end

  // key rows of an opened context
  logic [3:0]  kw_row;
  logic [3:0]  kw_rows;
  logic [5:0]  kw_ctx;

  assign ctx_key_write     = key_writing;
  assign ctx_key_write_address = {kw_ctx, kw_row[2:0]};
  assign ctx_key_write_data    = copy_row;
  assign copy_row_address      = {c_slot, key_writing ? kw_row[2:0] + 3'd1 : 3'd0};

  // C1 to C8 registers
  logic [CX_W-1:0]  m_q;
  logic [CX_W-1:0]  open_record;

  always @* begin
    open_record = '0;
    open_record[CX_TOOL +: 2]      = c_tool;
    open_record[CX_FIRST_TAP +: 2] = c_src;
    open_record[CX_OPENER +: 2]    = c_src;
    open_record[CX_OPENER_RSV]     = c_rsv;
    open_record[CX_FP +: 30]       = c_fp;
  end

  // INTERVAL COMPARE, one pair a cycle from C1 to C4, taken from C2 to C5
  // Each compare is registered before it steers the accumulators, so their enables see only
  // flags and the mask, not the carry chains. The mask and touched shift by a pair a cycle.
  logic [IV_W-1:0] pair_q [2];
  logic [12:0]     pair_start [2];
  logic [13:0]     pair_end [2];
  logic [1:0]      touch_flag;
  logic [1:0]      start_flag;
  logic [1:0]      end_flag;
  logic [1:0]      cover_flag;
  logic [1:0]      overlap_flag;
  logic            pair_valid;
  logic [7:0]      pair_used;
  logic [1:0]      use_pair;
  logic [7:0]      iv_mask;
  logic [7:0]      touched;
  logic [12:0]     acc_start;
  logic [13:0]     acc_end;
  logic            any_cover;
  logic            any_overlap;
  logic            fragment_empty;

  assign iv_mask  = m_q[CX_MASK +: 8];
  assign use_pair = pair_used[1:0];

  always_ff @(posedge clk) begin
    pair_q[0] <= iv_even_data;
    pair_q[1] <= iv_odd_data;
    for (int h = 0; h < 2; h++) begin
      logic [12:0] s;
      logic [13:0] e;
      s = pair_q[h][12:0];
      e = pair_q[h][IV_W-1:13];
      pair_start[h]   <= s;
      pair_end[h]     <= e;
      touch_flag[h]   <= {1'b0, s} <= c_end && {1'b0, c_start} <= e;
      start_flag[h]   <= s <= c_start && {1'b0, c_start} <= e;
      end_flag[h]     <= {1'b0, s} <= c_end && c_end <= e;
      cover_flag[h]   <= s <= c_start && c_end <= e;
      overlap_flag[h] <= {1'b0, s} < c_end && {1'b0, c_start} < e;
    end
    pair_valid <= c_phase >= C_1 && c_phase <= C_4;
  end

  // The used mask is empty outside C2 to C5, so the accumulators only move there.
  always_ff @(posedge clk) begin
    if (c_at_1) pair_used <= c_open ? 8'd0 : record_read_data[CX_MASK +: 8];
    else        pair_used <= pair_used >> 2;
  end

  always_ff @(posedge clk) begin
    if (c_at_1)                             acc_start <= c_start;
    else if (use_pair[1] && start_flag[1]) acc_start <= pair_start[1];
    else if (use_pair[0] && start_flag[0]) acc_start <= pair_start[0];
  end

  always_ff @(posedge clk) begin
    if (c_at_1)                           acc_end <= c_end;
    else if (use_pair[1] && end_flag[1]) acc_end <= pair_end[1];
    else if (use_pair[0] && end_flag[0]) acc_end <= pair_end[0];
  end

  always_ff @(posedge clk) begin
    if (c_at_1)          touched <= '0;
    else if (pair_valid) touched <= {use_pair & touch_flag, touched[7:2]};
  end

  always_ff @(posedge clk) begin
    if (c_at_1) begin
      any_cover      <= 1'b0;
      any_overlap    <= 1'b0;
      fragment_empty <= c_end <= {1'b0, c_start};
    end else begin
      if (|(use_pair & cover_flag))   any_cover   <= 1'b1;
      if (|(use_pair & overlap_flag)) any_overlap <= 1'b1;
    end
  end

  // C6 merge and decision
  logic [12:0]      merged_start;
  logic [13:0]      merged_end;
  logic [2:0]       slot;
  logic             overflow;
  logic             duplicate;
  logic             overlap;
  logic             have_last_new;
  logic [13:0]      last_end_new;
  logic             untracked_new;
  logic             complete;
  logic [7:0]       mask_new;
  logic             iv_change;
  logic [15:0]      frame_rec;
  logic [1:0]       m_tool;
  logic             holding_like;
  logic             covered;

  logic [CX_W-1:0]  d_record;
  logic [2:0]       d_state;
  logic [OP_W-1:0]  d_op;
  logic             d_op_valid;
  logic             d_credit0;
  logic             d_credit1;
  logic             d_notice;
  logic [15:0]      d_stat;

  always @* begin
    merged_start = acc_start;
    merged_end   = acc_end;
    slot         = |touched ? 3'(lowest_set({56'd0, touched})) : 3'(lowest_set({56'd0, ~iv_mask}));
    overflow     = !fragment_empty && !(|touched) && &iv_mask;
    // an untracked context judges no more duplicates or overlaps
    duplicate    = !m_q[CX_UNTRACKED] && (fragment_empty || any_cover);
    overlap      = !m_q[CX_UNTRACKED] && !duplicate && any_overlap;
    iv_change    = !fragment_empty && !overflow;
    mask_new     = iv_change ? (iv_mask & ~touched) | (8'd1 << slot) : iv_mask;

    have_last_new = m_q[CX_HAVE_LAST] | ~c_more;
    last_end_new  = c_more ? m_q[CX_LAST_END +: 14] : c_end_copy;
    untracked_new = m_q[CX_UNTRACKED] | overflow;
    complete      = have_last_new && !untracked_new && merged_start == 13'd0
                    && merged_end >= last_end_new;
    frame_rec     = make_rec(c_length, c_src, c_tv, overlap, duplicate);
    m_tool        = m_q[CX_TOOL +: 2];
    holding_like  = c_prev_state == ST_FREE || c_prev_state == ST_HOLDING;
    // Only the first tap's placeholders start groups after the release, so every group of a
    // context lies in one list and is granted in the order it was made.
    covered       = c_tv && c_tool == m_tool && c_src == m_q[CX_FIRST_TAP +: 2];

    d_record = m_q;
    d_record[CX_HAVE_LAST]      = have_last_new;
    d_record[CX_LAST_END +: 14] = last_end_new;
    d_record[CX_UNTRACKED]      = untracked_new;
    d_record[CX_MASK +: 8]      = mask_new;
    d_op = '0;
    d_op[OP_FRAME +: 10]      = c_frame;
    d_op[OP_REC +: 16]        = frame_rec;
    d_op[OP_CONTEXT +: 6]     = c_ctx;
    d_op[OP_CHAIN_HEAD +: 10] = m_q[CX_CHAIN_HEAD +: 10];
    d_op[OP_CHAIN_TAIL +: 10] = m_q[CX_CHAIN_TAIL +: 10];
    d_op[OP_TAIL_REC +: 16]   = m_q[CX_TAIL_REC +: 16];
    d_op[OP_TOOL +: 2]        = m_tool;
    d_op[OP_MARK_LIST +: 5]   = group_list(c_tool, c_src);
    d_op_valid = 1'b1;
    d_credit0  = !c_rsv;
    d_credit1  = 1'b0;
    d_notice   = 1'b0;
    d_state    = c_prev_state;

    if (holding_like && c_first) begin
      // first fragment: the context gets its tool and its held fragments form one group
      d_state = complete ? ST_LINGERING : untracked_new ? ST_UNTRACKED : ST_RELEASED;
      d_record[CX_TOOL +: 2]      = c_tool;
      d_record[CX_FIRST_TAP +: 2] = c_src;
      d_record[CX_TAPS +: 4]      = 4'd1 << c_src;
      d_op[OP_KIND +: 3]  = c_prev_state == ST_HOLDING ? OP_SPLICE : OP_ENQUEUE;
      d_op[OP_LIST +: 5]  = c_tv ? group_list(c_tool, c_src) : free_list(c_tool);
      d_op[OP_GROUP]      = c_tv;
      d_op[OP_TRACK]      = c_tv;
      d_op[OP_RELEASE]    = 1'b1;
      d_credit1 = c_prev_state == ST_HOLDING && !m_q[CX_OPENER_RSV];
      d_notice  = 1'b1;
    end else if (holding_like) begin
      d_state = ST_HOLDING;
      d_record[CX_CHAIN_TAIL +: 10] = c_frame;
      d_record[CX_TAIL_REC +: 16]   = frame_rec;
      if (c_prev_state == ST_FREE) d_record[CX_CHAIN_HEAD +: 10] = c_frame;
      d_op[OP_KIND +: 3]  = OP_HOLD;
      d_op[OP_HAS_CHAIN]  = c_prev_state == ST_HOLDING;
      d_op[OP_MARK]       = c_tv;
      d_credit0 = c_prev_state == ST_HOLDING && !c_rsv;
    end else begin
      d_state = c_prev_state == ST_LINGERING || complete ? ST_LINGERING
              : untracked_new ? ST_UNTRACKED : ST_RELEASED;
      if (covered) begin
        d_op[OP_KIND +: 3] = OP_ENQUEUE;
        d_op[OP_LIST +: 5] = group_list(m_tool, c_src);
        d_op[OP_GROUP]     = 1'b1;
        d_op[OP_TRACK]     = 1'b1;
      end else begin
        d_op[OP_KIND +: 3] = OP_APPEND;
        d_op[OP_MARK]      = c_tv;
      end
      d_notice = c_first;
      if (c_first) d_record[CX_TAPS +: 4] = m_q[CX_TAPS +: 4] | 4'd1 << c_src;
    end

    d_stat = '0;
    d_stat[1]  = c_prev_state == ST_FREE;
    d_stat[2]  = c_first;
    d_stat[6]  = untracked_new && !m_q[CX_UNTRACKED];
    d_stat[7]  = overlap;
    d_stat[8]  = duplicate;
    d_stat[9]  = c_tiny;
    d_stat[10] = c_prev_state == ST_LINGERING;
    d_stat[13] = c_rsv;
  end

  // commit registers
  logic [CX_W-1:0]  r_record;
  logic             r_iv_write;
  logic [IV_W-1:0]  r_iv_data;
  logic [2:0]       r_slot;
  logic [2:0]       r_state;
  logic [OP_W-1:0]  r_op;
  logic             r_op_valid;
  logic             r_credit0;
  logic             r_credit1;
  logic [1:0]       r_opener;
  logic             r_notice;
  logic [15:0]      r_stat;
  logic             c5_done;

  // the phase flags keep the interval and record RAM ports off the phase decode
  assign c5_done = c_at_7 && (!r_op_valid || op_space);

  // notice queue input
  logic        nq_push;
  logic [42:0] nq_data;

  // jobs
  logic        job_kind;        // 1 hold expiry, 0 reassembly close
  logic        j_valid;
  logic [CX_W-1:0] j_record;
  logic        j2_done;

  assign j2_done = job_phase == J_DONE && (!j_valid || !job_kind || op_space);

  // The interval reads run a cycle ahead of the record read, starting in the handover cycle,
  // so every pair is compared a cycle before the merge takes it. c_kctx follows the candidate
  // in every phase but C0, so it already names a matched context in the handover cycle. Only
  // an opening can follow a pick in the next cycle or wait in C0, and its pairs are ignored.
  assign iv_ctx  = c_early ? c_kctx : c_ctx;
  assign iv_pair = c_phase[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      c_phase     <= C_IDLE;
      c_at_0      <= 1'b0;
      c_at_1      <= 1'b0;
      c_at_7      <= 1'b0;
      c_early     <= 1'b1;
      key_writing <= 1'b0;
    end else begin
      c_at_0  <= c_phase == C_IDLE ? c_load : c_phase == C_0 && !c0_go;
      c_at_1  <= c0_go;
      c_at_7  <= c_phase == C_6 || (c_at_7 && !c5_done);
      c_early <= c_phase == C_IDLE || (c_phase == C_0 && !c0_go) || c5_done;
      if (!c_at_0) c_kctx <= candidate;

      // key rows of an opened context, one per cycle from C1
      if (key_writing) begin
        kw_row <= kw_row + 4'd1;
        if (kw_row == kw_rows - 4'd1) key_writing <= 1'b0;
      end

      case (c_phase)
        C_IDLE: begin
          // The descriptor is copied every idle cycle once the key rows of the last commit are
          // written, so the handover itself only moves the match result. The context is
          // checked for being in use here, ahead of C0.
          if (!key_writing) begin
            cdesc  <= head;
            c_slot <= fifo_read[5:0];
          end
          if (c_load) begin
            c_match <= (k_state == K_DONE ? result_match : final_match) && state_commit != ST_FREE;
            c_phase <= C_0;
          end
        end
        C_0: begin
          // The choice is taken in every C0 cycle and read from C1 on, so these enables do
          // not wait for c0_go. A C0 that waits has no match, and its last cycle counts.
          c_ctx        <= chosen;
          c_open       <= !match_ok;
          c_reclaim    <= !match_ok && !any_free;
          c_prev_state <= match_ok ? state_commit : ST_FREE;
          kw_row       <= 4'd0;
          kw_rows      <= cdesc[DS_IPV6] ? 4'd8 : 4'd3;
          kw_ctx       <= chosen;
          if (c0_go) begin
            if (!match_ok) key_writing <= 1'b1;
            c_phase <= C_1;
          end
        end
        C_1: begin
          m_q     <= c_open ? open_record : record_read_data;
          c_phase <= C_2;
        end
        C_6: begin
          r_record    <= d_record;
          r_iv_write  <= iv_change;
          r_iv_data   <= {merged_end, merged_start};
          r_slot      <= slot;
          r_state     <= d_state;
          r_op        <= d_op;
          r_op_valid  <= d_op_valid;
          r_credit0   <= d_credit0;
          r_credit1   <= d_credit1;
          r_opener    <= m_q[CX_OPENER +: 2];
          r_notice    <= d_notice;
          r_stat      <= d_stat;
          c_phase     <= C_7;
        end
        C_7: begin
          if (c5_done) begin
            c_phase      <= C_IDLE;
          end
        end
        default: c_phase <= c_phase + 4'd1;
      endcase
    end
  end

  // STATE WRITES
  // The sweep, an opening at C1, C7 and a job's close never meet (rules 3 and 5), so their
  // addresses are ORed instead of chained through a priority select.
  // An opening writes its state, meta and opening time at C1 from c_ctx, a cycle after its
  // open flag. At C0 the choice among the matched, free and victim contexts left no time
  // for the RAM address pins. Only the scan reads them in between (owner note, Hazard rules).
  logic state_open;
  logic state_close;

  assign state_open  = c_at_1 && c_open;
  assign state_close = j2_done && j_valid;

  // Only an opening of a free context sets a flag, from the decode of the free view rather
  // than of chosen, so the decode does not wait for the match and victim selects. A reclaim
  // victim is open already, because a reclaim needs every flag set in the free view of the
  // cycle before, and no close falls in the cycle before a C0 that goes (rule 8). An opening
  // never meets a close. The enable is kept apart from c0_go, which synthesis otherwise
  // chains in front of it.
  (* keep *) logic free_open;

  assign free_open = c_at_0 && job_phase == J_WAIT && !match_ok && any_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_flags <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (free_open && first_free == 6'(i))       open_flags[i] <= 1'b1;
        else if (state_close && job_index == 6'(i)) open_flags[i] <= 1'b0;
      end
    end
  end

  always @* begin
    state_write   = sweeping || state_open || c5_done || state_close;
    state_address = ({6{sweeping}} & sweep_index) | ({6{state_open || c5_done}} & c_ctx)
                  | ({6{state_close}} & job_index);
    state_data    = ({3{state_open}} & (c_first ? ST_RELEASED : ST_HOLDING))
                  | ({3{c5_done}} & r_state);
  end

  // C7 writes
  assign record_write         = c5_done;
  assign record_write_data    = r_record;
  assign iv_write             = c5_done && r_iv_write;
  assign iv_write_slot        = r_slot;
  assign iv_write_data        = r_iv_data;
  assign meta_write           = state_open;
  assign meta_write_address   = c_ctx;
  assign fp_write             = c0_go && !match_ok;
  assign meta_write_data      = {cdesc[DS_IPV6], cdesc[DS_NH +: 8]};


  // ==========================================================================================
  // TIMER SCAN AND JOBS
  // ==========================================================================================
  // One context is read each cycle and checked two cycles later, so every context is seen
  // every 64 cycles. A due context stops the scan until its job is done, and the scan then
  // starts again with the context after it.
  // The scan RAM's read data is registered once more before the check, because the block
  // RAM's clock-to-output delay leaves too little time for the age subtraction and compare.
  logic        scan_read_valid;
  logic [5:0]  scan_read_index;
  logic        scan_valid;
  logic [5:0]  scan_checked;
  logic [2:0]  scan_state;
  logic [16:0] scan_time;
  logic [16:0] scan_age;
  logic        hold_due;
  logic        reasm_due;
  logic [16:0] job_age;
  logic        job_hold_due;
  logic        job_reasm_due;

  // The scan's age takes a copy of the microsecond count a cycle behind, placed at the
  // compare, because the count's route to two carry chains missed core_clk in run 29. The
  // scan only starts a job, whose own check uses the count itself, so a due seen a cycle
  // late is found on the next lap at worst.
  logic [16:0] now_scan;

  always_ff @(posedge clk)
    now_scan <= now;

  assign scan_age  = now_scan - scan_time;
  assign hold_due  = scan_valid && scan_state == ST_HOLDING && scan_age >= {8'd0, cfg_hold_us};
  assign reasm_due = scan_valid && (scan_state == ST_RELEASED || scan_state == ST_LINGERING
                                    || scan_state == ST_UNTRACKED) && scan_age >= {1'b0, cfg_reasm_us};

  // the job checks its context again, since a commit may have changed it meanwhile
  logic [2:0]  job_state;
  logic [16:0] job_time;

  assign job_age       = now - job_time;
  assign job_hold_due  = job_state == ST_HOLDING && job_age >= {8'd0, cfg_hold_us};
  assign job_reasm_due = (job_state == ST_RELEASED || job_state == ST_LINGERING
                          || job_state == ST_UNTRACKED) && job_age >= {1'b0, cfg_reasm_us};

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index      <= '0;
      scan_read_valid <= 1'b0;
      scan_valid      <= 1'b0;
      job_pending     <= 1'b0;
      job_phase       <= J_WAIT;
    end else if (!sweeping) begin
      // The job's context and kind are loaded in every scan cycle and only read while the
      // job is pending, so their enables do not wait for the age compares. While a job is
      // pending the scan reads the job's context, and scan_index is set to the context after
      // it, where the scan starts again.
      scan_index <= job_pending ? job_index + 6'd1 : scan_index + 6'd1;
      if (!job_pending) begin
        scan_read_valid <= 1'b1;
        scan_read_index <= scan_index;
        scan_valid      <= scan_read_valid;
        scan_checked    <= scan_read_index;
        scan_state      <= state_scan;
        scan_time       <= scan_open_time;
        job_index       <= scan_checked;
        job_kind        <= hold_due;
        if (hold_due || reasm_due) begin
          job_pending     <= 1'b1;
          scan_read_valid <= 1'b0;
          scan_valid      <= 1'b0;
        end
      end else begin
        case (job_phase)
          // a commit stalled for want of a context lets a hold expiry through
          J_WAIT: if (c_phase == C_IDLE || (c_phase == C_0 && !c0_go)) job_phase <= J_READ;
          J_READ: job_phase <= J_LOAD;
          J_LOAD: begin
            job_state <= state_job;
            job_time  <= scan_open_time;
            j_record  <= record_read_data;
            job_phase <= J_CHECK;
          end
          J_CHECK: begin
            j_valid   <= job_kind ? job_hold_due : job_reasm_due;
            job_phase <= J_DONE;
          end
          default: begin
            if (j2_done) begin
              job_phase   <= J_WAIT;
              job_pending <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================================
  // OUTPUTS OF COMMIT AND JOBS
  // ==========================================================================================
  always @* begin
    op_push = 1'b0;
    op      = r_op;
    if (c5_done && r_op_valid) begin
      op_push = 1'b1;
    end else if (j2_done && j_valid && job_kind) begin
      op_push = 1'b1;
      op      = '0;
      op[OP_KIND +: 3]        = OP_FREE_CHAIN;
      op[OP_CHAIN_HEAD +: 10] = j_record[CX_CHAIN_HEAD +: 10];
      op[OP_CHAIN_TAIL +: 10] = j_record[CX_CHAIN_TAIL +: 10];
    end
  end

  always @* begin
    lru_remove   = 1'b0;
    lru_append   = 1'b0;
    lru_index    = c_ctx;
    lru_released = r_state != ST_LINGERING;
    if (c0_go && !match_ok && !any_free) begin
      lru_remove   = 1'b1;
      lru_index    = victim;
      lru_released = victim_released;
    end else if (c_phase == C_1 && !c_open) begin
      // a holding context is in neither list
      lru_remove   = c_prev_state != ST_HOLDING;
      lru_released = c_prev_state != ST_LINGERING;
    end else if (c5_done) begin
      lru_append = r_state == ST_RELEASED || r_state == ST_LINGERING || r_state == ST_UNTRACKED;
    end else if (j2_done && j_valid && !job_kind) begin
      lru_remove   = 1'b1;
      lru_index    = job_index;
      lru_released = job_state != ST_LINGERING;
    end
  end

  // A close notice goes to every tap that was sent an open notice for the context, so that
  // a repeated first fragment from another tap leaves no stale entry in that parser's table.
  // The data select leaves out op_space, which only the open notice of C7 waits for. A job
  // runs only while the commit is idle or waits in C0, so the three sources never meet.
  // The victim's record is registered at C2 and its notice queued at C3, because the block
  // RAM's output reached the notice queue's write port too late in run 30.
  logic [35:0] victim_notice;             // taps, tool and fingerprint of the victim

  always_ff @(posedge clk)
    if (c_phase == C_2)
      victim_notice <= {record_read_data[CX_TAPS +: 4], record_read_data[CX_TOOL +: 2],
                        record_read_data[CX_FP +: 30]};

  always @* begin
    nq_push = (c_phase == C_3 && c_reclaim) || (c5_done && r_notice)
              || (j2_done && j_valid && !job_kind);
    nq_data = {1'b1, c_ctx, 4'd1 << c_src, r_record[CX_TOOL +: 2], c_fp};
    if (c_phase == C_3 && c_reclaim)
      nq_data = {1'b0, c_ctx, victim_notice};
    else if (job_phase == J_DONE && !job_kind)
      nq_data = {1'b0, job_index, j_record[CX_TAPS +: 4], j_record[CX_TOOL +: 2],
                 j_record[CX_FP +: 30]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context0_valid <= 1'b0;
      context1_valid <= 1'b0;
      stat_event     <= '0;
    end else begin
      context0_valid  <= c5_done && r_credit0;
      context0_source <= c_src;
      context1_valid  <= (c5_done && r_credit1)
                       || (j2_done && j_valid && job_kind && !j_record[CX_OPENER_RSV]);
      context1_source <= c5_done ? r_opener : j_record[CX_OPENER +: 2];
      stat_event      <= '0;
      if (c5_done) stat_event <= r_stat;
      if (c_phase == C_1 && c_reclaim) stat_event[5] <= 1'b1;
      if (j2_done && j_valid) begin
        stat_event[3]  <= job_kind;
        stat_event[12] <= !job_kind;
      end
    end
  end

  // NOTICE QUEUE: 16 entries, so that it is mapped to distributed RAM rather than registers.
  // An entry names a set of taps and leaves as one notice per tap, lowest first. Whether the
  // set has one tap is stored with the entry, and the taps still to send after the first
  // notice are kept in registers, so the read pointer follows one LUT behind the RAM output.
  logic [3:0]  nq_write;
  logic [3:0]  nq_read;
  logic [43:0] nq_head;
  logic        nq_single;
  logic        nq_more;                 // the head entry has notices left in nq_rest
  logic [3:0]  nq_rest;
  logic        nq_rest_single;
  logic [3:0]  nq_left;
  logic [1:0]  nq_tap;
  logic        nq_last;

  npb_owner_lutram #(.WIDTH(44), .DEPTH(16)) notice_queue (
    .clk, .write(nq_push), .write_address(nq_write),
    .write_data({(nq_data[35:32] & (nq_data[35:32] - 4'd1)) == 4'd0, nq_data}),
    .read_address(nq_read), .read_data(nq_head)
  );

  assign nq_single = nq_head[43];
  assign nq_left   = nq_more ? nq_rest : nq_head[35:32];
  assign nq_tap    = nq_left[0] ? 2'd0 : nq_left[1] ? 2'd1 : nq_left[2] ? 2'd2 : 2'd3;
  assign nq_last   = nq_more ? nq_rest_single : nq_single;

  always_ff @(posedge clk) begin
    if (rst) begin
      nq_write <= '0;
      nq_read  <= '0;
      nq_more  <= 1'b0;
      cn_valid <= 1'b0;
    end else begin
      if (nq_push) nq_write <= nq_write + 4'd1;
      cn_valid <= nq_write != nq_read;
      if (nq_write != nq_read) begin
        {cn_open, cn_context} <= nq_head[42:36];
        cn_tap                <= nq_tap;
        {cn_tool, cn_fingerprint} <= nq_head[31:0];
        nq_more <= !nq_last;
        if (nq_last) nq_read <= nq_read + 4'd1;
      end
    end
  end

  // taps left after this cycle's notice, and whether that is one
  logic [3:0] nq_after;

  assign nq_after = nq_left & (nq_left - 4'd1);

  always_ff @(posedge clk) begin
    nq_rest        <= nq_after;
    nq_rest_single <= (nq_after & (nq_after - 4'd1)) == 4'd0;
  end

`ifndef SYNTHESIS
  // row pick as one 48-bit lowest hit
  logic [47:0] pick_rows;
  logic [6:0]  pick_reference;

  assign pick_rows = pick_last ? {hits[63:48], hits[31:0]} : hits[47:0];

  always_ff @(posedge clk) pick_reference <= {|pick_rows, lowest_set({16'd0, pick_rows})};

  // A named vector, because Icarus miscounts $onehot0 of a concatenation.
  logic [3:0] state_writers;
  assign state_writers = {sweeping, state_open, c5_done, state_close};

  always @(posedge clk) begin
    if (!rst && meta_read)
      assert (c_phase < C_0 || c_phase > C_0 + 4'd3) else $error("owner meta read during C0 to C3");
    if (!rst && meta_write) assert (!iv_write) else $error("owner meta write meets an interval write");
    if (!rst) assert (c_at_0 == (c_phase == C_0) && c_at_1 == (c_phase == C_1)
                      && c_at_7 == (c_phase == C_7)
                      && c_early == (c_phase == C_IDLE || c_phase == C_0))
      else $error("owner commit phase flags");
    if (!rst && c_load) assert (!meta_read) else $error("owner meta read at the handover");
    if (!rst && c_load && (k_state == K_DONE ? result_match : final_match))
      assert (c_kctx == handover_ctx) else $error("owner interval pair 0 not read at the handover");
    if (!rst && c_at_0 && !c0_go) assert (!match_ok) else $error("owner matched commit waits at C0");
    if (!rst && (c_phase == C_6 || c_phase == C_7)) assert (pair_used == 8'd0)
      else $error("owner interval mask left after C5");
    if (!rst && meta_write)
      assert (state_write && state_address == meta_write_address)
        else $error("owner open time written without the opening state");
    if (!rst && sweeping) assert (!desc_push) else $error("owner descriptor during the state sweep");
    if (!rst) assert ($onehot0(state_writers))
      else $error("owner state writes meet");
    if (!rst && tag2_valid && tag2_last) assert (hits_left == any_hit)
      else $error("owner remaining hits register");
    if (!rst && !$isunknown(pick_reference)) assert ({pick_low_any, pick_low} == pick_reference)
      else $error("owner row pick differs from the lowest hit of rows 0 to 2");
    if (!rst) assert (!fifo_pop || pop_possible) else $error("owner pop without its read");
    if (!rst && c_phase != C_IDLE) assert (c_end_copy == c_end) else $error("owner end copy differs");
    if (!rst) assert (fifo_read_next == fifo_read[5:0] + 6'd1)
      else $error("owner descriptor queue successor");
    if (!rst && nq_write != nq_read)
      assert (nq_last == ((nq_left & (nq_left - 4'd1)) == 4'd0)) else $error("owner notice queue last tap");
    if (!rst && nq_push) begin
      assert (nq_data[35:32] != 4'd0) else $error("owner notice without a tap");
      assert (nq_write + 4'd1 != nq_read) else $error("owner notice queue overflow");
    end
  end
`endif

endmodule
