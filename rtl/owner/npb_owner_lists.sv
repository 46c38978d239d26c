// Owner release lists: frame entries, group marks, grants and open groups per context.
module npb_owner_lists
  import npb_pkg::*;
  import npb_owner_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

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
  output logic [9:0]      prefetch_frame,
  input  logic            prefetch_accept,
  input  logic            prefetch_done,
  input  logic            prefetch_abort,
  input  logic [49:0]     prefetch_data,

  output logic            walk_start,
  output logic [9:0]      walk_head,
  output logic [9:0]      walk_tail,
  input  logic            walk_busy,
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

  // FRAME RAM
  logic        w_valid;
  logic [9:0]  w_address;
  logic [35:0] w_data;
  logic [9:0]  r_address;
  logic [35:0] r_data;

  npb_owner_ram #(.WIDTH(ENTRY_W), .DEPTH(1024)) frame_ram (
    .clk, .write(w_valid), .write_address(w_address), .write_data(w_data),
    .read_address(r_address), .read_data(r_data)
  );

  // LIST REGISTERS, written through one update port per cycle
  logic [9:0]  head_marks  [LISTS];   // marks ahead of the head frame
  logic        head_valid  [LISTS];   // the list holds at least one frame
  logic [9:0]  head_frame  [LISTS];
  logic        head_loaded [LISTS];   // head_entry and head_words hold the head frame's
  logic [35:0] head_entry  [LISTS];
  logic [8:0]  head_words  [LISTS];
  logic [9:0]  tail_frame  [LISTS];
  logic [15:0] tail_rec    [LISTS];
  logic [9:0]  tail_marks  [LISTS];   // marks behind the tail frame
  logic [LISTS-1:0] marks_ahead;
  logic [LISTS-1:0] tail_is_head;

  always @* begin
    for (int l = 0; l < LISTS; l++) marks_ahead[l] = head_marks[l] != 10'd0;
  end

  // OPEN GROUP PER CONTEXT: flags and tails in registers for the grant compare, a copy of
  // tail and list in distributed RAM for the engine
  logic        group_open [64];
  logic [9:0]  group_tail [64];

  logic [4:0]  gl;                // list of the grant of the last cycle

  // HEAD PREFETCH: what the descriptor of a head frame needs from the buffer and the links,
  // read ahead so that a grant can be answered from registers
  logic [LISTS-1:0] prefetched;
  logic [4:0]       prefetch_list;
  logic             prefetch_busy;
  logic [4:0]       prefetch_busy_list;
  logic [49:0]      grant_prefetch;

  npb_owner_lutram #(.WIDTH(50), .DEPTH(32)) prefetch_ram (
    .clk, .write(prefetch_done), .write_address(prefetch_busy_list), .write_data(prefetch_data),
    .read_address(gl), .read_data(grant_prefetch)
  );

  // OPERATION QUEUE
  logic [OP_W-1:0] queue [4];
  logic [2:0]      queue_write;
  logic [2:0]      queue_read;
  logic            queue_filled;
  logic            take_op;

  assign queue_filled = queue_write != queue_read;
  assign op_space     = (queue_write - queue_read) < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (op_push) begin
        queue[queue_write[1:0]] <= op;
        queue_write <= queue_write + 3'd1;
      end
      if (take_op) queue_read <= queue_read + 3'd1;
    end
  end

  // ==========================================================================================
  // GRANT
  // ==========================================================================================
  // The grant is registered and owns the update port in its cycle, so a grant never chains
  // into an operation.
  logic        grant_q;
  logic        grant_mark;
  logic        grant_frame;
  logic [9:0]  granted_frame;
  logic [35:17] granted_entry;
  logic        granted_tail;

  logic [19:0] gl_onehot;         // list of the grant being applied

  logic grant_qq;

  always_ff @(posedge clk) begin
    if (rst) grant_q <= 1'b0;
    else     grant_q <= ol_grant && ol_grant_list < 5'd20;
    if (rst) grant_qq <= 1'b0;
    else     grant_qq <= grant_q;
    gl        <= ol_grant_list;
    gl_onehot <= onehot(gl);
  end

  // The grant is looked up in the cycle after it arrives and the list is updated in the
  // cycle after that; the engine leaves the granted list alone from the grant on, so the
  // lookup and the update see the same head.
  logic        raw_grant;
  logic [4:0]  rl;
  logic        raw_mark;
  logic        raw_frame;
  logic [35:0] raw_entry;
  logic        raw_group_end;

  assign raw_grant = grant_q;
  assign rl        = gl;
  assign raw_entry = head_entry[rl];
  assign raw_mark  = raw_grant && marks_ahead[rl];
  assign raw_frame = raw_grant && !raw_mark && head_valid[rl] && head_loaded[rl];
  assign raw_group_end = rl != 5'd4 && rl != 5'd9 && rl != 5'd14 && rl != 5'd19
                       && (tail_is_head[rl] || raw_entry[EN_MARKS +: 9] != 9'd0
                           || raw_entry[EN_NGS]);

  // what the grant found, registered in the grant cycle itself
  logic        raw_mark_q;
  logic        raw_frame_q;
  logic [9:0]  raw_head_q;
  logic [35:17] raw_link_q;
  logic        raw_tail_q;
  logic [9:0]  raw_marks_less_q;
  logic [9:0]  raw_tail_marks_q;

  assign granted_frame = raw_head_q;
  assign granted_entry = raw_link_q;
  assign granted_tail  = raw_tail_q;
  assign grant_mark    = raw_mark_q;
  assign grant_frame   = raw_frame_q;
  // ==========================================================================================
  // ENGINE
  // ==========================================================================================
  logic            e_active;
  logic            e_ended;         // an operation ended last cycle
  logic [OP_W-1:0] e_op;
  logic [2:0]      e_step;
  logic [9:0]      e_target;        // entry read for an append inside a list
  logic [35:0]     e_old;
  logic            e_block;
  logic [4:0]      e_block_list;
  logic [4:0]      act_list_q;      // list of this step's action, known a step ahead
  logic [19:0]     act_onehot;
  logic            list_quiet;      // no refill of the action's list in flight, seen a cycle ago
  logic            list_load_q;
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

  // open group of the operation's context
  logic        track_write;
  logic [14:0] track_data;
  logic [14:0] group_read;
  logic        g_open;
  logic [4:0]  g_list;
  logic [9:0]  g_tail;

  npb_owner_lutram #(.WIDTH(15), .DEPTH(64)) group_ram (
    .clk, .write(track_write), .write_address(e_ctx), .write_data(track_data),
    .read_address(e_ctx), .read_data(group_read)
  );

  // read at step 1 of an append, kept up to date with grants until step 2
  logic        g_open_q;
  logic [4:0]  g_list_q;
  logic [9:0]  g_tail_q;

  assign g_list = g_list_q;
  assign g_tail = g_tail_q;
  assign g_open = g_open_q;

  // refills in flight per list
  logic [LISTS-1:0] refill_busy;

  // views of the action's list, selected by a one-hot register to keep the muxes flat and
  // registered, so an engine step starts from flip-flops; they are a cycle older than the
  // list registers, which the stall rules allow for
  logic        sel_valid;
  logic        sel_loaded;
  logic        sel_busy;
  logic        sel_tail_is_head;
  logic [9:0]  sel_tail_frame;
  logic [9:0]  sel_tail_marks;
  logic [15:0] sel_tail_rec;
  logic [9:0]  sel_head_marks;
  logic [19:0] sel_head_link;
  logic [9:0]  sel_head_frame;

  always_ff @(posedge clk) begin
    logic        valid_or, loaded_or, tail_is_head_or;
    logic [9:0]  tail_frame_or, tail_marks_or, head_marks_or, head_frame_or;
    logic [15:0] tail_rec_or;
    logic [19:0] head_link_or;
    valid_or = 1'b0;  loaded_or = 1'b0;  tail_is_head_or = 1'b0;
    tail_frame_or = '0;  tail_marks_or = '0;  head_marks_or = '0;  head_frame_or = '0;
    tail_rec_or = '0;  head_link_or = '0;
    for (int l = 0; l < LISTS; l++) begin
      if (act_onehot[l]) begin
        valid_or        = valid_or        | head_valid[l];
        loaded_or       = loaded_or       | head_loaded[l];
        tail_is_head_or = tail_is_head_or | tail_is_head[l];
        tail_frame_or   = tail_frame_or   | tail_frame[l];
        tail_marks_or   = tail_marks_or   | tail_marks[l];
        tail_rec_or     = tail_rec_or     | tail_rec[l];
        head_marks_or   = head_marks_or   | head_marks[l];
        head_link_or    = head_link_or    | head_entry[l][35:16];
        head_frame_or   = head_frame_or   | head_frame[l];
      end
    end
    sel_valid        <= valid_or;
    sel_loaded       <= loaded_or;
    sel_tail_is_head <= tail_is_head_or;
    sel_tail_frame   <= tail_frame_or;
    sel_tail_marks   <= tail_marks_or;
    sel_tail_rec     <= tail_rec_or;
    sel_head_marks   <= head_marks_or;
    sel_head_link    <= head_link_or;
    sel_head_frame   <= head_frame_or;
  end

  always @* begin
    sel_busy = 1'b0;
    for (int l = 0; l < LISTS; l++) if (act_onehot[l]) sel_busy = sel_busy | refill_busy[l];
  end
  logic             port_grant;
  logic             port_refill;

  // An engine step is computed from registers in one cycle and applied in the next, unless
  // a grant or a refill took or touched its list in between, in which case it is computed
  // again. So no list register is written from a decision made in the same cycle.
  logic [2:0]  c_act;
  logic [4:0]  act_list;
  logic [9:0]  c_act_first;
  logic        c_act_first_known;
  logic        c_act_group_start;
  logic        c_w_valid;
  logic [9:0]  c_w_address;
  logic [35:0] c_w_data;
  logic        c_e_read;
  logic        c_e_done;
  logic [2:0]  c_e_next_step;
  logic        c_track_set;
  logic        c_track_clear;
  logic        c_track_move;
  logic        c_walk_start;
  logic        c_e_start_block;
  logic        c_e_end_block;

  // applied
  logic [2:0]  act;
  logic        e_read;
  logic        e_done;
  logic        track_set;
  logic        track_clear;
  logic        track_move;
  logic        e_start_block;
  logic        e_end_block;
  logic        e_stall;

  logic        rd2_valid;
  logic [1:0]  rd2_who;

  always @* begin
    act_list = act_list_q;
  end

  always @* begin
    c_act             = A_NONE;
    c_act_first       = e_frame;
    c_act_first_known = 1'b1;
    c_act_group_start = e_op[OP_GROUP];
    c_w_valid         = 1'b0;
    c_w_address       = e_frame;
    c_w_data          = e_plain;
    c_e_read          = 1'b0;
    c_e_done          = 1'b0;
    c_e_next_step     = e_step + 3'd1;
    c_track_set       = 1'b0;
    c_track_clear     = 1'b0;
    c_track_move      = 1'b0;
    c_walk_start      = 1'b0;
    c_e_start_block   = 1'b0;
    c_e_end_block     = 1'b0;

    if (e_active) begin
      if (e_step == 3'd0) begin
        c_act      = A_MARK;
        c_e_done   = e_kind == OP_NONE;
      end else begin
        case (e_kind)
          OP_HOLD: begin
            if (e_step == 3'd1) begin
              c_w_valid = 1'b1;
              c_e_done  = !e_op[OP_HAS_CHAIN];
            end else begin
              c_w_valid   = 1'b1;
              c_w_address = e_chain_tail;
              c_w_data    = {e_frame, 9'd0, 1'b0, e_tail_rec};
              c_e_done    = 1'b1;
            end
          end
          OP_ENQUEUE: begin
            if (e_step == 3'd1) begin
              c_w_valid = 1'b1;
            end else begin
              c_act         = A_LINK;
              c_track_set   = e_op[OP_TRACK];
              c_track_clear = !e_op[OP_TRACK];
              c_e_done      = 1'b1;
            end
          end
          OP_SPLICE: begin
            if (e_step == 3'd1) begin
              c_w_valid = 1'b1;
            end else if (e_step == 3'd2) begin
              c_w_valid   = 1'b1;
              c_w_address = e_chain_tail;
              c_w_data    = {e_frame, 9'd0, 1'b0, e_tail_rec};
            end else begin
              c_act             = A_LINK;
              c_act_first       = e_chain_head;
              c_act_first_known = 1'b0;
              c_track_set       = e_op[OP_TRACK];
              c_track_clear     = !e_op[OP_TRACK];
              c_e_done          = 1'b1;
            end
          end
          OP_APPEND: begin
            case (e_step)
              3'd1: c_w_valid = 1'b1;
              3'd2: ;  // where the group's last frame lies is registered here
              3'd3: begin
                if (!g_open) begin
                  // the group is fully granted: the frame goes to its tool's free list
                  c_act             = A_LINK;
                  c_act_group_start = 1'b0;
                  c_e_done          = 1'b1;
                end else if (at_tail_q) begin
                  c_act        = A_APPEND_TAIL;
                  c_track_move = 1'b1;
                  c_e_done     = 1'b1;
                end else if (at_head_q) begin
                  // the group's last frame is the head: wait until its entry is loaded
                  if (sel_loaded) begin
                    c_act        = A_APPEND_HEAD;
                    c_track_move = 1'b1;
                    c_e_done     = 1'b1;
                  end else begin
                    c_e_next_step = 3'd3;
                  end
                end else begin
                  // inside the list: read the group's last entry, refills of this list wait
                  c_e_read        = 1'b1;
                  c_e_start_block = 1'b1;
                end
              end
              3'd4: begin
                if (!(rd2_valid && rd2_who == 2'd0)) c_e_next_step = 3'd4;
              end
              3'd5: begin
                c_w_valid = 1'b1;
                c_w_data  = {e_old[35:16], e_rec};
              end
              default: begin
                c_w_valid     = 1'b1;
                c_w_address   = e_target;
                c_w_data      = {e_frame, 9'd0, 1'b0, e_old[15:0]};
                c_track_move  = 1'b1;
                c_e_end_block = 1'b1;
                c_e_done      = 1'b1;
              end
            endcase
          end
          OP_FREE_CHAIN: begin
            if (!walk_busy) begin
              c_walk_start = 1'b1;
              c_e_done     = 1'b1;
            end else begin
              c_e_next_step = 3'd1;
            end
          end
          default: c_e_done = 1'b1;
        endcase
      end
    end

    // the link of a new item behind the tail frame
    if (c_act == A_LINK && sel_valid) begin
      c_w_valid   = 1'b1;
      c_w_address = sel_tail_frame;
      c_w_data    = {c_act_first, sel_tail_marks[8:0], c_act_group_start, sel_tail_rec};
    end else if (c_act == A_APPEND_TAIL) begin
      c_w_valid   = 1'b1;
      c_w_address = g_tail;
      c_w_data    = {e_frame, 9'd0, 1'b0, sel_tail_rec};
    end else if (c_act == A_APPEND_HEAD) begin
      c_w_valid   = 1'b1;
      c_w_address = e_frame;
      c_w_data    = {sel_head_link, e_rec};
    end
  end

  // engine's own list update, computed with its step
  logic        c_u_marks;
  logic [9:0]  c_u_marks_value;
  logic        c_u_valid_flag;
  logic        c_u_frame;
  logic        c_u_loaded;
  logic        c_u_link;
  logic        c_u_rec;
  logic [35:0] c_u_entry;
  logic        c_u_tail;
  logic        c_u_tail_marks;
  logic [9:0]  c_u_tail_marks_value;

  always @* begin
    c_u_marks = 1'b0;       c_u_marks_value = '0;
    c_u_valid_flag = 1'b0;  c_u_frame = 1'b0;  c_u_loaded = 1'b0;
    c_u_link = 1'b0;        c_u_rec = 1'b0;    c_u_entry = e_plain;
    c_u_tail = 1'b0;        c_u_tail_marks = 1'b0;  c_u_tail_marks_value = '0;
    case (c_act)
      A_MARK: begin
        if (sel_valid) begin
          c_u_tail_marks       = 1'b1;
          c_u_tail_marks_value = sel_tail_marks + 10'd1;
        end else begin
          c_u_marks       = 1'b1;
          c_u_marks_value = sel_head_marks + 10'd1;
        end
      end
      A_LINK: begin
        if (sel_valid) begin
          c_u_tail_marks = 1'b1;
          // the tail was also the head: its copy gets the new link
          if (sel_tail_is_head && sel_loaded) begin
            c_u_link  = 1'b1;
            c_u_entry = c_w_data;
          end
        end else begin
          c_u_valid_flag = 1'b1;
          c_u_frame      = 1'b1;
          c_u_loaded     = 1'b1;
          c_u_link       = 1'b1;
          c_u_rec        = 1'b1;
        end
        c_u_tail = 1'b1;
      end
      A_APPEND_TAIL: begin
        c_u_tail = 1'b1;
        if (at_head_q && sel_loaded) begin
          c_u_link  = 1'b1;
          c_u_entry = c_w_data;
        end
      end
      A_APPEND_HEAD: begin
        c_u_link  = 1'b1;
        c_u_entry = {e_frame, 9'd0, 1'b0, e_rec};
      end
      default: ;
    endcase
  end

  // pending step
  logic        e_phase;           // 0 compute, 1 apply
  logic        c_wait;
  logic        touched;           // a grant or refill updated the action's list last cycle
  logic        touched_late;      // or the cycle before
  logic        touched_old;       // or the one before that
  logic [2:0]  p_act;
  logic [9:0]  p_act_first;
  logic        p_act_first_known;
  logic        p_w_valid;
  logic [9:0]  p_w_address;
  logic [35:0] p_w_data;
  logic        p_e_read;
  logic        p_e_done;
  logic [2:0]  p_e_next_step;
  logic        p_track_set;
  logic        p_track_clear;
  logic        p_track_move;
  logic        p_walk_start;
  logic        p_e_start_block;
  logic        p_e_end_block;
  logic        p_u_marks;
  logic [9:0]  p_u_marks_value;
  logic        p_u_valid_flag;
  logic        p_u_frame;
  logic        p_u_loaded;
  logic        p_u_link;
  logic        p_u_rec;
  logic [35:0] p_u_entry;
  logic        p_u_tail;
  logic        p_u_tail_marks;
  logic [9:0]  p_u_tail_marks_value;
  logic        apply_go;

  assign c_wait = c_act == A_NONE && !c_w_valid && !c_e_read && !c_walk_start && !c_track_set
                && !c_track_clear && !c_track_move && !c_e_start_block && !c_e_end_block
                && !c_e_done && c_e_next_step == e_step;

  assign e_stall  = e_active && e_phase && p_act != A_NONE
                  && (port_grant || port_refill || !list_quiet || touched || touched_late || touched_old
                      || (ol_grant && ol_grant_list == act_list_q)
                      || (grant_q && gl == act_list_q));
  assign apply_go = e_active && e_phase && !e_stall;

  assign act           = apply_go ? p_act : A_NONE;
  assign w_valid       = apply_go && p_w_valid;
  assign w_address     = p_w_address;
  assign w_data        = p_w_data;
  assign e_read        = apply_go && p_e_read;
  assign e_done        = apply_go && p_e_done;
  assign track_set     = apply_go && p_track_set;
  assign track_clear   = apply_go && p_track_clear;
  assign track_move    = apply_go && p_track_move;
  assign walk_start    = apply_go && p_walk_start;
  assign e_start_block = apply_go && p_e_start_block;
  assign e_end_block   = apply_go && p_e_end_block;

  always_ff @(posedge clk) begin
    if (e_active && !e_phase) begin
      p_act                <= c_act;
      p_act_first          <= c_act_first;
      p_act_first_known    <= c_act_first_known;
      p_w_valid            <= c_w_valid;
      p_w_address          <= c_w_address;
      p_w_data             <= c_w_data;
      p_e_read             <= c_e_read;
      p_e_done             <= c_e_done;
      p_e_next_step        <= c_e_next_step;
      p_track_set          <= c_track_set;
      p_track_clear        <= c_track_clear;
      p_track_move         <= c_track_move;
      p_walk_start         <= c_walk_start;
      p_e_start_block      <= c_e_start_block;
      p_e_end_block        <= c_e_end_block;
      p_u_marks            <= c_u_marks;
      p_u_marks_value      <= c_u_marks_value;
      p_u_valid_flag       <= c_u_valid_flag;
      p_u_frame            <= c_u_frame;
      p_u_loaded           <= c_u_loaded;
      p_u_link             <= c_u_link;
      p_u_rec              <= c_u_rec;
      p_u_entry            <= c_u_entry;
      p_u_tail             <= c_u_tail;
      p_u_tail_marks       <= c_u_tail_marks;
      p_u_tail_marks_value <= c_u_tail_marks_value;
    end
  end

  // a new operation is taken in the cycle after the last one ends, so the end of an
  // operation never chains into the next one's start
  assign take_op = !e_active && !e_ended && queue_filled;

  // list of the next action
  logic            group_still_open;
  logic            list_load;
  logic [4:0]      list_next;
  logic [OP_W-1:0] queue_head;

  assign queue_head       = queue[queue_read[1:0]];
  // The group of an append is read while its first step is computed and checked again
  // against a grant of its last frame when the step is applied.
  logic            p_group_open;
  logic [4:0]      p_group_list;
  logic [9:0]      p_group_tail;

  always_ff @(posedge clk) begin
    if (e_active && !e_phase && e_kind == OP_APPEND && e_step == 3'd1) begin
      p_group_open <= group_open[e_ctx] && !(grant_frame && granted_frame == group_read[9:0]);
      p_group_list <= group_read[14:10];
      p_group_tail <= group_read[9:0];
    end
  end

  assign group_still_open = p_group_open && !(grant_frame && granted_frame == p_group_tail);

  always @* begin
    list_load = 1'b1;
    list_next = act_list_q;
    if (take_op) begin
      list_next = queue_head[OP_MARK] ? queue_head[OP_MARK_LIST +: 5] : queue_head[OP_LIST +: 5];
    end else if (apply_go && e_step == 3'd0) begin
      list_next = e_list;
    end else if (apply_go && e_kind == OP_APPEND && e_step == 3'd1) begin
      list_next = group_still_open ? p_group_list : free_list(e_tool);
    end else if (g_open_q && grant_frame && granted_frame == g_tail_q && e_kind == OP_APPEND) begin
      list_next = free_list(e_tool);
    end else begin
      list_load = 1'b0;
    end
  end

  assign track_write = track_set || track_move;
  assign track_data  = {act_list, e_frame};

  always_ff @(posedge clk) begin
    if (rst) begin
      e_active <= 1'b0;
      e_block  <= 1'b0;
    end else begin
      e_ended <= e_done;
      if (take_op) begin
        e_active <= 1'b1;
        e_phase  <= 1'b0;
        e_op     <= queue[queue_read[1:0]];
        e_step   <= queue[queue_read[1:0]][OP_MARK] ? 3'd0 : 3'd1;
      end else if (e_active && !e_phase) begin
        if (!c_wait) e_phase <= 1'b1;
      end else if (e_active) begin
        e_phase <= 1'b0;
        if (e_done)        e_active <= 1'b0;
        else if (apply_go) e_step   <= p_e_next_step;
      end
      // the group of an append is read at its first step; a grant of the group's last frame
      // before the append sends the frame to the free list instead
      if (apply_go && e_kind == OP_APPEND && e_step == 3'd1) begin
        g_open_q <= group_still_open;
        g_list_q <= p_group_list;
        g_tail_q <= p_group_tail;
      end else if (g_open_q && grant_frame && granted_frame == g_tail_q && e_kind == OP_APPEND) begin
        g_open_q <= 1'b0;
      end
      // No refill of the action's list is issued while the operation runs, so once quiet
      // the list stays quiet; a new list is taken as busy for its first cycle.
      list_load_q <= list_load;
      list_quiet  <= !list_load && !list_load_q && !sel_busy;
      if (list_load) begin
        act_list_q <= list_next;
        act_onehot <= onehot(list_next);
      end
      if (apply_go && e_kind == OP_APPEND && e_step == 3'd2) begin
        at_tail_q <= sel_valid && sel_tail_frame == g_tail_q;
        at_head_q <= sel_valid && sel_head_frame == g_tail_q;
      end
      if (take_op) e_words <= frame_words(queue[queue_read[1:0]][OP_REC + 5 +: 11]);
      if (e_start_block) begin
        e_block      <= 1'b1;
        e_block_list <= g_list;
        e_target     <= g_tail;
      end
      if (e_end_block) e_block <= 1'b0;
      if (e_active && e_step == 3'd4 && rd2_valid && rd2_who == 2'd0) e_old <= walk_data;
    end
  end

  // ==========================================================================================
  // READ PORT: engine, then head refills, then the walker
  // ==========================================================================================
  logic [LISTS-1:0] refill_need;
  logic             refill_issue;
  logic [4:0]       refill_list;
  logic             rd1_valid;
  logic [1:0]       rd1_who;
  logic [4:0]       rd1_list;
  logic [4:0]       rd2_list;
  logic             pending_valid;
  logic [4:0]       pending_list;
  logic [35:0]      pending_data;
  logic             refill_arrive;
  logic             refill_apply;
  logic             refill_landing;
  logic [4:0]       refill_landing_list;
  logic [4:0]       refill_apply_list;
  logic [35:0]      refill_apply_data;

  // The list to refill and its head frame are picked one cycle ahead, from registers only.
  logic             pick_valid;
  logic [4:0]       pick_list;
  logic [9:0]       pick_frame;
  logic [4:0]       pick_next;
  logic [19:0]      pick_one;
  logic [9:0]       pick_head;

  always @* begin
    for (int l = 0; l < LISTS; l++) begin
      refill_need[l] = head_valid[l] && !head_loaded[l] && !refill_busy[l]
                     && !(e_block && e_block_list == 5'(l))
                     && !(e_active && act_list_q == 5'(l));
    end
    pick_one  = lowest_one(refill_need);
    pick_next = encode20(pick_one);
    pick_head = '0;
    for (int l = 0; l < LISTS; l++) if (pick_one[l]) pick_head = pick_head | head_frame[l];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |refill_need && !refill_issue;
      pick_list  <= pick_next;
      pick_frame <= pick_head;
    end
  end

  assign refill_list  = pick_list;
  assign refill_issue = pick_valid && refill_need[pick_list] && !e_read && !pending_valid;
  assign walk_granted = walk_read && !e_read && !refill_issue;

  always @* begin
    r_address = walk_address;
    if (e_read)            r_address = g_tail;
    else if (refill_issue) r_address = pick_frame;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= e_read || refill_issue || walk_granted;
      rd1_who   <= e_read ? 2'd0 : refill_issue ? 2'd1 : 2'd2;
      rd1_list  <= refill_list;
      rd2_valid <= rd1_valid;
      rd2_who   <= rd1_who;
      rd2_list  <= rd1_list;
      walk_data <= r_data;
    end
  end

  assign walk_data_valid = rd2_valid && rd2_who == 2'd2;

  // refill data waits one cycle when it meets a grant
  assign refill_arrive     = rd2_valid && rd2_who == 2'd1;
  assign port_grant        = grant_qq;
  assign refill_apply      = !port_grant && (pending_valid || refill_arrive);
  assign port_refill       = refill_apply;
  assign refill_apply_list = pending_valid ? pending_list : rd2_list;
  assign refill_apply_data = pending_valid ? pending_data : walk_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      refill_busy   <= '0;
    end else begin
      if (refill_arrive && (port_grant || pending_valid)) begin
        pending_valid <= 1'b1;
        pending_list  <= rd2_list;
        pending_data  <= walk_data;
      end else if (refill_apply && pending_valid) begin
        pending_valid <= 1'b0;
      end
      // a list stays busy until its refilled head is written into the list registers
      refill_landing      <= refill_apply;
      refill_landing_list <= refill_apply_list;
      for (int l = 0; l < LISTS; l++) begin
        if (refill_issue && refill_list == 5'(l)) refill_busy[l] <= 1'b1;
        if (refill_landing && refill_landing_list == 5'(l)) refill_busy[l] <= 1'b0;
      end
    end
  end

  // ==========================================================================================
  // UPDATE PORT
  // ==========================================================================================
  logic        u_valid;
  logic [19:0] u_onehot;
  logic        u_marks;
  logic [9:0]  u_marks_value;
  logic        u_valid_flag;
  logic        u_valid_value;
  logic        u_frame;
  logic [9:0]  u_frame_value;
  logic        u_loaded;
  logic        u_loaded_value;
  logic        u_link;            // head entry bits 35:16
  logic        u_rec;             // head entry bits 15:0 and head words
  logic [8:0]  u_words;
  logic [35:0] u_entry;
  logic        u_tail;
  logic [9:0]  u_tail_frame;
  logic [15:0] u_tail_rec;
  logic        u_tail_marks;
  logic [9:0]  u_tail_marks_value;

  always @* begin
    for (int l = 0; l < LISTS; l++) tail_is_head[l] = head_frame[l] == tail_frame[l];
  end

  always @* begin
    u_valid  = 1'b0;
    u_onehot = act_onehot;
    u_words = e_words;
    u_marks = 1'b0;        u_marks_value  = '0;
    u_valid_flag = 1'b0;   u_valid_value  = 1'b0;
    u_frame = 1'b0;        u_frame_value  = p_act_first;
    u_loaded = 1'b0;       u_loaded_value = 1'b0;
    u_link = 1'b0;         u_rec = 1'b0;  u_entry = e_plain;
    u_tail = 1'b0;         u_tail_frame = e_frame; u_tail_rec = e_rec;
    u_tail_marks = 1'b0;   u_tail_marks_value = '0;

    if (port_grant) begin
      u_valid  = grant_mark || grant_frame;
      u_onehot = gl_onehot;
      u_marks = 1'b1;
      if (grant_mark) begin
        u_marks_value = raw_marks_less_q;
      end else if (granted_tail) begin
        u_marks_value = raw_tail_marks_q;
        u_valid_flag  = 1'b1;
        u_tail_marks  = 1'b1;
      end else begin
        u_marks_value = {1'b0, granted_entry[EN_MARKS +: 9]};
        u_frame       = 1'b1;
        u_frame_value = granted_entry[EN_NEXT +: 10];
        u_loaded      = 1'b1;
      end
    end else if (port_refill) begin
      // a refill is issued only for a head that stays unloaded until its data comes back
      u_valid        = 1'b1;
      u_onehot       = onehot(refill_apply_list);
      u_loaded       = 1'b1;
      u_loaded_value = 1'b1;
      u_link         = 1'b1;
      u_rec          = 1'b1;
      u_entry        = refill_apply_data;
      u_words        = frame_words(refill_apply_data[15:5]);
    end else if (act != A_NONE) begin
      u_valid            = 1'b1;
      u_marks            = p_u_marks;
      u_marks_value      = p_u_marks_value;
      u_valid_flag       = p_u_valid_flag;
      u_valid_value      = 1'b1;
      u_frame            = p_u_frame;
      u_frame_value      = p_act_first;
      u_loaded           = p_u_loaded;
      u_loaded_value     = p_act_first_known;
      u_link             = p_u_link;
      u_rec              = p_u_rec;
      u_entry            = p_u_entry;
      u_tail             = p_u_tail;
      u_tail_marks       = p_u_tail_marks;
      u_tail_marks_value = p_u_tail_marks_value;
    end
  end

  // The update is registered and written a cycle later, so the wide enables of the list
  // registers start from flip-flops. The list registers thus show an update two cycles
  // after it was decided, which the stall rules of the engine allow for.
  logic        w_u_valid;
  logic [19:0] w_u_onehot;
  logic        w_u_marks;
  logic [9:0]  w_u_marks_value;
  logic        w_u_valid_flag;
  logic        w_u_valid_value;
  logic        w_u_frame;
  logic [9:0]  w_u_frame_value;
  logic        w_u_loaded;
  logic        w_u_loaded_value;
  logic        w_u_link;
  logic        w_u_rec;
  logic [8:0]  w_u_words;
  logic [35:0] w_u_entry;
  logic        w_u_tail;
  logic [9:0]  w_u_tail_frame;
  logic [15:0] w_u_tail_rec;
  logic        w_u_tail_marks;
  logic [9:0]  w_u_tail_marks_value;

  always_ff @(posedge clk) begin
    if (rst) w_u_valid <= 1'b0;
    else     w_u_valid <= u_valid;
    w_u_onehot           <= u_onehot;
    w_u_marks            <= u_marks;
    w_u_marks_value      <= u_marks_value;
    w_u_valid_flag       <= u_valid_flag;
    w_u_valid_value      <= u_valid_value;
    w_u_frame            <= u_frame;
    w_u_frame_value      <= u_frame_value;
    w_u_loaded           <= u_loaded;
    w_u_loaded_value     <= u_loaded_value;
    w_u_link             <= u_link;
    w_u_rec              <= u_rec;
    w_u_words            <= u_words;
    w_u_entry            <= u_entry;
    w_u_tail             <= u_tail;
    w_u_tail_frame       <= u_tail_frame;
    w_u_tail_rec         <= u_tail_rec;
    w_u_tail_marks       <= u_tail_marks;
    w_u_tail_marks_value <= u_tail_marks_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LISTS; l++) begin
        head_marks[l]  <= '0;
        head_valid[l]  <= 1'b0;
        head_loaded[l] <= 1'b0;
        tail_marks[l]  <= '0;
      end
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        if (w_u_valid && w_u_onehot[l]) begin
          if (w_u_marks)      head_marks[l]  <= w_u_marks_value;
          if (w_u_valid_flag) head_valid[l]  <= w_u_valid_value;
          if (w_u_frame)      head_frame[l]  <= w_u_frame_value;
          if (w_u_loaded)     head_loaded[l] <= w_u_loaded_value;
          if (w_u_link)       head_entry[l][35:16] <= w_u_entry[35:16];
          if (w_u_rec) begin
            head_entry[l][15:0] <= w_u_entry[15:0];
            head_words[l]       <= w_u_words;
          end
          if (w_u_tail) begin
            tail_frame[l] <= w_u_tail_frame;
            tail_rec[l]   <= w_u_tail_rec;
          end
          if (w_u_tail_marks) tail_marks[l] <= w_u_tail_marks_value;
        end
      end
    end
  end

  // a grant or refill update of the action's list decided in either of the last two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      touched      <= 1'b0;
      touched_late <= 1'b0;
      touched_old  <= 1'b0;
    end else begin
      touched      <= (port_grant || port_refill) && u_valid && |(u_onehot & act_onehot);
      touched_late <= touched;
      touched_old  <= touched_late;
    end
  end

  // GROUP FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 64; k++) group_open[k] <= 1'b0;
      marks_overflow <= 1'b0;
    end else begin
      // a grant of a group's last frame closes it
      if (grant_frame) begin
        for (int k = 0; k < 64; k++) begin
          if (group_open[k] && group_tail[k] == granted_frame) group_open[k] <= 1'b0;
        end
      end
      if (track_set)   group_open[e_ctx] <= 1'b1;
      if (track_clear) group_open[e_ctx] <= 1'b0;
      if (track_write) group_tail[e_ctx] <= e_frame;

      marks_overflow <= (act == A_LINK && sel_valid && sel_tail_marks > 10'd511)
                      || (act == A_MARK && (sel_tail_marks == 10'd1023 || sel_head_marks == 10'd1023));
    end
  end

  // ==========================================================================================
  // HEAD PREFETCH
  // ==========================================================================================
  logic [LISTS-1:0] prefetch_need;
  logic [4:0]       prefetch_next;
  logic [19:0]      prefetch_one;
  logic [9:0]       prefetch_head;

  always @* begin
    for (int l = 0; l < LISTS; l++) begin
      prefetch_need[l] = head_valid[l] && head_loaded[l] && !prefetched[l]
                       && !(prefetch_busy && prefetch_busy_list == 5'(l));
    end
    prefetch_one  = lowest_one(prefetch_need);
    prefetch_next = encode20(prefetch_one);
    prefetch_head = '0;
    for (int l = 0; l < LISTS; l++) if (prefetch_one[l]) prefetch_head = prefetch_head | head_frame[l];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetched       <= '0;
      prefetch_busy    <= 1'b0;
      prefetch_request <= 1'b0;
    end else begin
      // a new head frame needs its own prefetch
      for (int l = 0; l < LISTS; l++) begin
        if (w_u_valid && w_u_onehot[l] && (w_u_frame || w_u_valid_flag)) prefetched[l] <= 1'b0;
      end
      if (prefetch_done) begin
        prefetched[prefetch_busy_list] <= head_frame[prefetch_busy_list] == prefetch_frame
                                          && head_valid[prefetch_busy_list];
        prefetch_busy <= 1'b0;
      end
      if (prefetch_abort) prefetch_busy <= 1'b0;
      if (prefetch_accept) begin
        prefetch_busy      <= 1'b1;
        prefetch_busy_list <= prefetch_list;
      end

      // one request at a time, picked from registers
      if (prefetch_accept || prefetch_busy || prefetch_done || prefetch_abort) begin
        prefetch_request <= 1'b0;
      end else begin
        prefetch_request <= |prefetch_need;
        prefetch_list    <= prefetch_next;
        prefetch_frame   <= prefetch_head;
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
      raw_mark_q    <= 1'b0;
      raw_frame_q   <= 1'b0;
    end else begin
      // A granted list shows no head until its registers hold the grant's update, so the
      // crossbar, which may grant again right after the end of a mark, never sees a stale head.
      for (int l = 0; l < LISTS; l++) begin
        ol_head_valid[l]          <= (marks_ahead[l] || (head_valid[l] && head_loaded[l] && prefetched[l]))
                                   && !(ol_grant && ol_grant_list == 5'(l))
                                   && !(grant_q && gl == 5'(l))
                                   && !(grant_qq && gl_onehot[l])
                                   && !(w_u_valid && w_u_onehot[l]);
        ol_head_words[9 * l +: 9] <= head_marks[l] != 10'd0 ? 9'd0 : head_words[l];
      end
      raw_mark_q        <= raw_mark;
      raw_frame_q       <= raw_frame;
      raw_head_q        <= head_frame[rl];
      raw_link_q        <= raw_entry[35:17];
      raw_tail_q        <= tail_is_head[rl];
      raw_marks_less_q  <= head_marks[rl] - 10'd1;
      raw_tail_marks_q  <= tail_marks[rl];
      release_start     <= raw_mark || raw_frame;
      release_mark      <= raw_mark;
      release_list      <= rl;
      release_frame     <= head_frame[rl];
      release_rec       <= raw_entry[15:0];
      release_group_end <= raw_group_end;
      release_prefetch  <= grant_prefetch;
    end
  end

  assign walk_head = e_chain_head;
  assign walk_tail = e_chain_tail;

endmodule
