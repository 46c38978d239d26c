// Owner release lists: frame entries, group marks, grants and open groups per context.
module npb_owner_lists
  import npb_pkg::*;
  import npb_owner_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,

  input  logic            op_push,
  input  logic [OP_W-1:0] op,
  output logic            op_space,

  input  logic            ol_grant,
  input  logic [4:0]      ol_grant_list,
  output logic [19:0]     ol_head_valid,
  output logic [179:0]    ol_head_words,

  output logic            release_start,
  output logic            release_mark,
  output logic [4:0]      release_list,
  output logic [9:0]      release_frame,
  output logic [15:0]     release_rec,
  output logic            release_group_end,
  output logic [49:0]     release_prefetch,   // second cell, head link spare, flow hash

  output logic            prefetch_request,
  output logic [9:0]      prefetch_frame,     // head of prefetch_list
  input  logic            prefetch_accept,
  input  logic            prefetch_done,
  input  logic            prefetch_abort,
  input  logic [49:0]     prefetch_data,

  input  logic [3:0]      tool_enable,        // registered copy of the CONTROL tool enables
  output logic            chain_push,
  output logic [CH_W-1:0] chain_record,
  input  logic            chain_space,
  input  logic            walk_read,
  input  logic [9:0]      walk_address,
  output logic            walk_granted,
  output logic            walk_data_valid,
  output logic [35:0]     walk_data,

  output logic            marks_overflow
);

  localparam int LISTS = 20;

  localparam logic [2:0] A_NONE        = 3'd0;
  localparam logic [2:0] A_MARK        = 3'd1;
  localparam logic [2:0] A_LINK        = 3'd2;
  localparam logic [2:0] A_APPEND_TAIL = 3'd3;
  localparam logic [2:0] A_APPEND_HEAD = 3'd4;

  function automatic logic [19:0] onehot(input logic [4:0] list);
    return 20'(1) << list;
  endfunction

  function automatic logic [1:0] list_tool(input logic [4:0] list);
    return list >= 5'd15 ? 2'd3 : list >= 5'd10 ? 2'd2 : list >= 5'd5 ? 2'd1 : 2'd0;
  endfunction

  // FRAME RAM, written a cycle after the decision like the list fields
  logic        w_valid;
  logic [9:0]  w_address;
  logic [35:0] w_data;
  logic        frame_write;
  logic [9:0]  frame_write_address;
  logic [35:0] frame_write_data;
  logic [9:0]  r_address;
  logic [35:0] r_data;

  always_ff @(posedge clk) begin
    if (rst) frame_write <= 1'b0;
    else     frame_write <= w_valid;
    frame_write_address <= w_address;
    frame_write_data    <= w_data;
  end

  npb_owner_ram #(.WIDTH(ENTRY_W), .DEPTH(1024)) frame_ram (
    .clk, .write(frame_write), .write_address(frame_write_address),
    .write_data(frame_write_data), .read_address(r_address), .read_data(r_data)
  );

  // context of each frame, written when its operation is taken, read with its entry
  logic       ctx_write;
  logic [9:0] ctx_write_address;
  logic [5:0] ctx_write_data;
  logic [5:0] r_ctx;

  npb_owner_ram #(.WIDTH(6), .DEPTH(1024)) frame_ctx_ram (
    .clk, .write(ctx_write), .write_address(ctx_write_address), .write_data(ctx_write_data),
    .read_address(r_address), .read_data(r_ctx)
  );

  // LIST STATE. The update port is registered: a field or flag is written in the cycle after
  // its decision, and every reader takes the pending value of its own list in that cycle. The
  // fields live in distributed RAMs with one copy per reader, the flags in registers.
  logic [LISTS-1:0] head_valid;       // the list holds at least one frame
  logic [LISTS-1:0] head_loaded;      // the head entry and words hold the head frame's
  logic [LISTS-1:0] marks_ahead;      // marks ahead of the head frame
  logic [8:0]       head_words [LISTS];

  logic        sweeping;
  logic [5:0]  sweep_index;           // contexts, and lists in its low bits
  logic [4:0]  sweep_list;

  assign sweep_list = sweep_index[4:0];

  // readers: the raw grant (rl), the engine's list (act_list_q), refill, prefetch and its check
  logic [4:0]  rl;
  logic [4:0]  act_list_q;
  logic [4:0]  pick_next;
  logic [4:0]  pick_list;
  logic [4:0]  prefetch_next;
  logic [4:0]  prefetch_list;
  logic [4:0]  prefetch_busy_list;
  logic [19:0] prefetch_busy_onehot;

  logic [9:0]  hm_rl, hm_act;         // marks ahead of the head frame
  logic [9:0]  hf_rl, hf_act, hf_pick, hf_prefetch;
  logic [19:0] hl_rl, hl_act;         // head entry bits 35:16
  logic [15:0] hr_rl;                 // head entry bits 15:0
  logic [5:0]  hc_rl;                 // context of the head frame
  logic [9:0]  tf_rl, tf_act;
  logic [15:0] tr_act;
  logic [9:0]  tm_rl, tm_act;         // marks behind the tail frame

  // decided this cycle
  logic        u_valid;
  logic [4:0]  u_list;
  logic        u_marks;
  logic [9:0]  u_marks_value;
  logic        u_marks_nonzero;
  logic        u_valid_flag;
  logic        u_valid_value;
  logic        u_frame;
  logic [9:0]  u_frame_value;
  logic        u_loaded;
  logic        u_loaded_value;
  logic        u_link;
  logic        u_link_single;         // written only if the list holds one frame
  logic        u_rec;
  logic [35:0] u_entry;
  logic [5:0]  u_ctx;
  logic [8:0]  u_words;
  logic        u_tail;
  logic [9:0]  u_tail_frame;
  logic [15:0] u_tail_rec;
  logic        u_tail_marks;
  logic [9:0]  u_tail_marks_value;

  // written this cycle
  logic        p_valid;
  logic [19:0] p_onehot;
  logic [4:0]  p_list;
  logic        p_marks;
  logic [9:0]  p_marks_value;
  logic        p_marks_nonzero;
  logic        p_valid_flag;
  logic        p_valid_value;
  logic        p_frame;
  logic [9:0]  p_frame_value;
  logic        p_loaded;
  logic        p_loaded_value;
  logic        p_link;
  logic        p_link_single;
  logic        p_single;
  logic        p_link_any;
  logic        act_single;            // the engine's list holds one frame
  logic        p_rec;
  logic [35:0] p_entry;
  logic [5:0]  p_ctx;
  logic [8:0]  p_words;
  logic        p_tail;
  logic [9:0]  p_tail_frame;
  logic [15:0] p_tail_rec;
  logic        p_tail_marks;
  logic [9:0]  p_tail_marks_value;

  always_ff @(posedge clk) begin
    if (rst) p_valid <= 1'b0;
    else     p_valid <= u_valid;
    p_onehot           <= onehot(u_list);
    p_list             <= u_list;
    p_marks            <= u_marks;
    p_marks_value      <= u_marks_value;
    p_marks_nonzero    <= u_marks_nonzero;
    p_valid_flag       <= u_valid_flag;
    p_valid_value      <= u_valid_value;
    p_frame            <= u_frame;
    p_frame_value      <= u_frame_value;
    p_loaded           <= u_loaded;
    p_loaded_value     <= u_loaded_value;
    p_link             <= u_link;
    p_link_single      <= u_link_single;
    p_single           <= act_single;
    p_rec              <= u_rec;
    p_entry            <= u_entry;
    p_ctx              <= u_ctx;
    p_words            <= u_words;
    p_tail             <= u_tail;
    p_tail_frame       <= u_tail_frame;
    p_tail_rec         <= u_tail_rec;
    p_tail_marks       <= u_tail_marks;
    p_tail_marks_value <= u_tail_marks_value;
  end

  assign p_link_any = p_link || (p_link_single && p_single);

  // RAM reads before the pending write
  logic [9:0]  hm_rl_ram_data, hm_act_ram_data, tm_rl_ram_data, tm_act_ram_data;
  logic [9:0]  hf_rl_ram_data, hf_act_ram_data, hf_pick_ram_data, hf_prefetch_ram_data;
  logic [9:0]  tf_rl_ram_data, tf_act_ram_data;
  logic [19:0] hl_rl_ram_data, hl_act_ram_data;

  // The head marks and head link have a copy for the grant and one for the engine, like the
  // other fields. With one copy whose address followed the raw grant, the grant's route from
  // the crossbar reached the engine's pending entry through the link bypass and the action.
  logic [15:0] hr_rl_ram_data, tr_act_ram_data;
  logic [5:0]  hc_rl_ram_data;

  // the marks RAMs are cleared by a sweep after reset, the other fields are written before use
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) hm_rl_ram (.clk,
    .write(sweeping || (p_valid && p_marks)), .write_address(sweeping ? sweep_list : p_list),
    .write_data(sweeping ? 10'd0 : p_marks_value), .read_address(rl),
    .read_data(hm_rl_ram_data));
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) hm_act_ram (.clk,
    .write(sweeping || (p_valid && p_marks)), .write_address(sweeping ? sweep_list : p_list),
    .write_data(sweeping ? 10'd0 : p_marks_value), .read_address(act_list_q),
    .read_data(hm_act_ram_data));
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) tm_rl_ram (.clk,
    .write(sweeping || (p_valid && p_tail_marks)), .write_address(sweeping ? sweep_list : p_list),
    .write_data(sweeping ? 10'd0 : p_tail_marks_value), .read_address(rl),
    .read_data(tm_rl_ram_data));
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) tm_act_ram (.clk,
    .write(sweeping || (p_valid && p_tail_marks)), .write_address(sweeping ? sweep_list : p_list),
    .write_data(sweeping ? 10'd0 : p_tail_marks_value), .read_address(act_list_q),
    .read_data(tm_act_ram_data));

  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) hf_rl_ram (.clk, .write(p_valid && p_frame),
    .write_address(p_list), .write_data(p_frame_value), .read_address(rl),
    .read_data(hf_rl_ram_data));
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) hf_act_ram (.clk, .write(p_valid && p_frame),
    .write_address(p_list), .write_data(p_frame_value), .read_address(act_list_q),
    .read_data(hf_act_ram_data));
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) hf_pick_ram (.clk, .write(p_valid && p_frame),
    .write_address(p_list), .write_data(p_frame_value), .read_address(pick_list),
    .read_data(hf_pick_ram_data));
  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) hf_prefetch_ram (.clk, .write(p_valid && p_frame),
    .write_address(p_list), .write_data(p_frame_value), .read_address(prefetch_list),
    .read_data(hf_prefetch_ram_data));

  npb_owner_lutram #(.WIDTH(20), .DEPTH(32)) hl_rl_ram (.clk, .write(p_valid && p_link_any),
    .write_address(p_list), .write_data(p_entry[35:16]), .read_address(rl),
    .read_data(hl_rl_ram_data));
  npb_owner_lutram #(.WIDTH(20), .DEPTH(32)) hl_act_ram (.clk, .write(p_valid && p_link_any),
    .write_address(p_list), .write_data(p_entry[35:16]), .read_address(act_list_q),
    .read_data(hl_act_ram_data));
  npb_owner_lutram #(.WIDTH(22), .DEPTH(32)) hr_rl_ram (.clk, .write(p_valid && p_rec),
    .write_address(p_list), .write_data({p_ctx, p_entry[15:0]}), .read_address(rl),
    .read_data({hc_rl_ram_data, hr_rl_ram_data}));

  npb_owner_lutram #(.WIDTH(10), .DEPTH(32)) tf_rl_ram (.clk, .write(p_valid && p_tail),
    .write_address(p_list), .write_data(p_tail_frame), .read_address(rl),
    .read_data(tf_rl_ram_data));
  npb_owner_lutram #(.WIDTH(26), .DEPTH(32)) tf_act_ram (.clk, .write(p_valid && p_tail),
    .write_address(p_list), .write_data({p_tail_rec, p_tail_frame}), .read_address(act_list_q),
    .read_data({tr_act_ram_data, tf_act_ram_data}));

  // BYPASS of the pending write
  logic rl_hit, act_hit, pick_hit, prefetch_hit;

  assign rl_hit       = p_valid && p_list == rl;
  assign act_hit      = p_valid && p_list == act_list_q;
  assign pick_hit     = p_valid && p_frame && p_list == pick_list;
  assign prefetch_hit = p_valid && p_frame && p_list == prefetch_list;

  assign hm_rl       = rl_hit && p_marks ? p_marks_value : hm_rl_ram_data;
  assign hf_rl       = rl_hit && p_frame ? p_frame_value : hf_rl_ram_data;
  assign hl_rl       = rl_hit && p_link_any ? p_entry[35:16] : hl_rl_ram_data;
  assign hr_rl       = rl_hit && p_rec ? p_entry[15:0] : hr_rl_ram_data;
  assign hc_rl       = rl_hit && p_rec ? p_ctx : hc_rl_ram_data;
  assign tf_rl       = rl_hit && p_tail ? p_tail_frame : tf_rl_ram_data;
  assign tm_rl       = rl_hit && p_tail_marks ? p_tail_marks_value : tm_rl_ram_data;
  assign hm_act      = act_hit && p_marks ? p_marks_value : hm_act_ram_data;
  assign hf_act      = act_hit && p_frame ? p_frame_value : hf_act_ram_data;
  assign hl_act      = act_hit && p_link_any ? p_entry[35:16] : hl_act_ram_data;
  assign tf_act      = act_hit && p_tail ? p_tail_frame : tf_act_ram_data;
  assign tr_act      = act_hit && p_tail ? p_tail_rec : tr_act_ram_data;
  assign tm_act      = act_hit && p_tail_marks ? p_tail_marks_value : tm_act_ram_data;
  assign hf_pick     = pick_hit ? p_frame_value : hf_pick_ram_data;
  assign hf_prefetch = prefetch_hit ? p_frame_value : hf_prefetch_ram_data;

  // Head and tail compares are made for each bypass case in parallel, so the list compare of
  // the pending write selects a result instead of feeding the compare.
  function automatic logic same_frame(input logic head_pending, input logic tail_pending,
                                      input logic [9:0] head_ram, input logic [9:0] tail_ram,
                                      input logic [9:0] head_new, input logic [9:0] tail_new);
    logic [3:0] same;
    same = {head_new == tail_new, head_ram == tail_new, head_new == tail_ram,
            head_ram == tail_ram};
    return same[{tail_pending, head_pending}];
  endfunction

  logic rl_single;                    // the granted list holds one frame
  logic rl_next_marks;                // marks behind the granted head

  assign rl_single     = same_frame(rl_hit && p_frame, rl_hit && p_tail, hf_rl_ram_data,
                                    tf_rl_ram_data, p_frame_value, p_tail_frame);
  assign rl_next_marks = rl_hit && p_link_any ? p_entry[EN_MARKS +: 9] != 9'd0
                                          : hl_rl_ram_data[EN_MARKS - 16 +: 9] != 9'd0;
  assign act_single    = same_frame(act_hit && p_frame, act_hit && p_tail, hf_act_ram_data,
                                    tf_act_ram_data, p_frame_value, p_tail_frame);

  // flags as they stand after the pending write
  logic [LISTS-1:0] valid_view;
  logic [LISTS-1:0] loaded_view;
  logic [LISTS-1:0] marks_view;
  logic [LISTS-1:0] prefetched_view;
  logic [LISTS-1:0] prefetched;

  always @* begin
    for (int l = 0; l < LISTS; l++) begin
      valid_view[l]      = p_valid && p_onehot[l] && p_valid_flag ? p_valid_value : head_valid[l];
      loaded_view[l]     = p_valid && p_onehot[l] && p_loaded ? p_loaded_value : head_loaded[l];
      marks_view[l]      = p_valid && p_onehot[l] && p_marks ? p_marks_nonzero : marks_ahead[l];
      prefetched_view[l] = prefetched[l] && !(p_valid && p_onehot[l] && (p_frame || p_valid_flag));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 6'd1;
      if (sweep_index == 6'd63) sweeping <= 1'b0;
    end
  end

  // HEAD PREFETCH: what the descriptor of a head frame needs from the buffer and the links,
  // read ahead so that a grant can be answered from registers
  logic             prefetch_busy;
  logic [49:0]      grant_prefetch;

  npb_owner_lutram #(.WIDTH(50), .DEPTH(32)) prefetch_ram (
    .clk, .write(prefetch_done), .write_address(prefetch_busy_list), .write_data(prefetch_data),
    .read_address(ol_grant_list), .read_data(grant_prefetch)
  );

  // OPERATION QUEUE: three operations at most, in a 16-entry distributed RAM
  logic [3:0]      queue_write;
  logic [3:0]      queue_read;
  logic [3:0]      queue_count;
  logic [3:0]      queue_count_next;
  logic            queue_filled;
  logic            take_op;
  logic [OP_W-1:0] queue_head;
  logic            op_writes_context;
  logic            queue_writes_context;

  // the context RAM write is decoded on entry, so its enable is one LUT from the queue
  assign op_writes_context = op[OP_KIND +: 3] == OP_HOLD || op[OP_KIND +: 3] == OP_ENQUEUE
                          || op[OP_KIND +: 3] == OP_SPLICE || op[OP_KIND +: 3] == OP_APPEND;

  npb_owner_lutram #(.WIDTH(OP_W + 1), .DEPTH(16)) queue (
    .clk, .write(op_push), .write_address(queue_write), .write_data({op_writes_context, op}),
    .read_address(queue_read), .read_data({queue_writes_context, queue_head})
  );

  // op_space is registered from the next count, because the match's commit decides on it
  logic [3:0]      queue_count_taken;

  assign queue_count_taken = queue_count - 4'(take_op);
  assign queue_count_next  = queue_count_taken + 4'(op_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
      op_space    <= 1'b1;
    end else begin
      if (op_push) queue_write <= queue_write + 4'd1;
      if (take_op) queue_read <= queue_read + 4'd1;
      queue_count <= queue_count_next;
      // op_push comes late from the match's commit and only selects between the two outcomes
      queue_filled <= op_push || queue_count_taken != 4'd0;
      op_space    <= op_push ? queue_count_taken < 4'd2 : queue_count_taken < 4'd3;
    end
  end

  // ==========================================================================================
  // GRANT
  // ==========================================================================================
  // The grant is registered and owns the update port in its cycle, so a grant never chains
  // into an operation.
  logic        grant_q;
  logic [4:0]  gl;
  logic        grant_mark;
  logic        grant_frame;
  logic [9:0]  granted_frame;
  logic [35:17] granted_entry;
  logic        granted_tail;
  logic [9:0]  granted_marks;
  logic [9:0]  granted_tail_marks;
  logic [5:0]  granted_ctx;
  logic        granted_mark_ahead;
  logic        granted_ready;


  // The release starts from the raw grant, while the list itself is updated a cycle later;
  // the engine leaves the granted list alone in the grant cycle, so both see the same head,
  // and the list's fields are taken along from the raw grant's reads.
  logic        raw_grant;
  logic        raw_mark;
  logic        raw_frame;
  logic [35:0] raw_entry;
  logic        group_list_q;        // the granted list is a group list
  logic        group_marks_q;       // marks behind the granted head
  logic        group_ngs_q;         // the granted head's next frame starts a group

  // A grant is taken only once the owner is ready. The head copies' address follows the grant
  // itself, because the engine is idle until then and the select stays one LUT from its flop.
  assign raw_grant = ol_grant && enable && ol_grant_list < 5'd20;
  assign rl        = ol_grant_list;
  assign raw_entry = {hl_rl, hr_rl};
  assign raw_mark  = raw_grant && marks_view[rl];
  assign raw_frame = raw_grant && !raw_mark && valid_view[rl] && loaded_view[rl];

  always_ff @(posedge clk) begin
    if (rst) grant_q <= 1'b0;
    else     grant_q <= raw_grant;
    gl                 <= ol_grant_list;
    granted_frame      <= hf_rl;
    granted_entry      <= raw_entry[35:17];
    granted_tail       <= rl_single;
    granted_marks      <= hm_rl;
    granted_tail_marks <= tm_rl;
    granted_ctx        <= hc_rl;
    granted_mark_ahead <= marks_view[rl];
    granted_ready      <= valid_view[rl] && loaded_view[rl];
    group_list_q       <= rl != 5'd4 && rl != 5'd9 && rl != 5'd14 && rl != 5'd19;
    group_marks_q      <= rl_next_marks;
    group_ngs_q        <= raw_entry[EN_NGS];
  end

  // The group end is combined from registered parts behind the grant, because the grant's
  // route from the crossbar and the head compares left no time for the last AND. The release
  // takes it with the descriptor in the cycle of release_start, as before.
  assign release_group_end = group_list_q && (granted_tail || group_marks_q || group_ngs_q);

  assign grant_mark    = grant_q && granted_mark_ahead;
  assign grant_frame   = grant_q && !grant_mark && granted_ready;
  // ==========================================================================================
  // ENGINE
  // ==========================================================================================
  logic            e_active;
  logic [OP_W-1:0] e_op;
  logic [2:0]      e_step;
  logic [9:0]      e_target;        // entry read for an append inside a list
  logic [35:0]     e_old;
  logic            e_block;
  logic [4:0]      e_block_list;
  logic [19:0]     act_onehot;
  logic            at_tail_q;       // an append's group ends at the tail of its list
  logic            at_head_q;       // an append's group ends at the head of its list
  logic [8:0]      e_words;         // transmit words of the operation's frame

  logic [2:0]  e_kind;
  logic [4:0]  e_list;
  logic [5:0]  e_ctx;
  logic [9:0]  e_frame;
  logic [15:0] e_rec;
  logic [9:0]  e_chain_head;
  logic [9:0]  e_chain_tail;
  logic [15:0] e_tail_rec;
  logic [1:0]  e_tool;
  logic [35:0] e_plain;
  logic        e_discard_splice; // the discard was a splice, with a held chain ahead
  logic [1:0]  e_discard_tool;

  assign e_kind       = e_op[OP_KIND +: 3];
  assign e_list       = e_op[OP_LIST +: 5];
  assign e_ctx        = e_op[OP_CONTEXT +: 6];
  assign e_frame      = e_op[OP_FRAME +: 10];
  assign e_rec        = e_op[OP_REC +: 16];
  assign e_chain_head = e_op[OP_CHAIN_HEAD +: 10];
  assign e_chain_tail = e_op[OP_CHAIN_TAIL +: 10];
  assign e_tail_rec   = e_op[OP_TAIL_REC +: 16];
  assign e_tool       = e_op[OP_TOOL +: 2];
  assign e_plain      = {10'd0, 9'd0, 1'b0, e_rec};

  // OPEN GROUP PER CONTEXT: open flag, list and last frame in two distributed RAMs, one read
  // by the next operation's context and one by the granted frame's context. The engine sets,
  // moves or clears a group, and a grant of its last frame closes it. Neither writes in the
  // cycle of the other, so one port written a cycle after the decision serves both, and its
  // readers take the pending write of their own context.
  logic        track_set;
  logic        track_clear;
  logic        track_move;
  logic [14:0] track_data;
  logic        group_close;
  logic        group_write;
  logic [5:0]  group_write_ctx;
  logic [15:0] group_write_data;      // open flag, list, last frame

  always_ff @(posedge clk) begin
    if (rst) group_write <= 1'b0;
    else     group_write <= group_close || track_set || track_clear || track_move;
    // the engine never updates a group in a grant's cycle, so the grant selects the port
    group_write_ctx  <= grant_q ? granted_ctx : e_ctx;
    group_write_data <= {!grant_q && !track_clear, track_data};
  end

  logic [14:0] group_read;
  logic        g_open;
  logic [4:0]  g_list;
  logic [9:0]  g_tail;

  // The group of the next operation is read when the operation is taken, so the append's
  // list choice at step 1 starts from a register. No track write falls between the two.
  logic [15:0] group_next;
  logic [15:0] group_ram_data;
  logic        queue_ctx_hit;

  npb_owner_lutram #(.WIDTH(16), .DEPTH(64)) group_ram (
    .clk, .write(sweeping || group_write), .write_address(sweeping ? sweep_index : group_write_ctx),
    .write_data(sweeping ? 16'd0 : group_write_data), .read_address(queue_head[OP_CONTEXT +: 6]),
    .read_data(group_ram_data)
  );

  assign queue_ctx_hit = group_write && group_write_ctx == queue_head[OP_CONTEXT +: 6];
  assign group_next    = queue_ctx_hit ? group_write_data : group_ram_data;

  always_ff @(posedge clk) begin
    if (take_op) group_read <= group_next[14:0];
  end

  // read at step 1 of an append, kept up to date with grants until step 2
  logic        list_to_free;      // the append's group was closed by a grant last cycle
  logic        g_open_q;
  logic [4:0]  g_list_q;
  logic [9:0]  g_tail_q;

  assign g_list = g_list_q;
  assign g_tail = g_tail_q;
  assign g_open = g_open_q;

  // refills in flight per list
  logic [LISTS-1:0] refill_busy;

  // views of the action's list
  logic        sel_valid;
  logic        sel_loaded;
  logic        sel_busy;
  logic [9:0]  sel_tail_frame;
  logic [9:0]  sel_tail_marks;
  logic [15:0] sel_tail_rec;
  logic [9:0]  sel_head_marks;
  logic [19:0] sel_head_link;

  // the pending write is checked by list number, beside the flag select
  always @* begin
    sel_valid        = act_hit && p_valid_flag ? p_valid_value : |(head_valid & act_onehot);
    sel_loaded       = act_hit && p_loaded ? p_loaded_value : |(head_loaded & act_onehot);
    sel_busy         = |(refill_busy & act_onehot);
    sel_tail_frame   = tf_act;
    sel_tail_marks   = tm_act;
    sel_tail_rec     = tr_act;
    sel_head_marks   = hm_act;
    sel_head_link    = hl_act;
  end
  logic             port_grant;
  logic             port_refill;

  // one action per cycle
  logic [2:0]  act;
  logic [4:0]  act_list;
  logic [9:0]  act_first;
  logic        act_first_known;
  logic        act_group_start;
  logic        e_read;
  logic        e_done;
  logic [2:0]  e_next_step;
  logic        e_start_block;
  logic        e_end_block;
  logic        e_stall;
  logic        e_hold;          // the action's list is not ready for it
  // An append at the head waits for the head entry with last cycle's view of it. Only a grant
  // of the head unloads it, and that grant closes the group, so the view is never stale high
  // while the append waits.
  logic        act_loaded_q;

  logic        rd2_valid;
  logic [1:0]  rd2_who;
  logic        rd2_refill;      // rd2_valid and rd2_who == 1, kept as a flop for the update port

  always @* begin
    act             = A_NONE;
    act_list        = act_list_q;
    act_first       = e_frame;
    act_first_known = 1'b1;
    act_group_start = e_op[OP_GROUP];
    w_valid         = 1'b0;
    w_address       = e_frame;
    w_data          = e_plain;
    e_read          = 1'b0;
    e_done          = 1'b0;
    e_next_step     = e_step + 3'd1;
    track_set       = 1'b0;
    track_clear     = 1'b0;
    track_move      = 1'b0;
    chain_push      = 1'b0;
    e_start_block   = 1'b0;
    e_end_block     = 1'b0;

    if (e_active) begin
      if (e_step == 3'd0) begin
        act      = A_MARK;
        e_done   = e_kind == OP_NONE;
      end else begin
        case (e_kind)
          OP_HOLD: begin
            if (e_step == 3'd1) begin
              w_valid = 1'b1;
              e_done  = !e_op[OP_HAS_CHAIN];
            end else begin
              w_valid   = 1'b1;
              w_address = e_chain_tail;
              w_data    = {e_frame, 9'd0, 1'b0, e_tail_rec};
              e_done    = 1'b1;
            end
          end
          OP_ENQUEUE: begin
            if (e_step == 3'd1) begin
              w_valid = 1'b1;
            end else begin
              act         = A_LINK;
              track_set   = e_op[OP_TRACK];
              track_clear = !e_op[OP_TRACK];
              e_done      = 1'b1;
            end
          end
          OP_SPLICE: begin
            if (e_step == 3'd1) begin
              w_valid = 1'b1;
            end else if (e_step == 3'd2) begin
              w_valid   = 1'b1;
              w_address = e_chain_tail;
              w_data    = {e_frame, 9'd0, 1'b0, e_tail_rec};
            end else begin
              act             = A_LINK;
              act_first       = e_chain_head;
              act_first_known = 1'b0;
              track_set       = e_op[OP_TRACK];
              track_clear     = !e_op[OP_TRACK];
              e_done          = 1'b1;
            end
          end
          OP_APPEND: begin
            case (e_step)
              3'd1: w_valid = 1'b1;
              3'd2: ;  // where the group's last frame lies is registered here
              3'd3: begin
                if (!g_open && list_to_free) begin
                  // the free list is loaded a cycle after the grant that closed the group
                  e_next_step = e_step;
                end else if (!g_open) begin
                  // the group is fully granted: the frame goes to its tool's free list
                  act             = A_LINK;
                  act_group_start = 1'b0;
                  e_done          = 1'b1;
                end else if (at_tail_q) begin
                  act        = A_APPEND_TAIL;
                  track_move = 1'b1;
                  e_done     = 1'b1;
                end else if (at_head_q) begin
                  // the group's last frame is the head, the action waits for its entry
                  act        = A_APPEND_HEAD;
                  track_move = 1'b1;
                  e_done     = 1'b1;
                end else begin
                  // inside the list: read the group's last entry, refills of this list wait
                  e_read        = 1'b1;
                  e_start_block = 1'b1;
                end
              end
              3'd4: begin
                if (!(rd2_valid && rd2_who == 2'd0)) e_next_step = 3'd4;
              end
              3'd5: begin
                w_valid = 1'b1;
                w_data  = {e_old[35:16], e_rec};
              end
              default: begin
                // waits for a grant, whose group close owns the group port in its cycle
                if (port_grant) begin
                  e_next_step = e_step;
                end else begin
                  w_valid     = 1'b1;
                  w_address   = e_target;
                  w_data      = {e_frame, 9'd0, 1'b0, e_old[15:0]};
                  track_move  = 1'b1;
                  e_end_block = 1'b1;
                  e_done      = 1'b1;
                end
              end
            endcase
          end
          OP_FREE_CHAIN: begin
            if (chain_space) begin
              chain_push = 1'b1;
              e_done     = 1'b1;
            end else begin
              e_next_step = 3'd1;
            end
          end
          OP_DISCARD: begin
            // Step 1 writes the frame entry once the walker's FIFO has room, a splice links
            // the first fragment behind the held chain at step 2, and the last step pushes
            // the chain. A mark answers the group's placeholder, only the release clears the
            // open group, and the last step waits in a grant's cycle like any group update.
            if (e_step == 3'd1) begin
              w_valid     = chain_space;
              e_next_step = chain_space ? 3'd2 : 3'd1;
            end else if (e_step == 3'd2 && e_discard_splice) begin
              w_valid   = 1'b1;
              w_address = e_chain_tail;
              w_data    = {e_frame, 9'd0, 1'b0, e_tail_rec};
            end else if (port_grant) begin
              e_next_step = e_step;
            end else begin
              act         = e_op[OP_GROUP] ? A_MARK : A_NONE;
              track_clear = e_op[OP_RELEASE];
              chain_push  = 1'b1;
              e_done      = 1'b1;
            end
          end
          default: e_done = 1'b1;
        endcase
      end
    end

    // The link of a new item behind the tail frame. No step of a link writes otherwise, so
    // the list's valid flag is needed by the write enable only, not by the data.
    if (act == A_LINK) begin
      w_valid   = sel_valid;
      w_address = sel_tail_frame;
      w_data    = {act_first, sel_tail_marks[8:0], act_group_start, sel_tail_rec};
    end else if (act == A_APPEND_TAIL) begin
      w_valid   = 1'b1;
      w_address = g_tail;
      w_data    = {e_frame, 9'd0, 1'b0, sel_tail_rec};
    end else if (act == A_APPEND_HEAD) begin
      w_valid   = 1'b1;
      w_address = e_frame;
      w_data    = {sel_head_link, e_rec};
    end

    // A list action waits while the update port is taken by a grant or a refill, or while a
    // refill of the same list is in flight, so the head copy is never overwritten by stale data.
    // Only the enables see the stall, the action's data do not.
    e_hold  = sel_busy || (raw_grant && rl == act_list) || (act == A_APPEND_HEAD && !act_loaded_q)
            || (ol_grant && (act == A_MARK || act == A_APPEND_HEAD));
    e_stall = act != A_NONE && (port_grant || port_refill || e_hold);
    if (e_stall) begin
      w_valid       = 1'b0;
      e_done        = 1'b0;
      e_next_step   = e_step;
      track_set     = 1'b0;
      track_clear   = 1'b0;
      track_move    = 1'b0;
      chain_push    = 1'b0;
    end
  end

  // a new operation is taken in the cycle after the last one ends, so the end of an
  // operation never chains into the next one's start
  assign take_op = !e_active && queue_filled;

  assign ctx_write         = take_op && queue_writes_context;
  assign ctx_write_address = queue_head[OP_FRAME +: 10];
  assign ctx_write_data    = queue_head[OP_CONTEXT +: 6];

  // list of the next action
  logic            group_still_open;
  logic            list_load;
  logic [4:0]      list_next;
  logic            e_mark_done;     // the mark step ended last cycle
  logic            group_open_taken;

  // The group flag of the next operation's context is taken with its group and then follows
  // the grants, so the append's list choice does not wait for a 64-way flag select. A grant
  // in the cycle of the take is kept and compared with the group a cycle later, which keeps
  // the compare off the two chained RAM reads.
  logic        take_grant;
  logic [9:0]  take_granted_frame;
  logic        group_closed;

  assign group_closed = (grant_frame && granted_frame == group_read[9:0])
                      || (take_grant && take_granted_frame == group_read[9:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_grant <= 1'b0;
    end else begin
      take_grant <= take_op && grant_frame;
    end
    if (take_op) begin
      group_open_taken   <= group_next[15];
      take_granted_frame <= granted_frame;
    end else if (group_closed) begin
      group_open_taken <= 1'b0;
    end
  end

  assign group_still_open = group_open_taken && !group_closed;

  // The free list is chosen beside the other lists and decoded from the tool alone, so the
  // grant compares that choose it stay off the one-hot decode of the next list. The free
  // list's one-hot is written out bit by bit to keep synthesis from sharing one decoder
  // behind the choice.
  logic            base_load;
  logic [4:0]      base_next;
  logic            free_next;
  logic [19:0]     free_onehot;
  logic [19:0]     onehot_next;

  always @* begin
    free_onehot = '0;
    for (int t = 0; t < 4; t++) free_onehot[5 * t + 4] = e_tool == 2'(t);
  end

  // An append's list is the group's, or the free list when the group was closed at the take.
  // A grant that closes the group from step 1 on is registered in list_to_free and moves the
  // list a cycle later, so no grant compare reaches the list registers.
  always @* begin
    base_load = 1'b1;
    base_next = act_list_q;
    free_next = 1'b0;
    if (take_op) begin
      base_next = queue_head[OP_MARK] ? queue_head[OP_MARK_LIST +: 5] : queue_head[OP_LIST +: 5];
    end else if (e_active && e_kind == OP_APPEND && e_step == 3'd1) begin
      base_next = group_read[14:10];
      free_next = !group_open_taken;
    end else if (e_active && e_step == 3'd1 && e_mark_done) begin
      // the operation's own list follows its mark at step 1, which writes no list, so the
      // switch starts from registers instead of the mark's stall decision
      base_next = e_list;
    end else begin
      base_load = 1'b0;
      free_next = list_to_free;
    end
    list_load   = base_load || free_next;
    list_next   = free_next ? free_list(e_tool) : base_next;
    onehot_next = free_next ? free_onehot : onehot(base_next);
  end

  assign track_data  = {act_list, e_frame};

  always_ff @(posedge clk) begin
    if (rst) begin
      e_active <= 1'b0;
      e_block  <= 1'b0;
    end else begin
      e_mark_done <= e_active && e_step == 3'd0 && e_next_step == 3'd1 && !e_done && !e_stall;
      if (take_op)     e_active <= 1'b1;
      else if (e_done) e_active <= 1'b0;
      // the group of an append is read at its first step; a grant of the group's last frame
      // before the append sends the frame to the free list instead
      if (e_active && e_kind == OP_APPEND && e_step == 3'd1) begin
        g_open_q <= group_still_open;
        g_list_q <= group_read[14:10];
        g_tail_q <= group_read[9:0];
      end else if (g_open_q && grant_frame && granted_frame == g_tail_q && e_kind == OP_APPEND) begin
        g_open_q <= 1'b0;
      end
      list_to_free <= e_active && e_kind == OP_APPEND
                    && (e_step == 3'd1 ? group_open_taken && group_closed
                                       : e_step >= 3'd2 && e_step <= 3'd3 && g_open_q
                                         && grant_frame && granted_frame == g_tail_q);
      if (list_load) begin
        act_list_q <= list_next;
        act_onehot <= onehot_next;
      end
      act_loaded_q <= sel_loaded;
      if (e_active && e_kind == OP_APPEND && e_step == 3'd2) begin
        at_tail_q <= sel_valid && (act_hit && p_tail ? p_tail_frame == g_tail_q
                                                     : tf_act_ram_data == g_tail_q);
        at_head_q <= sel_valid && (act_hit && p_frame ? p_frame_value == g_tail_q
                                                      : hf_act_ram_data == g_tail_q);
      end
      if (e_start_block) begin
        e_block      <= 1'b1;
        e_block_list <= g_list;
        e_target     <= g_tail;
      end
      if (e_end_block) e_block <= 1'b0;
      if (e_active && e_step == 3'd4 && rd2_valid && rd2_who == 2'd0) e_old <= walk_data;
    end
  end

  // The operation and its step are kept apart from the engine's other registers, so that
  // their enables come from the take alone. In one if/else chain with the done and stall
  // terms, synthesis folded those terms into the clock enable of every operation bit.
  // The enable of the operation's tool is sampled at the take, and a discard becomes an
  // operation of its own kind, so the steps of a listed frame do not see it. The walker's
  // FIFO is only pushed by this engine, so room seen at step 1 is still there at the
  // discard's last step.
  logic [1:0]      take_tool;
  logic            take_discard;
  logic [OP_W-1:0] take_op_word;

  assign take_tool    = queue_head[OP_KIND +: 3] == OP_APPEND ? queue_head[OP_TOOL +: 2]
                                                            : list_tool(queue_head[OP_LIST +: 5]);
  assign take_discard = queue_writes_context && queue_head[OP_KIND +: 3] != OP_HOLD
                      && !tool_enable[take_tool];

  always @* begin
    take_op_word = queue_head;
    if (take_discard) take_op_word[OP_KIND +: 3] = OP_DISCARD;
  end

  always_ff @(posedge clk) begin
    if (take_op) begin
      e_op             <= take_op_word;
      e_words          <= frame_words(queue_head[OP_REC + 5 +: 11]);
      e_discard_splice <= queue_head[OP_KIND +: 3] == OP_SPLICE;
      e_discard_tool   <= take_tool;
    end
    e_step <= take_op ? (queue_head[OP_MARK] ? 3'd0 : 3'd1) : e_next_step;
  end

  // ==========================================================================================
  // READ PORT: engine, then head refills, then the walker
  // ==========================================================================================
  logic [LISTS-1:0] refill_need;
  logic             refill_issue;
  logic [4:0]       refill_list;
  logic [9:0]       read_address;
  logic             rd0_valid;
  logic [1:0]       rd0_who;
  logic [4:0]       rd0_list;
  logic             rd1_valid;
  logic [1:0]       rd1_who;
  logic [4:0]       rd1_list;
  logic [4:0]       rd2_list;
  logic             pending_valid;
  logic [4:0]       pending_list;
  logic [35:0]      pending_data;
  logic [5:0]       pending_ctx;
  logic [5:0]       read_ctx;
  logic [5:0]       refill_apply_ctx;
  logic             refill_arrive;
  logic             refill_apply;
  logic [4:0]       refill_apply_list;
  logic [35:0]      refill_apply_data;

  // The needs are registered, the list to refill is picked from them a cycle later, and its
  // head frame is read from the registered pick. The head of a list that waits for a refill
  // cannot change in between. An issue drops the two picks made from needs taken before its
  // refill_busy was set.
  logic             pick_valid;
  logic [LISTS-1:0] need_q;
  logic             issue_q;

  always @* begin
    for (int l = 0; l < LISTS; l++) begin
      refill_need[l] = valid_view[l] && !loaded_view[l] && !refill_busy[l]
                     && !(e_block && e_block_list == 5'(l))
                     && !(e_active && act_onehot[l]);
    end
    pick_next = '0;
    pick_next = 5'(lowest_set({44'd0, need_q}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_q     <= '0;
      issue_q    <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      need_q     <= refill_need;
      issue_q    <= refill_issue;
      pick_valid <= |need_q && !refill_issue && !issue_q;
      pick_list  <= pick_next;
    end
  end

  assign refill_list  = pick_list;
  // A picked list can lose its need in the two cycles since its need was taken only by an
  // append's block or by the engine taking it. Its flags cannot change without a refill,
  // which the pick excludes.
  logic pick_ready;

  assign pick_ready   = !(e_block && e_block_list == pick_list)
                      && !(e_active && act_list_q == pick_list);
  // The walker waits while a pick is registered, issued or not, and the read address follows
  // the pick, so the issue decision reaches neither of them.
  assign refill_issue = pick_valid && pick_ready && !e_read && !pending_valid;
  assign walk_granted = walk_read && !e_read && !pick_valid;

  // The read address is registered ahead of the RAM to keep the issue decision off its
  // address pins. A refill in flight one cycle longer is still covered by refill_busy.
  always @* begin
    read_address = walk_address;
    if (e_read)          read_address = g_tail;
    else if (pick_valid) read_address = hf_pick;
  end

  always_ff @(posedge clk) begin
    r_address <= read_address;
    if (rst) begin
      rd0_valid <= 1'b0;
      rd1_valid <= 1'b0;
      rd2_valid  <= 1'b0;
      rd2_refill <= 1'b0;
    end else begin
      rd0_valid <= e_read || refill_issue || walk_granted;
      rd0_who   <= e_read ? 2'd0 : refill_issue ? 2'd1 : 2'd2;
      rd0_list  <= refill_list;
      rd1_valid <= rd0_valid;
      rd1_who   <= rd0_who;
      rd1_list  <= rd0_list;
      rd2_valid  <= rd1_valid;
      rd2_who    <= rd1_who;
      rd2_refill <= rd1_valid && rd1_who == 2'd1;
      rd2_list  <= rd1_list;
      walk_data <= r_data;
      read_ctx  <= r_ctx;
    end
  end

  assign walk_data_valid = rd2_valid && rd2_who == 2'd2;

  // refill data waits one cycle when it meets a grant
  assign refill_arrive     = rd2_refill;
  assign port_grant        = grant_q;
  assign refill_apply      = !port_grant && (pending_valid || refill_arrive);
  assign port_refill       = refill_apply;
  assign refill_apply_list = pending_valid ? pending_list : rd2_list;
  assign refill_apply_data = pending_valid ? pending_data : walk_data;
  assign refill_apply_ctx  = pending_valid ? pending_ctx : read_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      refill_busy   <= '0;
    end else begin
      if (refill_arrive && (port_grant || pending_valid)) begin
        pending_valid <= 1'b1;
        pending_list  <= rd2_list;
        pending_data  <= walk_data;
        pending_ctx   <= read_ctx;
      end else if (refill_apply && pending_valid) begin
        pending_valid <= 1'b0;
      end
      for (int l = 0; l < LISTS; l++) begin
        if (refill_issue && refill_list == 5'(l)) refill_busy[l] <= 1'b1;
        if (refill_apply && refill_apply_list == 5'(l)) refill_busy[l] <= 1'b0;
      end
    end
  end

  // ==========================================================================================
  // UPDATE PORT
  // ==========================================================================================
  always @* begin
    u_valid  = 1'b0;
    u_list   = act_list_q;
    u_ctx    = e_ctx;
    u_words = e_words;
    u_marks = 1'b0;        u_marks_value  = '0;   u_marks_nonzero = 1'b1;
    u_valid_flag = 1'b0;   u_valid_value  = 1'b0;
    u_frame = 1'b0;        u_frame_value  = act_first;
    u_loaded = 1'b0;       u_loaded_value = 1'b0;
    u_link = 1'b0;         u_rec = 1'b0;  u_entry = e_plain;
    u_link_single = 1'b0;
    u_tail = 1'b0;         u_tail_frame = e_frame; u_tail_rec = e_rec;
    u_tail_marks = 1'b0;   u_tail_marks_value = '0;

    if (port_grant) begin
      u_valid  = grant_mark || grant_frame;
      u_list   = gl;
      u_marks = 1'b1;
      if (grant_mark) begin
        u_marks_value   = granted_marks - 10'd1;
        u_marks_nonzero = granted_marks != 10'd1;
      end else if (granted_tail) begin
        u_marks_value   = granted_tail_marks;
        u_marks_nonzero = granted_tail_marks != 10'd0;
        u_valid_flag    = 1'b1;
        u_tail_marks    = 1'b1;
      end else begin
        u_marks_value   = {1'b0, granted_entry[EN_MARKS +: 9]};
        u_marks_nonzero = granted_entry[EN_MARKS +: 9] != 9'd0;
        u_frame       = 1'b1;
        u_frame_value = granted_entry[EN_NEXT +: 10];
        u_loaded      = 1'b1;
      end
    end else if (port_refill) begin
      u_valid        = valid_view[refill_apply_list] && !loaded_view[refill_apply_list];
      u_list         = refill_apply_list;
      u_ctx          = refill_apply_ctx;
      u_loaded       = 1'b1;
      u_loaded_value = 1'b1;
      u_link         = 1'b1;
      u_rec          = 1'b1;
      u_entry        = refill_apply_data;
      u_words        = frame_words(refill_apply_data[15:5]);
    end else begin
      u_valid = act != A_NONE && !e_hold;
      case (act)
        A_MARK: begin
          if (sel_valid) begin
            u_tail_marks       = 1'b1;
            u_tail_marks_value = sel_tail_marks + 10'd1;
          end else begin
            // the count after a mark is not zero, an overflow is caught by marks_overflow
            u_marks       = 1'b1;
            u_marks_value = sel_head_marks + 10'd1;
          end
        end
        A_LINK: begin
          if (sel_valid) begin
            u_tail_marks = 1'b1;
            u_entry      = w_data;
            // the tail was also the head: its copy gets the new link. Whether the list
            // holds one frame is registered and applied to the pending write, because the
            // head and tail compare leaves no time for the update decision.
            u_link_single = sel_loaded;
          end else begin
            u_valid_flag   = 1'b1;
            u_valid_value  = 1'b1;
            u_frame        = 1'b1;
            u_loaded       = 1'b1;
            u_loaded_value = act_first_known;
            u_link         = 1'b1;
            u_rec          = 1'b1;
          end
          u_tail = 1'b1;
        end
        A_APPEND_TAIL: begin
          u_tail  = 1'b1;
          u_entry = w_data;
          u_link  = at_head_q && sel_loaded;
        end
        default: begin
          u_link  = 1'b1;
          u_entry = {e_frame, 9'd0, 1'b0, e_rec};
        end
      endcase
    end

    // The record half of the entry is read only with u_rec, which only a refill and the link
    // of a first frame set. It is taken from those two alone, so the tail record bypass and
    // the action select stay off it.
    u_entry[15:0] = port_refill ? refill_apply_data[15:0] : e_rec;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= '0;
      head_loaded <= '0;
      marks_ahead <= '0;
    end else begin
      head_valid  <= valid_view;
      head_loaded <= loaded_view;
      marks_ahead <= marks_view;
    end
    for (int l = 0; l < LISTS; l++) begin
      if (p_valid && p_onehot[l] && p_rec) head_words[l] <= p_words;
    end
  end

  // GROUP FLAGS
  // The granted frame's context is read with its entry, so a grant checks one group only.
  logic [10:0] granted_group;        // open flag, last frame
  logic [10:0] group_tail_ram_data;
  logic        granted_ctx_hit;

  npb_owner_lutram #(.WIDTH(11), .DEPTH(64)) group_tail_ram (
    .clk, .write(sweeping || group_write), .write_address(sweeping ? sweep_index : group_write_ctx),
    .write_data(sweeping ? 11'd0 : {group_write_data[15], group_write_data[9:0]}),
    .read_address(granted_ctx), .read_data(group_tail_ram_data)
  );

  // both last-frame compares are made, and the context compare of the pending write picks one
  logic close_ram;
  logic close_pending;

  assign granted_ctx_hit = group_write && group_write_ctx == granted_ctx;
  assign granted_group   = granted_ctx_hit ? {group_write_data[15], group_write_data[9:0]}
                                           : group_tail_ram_data;
  assign close_ram       = group_tail_ram_data[10] && group_tail_ram_data[9:0] == granted_frame;
  assign close_pending   = group_write_data[15] && group_write_data[9:0] == granted_frame;
  assign group_close     = grant_frame && (granted_ctx_hit ? close_pending : close_ram);

  // FREE-LIST ORDER
  // A group list holds back a head frame whose context has a free-list frame not yet granted,
  // so a group never overtakes the earlier uncovered fragments of its datagram. The flag is
  // sampled at the head load and the block dropped by the registered clear of its context.
  logic             free_open_head;     // the loading head's context has a free frame waiting
  logic             free_set;
  logic             free_close;
  logic             free_clear;
  logic [5:0]       free_clear_ctx;
  logic [9:0]       free_last_ram_data;
  logic [LISTS-1:0] blocked;            // the head frame waits for its context's free frames
  logic [5:0]       head_ctx [LISTS];

  // a link ending in a free list is the only pending write with a tail there
  assign free_set = p_valid && p_tail
                 && (p_onehot[4] || p_onehot[9] || p_onehot[14] || p_onehot[19]);

  // Not swept after reset: a free-list frame's context has had a free link since then.
  npb_owner_lutram #(.WIDTH(10), .DEPTH(64)) free_last_ram (
    .clk, .write(free_set), .write_address(p_ctx), .write_data(p_tail_frame),
    .read_address(granted_ctx), .read_data(free_last_ram_data)
  );

  // The flags are a LUT RAM with one write port, because a set and the registered clear
  // never meet, and the sweep after reset clears them.
  npb_owner_lutram #(.WIDTH(1), .DEPTH(64)) free_open_ram (
    .clk, .write(sweeping || free_set || free_clear),
    .write_address(sweeping ? sweep_index : free_set ? p_ctx : free_clear_ctx),
    .write_data(!sweeping && free_set), .read_address(p_ctx), .read_data(free_open_head)
  );

  // a link of the granted frame's context in the grant cycle names the new last frame
  logic free_ctx_hit;

  assign free_ctx_hit = free_set && p_ctx == granted_ctx;
  assign free_close   = grant_frame && !group_list_q
                     && (free_ctx_hit ? p_tail_frame == granted_frame
                                      : free_last_ram_data == granted_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_clear <= 1'b0;
      blocked    <= '0;
    end else begin
      free_clear <= free_close;

      // A head load is decided outside a grant's cycle, so it never meets the registered
      // clear. A clear decided in the load's cycle finds the new head context a cycle later.
      for (int l = 0; l < LISTS; l++) begin
        if (l % 5 == 4) begin
          blocked[l] <= 1'b0;
        end else if (p_valid && p_onehot[l] && p_rec) begin
          blocked[l] <= free_open_head;
        end else if (free_clear && free_clear_ctx == head_ctx[l]) begin
          blocked[l] <= 1'b0;
        end
      end
    end
    free_clear_ctx <= granted_ctx;
    for (int l = 0; l < LISTS; l++) begin
      if (p_valid && p_onehot[l] && p_rec) head_ctx[l] <= p_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marks_overflow <= 1'b0;
    end else begin
      marks_overflow <= !e_stall && ((act == A_LINK && sel_valid && sel_tail_marks > 10'd511)
                        || (act == A_MARK && (sel_tail_marks == 10'd1023
                                              || sel_head_marks == 10'd1023)));
    end
  end

  // ==========================================================================================
  // HEAD PREFETCH
  // ==========================================================================================
  logic [LISTS-1:0] prefetch_need;
  logic             prefetch_fresh;   // the busy list kept its head frame since the accept
  logic             head_moved;

  assign head_moved     = p_valid && (p_frame || p_valid_flag) && p_list == prefetch_busy_list;
  assign prefetch_frame = hf_prefetch;

  // The needs are registered and the list is picked from them a cycle later. A need that
  // lapsed in that cycle costs a prefetch at most, because the done marks a list prefetched
  // only if it is still valid and loaded and its head has not moved since the accept.
  logic [LISTS-1:0] prefetch_need_q;

  // The pick is round robin. A prefetch runs only in the gap between two streamed frames, one
  // list per gap, and with the lowest list first a list of tool 3 could wait for many frames
  // while the lists of tools 0 to 2 were granted and prefetched again.
  logic [LISTS-1:0] prefetch_mask;     // lists above the one prefetched last
  logic [LISTS-1:0] prefetch_above_q;

  always @* begin
    for (int l = 0; l < LISTS; l++) begin
      prefetch_need[l] = valid_view[l] && loaded_view[l] && !prefetched_view[l]
                       && !(prefetch_busy && prefetch_busy_list == 5'(l));
    end
    prefetch_next = '0;
    if (prefetch_above_q != '0) prefetch_next = 5'(lowest_set({44'd0, prefetch_above_q}));
    else                        prefetch_next = 5'(lowest_set({44'd0, prefetch_need_q}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetched       <= '0;
      prefetch_busy    <= 1'b0;
      prefetch_request <= 1'b0;
      prefetch_need_q  <= '0;
      prefetch_above_q <= '0;
      prefetch_mask    <= '0;
    end else begin
      prefetch_need_q  <= prefetch_need;
      prefetch_above_q <= prefetch_need & prefetch_mask;
      // A new head frame needs its own prefetch. The done is applied bit by bit from a
      // one-hot copy of the busy list, which keeps a 20-way select of the views off it.
      for (int l = 0; l < LISTS; l++) begin
        if (prefetch_done && prefetch_busy_onehot[l])
          prefetched[l] <= prefetch_fresh && !(p_valid && p_onehot[l] && (p_frame || p_valid_flag))
                           && valid_view[l] && loaded_view[l];
        else
          prefetched[l] <= prefetched_view[l];
      end
      if (prefetch_accept)  prefetch_fresh <= 1'b1;
      else if (head_moved) prefetch_fresh <= 1'b0;
      if (prefetch_done) prefetch_busy <= 1'b0;
      if (prefetch_abort) prefetch_busy <= 1'b0;
      if (prefetch_accept) begin
        prefetch_busy        <= 1'b1;
        prefetch_busy_list   <= prefetch_list;
        prefetch_busy_onehot <= onehot(prefetch_list);
        prefetch_mask        <= ~((LISTS'(2) << prefetch_list) - LISTS'(1));
      end

      // one request at a time, picked from registers
      if (prefetch_accept || prefetch_busy || prefetch_done || prefetch_abort) begin
        prefetch_request <= 1'b0;
      end else begin
        prefetch_request <= |prefetch_need_q;
        prefetch_list    <= prefetch_next;
      end
    end
  end

  // ==========================================================================================
  // OUTPUTS
  // ==========================================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ol_head_valid <= '0;
      release_start <= 1'b0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        ol_head_valid[l]          <= marks_view[l] || (valid_view[l] && loaded_view[l]
                                                       && prefetched_view[l] && !blocked[l]);
        ol_head_words[9 * l +: 9] <= marks_view[l] ? 9'd0 : head_words[l];
      end
      release_start     <= raw_mark || raw_frame;
      release_mark      <= raw_mark;
      release_list      <= rl;
      release_frame     <= hf_rl;
      release_rec       <= raw_entry[15:0];
      release_prefetch  <= grant_prefetch;
    end
  end

  // a discard's chain is its held chain and first fragment, or the frame alone
  always @* begin
    chain_record               = '0;
    chain_record[CH_HEAD +: 10] = e_kind == OP_FREE_CHAIN || e_discard_splice ? e_chain_head
                                                                                : e_frame;
    chain_record[CH_TAIL +: 10] = e_kind == OP_FREE_CHAIN ? e_chain_tail : e_frame;
    chain_record[CH_DISCARD]    = e_kind == OP_DISCARD;
    chain_record[CH_TOOL +: 2]  = e_discard_tool;
  end

`ifndef SYNTHESIS
  // BYPASS CHECKS
  // A field taken from the pending write must equal the RAM a cycle later, when the write has
  // landed. The frame RAM has no bypass, so no read may meet its pending write. The checks
  // start with the first reset, because the registers hold no state before it, and skip the
  // sweep, whose writes take the RAM ports.
  /* verilator lint_off PROCASSINIT */
  logic        reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        checking;

  assign checking = reset_seen && !rst && !sweeping;

  // shadow of the free flags, kept by the same set and clear as the flag RAM
  logic [63:0] free_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_open <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (free_set && p_ctx == 6'(c))                 free_open[c] <= 1'b1;
        else if (free_clear && free_clear_ctx == 6'(c)) free_open[c] <= 1'b0;
      end
    end
  end

  // registered queue flags against the count and the operation kind
  always @(posedge clk) begin
    if (checking) begin
      assert (queue_filled == (queue_count != 4'd0)) else $error("lists: queue_filled");
      if (queue_filled)
        assert (queue_writes_context == (queue_head[OP_KIND +: 3] == OP_HOLD
                                         || queue_head[OP_KIND +: 3] == OP_ENQUEUE
                                         || queue_head[OP_KIND +: 3] == OP_SPLICE
                                         || queue_head[OP_KIND +: 3] == OP_APPEND))
          else $error("lists: queue_writes_context");
    end
  end

  logic        check_rl;
  logic        check_act;
  logic        check_pick;
  logic        check_prefetch;
  logic [4:0]  check_rl_list;
  logic [4:0]  check_act_list;
  logic [4:0]  check_pick_list;
  logic [4:0]  check_prefetch_list;
  logic [81:0] check_rl_value;
  logic [45:0] check_act_value;
  logic        check_head;
  logic [29:0] check_head_value;
  logic [9:0]  check_pick_value;
  logic [9:0]  check_prefetch_value;
  logic        check_group;
  logic        check_tail;
  logic [5:0]  check_group_ctx;
  logic        check_take;
  logic        check_take_open;
  logic [5:0]  check_tail_ctx;
  logic [15:0] check_group_value;
  logic [10:0] check_tail_value;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    check_rl             <= checking && rl_hit && ol_grant;
    check_act            <= checking && act_hit;
    check_head           <= checking && act_hit;
    check_pick           <= checking && pick_hit;
    check_prefetch       <= checking && prefetch_hit;
    check_rl_list        <= rl;
    check_act_list       <= act_list_q;
    check_pick_list      <= pick_list;
    check_prefetch_list  <= prefetch_list;
    check_rl_value       <= {hm_rl, hf_rl, hl_rl, hc_rl, hr_rl, tf_rl, tm_rl};
    check_act_value      <= {hf_act, tr_act, tf_act, tm_act};
    check_head_value     <= {hm_act, hl_act};
    check_pick_value     <= hf_pick;
    check_prefetch_value <= hf_prefetch;
    check_group          <= checking && queue_ctx_hit;
    check_tail           <= checking && granted_ctx_hit;
    check_group_ctx      <= queue_head[OP_CONTEXT +: 6];
    check_tail_ctx       <= granted_ctx;
    check_group_value    <= group_next;
    check_tail_value     <= granted_group;
    check_take           <= checking && take_op;
    check_take_open      <= group_next[15] && !(grant_frame && granted_frame == group_next[9:0]);

    if (reset_seen && check_rl) begin
      assert (check_rl_value == {hm_rl_ram.cells[check_rl_list], hf_rl_ram.cells[check_rl_list],
                                 hl_rl_ram.cells[check_rl_list], hr_rl_ram.cells[check_rl_list],
                                 tf_rl_ram.cells[check_rl_list], tm_rl_ram.cells[check_rl_list]})
        else $error("lists: grant bypass of list %0d differs from its fields", check_rl_list);
    end
    if (reset_seen && check_act) begin
      assert (check_act_value == {hf_act_ram.cells[check_act_list],
                                  tf_act_ram.cells[check_act_list],
                                  tm_act_ram.cells[check_act_list]})
        else $error("lists: engine bypass of list %0d differs from its fields", check_act_list);
    end
    if (reset_seen && check_head) begin
      assert (check_head_value == {hm_act_ram.cells[check_act_list], hl_act_ram.cells[check_act_list]})
        else $error("lists: engine bypass of list %0d differs from its head", check_act_list);
    end
    if (reset_seen && check_pick) begin
      assert (check_pick_value == hf_pick_ram.cells[check_pick_list])
        else $error("lists: refill bypass of list %0d differs from its head", check_pick_list);
    end
    if (reset_seen && check_prefetch) begin
      assert (check_prefetch_value == hf_prefetch_ram.cells[check_prefetch_list])
        else $error("lists: prefetch bypass of list %0d differs from its head",
                    check_prefetch_list);
    end

    if (reset_seen && check_group) begin
      assert (check_group_value == group_ram.cells[check_group_ctx])
        else $error("lists: group bypass of context %0d differs from its entry", check_group_ctx);
    end
    // a grant in the cycle of the take is compared with the group a cycle later
    if (reset_seen && check_take) begin
      assert ((group_open_taken && !(take_grant && take_granted_frame == group_read[9:0]))
              == check_take_open)
        else $error("lists: group flag taken with context %0d misses a grant of its take cycle",
                    check_group_ctx);
    end
    if (reset_seen && check_tail) begin
      assert (check_tail_value == group_tail_ram.cells[check_tail_ctx])
        else $error("lists: group tail bypass of context %0d differs from its entry",
                    check_tail_ctx);
    end

    if (reset_seen && !rst) begin
      assert (!(refill_issue && refill_busy[pick_list]))
        else $error("lists: refill of list %0d issued while its refill is in flight", pick_list);
      assert (!refill_issue || refill_need[pick_list])
        else $error("lists: refill of list %0d issued without need", pick_list);
      assert (!(rd0_valid && frame_write && r_address == frame_write_address))
        else $error("lists: frame %0d read while its entry write is pending", r_address);
      assert (!(port_grant && (track_set || track_clear || track_move)))
        else $error("lists: group update in a grant's cycle");
      assert (!u_rec || port_refill || (!port_grant && act == A_LINK && !sel_valid))
        else $error("lists: head record written by an action other than a refill or a first link");
      // the flag RAM against a shadow kept by the same events
      if (!sweeping && p_valid && p_rec)
        assert (free_open_head == free_open[p_ctx])
          else $error("lists: free flag of context %0d read as %0d", p_ctx, free_open_head);
      // a missed clear would hold a group list for good
      for (int l = 0; l < LISTS; l++) begin
        if (l % 5 != 4 && head_valid[l] && head_loaded[l] && blocked[l])
          assert (free_open[head_ctx[l]])
            else $error("lists: list %0d blocked by context %0d, which has no free frame waiting",
                        l, head_ctx[l]);
      end
      assert (!(raw_frame && blocked[rl]))
        else $error("lists: head frame of list %0d granted while blocked", rl);
      assert (!(free_clear && (free_set || (p_valid && p_rec))))
        else $error("lists: free-list clear meets a free link or a head load");
      // head words have no bypass, because a head is never offered right after its record
      assert (!(p_valid && p_rec && prefetched_view[p_list]))
        else $error("lists: head words of list %0d written while offered", p_list);
    end
  end
`endif

endmodule
