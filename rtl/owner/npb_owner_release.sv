// Owner release: streams granted frames from their cells, and frees the cells of walked chains.
module npb_owner_release
  import npb_pkg::*;
  import npb_owner_pkg::*;
#(
  parameter int OWNER_ID = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         release_start,
  input  logic         release_mark,
  input  logic [4:0]   release_list,
  input  logic [9:0]   release_frame,
  input  logic [15:0]  release_rec,
  input  logic         release_group_end,
  input  logic [49:0]  release_prefetch,

  input  logic         prefetch_request,
  input  logic [9:0]   prefetch_frame,
  output logic         prefetch_accept,
  output logic         prefetch_done,
  output logic         prefetch_abort,
  output logic [49:0]  prefetch_data,

  output logic [11:0]  buffer_address,
  input  logic [71:0]  buffer_data,
  output logic [9:0]   link_address,
  input  logic [17:0]  link_data,

  output logic         push,
  output logic [9:0]   push_cell,

  input  logic         pop_read,
  input  logic [9:0]   pop_address,
  output logic         pop_granted,
  output logic         pop_data_valid,
  output logic [9:0]   pop_data,

  input  logic            chain_push,
  input  logic [CH_W-1:0] chain_record,
  output logic            chain_space,
  output logic         walk_read,
  output logic [9:0]   walk_address,
  input  logic         walk_granted,
  input  logic         walk_data_valid,
  input  logic [35:0]  walk_data,

  output logic         stream_return,
  output logic [1:0]   stream_source,
  output logic [6:0]   stream_cells,
  output logic         stream_reserve,
  output logic         walk_return,
  output logic [1:0]   walk_source,
  output logic [6:0]   walk_cells,
  output logic         walk_reserve,

  output logic         oo_valid,
  output logic [63:0]  oo_data,
  output logic         oo_sop,
  output logic         oo_eop,
  output logic [2:0]   oo_bytes,

  output logic         released_event,
  output logic         expired_event,
  output logic         discard_event,
  output logic [1:0]   discard_tool
);

  function automatic logic [1:0] list_tool(input logic [4:0] list);
    return list >= 5'd15 ? 2'd3 : list >= 5'd10 ? 2'd2 : list >= 5'd5 ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] list_tap(input logic [4:0] list);
    return 2'(list - {list_tool(list), 2'b00} - 5'(list_tool(list)));
  endfunction

  // WALKER STATE
  logic [2:0]  w_state;
  logic [9:0]  w_frame;
  logic [9:0]  w_last_frame;
  logic [9:0]  w_next_frame;
  logic [9:0]  walk_cell;         // cell whose link is read
  logic [9:0]  w_next_cell;       // its link, kept while the push buffer is taken
  logic [6:0]  w_left;
  logic        w_first;
  logic        w_discard;
  logic [1:0]  w_tool;
  logic [1:0]  w_source;
  logic [6:0]  w_cells;
  logic        w_reserve;
  logic        walk_link_read;
  logic        walk_push;

  // push buffer: a cell whose link has been read waits here for the free stack's push port
  // while the next link is read, so a cell takes three cycles instead of four
  logic        b_valid;
  logic [9:0]  b_cell;
  logic        b_last;            // the frame's last cell, its return follows the push
  logic [1:0]  b_source;
  logic [6:0]  b_cells;
  logic        b_reserve;
  logic        b_discard;
  logic [1:0]  b_tool;

  // ==========================================================================================
  // STREAMER
  // ==========================================================================================
  // The descriptor comes from the grant and the head prefetch, so it leaves the cycle after
  // the start while the first word is read, and the words follow without a gap.
  logic        s_reading;
  logic [8:0]  rd_count;          // data word being read
  logic [8:0]  last_index;        // index of the frame's last word
  logic [9:0]  current;
  logic [9:0]  next_cell;
  logic [10:0] length;
  logic [1:0]  source;
  logic        reserve;
  logic        descriptor_due;
  logic [63:0] descriptor;
  logic        push_pending;
  logic [9:0]  push_pending_cell;
  logic        frame_pushed;
  logic        s_link_read;       // s_reading, rd_count[1:0] == 0 and rd_count != 0
  logic        last_word;

  assign last_word = rd_count == last_index;

  // prefetch of a list head: its link, then the spare bytes of its first four words
  logic       p_active;
  logic [2:0] p_count;
  logic [9:0] p_frame;
  logic       p_link_want;        // p_active and p_count == 0
  logic       p_link_read;
  logic       p_read;

  assign prefetch_accept = prefetch_request && !p_active && !s_reading && !release_start;
  assign p_read          = p_active && p_count < 3'd4 && !s_reading && !release_start
                         && !(p_link_want && pop_read);
  assign p_link_read     = p_read && p_link_want;
  assign prefetch_abort  = p_active && (s_reading || release_start);

  always @* begin
    buffer_address = {current, rd_count[1:0]};
    if (release_start)   buffer_address = {release_frame, 2'd0};
    else if (!s_reading) buffer_address = {p_frame, p_count[1:0]};
  end

  // read tags, two cycles to the registered data
  logic        t1_valid, t2_valid;
  logic        t1_last,  t2_last;
  logic        t1_pre,   t2_pre;
  logic [1:0]  t1_index, t2_index;
  logic [71:0] buffer_q;
  logic [2:0]  l1_who, l2_who;    // 0 none, 1 streamer, 2 prefetch, 3 walker, 4 stack pop
  logic [17:0] link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      l1_who   <= 3'd0;
      l2_who   <= 3'd0;
    end else begin
      t1_valid <= (release_start && !release_mark) || s_reading || p_read;
      t1_pre   <= !release_start && !s_reading;
      t1_last  <= release_start ? frame_words(release_rec[15:5]) == 9'd1 : s_reading && last_word;
      t1_index <= release_start ? 2'd0 : s_reading ? rd_count[1:0] : p_count[1:0];
      t2_valid <= t1_valid && !(t1_pre && prefetch_abort);
      t2_pre   <= t1_pre;
      t2_last  <= t1_last;
      t2_index <= t1_index;
      buffer_q <= buffer_data;
      l1_who   <= s_link_read ? 3'd1 : pop_granted ? 3'd4 : p_link_read ? 3'd2
                : walk_link_read ? 3'd3 : 3'd0;
      l2_who   <= l1_who;
      link_q   <= link_data;
    end
  end

  // streamer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      s_reading      <= 1'b0;
      s_link_read    <= 1'b0;
      push_pending   <= 1'b0;
      frame_pushed   <= 1'b0;
      released_event <= 1'b0;
      descriptor_due <= 1'b0;
    end else begin
      released_event <= release_start && !release_mark;
      push_pending   <= 1'b0;
      frame_pushed   <= 1'b0;
      descriptor_due <= release_start && !release_mark;
      s_link_read    <= !(release_start && !release_mark) && s_reading && !last_word
                     && rd_count[1:0] == 2'd3;

      if (release_start && !release_mark) begin
        s_reading  <= frame_words(release_rec[15:5]) != 9'd1;
        rd_count   <= 9'd1;
        current    <= release_frame;
        next_cell  <= release_prefetch[49:40];
        length     <= release_rec[15:5];
        last_index <= 9'((release_rec[15:5] - 11'd1) >> 3);
        source     <= release_rec[4:3];
        reserve    <= release_prefetch[39];
        descriptor <= {KIND_FRAGMENT, release_rec[4:3], list_tool(release_list), 2'(OWNER_ID),
                       release_rec[2], release_prefetch[39], release_prefetch[38], release_rec[1],
                       release_rec[0], release_prefetch[38], release_group_end,
                       release_prefetch[37:32], release_rec[15:5], release_prefetch[31:0]};
        if (frame_words(release_rec[15:5]) == 9'd1) begin
          push_pending      <= 1'b1;
          push_pending_cell <= release_frame;
          frame_pushed      <= 1'b1;
        end
      end else if (s_reading) begin
        rd_count <= rd_count + 9'd1;
        if (rd_count[1:0] == 2'd3 || last_word) begin
          push_pending      <= 1'b1;
          push_pending_cell <= current;
          frame_pushed      <= last_word;
          if (!last_word) current <= next_cell;
        end
        if (last_word) s_reading <= 1'b0;
      end

      if (l2_who == 3'd1) next_cell <= link_q[9:0];
    end
  end

  // the first word's cell is freed with the later ones, its read was issued at the start
  assign push      = push_pending || walk_push;
  assign push_cell = push_pending ? push_pending_cell : b_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_return <= 1'b0;
    end else begin
      stream_return  <= frame_pushed;
      stream_source  <= source;
      stream_cells   <= frame_cells(length);
      stream_reserve <= reserve;
    end
  end

  // prefetch sequence
  logic [23:0] p_hash_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_active      <= 1'b0;
      p_link_want   <= 1'b0;
      prefetch_done <= 1'b0;
    end else begin
      prefetch_done <= 1'b0;
      if (prefetch_accept) begin
        p_active    <= 1'b1;
        p_link_want <= 1'b1;
        p_count     <= 3'd0;
        p_frame     <= prefetch_frame;
      end else if (prefetch_abort) begin
        p_active    <= 1'b0;
        p_link_want <= 1'b0;
      end else if (p_read) begin
        p_count     <= p_count + 3'd1;
        p_link_want <= 1'b0;
      end
      if (l2_who == 3'd2) prefetch_data[49:32] <= {link_q[9:0], link_q[17:10]};
      if (p_active && t2_valid && t2_pre) begin
        if (t2_index != 2'd3) begin
          p_hash_low[8 * t2_index +: 8] <= buffer_q[71:64];
        end else begin
          prefetch_data[31:0] <= {buffer_q[71:64], p_hash_low};
          prefetch_done       <= 1'b1;
          p_active            <= 1'b0;
          p_link_want         <= 1'b0;
        end
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      oo_valid <= 1'b0;
      oo_sop   <= 1'b0;
      oo_eop   <= 1'b0;
    end else begin
      oo_valid <= 1'b0;
      oo_sop   <= 1'b0;
      oo_eop   <= 1'b0;
      oo_bytes <= '0;
      if (release_start && release_mark) begin
        oo_valid <= 1'b1;
        oo_sop   <= 1'b1;
        oo_eop   <= 1'b1;
        oo_data  <= marker_beat(KIND_GROUP_MARK, list_tap(release_list), list_tool(release_list),
                                2'(OWNER_ID), 1'b1);
      end else if (descriptor_due) begin
        oo_valid <= 1'b1;
        oo_sop   <= 1'b1;
        oo_data  <= descriptor;
      end else if (t2_valid && !t2_pre) begin
        oo_valid <= 1'b1;
        oo_data  <= buffer_q[63:0];
        oo_eop   <= t2_last;
        oo_bytes <= t2_last ? length[2:0] : 3'd0;
      end
    end
  end

  // ==========================================================================================
  // WALKER
  // ==========================================================================================
  localparam logic [2:0] W_IDLE       = 3'd0;
  localparam logic [2:0] W_FRAME      = 3'd1;
  localparam logic [2:0] W_FRAME_WAIT = 3'd2;
  localparam logic [2:0] W_LINK       = 3'd3;
  localparam logic [2:0] W_LINK_WAIT  = 3'd4;
  localparam logic [2:0] W_PUSH       = 3'd5;


  logic unused_entry;
  assign unused_entry = ^{walk_data[25:16], walk_data[2:0]};

  // CHAIN FIFO
  // Expired chains and discards wait here in the order the list engine took them. Chains are
  // never linked to one another, because the walker frees a frame's first cell, which is
  // also its frame number, before a later write to the chain's tail entry could be seen.
  logic [5:0]      chain_write;
  logic [5:0]      chain_read;
  logic [6:0]      chain_count;
  logic [6:0]      chain_count_next;
  logic [CH_W-1:0] chain_next;
  logic            chain_pop;

  // The push is registered, because the list engine decides it from its stall. The engine
  // looks at chain_space at least two cycles after its last push, when the count has it.
  logic            chain_push_q;
  logic [CH_W-1:0] chain_record_q;

  always_ff @(posedge clk) begin
    if (rst) chain_push_q <= 1'b0;
    else     chain_push_q <= chain_push;
    chain_record_q <= chain_record;
  end

  npb_owner_lutram #(.WIDTH(CH_W), .DEPTH(CHAIN_DEPTH)) chain_fifo (
    .clk, .write(chain_push_q), .write_address(chain_write), .write_data(chain_record_q),
    .read_address(chain_read), .read_data(chain_next)
  );

  assign chain_pop        = w_state == W_IDLE && chain_count != 7'd0;
  assign chain_count_next = chain_count + 7'(chain_push_q) - 7'(chain_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_write <= '0;
      chain_read  <= '0;
      chain_count <= '0;
      chain_space <= 1'b1;
    end else begin
      if (chain_push_q) chain_write <= chain_write + 6'd1;
      if (chain_pop)  chain_read  <= chain_read + 6'd1;
      chain_count <= chain_count_next;
      chain_space <= chain_count_next != 7'(CHAIN_DEPTH);
    end
  end

  assign walk_read      = w_state == W_FRAME;
  assign walk_address   = w_frame;
  assign pop_granted    = pop_read && !s_link_read;
  assign pop_data_valid = l2_who == 3'd4;
  assign pop_data       = link_q[9:0];
  assign walk_push      = b_valid && !push_pending;

  // The link RAM address is chosen by flops only. The walker also waits while a prefetch
  // holds its link read back, because the address then shows the prefetch frame.
  assign walk_link_read = w_state == W_LINK && !s_link_read && !pop_read && !p_link_want;
  (* keep *) logic [9:0] link_address_stream;
  (* keep *) logic [9:0] link_address_other;

  assign link_address_stream = s_link_read ? current : pop_address;
  assign link_address_other  = p_link_want ? p_frame : walk_cell;
  assign link_address        = s_link_read || pop_read ? link_address_stream : link_address_other;

  // A cell moves to the push buffer once its link is back, and the next link is read while it
  // waits there. The buffer takes a cell only when it is empty or pushed in the same cycle.
  logic       w_take;
  logic       w_advance;
  logic [9:0] w_advance_cell;
  logic       w_advance_reserve;

  assign w_take            = w_state == W_LINK_WAIT && l2_who == 3'd3;
  assign w_advance         = (w_take || w_state == W_PUSH) && (!b_valid || walk_push);
  assign w_advance_cell    = w_take ? link_q[9:0] : w_next_cell;
  assign w_advance_reserve = w_take && w_first ? link_q[17] : w_reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_state       <= W_IDLE;
      b_valid       <= 1'b0;
      walk_return   <= 1'b0;
      expired_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      walk_return   <= 1'b0;
      expired_event <= 1'b0;
      discard_event <= 1'b0;

      // free stack push and the frame's return
      if (walk_push) begin
        b_valid <= 1'b0;
        if (b_last) begin
          walk_return   <= 1'b1;
          walk_source   <= b_source;
          walk_cells    <= b_cells;
          walk_reserve  <= b_reserve;
          expired_event <= !b_discard;
          discard_event <= b_discard;
          discard_tool  <= b_tool;
        end
      end

      case (w_state)
        W_IDLE: begin
          if (chain_pop) begin
            w_frame      <= chain_next[CH_HEAD +: 10];
            w_last_frame <= chain_next[CH_TAIL +: 10];
            w_discard    <= chain_next[CH_DISCARD];
            w_tool       <= chain_next[CH_TOOL +: 2];
            w_state      <= W_FRAME;
          end
        end
        W_FRAME: begin
          if (walk_granted) w_state <= W_FRAME_WAIT;
        end
        W_FRAME_WAIT: begin
          if (walk_data_valid) begin
            w_next_frame <= walk_data[EN_NEXT +: 10];
            w_source     <= walk_data[4:3];
            w_cells      <= frame_cells(walk_data[15:5]);
            w_left       <= frame_cells(walk_data[15:5]);
            walk_cell    <= w_frame;
            w_first      <= 1'b1;
            w_state      <= W_LINK;
          end
        end
        W_LINK: begin
          if (walk_link_read) w_state <= W_LINK_WAIT;
        end
        default: begin
          // W_LINK_WAIT and W_PUSH
          if (w_take) begin
            w_next_cell <= link_q[9:0];
            if (w_first) w_reserve <= link_q[17];
            w_first <= 1'b0;
            if (!w_advance) w_state <= W_PUSH;
          end
          if (w_advance) begin
            b_valid   <= 1'b1;
            b_cell    <= walk_cell;
            b_last    <= w_left == 7'd1;
            b_source  <= w_source;
            b_cells   <= w_cells;
            b_reserve <= w_advance_reserve;
            b_discard <= w_discard;
            b_tool    <= w_tool;
            w_left    <= w_left - 7'd1;
            if (w_left != 7'd1) begin
              walk_cell <= w_advance_cell;
              w_state   <= W_LINK;
            end else if (w_frame == w_last_frame) begin
              w_state <= W_IDLE;
            end else begin
              w_frame <= w_next_frame;
              w_state <= W_FRAME;
            end
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // every granted link read must find its own address on the flop-driven mux
  always @(posedge clk) begin
    if (!rst) begin
      if (s_link_read) assert (link_address == current) else $error("link read: streamer address");
      if (pop_granted) assert (link_address == pop_address) else $error("link read: pop address");
      if (p_link_read) assert (link_address == p_frame) else $error("link read: prefetch address");
      if (walk_link_read) assert (link_address == walk_cell) else $error("link read: walker address");
      assert (!(chain_push_q && chain_count == 7'(CHAIN_DEPTH))) else $error("walker: chain FIFO overflow");
    end
  end
`endif

endmodule
