// Owner and tool inputs of one slice, each taking one frame at a time from any source bus.
module npb_xbar_sink #(
  parameter int SLICE = 0
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0]      bus_valid,
  input  logic [275:0]    bus_word,     // bus b at [69b +: 69]
  input  logic [11:0]     bus_dest,     // bus b at [3b +: 3], {tool input, slice}

  output logic            oi_valid,
  output logic [68:0]     oi_word,
  output logic            ti_valid,
  output logic [68:0]     ti_word,

  output logic            owner_done,   // aligned with the eop on oi
  output logic            tool_done,
  output logic            tool_beat,    // a data word on ti
  output logic            tool_refund,  // a D0 at the tool input returns reserved words
  output logic [8:0]      tool_refund_length  // {any tail bytes, whole words} of that frame
);

  logic [3:0]  take_owner, take_tool;
  logic [68:0] owner_mux, tool_mux;
  logic        tool_mark;

  // Group marks end at the tool input: they hold the input like a frame but are not passed on.
  assign tool_mark = tool_mux[64]
                     && tool_mux[npb_pkg::D0_KIND_LO +: 2] == npb_pkg::KIND_GROUP_MARK;

  always_comb begin
    owner_mux = '0;
    tool_mux  = '0;
    for (int b = 0; b < 4; b++) begin
      take_owner[b] = bus_valid[b] && bus_dest[3*b +: 3] == {1'b0, 2'(SLICE)};
      take_tool[b]  = bus_valid[b] && bus_dest[3*b +: 3] == {1'b1, 2'(SLICE)};
      if (take_owner[b]) owner_mux = owner_mux | bus_word[69*b +: 69];
      if (take_tool[b])  tool_mux  = tool_mux | bus_word[69*b +: 69];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      oi_valid   <= 1'b0;
      ti_valid   <= 1'b0;
      owner_done <= 1'b0;
      tool_done  <= 1'b0;
      tool_beat  <= 1'b0;
      tool_refund <= 1'b0;
    end else begin
      oi_valid   <= |take_owner;
      ti_valid   <= |take_tool && !tool_mark;
      owner_done <= |take_owner && owner_mux[65];
      tool_done  <= |take_tool && tool_mux[65];
      tool_beat  <= |take_tool && !tool_mux[64];
      tool_refund <= |take_tool && tool_mux[64];
    end
    // The grant reserved the largest frame, the frame needs its own count and a group mark
    // none. The allocator forms the count from these two parts and reads it only with
    // tool_refund, so it is not cleared between refunds.
    tool_refund_length <= {|tool_mux[npb_pkg::D0_LENGTH_LO +: 3],
                           tool_mux[npb_pkg::D0_LENGTH_LO + 3 +: 8]};
    oi_word <= owner_mux;
    ti_word <= tool_mux;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert ($countones(take_owner) <= 1)
        else $error("xbar sink %0d: two beats for the owner input", SLICE);
      assert ($countones(take_tool) <= 1)
        else $error("xbar sink %0d: two beats for the tool input", SLICE);
    end
  end
`endif

endmodule
