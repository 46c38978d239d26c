// First-word-fall-through frame stream from the read port of the receive FIFO.
module npb_rx_reader (
  input  logic        clk,
  input  logic        rst,

  // RECEIVE FIFO READ SIDE
  input  logic        rd_open,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  rd_ptr,        // not needed, address runs ahead of it by the queued words
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  rd_limit,
  output logic        rd_release,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] rd_data,       // 71:69 carry nothing on the receive side
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rd_hold,

  // FRAME STREAM
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_sop,
  output logic        rx_eop,
  output logic [2:0]  rx_bytes,
  output logic        frame_fetched   // first word of a frame kept, so the frame is delivered whole
);

  localparam int QUEUE = 3;

  logic [9:0]  address;                 // next word to fetch
  logic        in_flight;               // a word arrives from the RAM this cycle
  logic        mid_frame;               // fetched a first word but not yet its last
  logic [68:0] queue [QUEUE];           // eop, bytes, sop and data of fetched words
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        issue;
  logic        keep;
  logic        pop;

  // FETCH
  // While the pair is open, a word is fetched only below the published write pointer.
  // After a pair reset the frame already begun is fetched to its end from the RAM by
  // address alone, because the write side stays closed until rd_hold drops. Pointers
  // change only by the handshake, which keeps address between rd_ptr and rd_limit.
  assign pop = rx_valid && rx_ready;

  always_comb begin
    if (rd_open) issue = address != rd_limit;
    else         issue = mid_frame;
    if (2'(count) + 2'(in_flight) >= 2'(QUEUE)) issue = 1'b0;
  end

  assign rd_en   = issue;
  assign rd_addr = address[8:0];

  // A word fetched past the end of the drained frame is dropped, and so is the first word
  // of a frame that the pair reset has discarded.
  assign keep          = in_flight && (rd_open || mid_frame);
  assign frame_fetched = keep && rd_data[64];

  assign count_next = count + 2'(keep) - 2'(pop);

  // rx_valid is a register kept beside the count, because it reaches the parser across the
  // die and a compare of the count would add a LUT ahead of that route.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      address   <= '0;
      in_flight <= 1'b0;
      mid_frame <= 1'b0;
      count     <= '0;
      rx_valid  <= 1'b0;
    end else begin
      in_flight <= issue;
      if (issue) address <= address + 1'b1;
      else if (!rd_open && !mid_frame && !in_flight) address <= '0;

      if (keep) mid_frame <= !rd_data[65];

      count    <= count_next;
      rx_valid <= count_next != 2'd0;
    end
  end

  // OUTPUT QUEUE
  logic [1:0] write_slot;

  assign write_slot = count - 2'(pop);

  // The queue is reset so that sop, eop and bytes are never unknown, even while invalid.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < QUEUE; i++) queue[i] <= '0;
    end else begin
      if (pop) begin
        for (int i = 0; i < QUEUE - 1; i++) queue[i] <= queue[i+1];
      end
      if (keep) queue[write_slot] <= {rd_data[65], rd_data[68:66], rd_data[64], rd_data[63:0]};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0)
      assert (rx_valid == (count != 2'd0)) else $error("rx reader: valid flag differs from the count");
`endif

  assign rx_data  = queue[0][63:0];
  assign rx_sop   = queue[0][64];
  assign rx_bytes = queue[0][67:65];
  assign rx_eop   = queue[0][68];

  // Words are released as they leave, never on a discarded fetch, and not while the pair
  // is closed, since the read pointer has already been cleared then.
  assign rd_release = pop && rd_open;
  assign rd_hold    = mid_frame || count != 2'd0 || in_flight;

endmodule
