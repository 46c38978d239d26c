// Carries one word to another clock domain by a four-phase handshake with held data.
module npb_word_cross #(
  parameter int WIDTH = 68
) (
  // SOURCE
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,     // send src_data again
  input  logic [WIDTH-1:0] src_data,

  // DESTINATION
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,    // a word has landed since the last reset
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE SIDE
  // The word is sent again while the destination has none, which covers the end of every
  // destination reset, since that reset clears dst_valid. The source starts in a pending
  // state, so the end of its own reset sends the word as well.
  logic             request;
  logic [1:0]       request_history;
  logic             acknowledge_sync;
  logic             landed_sync;
  logic             pending;
  logic             load;
  logic [WIDTH-1:0] held;
  logic             acknowledge;      // destination side

  npb_sync acknowledge_sampler (.clk(src_clk), .rst(src_rst), .d(acknowledge), .q(acknowledge_sync));
  npb_sync landed_sampler (.clk(src_clk), .rst(src_rst), .d(dst_valid), .q(landed_sync));

  // The held word changes only with the request low for three cycles and the acknowledge
  // low. A destination reset clears the acknowledge early, so the source can see it low
  // right after dropping a request that the destination, just out of its reset, sampled
  // high and captures two dst_clk cycles later. The quiet cycles keep the word steady
  // until then, and after a source reset they let the acknowledge synchronizer refill.
  assign load = pending && !request && request_history == 2'b00 && !acknowledge_sync;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      request         <= 1'b0;
      request_history <= 2'b11;
      pending         <= 1'b1;
    end else begin
      request_history <= {request_history[0], request};
      pending         <= (pending && !load) || src_send || !landed_sync;
      if (load)
        request <= 1'b1;
      else if (request && acknowledge_sync)
        request <= 1'b0;
    end
  end

  // No reset, so that a word in flight stays steady through a source reset.
  always_ff @(posedge src_clk)
    if (load)
      held <= src_data;

  // DESTINATION SIDE
  logic request_sync;
  logic capture;

  npb_sync request_sampler (.clk(dst_clk), .rst(dst_rst), .d(request), .q(request_sync));

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
        dst_valid   <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CAPTURE
  // held is steady here, because the source keeps it until it has seen the acknowledge.
  // It is taken into a register of its own with no logic in front, so the crossing's data
  // path is a bare route.
  always_ff @(posedge dst_clk)
    if (capture)
      dst_data <= held;

endmodule
