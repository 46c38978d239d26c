// Receive MAC: frame checks, in-band status and 64-bit words into the receive FIFO.
module npb_rx_mac (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        hold_rst,      // core reset in rx_clk, for state that outlives rx_rst

  // RECEIVE BYTES
  input  logic [7:0]  rx_byte,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        accept,        // tap enabled and core ready

  // RECEIVE FIFO
  input  logic        wr_open,
  input  logic [9:0]  wr_used,
  output logic        wr_en,
  output logic [71:0] wr_data,       // 68:66 bytes, 65 eop, 64 sop, 63:0 frame bytes
  output logic        wr_commit,
  output logic        wr_rewind,

  // STATUS AND EVENTS
  output logic        link_up,
  output logic        frame_open,    // a frame has started and has neither ended nor been cut
  output logic [6:0]  frame_event,   // counters 2 to 6, 9 and 8 of the receive MAC, in that order
  output logic [10:0] frame_bytes    // bytes of a committed frame, zero in other cycles
);

  import npb_pkg::*;
  import npb_crc_pkg::*;

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [11:0] MIN_BYTES     = 12'(MIN_FRAME);
  localparam logic [11:0] MAX_BYTES     = 12'(MAX_FRAME);

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, SKIP} state_t;

  state_t      state;
  logic        armed;            // dv seen low since reset, so the next dv is a frame start
  logic [11:0] count;            // frame bytes, saturating
  logic [31:0] crc;
  logic [63:0] assembly;
  logic        pending;          // full word waiting for the next byte or the end
  logic        first_word;       // next word written is the first of the frame
  logic        writable;
  logic        errored;
  logic        preamble_error;   // RX_ER during the preamble of the frame that follows
  logic        link_status;

  logic        frame_start;
  logic        frame_byte;
  logic        frame_end;
  logic [2:0]  lane;
  logic        full;
  logic        giant;
  logic        runt;
  logic        fcs_bad;

  assign frame_start = rx_dv && ((state == IDLE && armed) || state == PREAMBLE) && rx_byte == SFD_BYTE;
  assign frame_byte  = state == DATA && rx_dv;
  assign frame_end   = state == DATA && !rx_dv;
  assign lane        = count[2:0];
  // The room check is registered with two words of slack. It sees every write decided three
  // or more cycles earlier, and no three consecutive cycles decide more than two writes.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) full <= 1'b1;
    else        full <= wr_used >= 10'd510;
  end

  assign giant       = count > MAX_BYTES;
  assign runt        = count < MIN_BYTES;
  assign fcs_bad     = crc != CRC_RESIDUE;

  // A full word is written when the first byte of the next word arrives or when the frame
  // ends, so that the last word always carries eop.
  logic write_flush;
  logic write_last;

  assign write_flush = frame_byte && lane == 3'd0 && pending;
  assign write_last  = frame_end && (pending || lane != 3'd0);

  // FRAME STATE
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      state       <= IDLE;
      armed       <= 1'b0;
      link_status <= 1'b0;
    end else begin
      if (!rx_dv) armed <= 1'b1;
      if (!rx_dv && !rx_er && state != DATA) link_status <= rx_byte[0];

      case (state)
        IDLE:
          if (rx_dv && armed) begin
            if (rx_byte == SFD_BYTE)           state <= DATA;
            else if (rx_byte == PREAMBLE_BYTE) state <= PREAMBLE;
            else                               state <= SKIP;
          end
        PREAMBLE:
          if (!rx_dv)                    state <= IDLE;
          else if (rx_byte == SFD_BYTE)  state <= DATA;
          else if (rx_byte != PREAMBLE_BYTE) state <= SKIP;
        DATA:
          if (!rx_dv) state <= IDLE;
        default:
          if (!rx_dv) state <= IDLE;
      endcase
    end
  end

  assign link_up = link_status;

  // FRAME CHECKS AND WORD ASSEMBLY
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      count      <= '0;
      crc        <= CRC_INIT;
      pending    <= 1'b0;
      first_word <= 1'b0;
      writable   <= 1'b0;
      errored    <= 1'b0;
      preamble_error <= 1'b0;
    end else begin
      if (!rx_dv)                        preamble_error <= 1'b0;
      else if (rx_er && state != DATA)   preamble_error <= 1'b1;

      if (frame_start) begin
        count      <= '0;
        crc        <= CRC_INIT;
        pending    <= 1'b0;
        first_word <= 1'b1;
        writable   <= accept && wr_open && !full;
        errored    <= preamble_error || rx_er;
      end else if (frame_byte) begin
        if (count != 12'hFFF) count <= count + 1'b1;
        crc                     <= crc32_byte(crc, rx_byte);
        if (rx_er) errored <= 1'b1;
        if (lane == 3'd7) pending <= 1'b1;
        else if (lane == 3'd0) pending <= 1'b0;
        if (lane == 3'd0 && pending) first_word <= 1'b0;
        // Stop writing once the frame cannot be kept, so a giant or an overflow does not
        // fill the FIFO with words that are rewound anyway.
        if (!wr_open || (write_flush && full) || count >= MAX_BYTES) writable <= 1'b0;
      end else if (frame_end) begin
        pending <= 1'b0;
      end
    end
  end

  // WORD ASSEMBLY
  // Kept apart from the frame start, which never coincides with a frame byte, so that the
  // SFD compare stays off the byte enables.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst)          assembly              <= '0;
    else if (frame_byte) assembly[8*lane +: 8] <= rx_byte;
  end

  // WRITE STAGE
  // Every write is made one cycle after its decision, from registers, to keep the frame
  // checks out of the FIFO pointer logic. The room check above has the slack for it.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      wr_en   <= 1'b0;
      wr_data <= '0;
    end else begin
      wr_en         <= (write_flush || write_last) && writable && !full;
      wr_data[63:0] <= assembly;
      wr_data[64]   <= first_word;
      wr_data[65]   <= write_last;
      wr_data[68:66] <= write_last ? lane : 3'd0;
      wr_data[71:69] <= '0;
    end
  end

  // FRAME CLOSE
  // The verdict is registered at the cycle RX_DV falls and acted on in the next one, with
  // the frame's last write. These flops and the events below are cleared by the core reset
  // only, so a frame that has ended is counted once even if rx_rst asserts before its close.
  logic        closing;
  logic        close_errored;
  logic        close_giant;
  logic        close_runt;
  logic        close_fcs_bad;
  logic        close_pass;       // every check passed and the frame could be kept
  logic [10:0] close_bytes;

  always_ff @(posedge rx_clk or posedge hold_rst) begin
    if (hold_rst) begin
      closing       <= 1'b0;
      close_errored <= 1'b0;
      close_giant   <= 1'b0;
      close_runt    <= 1'b0;
      close_fcs_bad <= 1'b0;
      close_pass    <= 1'b0;
      close_bytes   <= '0;
    end else begin
      closing       <= frame_end;
      close_errored <= errored;
      close_giant   <= giant;
      close_runt    <= runt;
      close_fcs_bad <= fcs_bad;
      close_pass    <= !errored && !giant && !runt && !fcs_bad && writable && wr_open && !full;
      close_bytes   <= count[10:0];
    end
  end

  assign wr_commit = closing && close_pass && wr_open;
  assign wr_rewind = closing && !wr_commit;

  // OPEN FRAME
  // A frame is open from its SFD to its end. One that rx_rst cut is closed here once the
  // reset has been seen through a synchronizer, and counted as cut. The MAC state is then
  // already held out of DATA, so a frame that starts before the synchronizer clears is
  // not taken for a cut one.
  logic reset_seen;
  logic cut;

  npb_sync reset_sync (.clk(rx_clk), .rst(hold_rst), .d(rx_rst), .q(reset_seen));

  always_ff @(posedge rx_clk or posedge hold_rst) begin
    if (hold_rst) begin
      frame_open <= 1'b0;
      cut        <= 1'b0;
    end else begin
      cut <= 1'b0;
      if (frame_start) begin
        frame_open <= 1'b1;
      end else if (frame_end) begin
        frame_open <= 1'b0;
      end else if (frame_open && reset_seen && state != DATA) begin
        frame_open <= 1'b0;
        cut        <= 1'b1;
      end
    end
  end

  // EVENTS
  // One counter per frame: RX_ER first, then length, then FCS, then a frame that could
  // not be kept. A kept frame is counted in core_clk from the commit, and only its bytes
  // cross here.
  always_ff @(posedge rx_clk or posedge hold_rst) begin
    if (hold_rst) begin
      frame_event <= '0;
      frame_bytes <= '0;
    end else begin
      frame_event <= '0;
      frame_bytes <= '0;
      if (closing) begin
        if (close_errored)      frame_event[4] <= 1'b1;
        else if (close_giant)   frame_event[2] <= 1'b1;
        else if (close_runt)    frame_event[1] <= 1'b1;
        else if (close_fcs_bad) frame_event[0] <= 1'b1;
        else if (!wr_commit)    frame_event[3] <= 1'b1;
        else                    frame_bytes    <= close_bytes;
      end
      if (link_status && !rx_dv && !rx_er && state != DATA && !rx_byte[0]) frame_event[5] <= 1'b1;
      frame_event[6] <= cut;
    end
  end

endmodule
