// One crossbar source queue: 512 words in block RAM, whole frames out one at a time.
module npb_xbar_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        ready,       // low only in reset and the cycle after it

  input  logic        wr_valid,
  input  logic [68:0] wr_word,     // {bytes, eop, sop, data}
  output logic [9:0]  free,        // zero until ready

  output logic        head_valid,  // head_word holds the D0 of the head frame
  output logic        tag,         // flips whenever a head frame is taken
  output logic [68:0] head_word,
  input  logic        start,       // stream the head frame, D0 out in the next cycle
  input  logic        pop,         // drop the head placeholder
  input  logic        skip,        // drop the head frame whole
  output logic        beat_valid,  // out_word is a stream beat in this cycle
  output logic [68:0] out_word     // zero while beat_valid is low
);

  localparam logic [1:0] IDLE = 2'd0, HEAD = 2'd1, STREAM = 2'd2;

  // No collision logic: only a read past the committed words can meet a write, and such a
  // word is never used.
  (* no_rw_check *) logic [68:0] mem [512];
  logic [9:0]  wr_ptr, commit_ptr;
  logic [9:0]  read_addr;       // RAM address of this cycle, the head frame's start while idle
  logic [68:0] ram_word;        // RAM output
  logic [9:0]  free_words;
  logic [1:0]  state;
  logic        ren;
  logic        load;
  logic [10:0] head_length;
  logic [9:0]  head_extra;      // data words of the head frame, one less than its size

  // WRITE SIDE
  always_ff @(posedge clk) begin
    if (wr_valid) mem[wr_ptr[8:0]] <= wr_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
    end else if (wr_valid) begin
      wr_ptr <= wr_ptr + 10'd1;
      if (wr_word[65]) commit_ptr <= wr_ptr + 10'd1;
    end
  end

  // FREE WORDS
  // A word is free again once it has left as a beat or been dropped with its frame. The
  // write goes in as the carry, so the count takes one adder: a skip adds head_extra + 1 -
  // wr_valid, a beat or pop adds 1 - wr_valid, and otherwise all ones plus the carry add
  // -wr_valid.
  logic        drop_frame, drop_word;
  logic [9:0]  free_step;

  assign drop_frame = head_valid && skip;
  assign drop_word  = beat_valid || (head_valid && pop);
  assign free_step  = drop_frame ? head_extra : {10{!drop_word}};

  // The count is zero until ready, and takes its 512 words in the cycle before ready. The
  // low bits clear in the flip-flops' reset, so the source needs no gate on free.
  always_ff @(posedge clk) begin
    if (rst || !ready) free_words <= {!rst, 9'd0};
    else               free_words <= free_words + free_step + 10'(!wr_valid);
  end

  assign free = free_words;

  // READ SIDE
  // The head's D0 waits in the RAM output, and every beat leaves from out_word, so the slow
  // RAM output feeds only registers. The RAM is read in every cycle except while it holds the
  // head, and its enable and address come from registers.
  assign head_valid = state == HEAD;
  assign head_word  = ram_word;
  assign beat_valid = state == STREAM;
  assign ren        = state != HEAD || start;
  assign load       = (state == HEAD && start) || (state == STREAM && !out_word[65]);

  always_ff @(posedge clk) begin
    if (ren) ram_word <= mem[read_addr[8:0]];
  end

  // The head's size is taken from its D0 in two registered steps while it waits, several
  // cycles before any grant can reach it, so the slow RAM output still feeds only registers.
  always_ff @(posedge clk) begin
    head_length <= ram_word[npb_pkg::D0_LENGTH_LO +: 11];
    head_extra  <= 10'(head_length[10:3]) + 10'(|head_length[2:0]);
  end

  always_ff @(posedge clk) begin
    if (rst || !load) out_word <= '0;
    else              out_word <= ram_word;
  end

  // READ ADDRESS
  // One adder moves the address: a step to the next word, a skip past the head frame, or a
  // step back at a frame's end, where the RAM has already read the word after the eop.
  logic        advance, jump, frame_end;
  logic [9:0]  addr_step;

  assign advance   = (state == IDLE && read_addr != commit_ptr)
                     || (state == HEAD && start && !pop && !skip)
                     || (state == STREAM && !out_word[65]);
  assign jump      = state == HEAD && skip && !pop;
  assign frame_end = state == STREAM && out_word[65];
  assign addr_step = jump ? head_extra : {10{frame_end}};

  always_ff @(posedge clk) begin
    if (rst) read_addr <= '0;
    else     read_addr <= read_addr + addr_step + 10'(advance);
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tag   <= 1'b0;
    end else begin
      case (state)
        IDLE: if (read_addr != commit_ptr) state <= HEAD;
        HEAD: begin
          if (start || pop || skip) tag <= ~tag;
          if (pop || skip)  state <= IDLE;
          else if (start)   state <= STREAM;
        end
        default: if (out_word[65]) state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The free count takes a skip and a pop apart.
  always @(posedge clk) begin
    if (!rst)
      assert (!(head_valid && skip && (pop || start)) && !(head_valid && pop && start))
        else $error("xbar queue: start, pop and skip together");
  end
`endif

endmodule
