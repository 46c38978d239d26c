// One crossbar source queue: 512 words in block RAM, whole frames out one at a time.
module npb_xbar_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [68:0] wr_word,     // {bytes, eop, sop, data}
  output logic [9:0]  free,

  output logic        head_valid,  // out_word holds the D0 of the head frame
  output logic        tag,         // flips whenever a head frame is taken
  output logic [68:0] out_word,
  input  logic        start,       // stream the head frame, D0 in this cycle
  input  logic        pop,         // drop the head frame
  output logic        beat_valid,  // out_word is a stream beat in this cycle
  output logic        beat_last
);

  localparam logic [1:0] IDLE = 2'd0, FETCH = 2'd1, HEAD = 2'd2, STREAM = 2'd3;

  // No collision logic: only a read one word past a frame end can meet a write, and its word
  // is dropped.
  (* no_rw_check *) logic [68:0] mem [512];
  logic [9:0]  wr_ptr, commit_ptr, rd_ptr;
  logic [9:0]  next_addr, out_addr;
  logic [1:0]  state;
  logic        ren;
  logic [9:0]  raddr;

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

  // Words of the frame being streamed are freed only at its end, so free never runs ahead.
  assign free = 10'd512 - (wr_ptr - rd_ptr);

  // READ SIDE
  assign head_valid = state == HEAD;
  assign beat_valid = (state == HEAD && start) || state == STREAM;
  assign beat_last  = beat_valid && out_word[65];

  always_comb begin
    ren   = 1'b0;
    raddr = next_addr;
    case (state)
      IDLE:    begin ren = rd_ptr != commit_ptr; raddr = rd_ptr; end
      HEAD:    begin ren = start; raddr = rd_ptr + 10'd1; end
      STREAM:  ren = 1'b1;
      default: ren = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (ren) out_word <= mem[raddr[8:0]];
  end

  always_ff @(posedge clk) begin
    if (ren) begin
      out_addr  <= raddr;
      next_addr <= raddr + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= IDLE;
      rd_ptr <= '0;
      tag    <= 1'b0;
    end else begin
      case (state)
        IDLE:  if (ren) state <= FETCH;
        FETCH: state <= HEAD;
        HEAD: begin
          if (start || pop) tag <= ~tag;
          if (pop || (start && out_word[65])) begin
            rd_ptr <= rd_ptr + 10'd1;
            state  <= IDLE;
          end else if (start) begin
            state <= STREAM;
          end
        end
        default: begin
          if (out_word[65]) begin
            rd_ptr <= out_addr + 10'd1;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
