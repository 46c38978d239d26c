// Owner context engine: fingerprint match, key check, interval update, timers and reclaim.
module npb_owner_match
  import npb_pkg::*;
  import npb_owner_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              desc_push,
  input  logic [DESC_W-1:0] desc,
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

  localparam logic [2:0] C_IDLE = 3'd0;
  localparam logic [2:0] C_0    = 3'd1;
  localparam logic [2:0] C_1    = 3'd2;
  localparam logic [2:0] C_2    = 3'd3;
  localparam logic [2:0] C_3    = 3'd4;   // interval merge
  localparam logic [2:0] C_4    = 3'd5;   // decision
  localparam logic [2:0] C_5    = 3'd6;   // writes

  // DESCRIPTOR QUEUE
  logic [4:0]        fifo_write;
  logic [4:0]        fifo_read;
  logic [DESC_W-1:0] head;
  logic              fifo_filled;
  logic              fifo_pop;

  npb_owner_lutram #(.WIDTH(DESC_W), .DEPTH(16)) desc_queue (
    .clk, .write(desc_push), .write_address(fifo_write[3:0]), .write_data(desc),
    .read_address(fifo_read[3:0]), .read_data(head)
  );

  assign fifo_filled = fifo_write != fifo_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      desc_overflow <= 1'b0;
    end else begin
      if (desc_push) fifo_write <= fifo_write + 5'd1;
      if (fifo_pop)  fifo_read  <= fifo_read + 5'd1;
      desc_overflow <= desc_push && (fifo_write - fifo_read) == 5'd16;
    end
  end

  logic [29:0] head_fp;
  logic [8:0]  head_meta;
  logic        head_ipv6;

  assign head_fp   = head[DS_FP +: 30];
  assign head_ipv6 = head[DS_IPV6];
  assign head_meta = {head_ipv6, head[DS_NH +: 8]};

  // CONTEXT REGISTERS
  logic [2:0]  state       [64];
  logic [29:0] fingerprint [64];
  logic [63:0] in_use;

  always @* begin
    for (int i = 0; i < 64; i++) in_use[i] = state[i] != ST_FREE;
  end


  // MICROSECOND TIME
  logic [16:0] now;

  always_ff @(posedge clk) begin
    if (rst)          now <= '0;
    else if (tick_us) now <= now + 17'd1;
  end

  // KEY RAM: eight rows of 36 bits per context
  logic        key_write;
  logic [8:0]  key_write_address;
  logic [35:0] key_write_data;
  logic [8:0]  key_read_address;
  logic [35:0] key_read_data;

  npb_owner_ram #(.WIDTH(36), .DEPTH(512)) key_ram (
    .clk, .write(key_write), .write_address(key_write_address), .write_data(key_write_data),
    .read_address(key_read_address), .read_data(key_read_data)
  );

  // PER-CONTEXT RAMS
  logic        meta_write;
  logic [5:0]  meta_write_address;
  logic [8:0]  meta_write_data;
  logic [5:0]  candidate;
  logic [8:0]  candidate_meta;

  npb_owner_lutram #(.WIDTH(9), .DEPTH(64)) meta_ram (
    .clk, .write(meta_write), .write_address(meta_write_address), .write_data(meta_write_data),
    .read_address(candidate), .read_data(candidate_meta)
  );

  logic [5:0]  scan_index;
  logic [5:0]  job_index;
  logic        job_pending;
  logic [16:0] scan_open_time;

  npb_owner_lutram #(.WIDTH(17), .DEPTH(64)) time_ram (
    .clk, .write(meta_write), .write_address(meta_write_address), .write_data(now),
    .read_address(job_pending ? job_index : scan_index), .read_data(scan_open_time)
  );

  logic             record_write;
  logic [5:0]       record_address;
  logic [CX_W-1:0]  record_write_data;
  logic [CX_W-1:0]  record_read_data;
  logic [IVS_W-1:0] intervals_write_data;
  logic [IVS_W-1:0] intervals_read_data;
  logic [5:0]       c_ctx;
  logic [1:0]       job_phase;

  assign record_address = job_phase != 2'd0 ? job_index : c_ctx;

  npb_owner_lutram #(.WIDTH(CX_W), .DEPTH(64)) record_ram (
    .clk, .write(record_write), .write_address(c_ctx), .write_data(record_write_data),
    .read_address(record_address), .read_data(record_read_data)
  );

  npb_owner_lutram #(.WIDTH(IVS_W), .DEPTH(64)) interval_ram (
    .clk, .write(record_write), .write_address(c_ctx), .write_data(intervals_write_data),
    .read_address(c_ctx), .read_data(intervals_read_data)
  );

  // LRU RECLAIM ORDER
  logic       lru_remove;
  logic       lru_append;
  logic [5:0] lru_index;
  logic       lru_released;
  logic       victim_valid;
  logic [5:0] victim;

  npb_owner_lru lru (
    .clk, .rst, .remove_in(lru_remove), .append_in(lru_append), .index_in(lru_index),
    .released_in(lru_released), .victim_valid, .victim
  );

  // ==========================================================================================
  // FINGERPRINT AND KEY STAGES
  // ==========================================================================================
  logic [2:0]  k_state;
  logic [63:0] hits;
  logic [3:0]  row_next;
  logic [3:0]  rows_total;
  logic        meta_ok;
  logic        acc_eq;
  logic        result_match;
  logic [5:0]  result_ctx;
  logic [2:0]  c_phase;
  logic        key_writing;

  logic        f_fire;
  logic [63:0] fp_hits;
  logic [5:0]  pick;
  logic        any_hit;
  logic        c_accept;
  logic        c_load;
  logic        final_now;
  logic        final_match;
  logic        retry_now;

  // compare pipeline
  logic        tag1_valid, tag2_valid;
  logic        tag1_last,  tag2_last;
  logic [2:0]  tag1_row;
  logic [35:0] key_q;
  logic [35:0] slice_q;
  logic        row_equal;

  // The head's fingerprint is registered, so the 64 compares start from a register; a head
  // is matched from its second cycle at the head of the queue.
  logic [29:0] head_fp_q;
  logic        head_seen;

  always_ff @(posedge clk) begin
    head_fp_q <= head_fp;
    head_seen <= !rst && fifo_filled && !fifo_pop;
  end


  assign pick      = lowest_set(hits);
  assign any_hit   = |hits;
  assign row_equal = key_q == slice_q;

  // A fragment starts its fingerprint match only once the commit ahead of it has updated the
  // fingerprint and state registers, so a context opened by that commit is seen.
  assign f_fire    = k_state == K_IDLE && head_seen && c_phase != C_0;
  assign c_accept  = c_phase == C_IDLE && job_phase == 2'd0 && !job_pending && !key_writing;

  always @* begin
    final_now   = 1'b0;
    final_match = 1'b0;
    retry_now   = 1'b0;
    if (k_state == K_PICK && !any_hit) begin
      final_now = 1'b1;
    end else if (tag2_valid && tag2_last) begin
      if (acc_eq && row_equal && meta_ok) begin
        final_now   = 1'b1;
        final_match = 1'b1;
      end else if (any_hit) begin
        retry_now = 1'b1;
      end else begin
        final_now = 1'b1;
      end
    end
  end

  assign c_load   = c_accept && (final_now || k_state == K_DONE);
  assign fifo_pop = c_load;

  always @* begin
    key_read_address = {candidate, row_next[2:0]};
    if (k_state == K_PICK) key_read_address = {pick, 3'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      k_state    <= K_IDLE;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= 1'b0;
      tag2_valid <= tag1_valid;
      tag2_last  <= tag1_last;
      key_q      <= key_read_data;
      slice_q    <= head[36 * tag1_row +: 36];

      case (k_state)
        K_IDLE: begin
          if (f_fire) begin
            hits    <= fp_hits;
            k_state <= K_PICK;
          end
        end
        K_PICK: begin
          if (any_hit) begin
            candidate       <= pick;
            hits[pick]      <= 1'b0;
            rows_total      <= head_ipv6 ? 4'd8 : 4'd3;
            row_next        <= 4'd1;
            acc_eq          <= 1'b1;
            tag1_valid      <= 1'b1;
            tag1_row        <= 3'd0;
            tag1_last       <= 1'b0;
            k_state         <= K_READ;
          end else if (c_load) begin
            k_state <= K_IDLE;
          end else begin
            result_match <= 1'b0;
            k_state      <= K_DONE;
          end
        end
        K_READ: begin
          tag1_valid <= 1'b1;
          tag1_row   <= row_next[2:0];
          tag1_last  <= row_next == rows_total - 4'd1;
          row_next   <= row_next + 4'd1;
          if (row_next == 4'd1) meta_ok <= candidate_meta == head_meta;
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
              result_match <= final_match;
              result_ctx   <= candidate;
              k_state      <= K_DONE;
            end
          end
        end
        K_DONE: begin
          if (c_load) k_state <= K_IDLE;
        end
        default: k_state <= K_IDLE;
      endcase

      if (k_state == K_READ && tag2_valid) acc_eq <= acc_eq & row_equal;
    end
  end

  // ==========================================================================================
  // COMMIT
  // ==========================================================================================
  logic [DESC_W-1:0] cdesc;
  logic              c_match;
  logic [5:0]        c_kctx;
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

  logic opening;
  logic open_hit;

  assign opening  = c_phase == C_1 && c_open;
  assign open_hit = c_fp == head_fp_q;

  always @* begin
    for (int i = 0; i < 64; i++) begin
      fp_hits[i] = in_use[i] && fingerprint[i] == head_fp_q;
      if (opening && c_ctx == 6'(i)) fp_hits[i] = open_hit;
    end
  end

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
  assign c0_go      = c_phase == C_0 && (match_ok || any_free || victim_valid);
  assign chosen     = match_ok ? c_kctx : any_free ? first_free : victim;

  // key rows of an opened context
  logic [3:0]  kw_row;
  logic [3:0]  kw_rows;
  logic [5:0]  kw_ctx;

  assign key_write         = key_writing;
  assign key_write_address = {kw_ctx, kw_row[2:0]};
  assign key_write_data    = cdesc[36 * kw_row[2:0] +: 36];

  // C1 to C4 registers
  logic [CX_W-1:0]  m_q;
  logic [IVS_W-1:0] iv_q;
  logic [7:0]       cmp_cs, cmp_ce, cmp_touch, cmp_cover, cmp_overlap, cmp_valid;
  logic             cmp_empty;

  logic [CX_W-1:0]  open_record;

  always @* begin
    open_record = '0;
    open_record[CX_TOOL +: 2]      = c_tool;
    open_record[CX_FIRST_TAP +: 2] = c_src;
    open_record[CX_OPENER +: 2]    = c_src;
    open_record[CX_OPENER_RSV]     = c_rsv;
    open_record[CX_FP +: 30]       = c_fp;
  end

  // C2 comparisons
  logic [12:0] iv_start [8];
  logic [13:0] iv_end   [8];

  always @* begin
    for (int i = 0; i < 8; i++) begin
      iv_start[i] = iv_q[IV_W * i +: 13];
      iv_end[i]   = iv_q[IV_W * i + 13 +: 14];
    end
  end

  // C4 decision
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
  logic [IVS_W-1:0] iv_new;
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

  // C3: merge of the touched intervals, registered before the decision
  logic [12:0] merged_start_d;
  logic [13:0] merged_end_d;
  logic [2:0]  slot_d;
  logic        any_touch_d;
  logic        overflow_d;
  logic        duplicate_d;
  logic        overlap_d;

  always @* begin
    merged_start_d = c_start;
    merged_end_d   = c_end;
    if (|cmp_cs) begin
      merged_start_d = '0;
      for (int i = 0; i < 8; i++) if (cmp_cs[i]) merged_start_d = merged_start_d | iv_start[i];
    end
    if (|cmp_ce) begin
      merged_end_d = '0;
      for (int i = 0; i < 8; i++) if (cmp_ce[i]) merged_end_d = merged_end_d | iv_end[i];
    end
    any_touch_d = |cmp_touch;
    slot_d      = any_touch_d ? 3'(lowest_set({56'd0, cmp_touch})) : 3'(lowest_set({56'd0, ~cmp_valid}));
    overflow_d  = !cmp_empty && !any_touch_d && &cmp_valid;
    // an untracked context judges no more duplicates or overlaps
    duplicate_d = !m_q[CX_UNTRACKED] && (cmp_empty || |cmp_cover);
    overlap_d   = !m_q[CX_UNTRACKED] && !duplicate_d && |cmp_overlap;
  end

  always_ff @(posedge clk) begin
    if (c_phase == C_3) begin
      merged_start <= merged_start_d;
      merged_end   <= merged_end_d;
      slot         <= slot_d;
      overflow     <= overflow_d;
      duplicate    <= duplicate_d;
      overlap      <= overlap_d;
    end
  end

  always @* begin
    iv_new = iv_q;
    if (!cmp_empty && !overflow) begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i) == slot)     iv_new[IV_W * i +: IV_W] = {merged_end, merged_start};
        else if (cmp_touch[i]) iv_new[IV_W * i +: IV_W] = '0;
      end
    end

    have_last_new = m_q[CX_HAVE_LAST] | ~c_more;
    last_end_new  = c_more ? m_q[CX_LAST_END +: 14] : c_end;
    untracked_new = m_q[CX_UNTRACKED] | overflow;
    complete      = have_last_new && !untracked_new && merged_start == 13'd0
                    && merged_end >= last_end_new;
    frame_rec     = make_rec(c_length, c_src, c_tv, overlap, duplicate);
    m_tool        = m_q[CX_TOOL +: 2];
    holding_like  = c_prev_state == ST_FREE || c_prev_state == ST_HOLDING;
    covered       = c_tv && c_tool == m_tool;

    d_record = m_q;
    d_record[CX_HAVE_LAST]     = have_last_new;
    d_record[CX_LAST_END +: 14] = last_end_new;
    d_record[CX_UNTRACKED]     = untracked_new;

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
      d_op[OP_KIND +: 3]  = c_prev_state == ST_HOLDING ? OP_SPLICE : OP_ENQUEUE;
      d_op[OP_LIST +: 5]  = c_tv ? group_list(c_tool, c_src) : free_list(c_tool);
      d_op[OP_GROUP]      = c_tv;
      d_op[OP_TRACK]      = c_tv;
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
  logic [IVS_W-1:0] r_intervals;
  logic [2:0]       r_state;
  logic [OP_W-1:0]  r_op;
  logic             r_op_valid;
  logic             r_credit0;
  logic             r_credit1;
  logic [1:0]       r_opener;
  logic             r_notice;
  logic [15:0]      r_stat;
  logic             c5_done;

  assign c5_done = c_phase == C_5 && (!r_op_valid || op_space);

  // notice queue input
  logic        nq_push;
  logic [40:0] nq_data;

  // jobs
  logic        job_kind;        // 1 hold expiry, 0 reassembly close
  logic        j_valid;
  logic [CX_W-1:0] j_record;
  logic        j2_done;

  assign j2_done = job_phase == 2'd2 && (!j_valid || !job_kind || op_space);

  always_ff @(posedge clk) begin
    if (rst) begin
      c_phase     <= C_IDLE;
      key_writing <= 1'b0;
      for (int i = 0; i < 64; i++) state[i] <= ST_FREE;
    end else begin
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
          if (!key_writing) cdesc <= head;
          if (c_load) begin
            c_match <= k_state == K_DONE ? result_match && in_use[result_ctx]
                                         : final_match && in_use[candidate];
            c_kctx  <= k_state == K_DONE ? result_ctx : candidate;
            c_phase <= C_0;
          end
        end
        C_0: begin
          if (c0_go) begin
            c_ctx        <= chosen;
            c_open       <= !match_ok;
            c_reclaim    <= !match_ok && !any_free;
            c_prev_state <= match_ok ? state[c_kctx] : ST_FREE;
            if (!match_ok) begin
              key_writing         <= 1'b1;
              kw_row              <= 4'd0;
              kw_rows             <= cdesc[DS_IPV6] ? 4'd8 : 4'd3;
              kw_ctx              <= chosen;
            end
            c_phase <= C_1;
          end
        end
        C_1: begin
          // the opened context is written here from registers; the fingerprint stage of the
          // next fragment, which may run in this cycle, sees it through a bypass
          if (c_open) begin
            state[c_ctx]       <= c_first ? ST_RELEASED : ST_HOLDING;
            fingerprint[c_ctx] <= c_fp;
          end
          m_q     <= c_open ? open_record : record_read_data;
          iv_q    <= c_open ? '0 : intervals_read_data;
          c_phase <= C_2;
        end
        C_2: begin
          for (int i = 0; i < 8; i++) begin
            cmp_valid[i]   <= iv_end[i] != 14'd0;
            cmp_cs[i]      <= iv_end[i] != 14'd0 && iv_start[i] <= c_start && {1'b0, c_start} <= iv_end[i];
            cmp_ce[i]      <= iv_end[i] != 14'd0 && {1'b0, iv_start[i]} <= c_end && c_end <= iv_end[i];
            cmp_touch[i]   <= iv_end[i] != 14'd0 && {1'b0, iv_start[i]} <= c_end && {1'b0, c_start} <= iv_end[i];
            cmp_cover[i]   <= iv_end[i] != 14'd0 && iv_start[i] <= c_start && c_end <= iv_end[i];
            cmp_overlap[i] <= iv_end[i] != 14'd0 && {1'b0, iv_start[i]} < c_end && {1'b0, c_start} < iv_end[i];
          end
          cmp_empty <= c_end <= {1'b0, c_start};
          c_phase   <= C_3;
        end
        C_3: begin
          c_phase <= C_4;
        end
        C_4: begin
          r_record    <= d_record;
          r_intervals <= iv_new;
          r_state     <= d_state;
          r_op        <= d_op;
          r_op_valid  <= d_op_valid;
          r_credit0   <= d_credit0;
          r_credit1   <= d_credit1;
          r_opener    <= m_q[CX_OPENER +: 2];
          r_notice    <= d_notice;
          r_stat      <= d_stat;
          c_phase     <= C_5;
        end
        C_5: begin
          if (c5_done) begin
            state[c_ctx] <= r_state;
            c_phase      <= C_IDLE;
          end
        end
        default: c_phase <= C_IDLE;
      endcase

      if (j2_done && j_valid) state[job_index] <= ST_FREE;
    end
  end

  // C5 writes
  assign record_write         = c5_done;
  assign record_write_data    = r_record;
  assign intervals_write_data = r_intervals;
  assign meta_write           = c_phase == C_1 && c_open;
  assign meta_write_address   = c_ctx;
  assign meta_write_data      = {cdesc[DS_IPV6], cdesc[DS_NH +: 8]};

  // ==========================================================================================
  // TIMER SCAN AND JOBS
  // ==========================================================================================
  // One context is read each cycle and checked the next, so every context is seen every
  // 64 cycles. A due context stops the scan until its job is done.
  logic        scan_valid;
  logic [5:0]  scan_checked;
  logic [2:0]  scan_state;
  logic [16:0] scan_time;
  logic        hold_due;
  logic        reasm_due;
  logic [16:0] job_age;
  logic        job_hold_due;
  logic        job_reasm_due;

  // The latest due opening times are kept in registers, so a check is one subtraction: a
  // context is due when it opened no later than the threshold. Every open context is seen
  // well within 2^16 microseconds, so the sign of the difference decides.
  logic [16:0] hold_threshold;
  logic [16:0] reasm_threshold;
  logic [16:0] hold_margin;
  logic [16:0] reasm_margin;

  always_ff @(posedge clk) begin
    hold_threshold  <= now - {8'd0, cfg_hold_us};
    reasm_threshold <= now - {1'b0, cfg_reasm_us};
  end

  assign hold_margin  = hold_threshold - scan_time;
  assign reasm_margin = reasm_threshold - scan_time;
  assign hold_due  = scan_valid && scan_state == ST_HOLDING && hold_margin < 17'h10000;
  assign reasm_due = scan_valid && (scan_state == ST_RELEASED || scan_state == ST_LINGERING
                                    || scan_state == ST_UNTRACKED) && reasm_margin < 17'h10000;

  // the job checks its context again, since a commit may have changed it meanwhile
  logic [2:0]  job_state;
  logic [16:0] job_time;

  assign job_age       = now - job_time;
  assign job_hold_due  = job_state == ST_HOLDING && job_age >= {8'd0, cfg_hold_us};
  assign job_reasm_due = (job_state == ST_RELEASED || job_state == ST_LINGERING
                          || job_state == ST_UNTRACKED) && job_age >= {1'b0, cfg_reasm_us};

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index  <= '0;
      scan_valid  <= 1'b0;
      job_pending <= 1'b0;
      job_phase   <= 2'd0;
    end else begin
      if (!job_pending) begin
        scan_valid   <= 1'b1;
        scan_checked <= scan_index;
        scan_state   <= state[scan_index];
        scan_time    <= scan_open_time;
        scan_index   <= scan_index + 6'd1;
        if (hold_due || reasm_due) begin
          job_pending <= 1'b1;
          job_index   <= scan_checked;
          job_kind    <= hold_due;
          scan_valid  <= 1'b0;
          scan_index  <= scan_checked + 6'd1;
        end
      end else begin
        case (job_phase)
          // a commit stalled for want of a context lets a hold expiry through
          2'd0: if (c_phase == C_IDLE || (c_phase == C_0 && !c0_go)) job_phase <= 2'd1;
          2'd1: begin
            job_state <= state[job_index];
            job_time  <= scan_open_time;
            j_record  <= record_read_data;
            job_phase <= 2'd3;
          end
          2'd3: begin
            j_valid   <= job_kind ? job_hold_due : job_reasm_due;
            job_phase <= 2'd2;
          end
          default: begin
            if (j2_done) begin
              job_phase   <= 2'd0;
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
      lru_remove = 1'b1;
      lru_index  = victim;
    end else if (c_phase == C_1 && !c_open) begin
      lru_remove = 1'b1;
    end else if (c5_done) begin
      lru_append = r_state == ST_RELEASED || r_state == ST_LINGERING || r_state == ST_UNTRACKED;
    end else if (j2_done && j_valid && !job_kind) begin
      lru_remove = 1'b1;
      lru_index  = job_index;
    end
  end

  always @* begin
    nq_push = 1'b0;
    nq_data = {1'b1, c_ctx, c_src, r_record[CX_TOOL +: 2], c_fp};
    if (c_phase == C_1 && c_reclaim) begin
      nq_push = 1'b1;
      nq_data = {1'b0, c_ctx, record_read_data[CX_FIRST_TAP +: 2], record_read_data[CX_TOOL +: 2],
                 record_read_data[CX_FP +: 30]};
    end else if (c5_done && r_notice) begin
      nq_push = 1'b1;
    end else if (j2_done && j_valid && !job_kind) begin
      nq_push = 1'b1;
      nq_data = {1'b0, job_index, j_record[CX_FIRST_TAP +: 2], j_record[CX_TOOL +: 2],
                 j_record[CX_FP +: 30]};
    end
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

  // NOTICE QUEUE
  logic [40:0] notice_queue [4];
  logic [2:0]  nq_write;
  logic [2:0]  nq_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      nq_write <= '0;
      nq_read  <= '0;
      cn_valid <= 1'b0;
    end else begin
      if (nq_push) begin
        notice_queue[nq_write[1:0]] <= nq_data;
        nq_write <= nq_write + 3'd1;
      end
      cn_valid <= nq_write != nq_read;
      if (nq_write != nq_read) begin
        {cn_open, cn_context, cn_tap, cn_tool, cn_fingerprint} <= notice_queue[nq_read[1:0]];
        nq_read <= nq_read + 3'd1;
      end
    end
  end

endmodule
