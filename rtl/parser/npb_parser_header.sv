// Streaming header parse of one frame: VLAN tags, IPv4, the IPv6 extension walk and hash fields.
module npb_parser_header (
  input  logic          clk,
  input  logic          rst,

  // FRAME WORDS
  input  logic          word_valid,
  input  logic [63:0]   word_data,
  input  logic          word_sop,
  input  logic          word_eop,
  input  logic [2:0]    word_bytes,
  input  logic [10:0]   tiny_threshold,
  input  logic          hold,             // the hash stage still uses the last result

  // RESULT, HELD UNTIL THE NEXT RESULT
  output logic          result_valid,     // one cycle
  output logic [10:0]   length,           // bytes, FCS included
  output logic [1:0]    vlan_count,
  output logic          is_ipv4,
  output logic          is_ipv6,
  output logic          non_ip,
  output logic          chain_limit,
  output logic          fragment,
  output logic          first,
  output logic          more,
  output logic [12:0]   offset,
  output logic [15:0]   payload_length,
  output logic [5:0]    frag_distance,
  output logic          tiny_hint,
  output logic [7:0]    tail_first,       // protocol, or the EtherType high byte
  output logic [15:0]   port_source,      // the EtherType low byte twice for MAC tuples
  output logic [15:0]   port_destination,
  output logic [7:0]    frag_next,
  output logic [31:0]   frag_ident
);

  localparam logic [15:0] ETH_IPV4 = 16'h0800;
  localparam logic [15:0] ETH_IPV6 = 16'h86DD;

  function automatic logic is_tpid(input logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8;
  endfunction

  function automatic logic is_extension(input logic [7:0] value);
    return value == 8'd0 || value == 8'd43 || value == 8'd44 || value == 8'd60 ||
           value == 8'd51 || value == 8'd135 || value == 8'd139 || value == 8'd140;
  endfunction

  function automatic logic has_ports(input logic [7:0] value);
    return value == 8'd6 || value == 8'd17 || value == 8'd132;
  endfunction

  // Smallest transport header of a first fragment that is not tiny.
  function automatic logic [4:0] transport_need(input logic [7:0] value);
    case (value)
      8'd6:    return 5'd20;
      8'd17:   return 5'd8;
      8'd132:  return 5'd12;
      8'd1:    return 5'd8;
      8'd58:   return 5'd8;
      default: return 5'd0;
    endcase
  endfunction

  // Frame byte k of a word is in lane k % 8, so network order needs a byte swap.
  function automatic logic [31:0] network32(input logic [31:0] lanes);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) value[31 - 8 * i -: 8] = lanes[8 * i +: 8];
    return value;
  endfunction

  // SEQUENCE
  typedef enum logic [2:0] {
    P_IDLE, P_STREAM, P_FLUSH1, P_FLUSH2, P_SETTLE, P_SIZE, P_COMPARE, P_CLASSIFY
  } phase_t;
  phase_t phase;

  logic        event_valid;                  // a real or flush word
  logic [63:0] event_data;
  logic [7:0]  word_index;                   // index of the event's frame word
  logic [63:0] last_word;
  logic [7:0]  eop_index;
  logic [2:0]  eop_bytes;

  assign event_valid = (word_valid && (word_sop || phase == P_STREAM)) ||
                       phase == P_FLUSH1 || phase == P_FLUSH2;
  assign event_data  = word_valid ? word_data : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= P_IDLE;
    end else begin
      case (phase)
        P_IDLE:     if (word_valid && word_sop && word_eop) phase <= P_FLUSH1;
                    else if (word_valid && word_sop)   phase <= P_STREAM;
        P_STREAM:   if (word_valid && word_eop) phase <= P_FLUSH1;
        P_FLUSH1:   phase <= P_FLUSH2;
        P_FLUSH2:   phase <= P_SETTLE;
        P_SETTLE:   phase <= P_SIZE;
        P_SIZE:     phase <= P_COMPARE;
        P_COMPARE:  phase <= P_CLASSIFY;
        P_CLASSIFY: if (!hold) phase <= P_IDLE;
        default:    phase <= P_IDLE;
      endcase
    end
  end

  // The word index returns to zero after each frame, so no frame start is needed to find it.
  always_ff @(posedge clk) begin
    result_valid <= phase == P_CLASSIFY && !hold;
    if (rst || phase == P_SETTLE) word_index <= '0;
    else if (event_valid)         word_index <= word_index + 8'd1;
    if (event_valid) last_word <= event_data;
    if (word_valid && word_eop) begin
      eop_index <= word_index;
      eop_bytes <= word_bytes;
    end
  end

  // ETHERNET HEADER
  // The EtherType register follows the tags, so it holds the type after them from the
  // third frame word on, before the first realigned word.
  logic [7:0]  index_now;
  logic [15:0] ethertype;
  logic        tag_outer;
  logic        tag_inner;
  logic [15:0] type_high;                    // lanes 4 and 5
  logic [15:0] type_low;                     // lanes 0 and 1
  logic        is_ipv4_type;
  logic        is_ipv6_type;

  logic [1:0]  vlan_count_now;

  assign index_now      = word_index;
  assign vlan_count_now = tag_outer ? (tag_inner ? 2'd2 : 2'd1) : 2'd0;
  assign type_high      = {event_data[39:32], event_data[47:40]};
  assign type_low       = {event_data[7:0], event_data[15:8]};

  // The type compares are registered a cycle after the EtherType. Its last write is at
  // frame word 2, and only after a tag in word 1, so it is at least two cycles old when the
  // walk starts and when the size stage reads it.
  always_ff @(posedge clk) begin
    is_ipv4_type <= ethertype == ETH_IPV4;
    is_ipv6_type <= ethertype == ETH_IPV6;
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      if (index_now == 8'd0) begin
        tag_outer <= 1'b0;
        tag_inner <= 1'b0;
      end
      if (index_now == 8'd1) begin
        ethertype <= type_high;
        tag_outer <= is_tpid(type_high);
      end
      if (index_now == 8'd2 && tag_outer) begin
        tag_inner <= is_tpid(type_low);
        ethertype <= is_tpid(type_low) ? type_high : type_low;
      end
    end
  end

  // REALIGNED WORDS
  // Word r holds the bytes from the IP header start + 8r. The IP header starts at byte
  // 14, 18 or 22, so a realigned word takes lanes 6 and 7 (or 2 to 7) of one frame word
  // and the rest from the next one.
  logic        align_valid;
  logic [63:0] align_word;
  logic [7:0]  align_index;
  logic [5:0]  align_previous;               // align_index - 1, low bits
  logic        align_near;                   // align_valid with align_index - 1 below 64
  logic        align_first;                  // align_valid with align_index 0
  logic        align_moved;                  // an event in the cycle before
  logic        emit;
  logic [7:0]  emit_index;
  logic [7:0]  emit_previous;

  always_comb begin
    emit          = 1'b0;
    emit_index    = '0;
    emit_previous = '0;
    if (!tag_outer && index_now >= 8'd2) begin
      emit          = 1'b1;
      emit_index    = index_now - 8'd2;
      emit_previous = index_now - 8'd3;
    end else if (tag_outer && index_now >= 8'd3) begin
      emit          = 1'b1;
      emit_index    = index_now - 8'd3;
      emit_previous = index_now - 8'd4;
    end
  end

  always_ff @(posedge clk) begin
    align_valid    <= event_valid && emit;
    align_first    <= event_valid && emit && emit_index == 8'd0;
    align_moved    <= event_valid;
    align_near     <= event_valid && emit && emit_previous[7:6] == 2'd0;
    align_index    <= emit_index;
    align_previous <= emit_previous[5:0];
    if (tag_outer && !tag_inner) align_word <= {event_data[15:0], last_word[63:16]};
    else                         align_word <= {event_data[47:0], last_word[63:48]};
  end

  // IP FIXED HEADERS
  // IPv4 ports are read by the walk below, started at the end of the IPv4 header.
  logic [3:0]  ip_version;
  logic [3:0]  v4_ihl;
  logic [15:0] v4_total;
  logic [15:0] v4_flags;
  logic [7:0]  v4_proto;
  logic [15:0] v6_payload;

  always_ff @(posedge clk) begin
    if (align_valid) begin
      if (align_index == 8'd0) begin
        ip_version <= align_word[7:4];
        v4_ihl     <= align_word[3:0];
        v4_total   <= {align_word[23:16], align_word[31:24]};
        v4_flags   <= {align_word[55:48], align_word[63:56]};
        v6_payload <= {align_word[39:32], align_word[47:40]};
      end
      if (align_index == 8'd1) v4_proto <= align_word[15:8];
    end
  end

  // IPV6 EXTENSION WALK
  // Positions are in 4-byte units from the IPv6 header (an Authentication header may end
  // on a 4-byte boundary). A header is read when the word after its first word arrives,
  // so its first eight bytes are in the two-word window. The frame end is not known yet,
  // so every header's end is kept and compared with the frame size at the end.
  logic [63:0] previous_word;
  logic        walk_active;
  logic        walk_upper;                   // stopped at the upper-layer header
  logic        walk_bound;                   // seventh header or past byte 256
  logic [6:0]  walk_position;
  logic signed [9:0] walk_room;              // units left before byte 256, less two
  logic [5:0]  walk_limit;                   // largest length byte of the next header that fits
  logic [7:0]  walk_next;
  logic        walk_next_extension;
  logic        walk_next_fragment;
  logic        walk_next_authentication;
  logic [2:0]  walk_count;
  logic        walk_full;                    // six headers taken
  logic [5:0]  walk_slot;                    // one-hot walk_count, zero once full
  logic [5:0][6:0] header_end;
  logic [5:0][7:0] header_type;
  logic        frag_found;
  logic [6:0]  frag_position;
  logic [12:0] frag_offset;
  logic        frag_more;
  logic [7:0]  frag_next_header;
  logic [31:0] frag_identification;
  logic [31:0] ports;

  logic [63:0] window;
  logic [9:0]  header_length;                // in 4-byte units
  logic [6:0]  header_end_now;
  logic        header_out_of_bound;
  logic        window_ready;
  logic        window_equal;
  logic        fragment_header;
  logic        walk_start;
  logic        walk_step;
  (* keep *) logic walk_load;                // kept, so it is the walk registers' own enable

  // Header type and Fragment flags of both window halves, decoded as the word arrives
  logic [1:0]  half_extension;
  logic [1:0]  half_fragment;
  logic [1:0]  half_authentication;
  logic [1:0]  half_offset;                  // Fragment offset not zero
  logic [1:0]  half_flagged;                 // offset not zero or M set
  logic [1:0]  half_long;                    // length byte 64 or more
  logic [1:0]  half_zero;                    // length byte 0
  logic        low_one;                      // length byte 1 in the lower half

  always_ff @(posedge clk) begin
    if (align_valid) begin
      for (int h = 0; h < 2; h++) begin
        half_extension[h]      <= is_extension(align_word[32 * h +: 8]);
        half_fragment[h]       <= align_word[32 * h +: 8] == 8'd44;
        half_authentication[h] <= align_word[32 * h +: 8] == 8'd51;
        half_offset[h]         <= {align_word[32 * h + 16 +: 8], align_word[32 * h + 27 +: 5]} != 13'd0;
        half_flagged[h]        <= {align_word[32 * h + 16 +: 8], align_word[32 * h + 27 +: 5],
                                   align_word[32 * h + 24]} != 14'd0;
        half_long[h]           <= align_word[32 * h + 14 +: 2] != 2'd0;
        half_zero[h]           <= align_word[32 * h + 8 +: 8] == 8'd0;
      end
      low_one <= align_word[15:8] == 8'd1;
    end
  end

  // The loop from one header to the next is window, length and bound. The bound test is a
  // single compare of the length byte against walk_limit, the room left scaled to the
  // unit of the next header's length field (halved for eight-byte units), which is set
  // with the room. The header records and Fragment fields are written without the bound,
  // because a chain limit masks them later.
  // Both halves of the window are tested against the bound, and the position picks one.
  // A negative room is caught by its sign bit, and otherwise the limit is at most 48, so
  // the limit keeps six bits. They are compared in 2-bit groups whose nets are kept, because
  // left to itself the mapper builds the compare five LUTs deep.
  logic [1:0][7:0] half_length;
  (* keep *) logic [1:0] half_refused;       // bound hit in the half at the position
  (* keep *) logic       window_free;        // window on an extension header, before the sixth and inside the room
  logic [1:0][9:0] half_header_length;
  logic [9:0]      header_extra;               // header length less two units
  (* keep *) logic [1:0][2:0] group_greater;
  (* keep *) logic [1:0][2:0] group_equal;
  (* keep *) logic [1:0]      bound_upper;
  (* keep *) logic [1:0]      bound_lower;
  logic signed [9:0] room_start;
  logic signed [9:0] room_next;

  assign half_length[0] = previous_word[15:8];
  assign half_length[1] = previous_word[47:40];

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_header_length[h] =
        walk_next_fragment       ? 10'd2 :
        walk_next_authentication ? {2'd0, half_length[h]} + 10'd2 :
                                   {1'b0, half_length[h], 1'b0} + 10'd2;
    for (genvar g = 0; g < 3; g++) begin : g_group
      assign group_greater[h][g] = half_length[h][2 * g +: 2] > walk_limit[2 * g +: 2];
      assign group_equal[h][g]   = half_length[h][2 * g +: 2] == walk_limit[2 * g +: 2];
    end

    assign bound_upper[h] = group_greater[h][2] || (group_equal[h][2] && group_greater[h][1]);
    assign bound_lower[h] = half_long[h] ||
                            (group_equal[h][2] && group_equal[h][1] && group_greater[h][0]);
    assign half_refused[h]      = !walk_next_fragment && walk_position[0] == 1'(h) &&
                                  (bound_upper[h] || bound_lower[h]);
  end

  // The length byte and type at the position are kept in registers that follow the word and
  // the position, so the room update starts from a register and not from the half select.
  // Run 24's seed 1 path ran from the window word through that select and the room's carry
  // chain into walk_limit (-1.56 ns). A step moves the position bit only after an
  // Authentication header of odd length.
  logic [7:0]      step_length;              // half_length at the position
  logic            step_authentication;      // half_authentication at the position
  logic [1:0][7:0] length_following;
  logic [1:0]      auth_following;
  logic            position_step;
  logic            position_held;

  assign length_following = align_valid ? {align_word[47:40], align_word[15:8]} : half_length;
  assign auth_following   = align_valid ? {align_word[39:32] == 8'd51, align_word[7:0] == 8'd51}
                                        : half_authentication;
  assign position_step    = walk_position[0] ^ (!walk_next_fragment && walk_next_authentication &&
                                                step_length[0]);

  assign room_start = 10'sd48 - $signed({8'd0, vlan_count_now});
  // The two units of every header come off the room before the length field does, so
  // the room update is one carry chain after the length byte.
  assign room_next  = (walk_room - 10'sd2) - $signed(header_extra);

  assign window_ready   = align_near && walk_active && window_equal;
  assign window         = walk_position[0] ? {align_word[31:0], previous_word[63:32]} : previous_word;
  assign header_length  = half_header_length[walk_position[0]];
  assign header_extra   = walk_next_fragment       ? 10'd0 :
                          walk_next_authentication ? {2'd0, step_length} :
                                                     {1'b0, step_length, 1'b0};
  assign header_end_now = walk_position + header_length[6:0];
  assign header_out_of_bound = walk_full || walk_room[9] || half_refused != 2'd0;
  assign fragment_header = window_ready && walk_next_fragment && !frag_found &&
                           half_flagged[walk_position[0]];

  // The start and a window never meet, because align_near is low for realigned word 0.
  // The start is a register, and the step is split at kept nets into the window and both
  // halves' bound, so start and step fold into one enable LUT four levels deep.
  assign walk_start  = align_first;
  assign window_free = window_ready && walk_next_extension && !walk_full && !walk_room[9];
  assign walk_step   = window_free && half_refused == 2'd0;
  assign walk_load   = walk_start || walk_step;

  // WINDOW MATCH
  // The match of align_previous and the position is registered from their next values,
  // and it is exact whenever align_near and walk_active are high. After an event the next
  // align_previous is the present align_index, otherwise it holds. A step always follows
  // an event, so the next header opens on the next word only when it starts in the word
  // just taken: two units, or three from an even position. The start is an event with
  // align_index 0.
  logic [6:0] start_position;
  logic       equal_current;
  logic       equal_following;
  logic       step_short;

  assign start_position = is_ipv4_type ? {3'd0, align_word[3:0]} : 7'd10;
  assign step_short     = walk_next_fragment || half_zero[walk_position[0]] ||
                          (!walk_position[0] && walk_next_authentication && low_one);

  // POSITION HALF
  assign position_held = walk_start ? start_position[0] : walk_position[0];

  always_ff @(posedge clk) begin
    if (walk_step) begin
      step_length         <= length_following[position_step];
      step_authentication <= auth_following[position_step];
    end else begin
      step_length         <= length_following[position_held];
      step_authentication <= auth_following[position_held];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && walk_active)
      assert (step_length == half_length[walk_position[0]] &&
              step_authentication == half_authentication[walk_position[0]])
        else $error("parser header: length byte at the position differs from the window");
`endif

  npb_parser_equal #(.WIDTH(6)) current_compare (
    .a     (align_previous),
    .b     (walk_position[6:1]),
    .equal (equal_current)
  );

  npb_parser_equal #(.WIDTH(6)) following_compare (
    .a     (align_index[5:0]),
    .b     (walk_position[6:1]),
    .equal (equal_following)
  );

  always_ff @(posedge clk) begin
    if (!walk_load)      window_equal <= align_moved ? equal_following : equal_current;
    else if (walk_start) window_equal <= start_position[6:1] == 6'd0;
    else                 window_equal <= step_short;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && align_near && walk_active)
      assert (window_equal == (align_previous == walk_position[6:1]))
        else $error("parser header: registered window match differs from the position");
`endif

  // The walk is stopped a cycle after the upper-layer header or the bound. The position did
  // not move then, so the next realigned word cannot open a window. A Fragment header with
  // an offset moves the position and stops the walk at once.
  logic walk_stop;

  always_ff @(posedge clk) walk_stop <= window_ready && (!walk_next_extension || header_out_of_bound);

  always_ff @(posedge clk) begin
    if (align_valid) previous_word <= align_word;
    if (walk_stop || (fragment_header && half_offset[walk_position[0]])) walk_active <= 1'b0;
    if (walk_start) begin
      walk_active              <= 1'b1;
      walk_upper               <= 1'b0;
      walk_bound               <= 1'b0;
      frag_found               <= 1'b0;
      ports                    <= '0;
      frag_identification      <= {align_word[39:32], align_word[47:40], 16'd0};
    end
    if (window_ready && !walk_next_extension) begin
      walk_upper  <= 1'b1;
      ports       <= network32(window[31:0]);
    end
    if (window_ready && walk_next_extension && header_out_of_bound) walk_bound <= 1'b1;

    // WALK STEP
    if (walk_load) begin
      if (walk_start) begin
        walk_count               <= '0;
        walk_full                <= 1'b0;
        walk_slot                <= 6'd1;
        walk_position            <= start_position;
        walk_room                <= room_start;
        walk_limit               <= align_word[55:48] == 8'd51 ? room_start[5:0] : room_start[6:1];
        walk_next                <= align_word[55:48];
        walk_next_extension      <= !is_ipv4_type && is_extension(align_word[55:48]);
        walk_next_fragment       <= !is_ipv4_type && align_word[55:48] == 8'd44;
        walk_next_authentication <= align_word[55:48] == 8'd51;
      end else begin
        walk_count               <= walk_count + 3'd1;
        walk_full                <= walk_count == 3'd5;
        walk_slot                <= walk_slot << 1;
        walk_position            <= header_end_now;
        walk_room                <= room_next;
        walk_limit               <= step_authentication ? room_next[5:0] : room_next[6:1];
        walk_next                <= window[7:0];
        walk_next_extension      <= half_extension[walk_position[0]];
        walk_next_fragment       <= half_fragment[walk_position[0]];
        walk_next_authentication <= half_authentication[walk_position[0]];
      end
    end
    // The record enables take the one-hot slot, so no count decode sits behind the window.
    for (int k = 0; k < 6; k++) begin
      if (window_ready && walk_next_extension && walk_slot[k]) begin
        header_end[k]  <= header_end_now;
        header_type[k] <= walk_next;
      end
    end
    if (fragment_header) begin
      frag_found    <= 1'b1;
      frag_position <= walk_position;
      frag_offset   <= {window[23:16], window[31:27]};
      frag_more     <= window[24];
      frag_next_header    <= window[7:0];
      frag_identification <= network32(window[63:32]);
    end
  end

  // FRAME SIZE
  // The frame end is known from here on. Sizes are compared in their own stage, and the
  // classification only combines the registered results. Lengths against the frame are
  // compared in 4-byte units, because every header end is a multiple of four bytes. IPv4
  // and IPv6 share the payload arithmetic, chosen by the EtherType.
  logic [10:0] frame_length;
  logic [1:0]  frame_vlans;
  logic [9:0]  available;                    // 4-byte units from the IP header to the FCS
  logic        ipv4_type;
  logic        ipv6_type;
  logic [15:0] payload_clamped;
  logic [4:0]  transport_needed;
  logic        port_protocol;
  logic [6:0]  chain_after_fragment;         // 4-byte units from the Fragment header on
  logic        frag_taken;                   // the walk went past the Fragment header
  logic [9:0]  short_bound;                  // smallest payload of a first fragment that is not tiny
  logic        transport_short;              // first fragment short of its transport header
  logic        below_threshold;

  logic [16:0] payload;
  logic [15:0] payload_total;
  logic [6:0]  payload_header;               // 4-byte units before the payload
  logic [12:0] size_margin;
  logic [9:0]  short_limit;

  // IPv6 counts the Fragment header offset from the end of the fixed header.
  assign payload_total  = ipv4_type ? v4_total : v6_payload;
  assign payload_header = ipv4_type ? {3'd0, v4_ihl} : frag_position - 7'd8;
  assign payload        = {1'b0, payload_total} - {8'd0, payload_header, 2'd0};
  assign size_margin    = {2'd0, frame_length} - {8'd0, 3'd4 + {1'b0, frame_vlans}, 2'd2};
  assign short_limit = {5'd0, transport_needed} +
                       (ipv4_type ? 10'd0 : {1'b0, chain_after_fragment - 7'd2, 2'd0});

  always_ff @(posedge clk) begin
    if (phase == P_SETTLE) begin
      frame_length     <= eop_bytes == 3'd0 ? {eop_index + 8'd1, 3'd0} : {eop_index, eop_bytes};
      frame_vlans      <= vlan_count_now;
      ipv4_type        <= is_ipv4_type;
      ipv6_type        <= is_ipv6_type;
      transport_needed <= transport_need(is_ipv4_type ? v4_proto : walk_next);
      port_protocol    <= is_ipv4_type ? has_ports(v4_proto) : has_ports(walk_next);
      chain_after_fragment <= walk_position - frag_position;
      frag_taken       <= frag_found && walk_position != frag_position;
    end
    if (phase == P_SIZE) begin
      available       <= size_margin[12] ? 10'd0 : size_margin[11:2];
      payload_clamped <= payload[16] ? 16'd0 : payload[15:0];
      short_bound     <= short_limit;
    end
  end

  // COMPARE
  logic [5:0]  header_fails;
  logic        v4_header_ok;
  logic        v6_header_ok;
  logic        ports_fit;
  logic        frag_fits;                    // the Fragment header ends inside the frame

  logic [6:0] available_short;               // header ends reach 127 units at most
  logic       v4_first;                      // IPv4 offset zero
  logic       frag_first;                    // Fragment header offset zero
  logic       walk_stopped;                  // bound or chain end before the upper layer
  logic       chain_cut;                     // a header taken by the walk ends past the frame

  assign available_short = available[9:7] != 3'd0 ? 7'd127 : available[6:0];

  always_ff @(posedge clk) begin
    if (phase == P_COMPARE) begin
      transport_short <= transport_needed != 5'd0 && payload_clamped < {6'd0, short_bound};
      below_threshold <= tiny_threshold != 11'd0 && payload_clamped < {5'd0, tiny_threshold};
      for (int k = 0; k < 6; k++)
        header_fails[k] <= 3'(k) < walk_count && header_end[k] > available_short;
      v4_header_ok <= ipv4_type && ip_version == 4'd4 && v4_ihl >= 4'd5 &&
                      available >= {6'd0, v4_ihl};
      v6_header_ok <= ipv6_type && ip_version == 4'd6 && available >= 10'd10;
      ports_fit    <= available > {3'd0, walk_position};
      frag_fits    <= frag_taken && available >= {3'd0, frag_position} + 10'd2;
      v4_first     <= v4_flags[12:0] == 13'd0;
      frag_first   <= frag_offset == 13'd0;
      walk_stopped <= walk_bound || (walk_active && walk_next_extension);
      chain_cut    <= walk_count != 3'd0 && available < {3'd0, walk_position};
    end
  end

  // Header ends grow along the chain, and the walk position is the end of the last header
  // taken, so one compare of the position tells whether any header ends past the frame.
`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && phase == P_CLASSIFY)
      assert (chain_cut == |header_fails)
        else $error("parser header: header ends not in chain order");
`endif

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && window_ready && walk_next_extension)
      assert (walk_slot == (walk_full ? 6'd0 : 6'(1) << walk_count))
        else $error("parser header: record slot differs from the walk count");

  always @(posedge clk)
    if (rst === 1'b0 && (walk_start || phase == P_SETTLE))
      assert (is_ipv4_type == (ethertype == ETH_IPV4) && is_ipv6_type == (ethertype == ETH_IPV6))
        else $error("parser header: EtherType compare read before it settled");
`endif

  // CLASSIFY
  logic        ipv4_ok;
  logic        ipv6_ok;
  logic [7:0]  v6_proto;
  logic        v6_limit;
  logic [7:0]  proto;
  logic        ports_ok;
  logic        next_fragment;
  logic        next_first;
  logic        v4_more;
  logic [12:0] v4_offset;
  logic        v4_fragment;
  logic        v6_fragment;

  assign ipv4_ok     = v4_header_ok;
  assign ipv6_ok     = v6_header_ok;
  assign v4_more     = v4_flags[13];
  assign v4_offset   = v4_flags[12:0];
  assign v4_fragment = v4_more || !v4_first;
  assign v6_limit    = chain_cut || walk_stopped;

  // A Fragment header inside the bound makes a fragment even when a later header hits the
  // bound. The walk goes on only after offset 0, so such a frame is a first fragment.
  assign v6_fragment = frag_fits;

  always_comb begin
    // the first header that ends past the frame names the protocol
    v6_proto = walk_next;
    for (int k = 5; k >= 0; k--)
      if (header_fails[k]) v6_proto = header_type[k];
  end

  assign proto         = ipv4_ok ? v4_proto : v6_proto;
  assign next_fragment = ipv4_ok ? v4_fragment : ipv6_ok && v6_fragment;
  assign next_first    = ipv4_ok ? v4_first : frag_first;
  assign ports_ok      = port_protocol && ports_fit &&
                         (ipv4_ok ? v4_first :
                                    ipv6_ok && !v6_limit && walk_upper &&
                                    (!frag_found || frag_first));

  // A first fragment past the bound has an extension header as its protocol, so only the
  // threshold can make it tiny.
  logic chain_stop;

  assign chain_stop = ipv6_ok && v6_limit;

  logic classify;

  assign classify = phase == P_CLASSIFY && !hold;

  always_ff @(posedge clk) begin
    if (classify) begin
      length         <= frame_length;
      vlan_count     <= frame_vlans;
      is_ipv4        <= ipv4_ok;
      is_ipv6        <= ipv6_ok;
      non_ip         <= !ipv4_ok && !ipv6_ok;
      chain_limit    <= chain_stop;
      fragment       <= next_fragment;
      first          <= next_first;
      more           <= ipv4_ok ? v4_more : frag_more;
      offset         <= ipv4_ok ? v4_offset : frag_offset;
      payload_length <= !next_fragment ? 16'd0 : payload_clamped;
      frag_distance  <= ipv4_ok ? 6'd0 : frag_position[6:1];
      tiny_hint      <= next_fragment && ((next_first && transport_short && !chain_stop) ||
                                          ((ipv4_ok ? v4_more : frag_more) && below_threshold));
      tail_first     <= (ipv4_ok || ipv6_ok) ? proto : ethertype[15:8];
      if (!ipv4_ok && !ipv6_ok) begin
        port_source      <= {ethertype[7:0], 8'd0};
        port_destination <= {ethertype[7:0], 8'd0};
      end else begin
        port_source      <= ports_ok ? ports[31:16] : 16'd0;
        port_destination <= ports_ok ? ports[15:0] : 16'd0;
      end
      frag_next      <= ipv4_ok ? v4_proto : frag_next_header;
      frag_ident     <= frag_identification;
    end
  end

  logic unused;
  assign unused = ^{last_word[15:0], v4_flags[15:14], size_margin[1:0], header_length[9:7]};

endmodule
