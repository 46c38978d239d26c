// Transmit MAC: whole frames from the transmit FIFO with preamble, outer tag, new FCS and gap.
module npb_tx_mac (
  input  logic        tx_clk,
  input  logic        tx_rst,

  // TAG SETTINGS
  input  logic        tag_valid,     // settings have landed since the tx_clk reset
  input  logic        tag_enable,
  input  logic [2:0]  tag_pcp,
  input  logic [15:0] tag_tpid,
  input  logic [47:0] tag_vid,       // tap k on 12k+11:12k

  // TRANSMIT FIFO READ SIDE
  input  logic        rd_open,
  input  logic [9:0]  rd_ptr,
  input  logic [9:0]  rd_limit,
  output logic        rd_release,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [71:0] rd_data,       // 71 tiny, 70 duplicate, 69 overlap, 68:66 bytes or tap, 65 eop, 64 sop
  output logic        rd_hold,

  // BYTES TO THE RGMII CELLS
  output logic [7:0]  tx_byte,
  output logic        tx_en = 1'b0,   // cleared at configuration, as by the reset
  output logic        tx_er = 1'b0,

  // EVENTS
  output logic        frame_done,
  output logic [10:0] frame_bytes,
  output logic [2:0]  frame_flags,   // tiny, duplicate, overlap, with frame_done
  output logic        frame_aborted
);

  import npb_crc_pkg::*;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam logic [3:0] GAP_CYCLES    = 4'd11;  // the idle cycle before a start makes twelve

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  index;            // byte within preamble, FCS or gap
  logic [2:0]  lane;
  logic [9:0]  address;          // next word to fetch
  logic        landing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] next_word;        // sop is not needed, the MAC starts frames by its own count
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] word;             // data bytes of the word in hand, shifted down as sent
  logic        word_last;        // the word in hand carries eop
  logic [2:0]  word_bytes;
  logic [31:0] crc;
  logic [10:0] count;
  logic        aborting;
  logic [2:0]  flags;

  // Settings of the frame in hand, taken at its start
  logic        frame_tagged;
  logic [2:0]  frame_pcp;
  logic [15:0] frame_tpid;
  logic [47:0] frame_vid;
  logic [31:0] tag_bytes;        // TPID high in bits 7:0, as sent
  logic        tag_load;         // the tag goes into the word in hand this cycle
  logic        inserting;        // a tag byte is sent, the lane waits
  logic [1:0]  tag_index;
  logic [11:0] vid;

  logic        ready;            // a whole frame waits, one cycle old
  logic        start;
  logic        load;             // word takes next_word this cycle
  logic        fetch;            // read enable, registered
  logic        load_next;
  logic        last_byte;
  logic [2:0]  last_lane;
  logic [7:0]  data_byte;
  logic [31:0] fcs;

  assign start     = state == IDLE && rd_open && ready && tag_valid;
  assign last_lane = word_bytes - 1'b1;
  assign last_byte = word_last && lane == last_lane;
  assign data_byte = word[7:0];
  assign fcs       = ~crc;

  // FETCH AND LOAD ENABLES
  // Both enables are flops, decided one cycle ahead. A word is loaded in preamble cycle 7
  // and in data lane 7 unless it is the last one, and the word after it is fetched in the
  // same cycle, so the fetched word waits at least six cycles in next_word. A word with
  // eop never reaches lane 7 without ending the frame, so lane 6 and the eop bit decide.
  assign load_next = (state == PREAMBLE && index == 4'd6) || (state == DATA && lane == 3'd6 && !word_last);

  assign rd_en   = fetch;
  assign rd_addr = address[8:0];

  // Words of a frame aborted by a pair reset are not released, because the read pointer
  // has already been cleared.
  assign rd_release = !aborting && rd_open && state == DATA && (load || last_byte);
  assign rd_hold    = state != IDLE;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      state    <= IDLE;
      index    <= '0;
      lane     <= '0;
      address  <= '0;
      landing  <= 1'b0;
      ready    <= 1'b0;
      load     <= 1'b0;
      fetch    <= 1'b0;
      crc      <= CRC_INIT;
      count    <= '0;
      aborting <= 1'b0;
      flags    <= '0;
      tag_load  <= 1'b0;
      inserting <= 1'b0;
      tag_index <= '0;
    end else begin
      landing     <= rd_en;
      ready       <= rd_limit != rd_ptr;
      load        <= load_next;
      fetch       <= start || load_next;
      if (rd_en)              address <= address + 1'b1;
      else if (state == IDLE || state == GAP) address <= rd_ptr;

      if (state != IDLE && !rd_open) aborting <= 1'b1;

      // OUTER TAG
      // The tag follows byte 11, in lane 3 of the second word, which holds bytes 12 to 15
      // after it. Those four and the four tag bytes make one word, so the word in hand is
      // refilled and only the lane count waits four cycles. A frame at the tool has at least
      // eight words, so the second word never carries eop and the fetch and load enables,
      // decided in lane 6, see the same word sequence as without the tag.
      tag_load <= state == DATA && frame_tagged && count == 11'd10;
      if (tag_load) begin
        inserting <= 1'b1;
        tag_index <= '0;
      end else if (inserting) begin
        tag_index <= tag_index + 1'b1;
        if (tag_index == 2'd3) inserting <= 1'b0;
      end

      case (state)
        IDLE:
          if (start) begin
            state    <= PREAMBLE;
            index    <= '0;
            aborting <= 1'b0;
          end
        PREAMBLE: begin
          index <= index + 1'b1;
          if (index == 4'd7) begin
            state <= DATA;
            lane  <= '0;
            crc   <= CRC_INIT;
            count <= '0;
            flags <= next_word[71:69];
          end
        end
        DATA: begin
          if (!inserting) lane <= lane + 1'b1;
          crc   <= crc32_byte(crc, data_byte);
          count <= count + 1'b1;
          if (last_byte) begin
            state <= FCS;
            index <= '0;
          end
        end
        FCS: begin
          index <= index + 1'b1;
          if (index == 4'd3) begin
            state <= GAP;
            index <= '0;
          end
        end
        default: begin
          index <= index + 1'b1;
          if (index == GAP_CYCLES - 1'b1) state <= IDLE;
        end
      endcase
    end
  end

  // SETTINGS OF THE FRAME
  // Taken when the preamble starts, so a frame carries one whole set. The VID is chosen
  // when the first word is loaded, from the arrival tap in its side bits.
  assign vid = frame_vid[12 * next_word[67:66] +: 12];

  always_ff @(posedge tx_clk) begin
    if (start) begin
      frame_tagged <= tag_enable;
      frame_pcp    <= tag_pcp;
      frame_tpid   <= tag_tpid;
      frame_vid    <= tag_vid;
    end
    if (load && state == PREAMBLE)
      tag_bytes <= {vid[7:0], frame_pcp, 1'b0, vid[11:8], frame_tpid[7:0], frame_tpid[15:8]};
  end

  // WORD IN HAND
  always_ff @(posedge tx_clk) begin
    if (landing) next_word <= rd_data;
    if (load) begin
      word       <= next_word[63:0];
      word_last  <= next_word[65];
      word_bytes <= next_word[68:66];
    end else if (tag_load) begin
      word <= {word[39:8], tag_bytes};
    end else if (state == DATA) begin
      word <= {8'h00, word[63:8]};
    end
  end

`ifndef SYNTHESIS
  // Checked only after a first reset, because the flops start from random values.
  logic reset_seen = 1'b0;

  always @(posedge tx_rst) reset_seen <= 1'b1;

  always @(posedge tx_clk) begin
    if (reset_seen && tx_rst === 1'b0) begin
      assert (!(tag_load && (word_last || load || lane != 3'd3)))
        else $error("npb_tx_mac: tag not in lane 3 of a second word without eop");
      assert (!(inserting && (load || last_byte)))
        else $error("npb_tx_mac: word loaded or frame ended during the tag");
    end
  end
`endif

  // OUTPUT BYTES
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      tx_byte <= '0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
    end else begin
      tx_en <= state == PREAMBLE || state == DATA || state == FCS;
      tx_er <= (state == PREAMBLE || state == DATA || state == FCS) && (aborting || !rd_open);
      case (state)
        PREAMBLE: tx_byte <= (index == 4'd7) ? SFD_BYTE : PREAMBLE_BYTE;
        DATA:     tx_byte <= data_byte;
        FCS:      tx_byte <= fcs[8*index[1:0] +: 8];
        default:  tx_byte <= 8'h00;
      endcase
    end
  end

  // EVENTS
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      frame_done    <= 1'b0;
      frame_bytes   <= '0;
      frame_flags   <= '0;
      frame_aborted <= 1'b0;
    end else begin
      frame_done    <= 1'b0;
      frame_bytes   <= '0;
      frame_flags   <= '0;
      frame_aborted <= 1'b0;
      if (state == FCS && index == 4'd3) begin
        if (aborting || !rd_open) begin
          frame_aborted <= 1'b1;
        end else begin
          frame_done  <= 1'b1;
          frame_bytes <= count + 11'd4;
          frame_flags <= flags;
        end
      end
    end
  end

endmodule
