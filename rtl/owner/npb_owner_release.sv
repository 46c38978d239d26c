// Owner release: streams granted frames from their cells, and frees the cells of expired chains.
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

  output logic [11:0]  buffer_address,
  input  logic [71:0]  buffer_data,
  output logic [9:0]   link_address,
  input  logic [17:0]  link_data,

  output logic         push,
  output logic [9:0]   push_cell,

  input  logic         walk_start,
  input  logic [9:0]   walk_head,
  input  logic [9:0]   walk_tail,
  output logic         walk_busy,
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
  output logic         expired_event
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
  logic [9:0]  walk_cell;
  logic [9:0]  w_next_cell;
  logic [6:0]  w_left;
  logic        w_first;
  logic        walk_link_read;
  logic        walk_push;

  // ==========================================================================================
  // STREAMER
  // ==========================================================================================
  logic        s_reading;
  logic [9:0]  rd_count;          // 0 to 3 flow hash pass, then data words from 4
  logic [8:0]  words;
  logic [9:0]  head;
  logic [9:0]  current;
  logic [9:0]  next_cell;
  logic [10:0] length;
  logic [1:0]  source;
  logic        tool_valid;
  logic        overlap;
  logic        duplicate;
  logic        group_end;
  logic [4:0]  list;
  logic [7:0]  head_spare;
  logic [23:0] hash_low;
  logic        push_pending;
  logic [9:0]  push_pending_cell;
  logic        frame_pushed;

  logic        s_link_read;
  logic [8:0]  data_word;
  logic        data_pass;
  logic        last_word;

  assign data_word   = 9'(rd_count - 10'd4);
  assign data_pass   = rd_count >= 10'd4;
  assign last_word   = data_pass && data_word == words - 9'd1;
  assign s_link_read = (release_start && !release_mark)
                     || (s_reading && data_pass && data_word[1:0] == 2'd0 && data_word != 9'd0);

  always @* begin
    buffer_address = {current, data_word[1:0]};
    if (release_start)        buffer_address = {release_frame, 2'd0};
    else if (!data_pass)      buffer_address = {head, rd_count[1:0]};
  end

  // read tags, two cycles to the registered data
  logic        t1_valid, t2_valid;
  logic        t1_data,  t2_data;
  logic        t1_last,  t2_last;
  logic [1:0]  t1_index, t2_index;
  logic [71:0] buffer_q;
  logic        l1_walk, l2_walk, l1_valid, l2_valid;
  logic [17:0] link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      t1_valid <= (release_start && !release_mark) || s_reading;
      t1_data  <= !release_start && data_pass;
      t1_last  <= !release_start && last_word;
      t1_index <= release_start ? 2'd0 : rd_count[1:0];
      t2_valid <= t1_valid;
      t2_data  <= t1_data;
      t2_last  <= t1_last;
      t2_index <= t1_index;
      buffer_q <= buffer_data;
      l1_valid <= s_link_read || walk_link_read;
      l1_walk  <= !s_link_read;
      l2_valid <= l1_valid;
      l2_walk  <= l1_walk;
      link_q   <= link_data;
    end
  end

  // streamer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      s_reading      <= 1'b0;
      push_pending   <= 1'b0;
      frame_pushed   <= 1'b0;
      released_event <= 1'b0;
    end else begin
      released_event <= release_start && !release_mark;
      push_pending   <= 1'b0;
      frame_pushed   <= 1'b0;

      if (release_start && !release_mark) begin
        s_reading  <= 1'b1;
        rd_count   <= 10'd1;
        head       <= release_frame;
        current    <= release_frame;
        length     <= release_rec[15:5];
        words      <= frame_words(release_rec[15:5]);
        source     <= release_rec[4:3];
        tool_valid <= release_rec[2];
        overlap    <= release_rec[1];
        duplicate  <= release_rec[0];
        group_end  <= release_group_end;
        list       <= release_list;
      end else if (s_reading) begin
        rd_count <= rd_count + 10'd1;
        if (data_pass && (data_word[1:0] == 2'd3 || last_word)) begin
          push_pending      <= 1'b1;
          push_pending_cell <= current;
          frame_pushed      <= last_word;
          if (!last_word) current <= next_cell;
        end
        if (last_word) s_reading <= 1'b0;
      end

      if (l2_valid && !l2_walk) begin
        next_cell <= link_q[9:0];
        if (!data_pass || data_word < 9'd4) head_spare <= link_q[17:10];
      end
      if (t2_valid && !t2_data && t2_index != 2'd3) hash_low[8 * t2_index +: 8] <= buffer_q[71:64];
    end
  end

  // The head link read is issued with the start, so its spare bits arrive before the
  // descriptor, and the data pass re-reads the first cell after the flow hash pass.
  assign push      = push_pending || walk_push;
  assign push_cell = push_pending ? push_pending_cell : walk_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_return <= 1'b0;
    end else begin
      stream_return  <= frame_pushed;
      stream_source  <= source;
      stream_cells   <= frame_cells(length);
      stream_reserve <= head_spare[7];
    end
  end

  // OUTPUT
  logic [63:0] descriptor;

  always @* begin
    descriptor = '0;
    descriptor[D0_KIND_HI:D0_KIND_LO]         = KIND_FRAGMENT;
    descriptor[D0_SRC_HI:D0_SRC_LO]           = source;
    descriptor[D0_TOOL_HI:D0_TOOL_LO]         = list_tool(list);
    descriptor[D0_OWNER_HI:D0_OWNER_LO]       = 2'(OWNER_ID);
    descriptor[D0_TOOL_VALID]                 = tool_valid;
    descriptor[D0_USES_RESERVE]               = head_spare[7];
    descriptor[D0_TINY_HINT]                  = head_spare[6];
    descriptor[D0_OVERLAP]                    = overlap;
    descriptor[D0_DUPLICATE]                  = duplicate;
    descriptor[D0_TINY]                       = head_spare[6];
    descriptor[D0_GROUP_END]                  = group_end;
    descriptor[D0_FRAG_DIST_HI:D0_FRAG_DIST_LO] = head_spare[5:0];
    descriptor[D0_LENGTH_HI:D0_LENGTH_LO]     = length;
    descriptor[D0_HASH_HI:D0_HASH_LO]         = {buffer_q[71:64], hash_low};
  end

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
      end else if (t2_valid && !t2_data && t2_index == 2'd3) begin
        oo_valid <= 1'b1;
        oo_sop   <= 1'b1;
        oo_data  <= descriptor;
      end else if (t2_valid && t2_data) begin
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

  assign walk_busy      = w_state != W_IDLE;
  assign walk_read      = w_state == W_FRAME;
  assign walk_address   = w_frame;
  assign walk_link_read = w_state == W_LINK && !s_link_read;
  assign walk_push      = w_state == W_PUSH && !push_pending;
  assign link_address   = s_link_read ? (release_start ? release_frame : current) : walk_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_state       <= W_IDLE;
      walk_return   <= 1'b0;
      expired_event <= 1'b0;
    end else begin
      walk_return   <= 1'b0;
      expired_event <= 1'b0;
      case (w_state)
        W_IDLE: begin
          if (walk_start) begin
            w_frame      <= walk_head;
            w_last_frame <= walk_tail;
            w_state      <= W_FRAME;
          end
        end
        W_FRAME: begin
          if (walk_granted) w_state <= W_FRAME_WAIT;
        end
        W_FRAME_WAIT: begin
          if (walk_data_valid) begin
            w_next_frame <= walk_data[EN_NEXT +: 10];
            walk_source  <= walk_data[4:3];
            walk_cells   <= frame_cells(walk_data[15:5]);
            w_left       <= frame_cells(walk_data[15:5]);
            walk_cell    <= w_frame;
            w_first      <= 1'b1;
            w_state      <= W_LINK;
          end
        end
        W_LINK: begin
          if (walk_link_read) w_state <= W_LINK_WAIT;
        end
        W_LINK_WAIT: begin
          if (l2_valid && l2_walk) begin
            w_next_cell <= link_q[9:0];
            if (w_first) walk_reserve <= link_q[17];
            w_first <= 1'b0;
            w_state <= W_PUSH;
          end
        end
        default: begin
          if (walk_push) begin
            w_left <= w_left - 7'd1;
            if (w_left == 7'd1) begin
              walk_return   <= 1'b1;
              expired_event <= 1'b1;
              if (w_frame == w_last_frame) begin
                w_state <= W_IDLE;
              end else begin
                w_frame <= w_next_frame;
                w_state <= W_FRAME;
              end
            end else begin
              walk_cell <= w_next_cell;
              w_state   <= W_LINK;
            end
          end
        end
      endcase
    end
  end

endmodule
