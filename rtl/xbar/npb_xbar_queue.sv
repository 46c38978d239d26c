// One crossbar source queue: 512 words in block RAM, whole frames out one at a time.
module npb_xbar_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [68:0] wr_word,     // {bytes, eop, sop, data}
  output logic [9:0]  free,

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
  logic [9:0]  wr_ptr, commit_ptr, rd_ptr;
  logic [9:0]  ram_addr;        // word in ram_word
  logic [9:0]  next_addr;
  logic [68:0] ram_word;        // RAM output
  logic [9:0]  free_words;
  logic [1:0]  state;
  logic        ren;
  logic        load;
  logic [9:0]  raddr;
  logic [9:0]  head_words;      // D0 and data words of the head frame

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

  // A word is free again once it has left as a beat or been dropped with its frame.
  always_ff @(posedge clk) begin
    if (rst) free_words <= 10'd512;
    else     free_words <= free_words - {9'd0, wr_valid} + {9'd0, beat_valid || (head_valid && pop)}
                           + (head_valid && skip ? head_words : 10'd0);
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
  assign next_addr  = ram_addr + 10'd1;
  assign raddr      = state == IDLE ? rd_ptr : next_addr;
  assign load       = (state == HEAD && start) || (state == STREAM && !out_word[65]);

  always_ff @(posedge clk) begin
    if (ren) ram_word <= mem[raddr[8:0]];
  end

  always_ff @(posedge clk) begin
    if (ren) ram_addr <= raddr;
  end

  // The head's size is taken from its D0 in two registered steps while it waits, several
  // cycles before any grant can reach it, so a skip adds a register to the read pointer and
  // the slow RAM output still feeds only registers.
  logic [10:0] head_length;

  always_ff @(posedge clk) begin
    head_length <= ram_word[npb_pkg::D0_LENGTH_LO +: 11];
    head_words  <= 10'd1 + 10'(head_length[10:3]) + 10'(|head_length[2:0]);
  end

  always_ff @(posedge clk) begin
    if (rst || !load) out_word <= '0;
    else              out_word <= ram_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= IDLE;
      rd_ptr <= '0;
      tag    <= 1'b0;
    end else begin
      case (state)
        IDLE: if (rd_ptr != commit_ptr) state <= HEAD;
        HEAD: begin
          if (start || pop || skip) tag <= ~tag;
          if (pop) begin
            rd_ptr <= next_addr;
            state  <= IDLE;
          end else if (skip) begin
            rd_ptr <= ram_addr + head_words;
            state  <= IDLE;
          end else if (start) begin
            state <= STREAM;
          end
        end
        default: begin
          if (out_word[65]) begin
            rd_ptr <= ram_addr;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
