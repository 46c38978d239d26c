// Tool port of one slice: transmit FIFO from core_clk, transmit MAC and RGMII output.
module npb_tool #(
  parameter int FREE_MARGIN = 8,        // words kept out of tx_free to cover its lag
  parameter bit IO_CELLS    = 1'b1      // 0 only for timing the unit without pads
) (
  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,       // reset sweep finished
  input  logic        tool_enable,      // CONTROL tool enable bit of this port

  // TAG SETTINGS, active copy of the register block
  input  logic [15:0] tag_tpid,
  input  logic [2:0]  tag_pcp,
  input  logic [47:0] tag_vid,          // tap k on 12k+11:12k
  input  logic        tag_enable,       // TAG_CONTROL enable bit of this port
  input  logic        tag_update,       // one cycle, the settings changed or were reloaded

  // TOOL INPUT, D0 then the frame, no ready
  input  logic        ti_valid,
  input  logic [63:0] ti_data,
  input  logic        ti_sop,
  input  logic        ti_eop,
  input  logic [2:0]  ti_bytes,
  output logic [9:0]  tx_free,          // free transmit FIFO words, may lag, never exceeds
  output logic        tx_up,            // tx_clk domain out of reset and the FIFO open

  // STATUS AND COUNTERS
  output logic [15:0] stat_event,
  output logic [10:0] stat_bytes,

  // TOOL PINS
  input  logic        tx_clk,
  input  logic        tx_rst,           // tx_clk domain reset request, asynchronous
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  import npb_pkg::*;

  // TX_CLK RESETS
  logic tx_domain_rst;
  logic tx_core_rst;

  npb_reset_sync tx_reset      (.clk(tx_clk), .rst_in(tx_rst),   .rst_out(tx_domain_rst));
  npb_reset_sync tx_core_reset (.clk(tx_clk), .rst_in(core_rst), .rst_out(tx_core_rst));

  // TRANSMIT FIFO
  logic        wr_open;
  logic        wr_en;
  logic [71:0] wr_data;
  logic        wr_commit;
  logic        wr_rewind;
  logic [9:0]  wr_used;
  logic        rd_open;
  logic        rd_hold;
  logic [9:0]  rd_ptr;
  logic [9:0]  rd_limit;
  logic        rd_release;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [71:0] rd_data;

  npb_async_fifo #(.WIDTH(72), .ADDR_BITS(9), .READ_MASTER(1'b0)) fifo (
    .wr_clk    (core_clk),
    .wr_rst    (core_rst),
    .wr_open   (wr_open),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_commit (wr_commit),
    .wr_rewind (wr_rewind),
    .wr_used   (wr_used),
    .rd_clk    (tx_clk),
    .rd_rst    (tx_domain_rst),
    .rd_open   (rd_open),
    .rd_hold   (rd_hold),
    .rd_ptr    (rd_ptr),
    .rd_limit  (rd_limit),
    .rd_release(rd_release),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  // PORT ENABLE
  // A disabled port takes its frames as usual and writes none of their words, so the
  // crossbar sees them written and sent at once. The choice is made at D0 and holds for
  // the whole frame.
  logic enabled;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) enabled <= 1'b1;
    else enabled <= tool_enable;
  end

  // INPUT AND FCS STRIP
  // Each data beat is held for one cycle, so that the old FCS can be cut from the last
  // one or two beats. When the FCS lies wholly in the last beat, that beat is written one
  // cycle later, in the cycle of the next frame's D0, which writes nothing.
  logic        data_beat;
  logic        in_frame;
  logic        writable;
  logic        discarding;        // frame in hand dropped for a disabled port
  logic        first;             // next word written opens the frame
  logic [2:0]  flags;             // tiny, duplicate, overlap from D0
  logic [1:0]  src_tap;           // arrival tap from D0, for the outer tag
  logic        held_valid;
  logic [63:0] held;
  logic        flush_valid;
  logic        flush_first;
  logic [63:0] flush_data;
  logic [2:0]  flush_bytes;
  logic        tail_short;        // the last beat holds four bytes or fewer
  logic        word_due;          // a word leaves the strip stage
  logic        frame_end;
  logic        frame_kept;
  logic        frame_lost;
  logic        frame_disabled;
  logic        fifo_full;         // registered, one cycle late to clear
  logic        fifo_write;

  assign data_beat  = ti_valid && !ti_sop && in_frame;
  assign tail_short = ti_bytes != 3'd0 && ti_bytes <= 3'd4;

  always_comb begin
    word_due  = 1'b0;
    wr_data   = '0;
    wr_commit = 1'b0;
    frame_end = 1'b0;
    if (flush_valid) begin
      word_due       = 1'b1;
      wr_data        = {flags, flush_bytes, 1'b1, flush_first, flush_data};
      wr_commit      = writable;
      frame_end      = 1'b1;
    end else if (data_beat && held_valid) begin
      word_due       = 1'b1;
      wr_data[63:0]  = held;
      wr_data[64]    = first;
      wr_data[71:69] = flags;
      if (ti_eop && tail_short) begin
        wr_data[65]    = 1'b1;
        wr_data[68:66] = ti_bytes + 3'd4;
        wr_commit      = writable;
        frame_end      = 1'b1;
      end else if (first) begin
        wr_data[67:66] = src_tap;
      end
    end
  end

  // A word that meets the full flag is not written, because the FIFO takes no word beyond
  // its depth. A frame that met a closed or full FIFO is not committed, and its words are
  // forgotten. A discarded frame wrote nothing, so its rewind does nothing, and discarding
  // is kept out of the rewind to leave the FIFO pointer path short.
  assign wr_en          = word_due && writable && !fifo_full;
  assign frame_kept     = frame_end && writable && wr_open && !fifo_full;
  assign frame_lost     = frame_end && !frame_kept && !discarding;
  assign frame_disabled = frame_end && discarding;
  assign wr_rewind      = frame_end && !frame_kept;

  // FULL FLAG
  // The flag is computed a cycle ahead from this cycle's pointers and this cycle's write,
  // so the synchronized read pointer stays off the write pointer path. It then lags the
  // read side by one more cycle than the exact compare, which can only hold it set longer.
  assign fifo_write = wr_en && wr_open && !wr_rewind;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) fifo_full <= 1'b0;
    else fifo_full <= wr_used >= (fifo_write ? 10'd511 : 10'd512);
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      in_frame    <= 1'b0;
      writable    <= 1'b0;
      discarding  <= 1'b0;
      first       <= 1'b0;
      flags       <= '0;
      src_tap     <= '0;
      held_valid  <= 1'b0;
      held        <= '0;
      flush_valid <= 1'b0;
      flush_first <= 1'b0;
      flush_data  <= '0;
      flush_bytes <= '0;
    end else begin
      flush_valid <= 1'b0;
      if (word_due && fifo_full) writable <= 1'b0;
      if (!wr_open) writable <= 1'b0;

      if (ti_valid && ti_sop) begin
        in_frame   <= !ti_eop;
        writable   <= wr_open && enabled;
        discarding <= !enabled;
        first      <= 1'b1;
        flags      <= {ti_data[D0_TINY], ti_data[D0_DUPLICATE], ti_data[D0_OVERLAP]};
        src_tap    <= ti_data[D0_SRC_HI:D0_SRC_LO];
        held_valid <= 1'b0;
      end else if (data_beat) begin
        if (held_valid) first <= 1'b0;
        if (ti_eop) begin
          in_frame   <= 1'b0;
          held_valid <= 1'b0;
          if (!tail_short) begin
            flush_valid <= 1'b1;
            flush_first <= first && !held_valid;
            flush_data  <= ti_data;
            flush_bytes <= ti_bytes - 3'd4;
          end
        end else begin
          held_valid <= 1'b1;
          held       <= ti_data;
        end
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge core_clk) begin
    if (core_rst === 1'b0) begin
      assert (!(flush_valid && data_beat)) else $error("npb_tool: data beat right after eop");
      assert (!(word_due && writable && fifo_full)) else $error("npb_tool: word met the full flag");
      assert (!(wr_en && discarding)) else $error("npb_tool: write of a discarded frame");
    end
  end
`endif

  // FREE WORDS
  // The held words and the margin are taken from the room first, so the used-word count
  // meets one subtraction on its way to the register. A negative result reads as zero.
  logic        held_words;
  logic        flush_words;
  logic [10:0] room;
  logic [10:0] free_words;

  assign held_words  = held_valid && !discarding;
  assign flush_words = flush_valid && !discarding;
  assign room        = 11'(512 - FREE_MARGIN) - 11'(held_words) - 11'(flush_words);
  assign free_words  = room - 11'(wr_used);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) tx_free <= '0;
    else if (!wr_open || free_words[10]) tx_free <= '0;
    else tx_free <= free_words[9:0];
  end

  assign tx_up = wr_open;

  // TAG SETTINGS COPY
  // The settings come from the host block at the bottom of the die, so they pass two
  // register stages here, and the second is this port's own copy. tag_update follows the
  // same stages, so it marks the cycle in which the copy holds the new settings.
  localparam logic [67:0] TAG_RESET = {1'b1, 3'd0, 16'h8100, 12'd4, 12'd3, 12'd2, 12'd1};

  logic [67:0] tag_stage;
  logic [67:0] tag_copy;           // enable, PCP, TPID, VID of taps 3 to 0
  logic        update_stage;
  logic        update_copy;

  (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      tag_stage    <= TAG_RESET;
      tag_copy     <= TAG_RESET;
      update_stage <= 1'b0;
      update_copy  <= 1'b0;
    end else begin
      tag_stage    <= {tag_enable, tag_pcp, tag_tpid, tag_vid};
      tag_copy     <= tag_stage;
      update_stage <= tag_update;
      update_copy  <= update_stage;
    end
  end

  // SETTINGS CROSSING
  logic        tag_valid;
  logic [67:0] tag_word;

  npb_word_cross #(.WIDTH(68)) tag_cross (
    .src_clk  (core_clk),
    .src_rst  (core_rst),
    .src_send (update_copy),
    .src_data (tag_copy),
    .dst_clk  (tx_clk),
    .dst_rst  (tx_domain_rst),
    .dst_valid(tag_valid),
    .dst_data (tag_word)
  );

  // TRANSMIT MAC
  logic [7:0]  tx_byte;
  logic        tx_en;
  logic        tx_er;
  logic        frame_done;
  logic [10:0] frame_bytes;
  logic [2:0]  frame_flags;
  logic        frame_aborted;

  npb_tx_mac mac (
    .tx_clk       (tx_clk),
    .tx_rst       (tx_domain_rst),
    .tag_valid    (tag_valid),
    .tag_enable   (tag_word[67]),
    .tag_pcp      (tag_word[66:64]),
    .tag_tpid     (tag_word[63:48]),
    .tag_vid      (tag_word[47:0]),
    .rd_open      (rd_open),
    .rd_ptr       (rd_ptr),
    .rd_limit     (rd_limit),
    .rd_release   (rd_release),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_hold      (rd_hold),
    .tx_byte      (tx_byte),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .frame_done   (frame_done),
    .frame_bytes  (frame_bytes),
    .frame_flags  (frame_flags),
    .frame_aborted(frame_aborted)
  );

  npb_rgmii_tx #(.IO_CELLS(IO_CELLS)) rgmii (
    .tx_clk      (tx_clk),
    .tx_byte     (tx_byte),
    .tx_en       (tx_en),
    .tx_er       (tx_er),
    .rgmii_txc   (rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd   (rgmii_txd)
  );

  // TX_CLK EVENTS
  // An abort happens during a core reset, so it is held until the counters are live again.
  // The flag is kept out of the core reset, which is still asserted in tx_clk when a frame
  // cut by it ends. A tx_clk reset sends a marker behind the completions of the frames
  // sent before it.
  logic       counters_live;
  logic       tx_reset_seen;
  logic       tx_reset_last;
  logic       abort_pending;
  logic       abort_event;
  logic [5:0] tx_event;

  npb_sync #(.WIDTH(2)) tx_status_sync (
    .clk(tx_clk), .rst(tx_core_rst), .d({core_ready, tx_domain_rst}), .q({counters_live, tx_reset_seen})
  );

  always_ff @(posedge tx_clk or posedge tx_domain_rst) begin
    if (tx_domain_rst)                       abort_pending <= 1'b0;
    else if (frame_aborted)                  abort_pending <= 1'b1;
    else if (abort_pending && counters_live) abort_pending <= 1'b0;
  end

  always_ff @(posedge tx_clk or posedge tx_core_rst) begin
    if (tx_core_rst) begin
      tx_reset_last <= 1'b0;
      abort_event   <= 1'b0;
    end else begin
      tx_reset_last <= tx_reset_seen;
      abort_event   <= abort_pending && counters_live;
    end
  end

  assign tx_event = {tx_reset_seen && !tx_reset_last, abort_event, frame_flags & {3{frame_done}}, frame_done};

  logic [5:0]  crossed_event;
  logic        crossed_bytes_valid;
  logic [10:0] crossed_bytes;

  // frame_bytes reaches 2,004 with the tag, within the 11-bit amount. One frame takes at
  // least 88 tx_clk cycles and a round trip about ten, so the 16-bit accumulator holds
  // at most two frames.
  npb_event_cross #(.EVENTS(6), .COUNT_BITS(4), .AMOUNT_BITS(11), .ACCUMULATOR_BITS(16)) events (
    .src_clk         (tx_clk),
    .src_event       (tx_event),
    .src_amount      (frame_bytes),
    .dst_clk         (core_clk),
    .dst_rst         (core_rst),
    .dst_event       (crossed_event),
    .dst_amount_valid(crossed_bytes_valid),
    .dst_amount      (crossed_bytes)
  );

  // DISCARD ACCOUNTING
  // Frames committed and not yet reported sent are outstanding. When the FIFO closes after
  // a tx_clk reset they become suspect: completions still in flight take them back one by
  // one, and the reset marker turns the remainder into discards. The inputs are registered
  // first to keep the FIFO pointer compare out of this arithmetic.
  logic       kept;
  logic       lost;
  logic       disabled_discard;
  logic       done;
  logic       marker;
  logic       closing;
  logic       open_last;
  logic       awaiting_marker;
  logic [6:0] outstanding;
  logic [6:0] suspect;
  logic [7:0] discards;
  logic [7:0] discards_less;      // less the one strobed now
  logic [7:0] released;           // lost frames and suspects turned discards, a cycle late
  logic [6:0] outstanding_next;
  logic [6:0] suspect_next;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      kept             <= 1'b0;
      lost             <= 1'b0;
      disabled_discard <= 1'b0;
      done             <= 1'b0;
      marker           <= 1'b0;
      open_last        <= 1'b0;
    end else begin
      kept             <= frame_kept;
      lost             <= frame_lost;
      disabled_discard <= frame_disabled;
      done             <= crossed_event[0];
      marker           <= crossed_event[5];
      open_last        <= wr_open;
    end
  end

  assign closing = open_last && !wr_open;

  always_comb begin
    outstanding_next = outstanding + 7'(kept) - 7'(done && !awaiting_marker);
    suspect_next     = suspect - 7'(done && awaiting_marker && suspect != '0);
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      awaiting_marker <= 1'b0;
      outstanding     <= '0;
      suspect         <= '0;
      released        <= '0;
      discards        <= '0;
    end else begin
      if (closing) begin
        suspect         <= suspect_next + outstanding_next;
        outstanding     <= '0;
        awaiting_marker <= 1'b1;
      end else begin
        outstanding <= outstanding_next;
        suspect     <= suspect_next;
        if (marker && awaiting_marker) begin
          suspect         <= '0;
          awaiting_marker <= 1'b0;
        end
      end
      released <= 8'(lost) + ((marker && awaiting_marker && !closing) ? 8'(suspect_next) : 8'd0);
      discards <= discards_less + released;
    end
  end

  // The zero test runs beside the decrement, not in front of it.
  assign discards_less = discards == '0 ? 8'd0 : discards - 8'd1;

  // COUNTERS
  assign stat_event = {6'd0, disabled_discard, crossed_event[4], 2'b00, discards != '0,
                       crossed_event[3:1], crossed_bytes_valid, crossed_event[0]};
  assign stat_bytes = crossed_bytes_valid ? crossed_bytes : 11'd0;

endmodule
