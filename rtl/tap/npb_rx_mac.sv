// Receive MAC: frame checks, in-band status and 64-bit words into the receive FIFO.
module npb_rx_mac (
  input  logic        rx_clk,
  input  logic        rx_rst,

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
  output logic        in_frame,
  output logic [6:0]  frame_event,   // counters 0, 2 to 6 and 9 of the receive MAC, in that order
  output logic [10:0] frame_bytes    // with frame_event[0]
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
  logic        good;

  assign frame_start = rx_dv && ((state == IDLE && armed) || state == PREAMBLE) && rx_byte == SFD_BYTE;
  assign frame_byte  = state == DATA && rx_dv;
  assign frame_end   = state == DATA && !rx_dv;
  assign lane        = count[2:0];
  // The room check is registered with two words of slack, because two words can be written
  // in consecutive cycles at the end of a frame.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) full <= 1'b1;
    else        full <= wr_used >= 10'd510;
  end

  assign giant       = count > MAX_BYTES;
  assign runt        = count < MIN_BYTES;
  assign fcs_bad     = crc != CRC_RESIDUE;
  assign good        = !errored && !giant && !runt && !fcs_bad;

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

  assign link_up  = link_status;
  assign in_frame = state == DATA;

  // FRAME CHECKS AND WORD ASSEMBLY
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      count      <= '0;
      crc        <= CRC_INIT;
      assembly   <= '0;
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
        assembly[8*lane +: 8]   <= rx_byte;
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

  // WRITES

  always_comb begin
    wr_en     = 1'b0;
    wr_data   = '0;
    wr_commit = 1'b0;
    wr_rewind = 1'b0;
    wr_data[63:0] = assembly;
    wr_data[64]   = first_word;
    if (write_flush) begin
      wr_en = writable && !full;
    end else if (write_last) begin
      wr_en          = writable && !full;
      wr_data[65]    = 1'b1;
      wr_data[68:66] = lane;
    end
    if (frame_end) begin
      if (good && writable && wr_open && !full) wr_commit = 1'b1;
      else                                      wr_rewind = 1'b1;
    end
  end

  // EVENTS
  // One counter per frame: RX_ER first, then length, then FCS, then a frame that could
  // not be kept.
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      frame_event <= '0;
      frame_bytes <= '0;
    end else begin
      frame_event <= '0;
      frame_bytes <= '0;
      if (frame_end) begin
        if (errored)         frame_event[5] <= 1'b1;
        else if (giant)      frame_event[3] <= 1'b1;
        else if (runt)       frame_event[2] <= 1'b1;
        else if (fcs_bad)    frame_event[1] <= 1'b1;
        else if (!wr_commit) frame_event[4] <= 1'b1;
        else begin
          frame_event[0] <= 1'b1;
          frame_bytes    <= count[10:0];
        end
      end
      if (link_status && !rx_dv && !rx_er && state != DATA && !rx_byte[0]) frame_event[6] <= 1'b1;
    end
  end

endmodule
