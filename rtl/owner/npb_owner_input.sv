// Owner input: writes each redirect frame into buffer cells and extracts its datagram key.
module npb_owner_input
  import npb_pkg::*;
  import npb_owner_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,

  input  logic              oi_valid,
  input  logic [63:0]       oi_data,
  input  logic              oi_sop,
  input  logic              oi_eop,

  input  logic [9:0]        free_cell,
  output logic              free_take,

  output logic              buffer_write,
  output logic [11:0]       buffer_address,
  output logic [71:0]       buffer_data,
  output logic              link_write,
  output logic [9:0]        link_address,
  output logic [17:0]       link_data,

  output logic              desc_push,
  output logic [DESC_W-1:0] desc,
  output logic              key_write,
  output logic [8:0]        key_address,    // descriptor entry and row
  output logic [35:0]       key_data,
  output logic              fragment_event
);

  localparam logic [1:0] PH_IDLE = 2'd0;
  localparam logic [1:0] PH_D1   = 2'd1;
  localparam logic [1:0] PH_DATA = 2'd2;
  localparam logic [7:0] NEVER   = 8'hFF;

  logic [1:0]  phase;
  logic [63:0] d0;
  logic [7:0]  beat;
  logic [9:0]  head_cell;
  logic [9:0]  current_cell;
  logic [47:0] previous_beat;
  logic        frame_done;

  logic        ipv6;
  logic        more;
  logic [12:0] start_unit;
  logic [13:0] end_unit;
  logic [29:0] fingerprint;
  logic [31:0] slot [9];
  logic [7:0]  slot_beat [9];
  logic [8:0]  slot_now;                // beat == slot_beat[i], kept a cycle ahead
  logic        flip;
  logic [7:0]  next_header;
  logic [7:0]  nh_beat;
  logic        nh_half;
  logic        nh_now;                  // beat == nh_beat, kept a cycle ahead
  logic [7:0]  slot_beat_d1 [9];
  logic [7:0]  nh_beat_d1;
  logic [7:0]  beat_next;

  logic        sop_beat;
  logic        d1_beat;
  logic        data_beat;
  logic        new_cell;
  logic [9:0]  beat_cell;
  logic [63:0] shifted;
  logic [63:0] aligned;
  logic [7:0]  head_spare;

  assign sop_beat  = enable && oi_valid && oi_sop;
  assign d1_beat   = oi_valid && !oi_sop && phase == PH_D1;
  assign data_beat = oi_valid && !oi_sop && phase == PH_DATA;
  assign new_cell  = data_beat && beat[1:0] == 2'd0;
  assign beat_cell = new_cell ? free_cell : current_cell;
  assign free_take = new_cell;

  // Lane j of the shifted word holds frame byte 8 x beat - 6 + j, so every IP header field
  // that starts on a 4-byte boundary of the header lands in one half of it.
  assign shifted   = {oi_data[15:0], previous_beat};

  // Slot i lies in half (i mod 2) of the aligned word, slot 8 in the upper half. The halves
  // of a frame's slots alternate with their 4-byte offsets, so one swap of the two halves per
  // frame (VLAN count parity, IP version) replaces a select in front of every slot.
  assign aligned   = flip ? {shifted[31:0], shifted[63:32]} : shifted;

  assign head_spare = {d0[D0_USES_RESERVE], d0[D0_TINY_HINT], d0[D0_FRAG_DIST_HI:D0_FRAG_DIST_LO]};

  // KEY SLOT POSITIONS
  function automatic logic [9:0] shifted_position(input logic [1:0] vlan, input logic [9:0] offset);
    return 10'd20 + {6'd0, vlan, 2'b00} + offset;
  endfunction

  logic [9:0] slot_offset [9];
  logic       slot_used [9];
  logic [9:0] nh_offset;
  logic [9:2] position [9];
  logic [9:2] nh_position;
  logic [9:0] full_position [10];

  always @* begin
    for (int i = 0; i < 9; i++) full_position[i] = shifted_position(oi_data[D1_VLAN_HI:D1_VLAN_LO], slot_offset[i]);
    full_position[9] = shifted_position(oi_data[D1_VLAN_HI:D1_VLAN_LO], nh_offset);
    for (int i = 0; i < 9; i++) position[i] = full_position[i][9:2];
    nh_position = full_position[9][9:2];
  end

  always @* begin
    for (int i = 0; i < 9; i++) begin
      slot_offset[i] = 10'd0;
      slot_used[i]   = 1'b0;
    end
    if (oi_data[D1_IPV6]) begin
      for (int i = 0; i < 8; i++) begin
        slot_offset[i] = 10'(8 + 4 * i);
        slot_used[i]   = 1'b1;
      end
      slot_offset[8] = {1'b0, d0[D0_FRAG_DIST_HI:D0_FRAG_DIST_LO], 3'b100};
      slot_used[8]   = 1'b1;
      nh_offset      = {1'b0, d0[D0_FRAG_DIST_HI:D0_FRAG_DIST_LO], 3'b000};
    end else begin
      slot_offset[0] = 10'd12;
      slot_offset[1] = 10'd16;
      slot_offset[2] = 10'd4;
      slot_used[0]   = 1'b1;
      slot_used[1]   = 1'b1;
      slot_used[2]   = 1'b1;
      nh_offset      = 10'd8;
    end
  end

  // FRAME SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= PH_IDLE;
      beat           <= '0;
      frame_done     <= 1'b0;
      buffer_write   <= 1'b0;
      link_write     <= 1'b0;
      fragment_event <= 1'b0;
    end else begin
      frame_done     <= 1'b0;
      buffer_write   <= 1'b0;
      link_write     <= 1'b0;
      fragment_event <= 1'b0;

      if (sop_beat) begin
        phase <= PH_D1;
      end else if (d1_beat) begin
        phase <= PH_DATA;
        beat  <= '0;
      end else if (data_beat) begin
        beat <= beat + 8'd1;
        if (oi_eop) begin
          phase          <= PH_IDLE;
          frame_done     <= 1'b1;
          fragment_event <= 1'b1;
        end

        // buffer word, flow hash in the spare byte of the first four words
        buffer_write   <= 1'b1;
        buffer_address <= {beat_cell, beat[1:0]};
        buffer_data    <= {beat < 8'd4 ? d0[8 * beat[1:0] +: 8] : 8'd0, oi_data};

        // link of the free_cell just filled, or of a frame that fits in one free_cell
        if (new_cell && beat != 8'd0) begin
          link_write   <= 1'b1;
          link_address <= current_cell;
          link_data    <= {beat == 8'd4 ? head_spare : 8'd0, free_cell};
        end else if (oi_eop && beat < 8'd4) begin
          link_write   <= 1'b1;
          link_address <= head_cell;
          link_data    <= {head_spare, 10'd0};
        end
      end
    end
  end

  // FRAME FIELDS AND KEY CAPTURE
  // A slot is captured in the data beat whose number is its slot_beat. The comparison with
  // the beat counter is made a cycle ahead, against the counter's next value, so each slot
  // register's enable comes from one flip-flop (slot_now) instead of an 8-bit compare. The
  // counter is cleared by d1_beat and advanced only by data_beat, and slot_beat changes only
  // with d1_beat, so slot_now follows the compare in every data beat; the assertion below
  // checks this in every simulation.
  assign beat_next = beat + 8'd1;

  always @* begin
    for (int i = 0; i < 9; i++) slot_beat_d1[i] = slot_used[i] ? {1'b0, position[i][9:3]} : NEVER;
    nh_beat_d1 = {1'b0, nh_position[9:3]};
  end

  always_ff @(posedge clk) begin
    if (sop_beat) begin
      d0 <= oi_data;
      next_header <= '0;
    end

    if (d1_beat) begin
      ipv6        <= oi_data[D1_IPV6];
      more        <= oi_data[D1_MORE];
      start_unit  <= oi_data[D1_OFFSET_HI:D1_OFFSET_LO];
      end_unit    <= 14'(oi_data[D1_OFFSET_HI:D1_OFFSET_LO])
                   + 14'((17'(oi_data[D1_PAYLOAD_HI:D1_PAYLOAD_LO]) + 17'd7) >> 3);
      fingerprint <= oi_data[D1_FP_HI:D1_FP_LO];
      for (int i = 0; i < 9; i++) begin
        slot_beat[i] <= slot_beat_d1[i];
        slot_now[i]  <= slot_beat_d1[i] == 8'd0;
      end
      flip <= oi_data[D1_VLAN_LO] ^ oi_data[D1_IPV6];
      nh_beat <= nh_beat_d1;
      nh_now  <= nh_beat_d1 == 8'd0;
      nh_half <= nh_position[2];
    end

    if (data_beat) begin
      previous_beat <= oi_data[63:16];
      if (beat == 8'd0) head_cell <= free_cell;
      if (new_cell) current_cell <= free_cell;
      for (int i = 0; i < 9; i++) slot_now[i] <= beat_next == slot_beat[i];
      nh_now <= beat_next == nh_beat;
      for (int i = 0; i < 8; i++) begin
        if (slot_now[i]) slot[i] <= aligned[32 * (i % 2) +: 32];
      end
      if (slot_now[8]) slot[8] <= aligned[63:32];
      if (nh_now) begin
        if (ipv6) next_header <= nh_half ? shifted[39:32] : shifted[7:0];
        else      next_header <= nh_half ? shifted[47:40] : shifted[15:8];
      end
    end
  end

  // KEY ROWS
  // The slots are not cleared between frames. The rows of a frame are written in the eight
  // cycles after its end, ahead of the first slot capture of the next frame (beat 3), and the
  // slots an IPv4 key leaves unused are written as zero.
  logic [287:0] key;
  logic         row_active;
  logic [2:0]   row;
  logic         row_ipv6;
  logic [5:0]   entry;
  logic [5:0]   row_entry;

  always @* begin
    for (int i = 0; i < 9; i++) key[32 * i +: 32] = slot[i];
    if (!row_ipv6) begin
      key[64 +: 32] = {16'd0, slot[2][15:0]};
      key[287:96]   = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      entry      <= '0;
    end else if (frame_done) begin
      row_active <= 1'b1;
      row        <= 3'd0;
      row_ipv6   <= ipv6;
      row_entry  <= entry;
      entry      <= entry + 6'd1;
    end else if (row_active) begin
      row <= row + 3'd1;
      if (row == 3'd7) row_active <= 1'b0;
    end
  end

  assign key_write   = row_active;
  assign key_address = {row_entry, row};
  assign key_data    = key[36 * row +: 36];

  // DESCRIPTOR
  assign desc_push = frame_done;

  always @* begin
    desc = '0;
    desc[DS_NH +: 8]       = next_header;
    desc[DS_FP +: 30]      = fingerprint;
    desc[DS_END +: 14]     = end_unit;
    desc[DS_START +: 13]   = start_unit;
    desc[DS_MORE]          = more;
    desc[DS_IPV6]          = ipv6;
    desc[DS_LENGTH +: 11]  = d0[D0_LENGTH_HI:D0_LENGTH_LO];
    desc[DS_TINY]          = d0[D0_TINY_HINT];
    desc[DS_RSV]           = d0[D0_USES_RESERVE];
    desc[DS_TV]            = d0[D0_TOOL_VALID];
    desc[DS_TOOL +: 2]     = d0[D0_TOOL_HI:D0_TOOL_LO];
    desc[DS_SRC +: 2]      = d0[D0_SRC_HI:D0_SRC_LO];
    desc[DS_HEAD +: 10]    = head_cell;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst === 1'b0 && data_beat === 1'b1) begin
      for (int i = 0; i < 9; i++)
        assert (slot_now[i] == (beat == slot_beat[i]))
          else $error("owner input: slot %0d capture enable out of step with beat %0d", i, beat);
      assert (nh_now == (beat == nh_beat))
        else $error("owner input: next-header capture enable out of step with beat %0d", beat);
    end
  end
`endif

endmodule
