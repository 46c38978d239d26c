// Asynchronous FIFO with Gray pointers, frame commit on the write side and a raw read port.
module npb_async_fifo #(
  parameter int WIDTH       = 72,
  parameter int ADDR_BITS   = 9,
  parameter bit READ_MASTER = 1'b1     // the read side's clock never stops
) (
  // WRITE SIDE
  input  logic                 wr_clk,
  input  logic                 wr_rst,       // write domain reset, asynchronous assert
  output logic                 wr_open,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 wr_commit,    // publish every word written so far, this cycle's included
  input  logic                 wr_rewind,    // forget the words written since the last commit
  output logic [ADDR_BITS:0]   wr_used,      // written words, committed or not, not yet released

  // READ SIDE
  input  logic                 rd_clk,
  input  logic                 rd_rst,       // read domain reset, asynchronous assert
  output logic                 rd_open,
  input  logic                 rd_hold,      // reader still draining a frame, pair stays closed
  output logic [ADDR_BITS:0]   rd_ptr,       // oldest word not yet released
  output logic [ADDR_BITS:0]   rd_limit,     // published write pointer
  input  logic                 rd_release,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam logic [ADDR_BITS:0] FULL = (ADDR_BITS + 1)'(DEPTH);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // PAIR RESET
  // The side whose clock always runs (core_clk) is the master of the handshake. Pointers
  // are cleared only by the handshake, never by a reset alone, so a published pointer
  // changes only while the far side is closed.
  logic wr_closed;
  logic wr_clear;
  logic rd_closed;
  logic rd_clear;
  logic wr_hold;

  assign wr_hold = 1'b0;

  if (READ_MASTER) begin : read_master
    npb_pair_reset handshake (
      .m_clk(rd_clk), .m_rst(rd_rst), .m_hold(rd_hold), .m_closed(rd_closed), .m_clear(rd_clear),
      .s_clk(wr_clk), .s_rst(wr_rst), .s_hold(wr_hold), .s_closed(wr_closed), .s_clear(wr_clear)
    );
  end else begin : write_master
    npb_pair_reset handshake (
      .m_clk(wr_clk), .m_rst(wr_rst), .m_hold(wr_hold), .m_closed(wr_closed), .m_clear(wr_clear),
      .s_clk(rd_clk), .s_rst(rd_rst), .s_hold(rd_hold), .s_closed(rd_closed), .s_clear(rd_clear)
    );
  end

  assign wr_open = !wr_closed;
  assign rd_open = !rd_closed;

  // WRITE POINTERS
  logic [ADDR_BITS:0] working;
  logic [ADDR_BITS:0] committed;
  logic [ADDR_BITS:0] committed_gray;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync [2];
  logic [ADDR_BITS:0] rd_seen;        // read pointer in binary, one cycle after the synchronizer
  logic [ADDR_BITS:0] working_next;
  logic               write;

  // The writer must keep wr_used at or below the depth. No full check is made here, because
  // it would lengthen the path from the synchronized pointer to the write address.
  assign wr_used      = working - rd_seen;
  assign write        = wr_en && !wr_closed && !wr_rewind;
  assign working_next = working + (ADDR_BITS + 1)'(write);

  always_ff @(posedge wr_clk) begin
    if (wr_closed) begin
      rd_gray_sync[0] <= '0;
      rd_gray_sync[1] <= '0;
      rd_seen         <= '0;
    end else begin
      rd_gray_sync[0] <= rd_gray;
      rd_gray_sync[1] <= rd_gray_sync[0];
      rd_seen         <= from_gray(rd_gray_sync[1]);
    end

    if (wr_clear) begin
      working        <= '0;
      committed      <= '0;
      committed_gray <= '0;
    end else if (!wr_closed) begin
      if (wr_rewind) begin
        working <= committed;
      end else begin
        working <= working_next;
        if (wr_commit) begin
          committed      <= working_next;
          committed_gray <= to_gray(working_next);
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Checked only while the write side is open, which it is not before its first pair reset.
  always @(posedge wr_clk) begin
    if (!wr_rst && !wr_closed)
      assert (!(write && wr_used == FULL)) else $error("npb_async_fifo: write into a full FIFO");
  end
`endif

  // READ POINTERS
  logic [ADDR_BITS:0] wr_gray_sync [2];

  always_ff @(posedge rd_clk) begin
    if (rd_closed) begin
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
      rd_limit        <= '0;
    end else begin
      wr_gray_sync[0] <= committed_gray;
      wr_gray_sync[1] <= wr_gray_sync[0];
      rd_limit        <= from_gray(wr_gray_sync[1]);
    end

    if (rd_clear) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (!rd_closed && rd_release) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  // STORAGE
  // The read port is not gated by the read side's state, because a reader may finish a
  // frame after a pair reset. The write side stays closed until it has.
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (write) memory[working[ADDR_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en) rd_data <= memory[rd_addr];
  end

endmodule
