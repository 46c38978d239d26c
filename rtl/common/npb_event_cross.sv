// Carries event strobes and a byte amount to another clock domain by a toggle handshake.
module npb_event_cross #(
  parameter int EVENTS           = 8,
  parameter int COUNT_BITS       = 4,
  parameter int AMOUNT_BITS      = 11,
  parameter int ACCUMULATOR_BITS = 16
) (
  // SOURCE
  input  logic                   src_clk,
  input  logic [EVENTS-1:0]      src_event,
  input  logic [AMOUNT_BITS-1:0] src_amount,   // added every cycle, zero when idle

  // DESTINATION
  input  logic                   dst_clk,
  input  logic                   dst_rst,
  output logic [EVENTS-1:0]      dst_event,
  output logic                   dst_amount_valid,
  output logic [AMOUNT_BITS-1:0] dst_amount
);

  localparam logic [ACCUMULATOR_BITS-1:0] CHUNK = ACCUMULATOR_BITS'(1 << (AMOUNT_BITS - 1));

  // The crossing belongs to the destination (counter) domain and is reset only by it. A
  // source domain reset therefore neither loses nor invents events already counted here.
  /* verilator lint_off SYNCASYNCNET */
  logic src_rst;                        // also gates the simulation check below
  /* verilator lint_on SYNCASYNCNET */

  npb_reset_sync source_reset (.clk(src_clk), .rst_in(dst_rst), .rst_out(src_rst));

  // SOURCE SIDE
  logic [COUNT_BITS-1:0]       pending [EVENTS];
  logic [COUNT_BITS-1:0]       carry   [EVENTS];
  logic [ACCUMULATOR_BITS-1:0] pending_amount;
  logic [ACCUMULATOR_BITS-1:0] carry_amount;
  logic                        request;
  logic [1:0]                  acknowledge_sync;
  logic                        anything_pending;
  logic                        launch;

  always_comb begin
    anything_pending = pending_amount != '0;
    for (int i = 0; i < EVENTS; i++) anything_pending |= pending[i] != '0;
  end

  assign launch = (request == acknowledge_sync[1]) && anything_pending;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      for (int i = 0; i < EVENTS; i++) begin
        pending[i] <= '0;
        carry[i]   <= '0;
      end
      pending_amount <= '0;
      carry_amount   <= '0;
      request        <= 1'b0;
    end else begin
      if (launch) begin
        for (int i = 0; i < EVENTS; i++) begin
          carry[i]   <= pending[i];
          pending[i] <= COUNT_BITS'(src_event[i]);
        end
        carry_amount   <= pending_amount;
        pending_amount <= ACCUMULATOR_BITS'(src_amount);
        request        <= !request;
      end else begin
        for (int i = 0; i < EVENTS; i++) pending[i] <= pending[i] + COUNT_BITS'(src_event[i]);
        pending_amount <= pending_amount + ACCUMULATOR_BITS'(src_amount);
      end
    end
  end

`ifndef SYNTHESIS
  // Checked only after the first reset, because the accumulators and the events start from
  // random values in simulation.
  logic reset_seen;

  initial reset_seen = 1'b0;
  always @(posedge src_rst) reset_seen <= 1'b1;

  always @(posedge src_clk) begin
    if (reset_seen && src_rst === 1'b0)
      for (int i = 0; i < EVENTS; i++)
        assert (!(src_event[i] && !launch && pending[i] == '1))
          else $error("npb_event_cross: event %0d overflows its accumulator", i);
  end
`endif

  // DESTINATION SIDE
  logic [1:0]                  request_sync;
  logic                        seen;
  logic                        taken;         // captured holds a new handshake
  logic                        busy;
  logic [COUNT_BITS-1:0]       captured [EVENTS];
  logic [ACCUMULATOR_BITS-1:0] captured_amount;
  logic [COUNT_BITS-1:0]       remaining [EVENTS];
  logic [ACCUMULATOR_BITS-1:0] remaining_amount;
  logic                        finished;

  always_comb begin
    finished = remaining_amount == '0;
    for (int i = 0; i < EVENTS; i++) begin
      dst_event[i] = busy && remaining[i] != '0;
      finished    &= remaining[i] == '0;
    end
    dst_amount_valid = busy && remaining_amount != '0;
    dst_amount       = (remaining_amount >= CHUNK) ? AMOUNT_BITS'(CHUNK) : AMOUNT_BITS'(remaining_amount);
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      request_sync     <= '0;
      seen             <= 1'b0;
      taken            <= 1'b0;
      busy             <= 1'b0;
      remaining_amount <= '0;
      for (int i = 0; i < EVENTS; i++) remaining[i] <= '0;
    end else begin
      request_sync <= {request_sync[0], request};
      taken        <= 1'b0;
      if (!busy && !taken) begin
        if (request_sync[1] != seen) begin
          seen  <= request_sync[1];
          taken <= 1'b1;
        end
      end else if (taken) begin
        busy             <= 1'b1;
        remaining_amount <= captured_amount;
        for (int i = 0; i < EVENTS; i++) remaining[i] <= captured[i];
      end else begin
        if (finished) busy <= 1'b0;
        for (int i = 0; i < EVENTS; i++)
          if (remaining[i] != '0) remaining[i] <= remaining[i] - 1'b1;
        remaining_amount <= remaining_amount - ACCUMULATOR_BITS'(dst_amount);
      end
    end
  end

  // CAPTURE
  // carry is stable here, because the source holds it until it sees the new level of seen.
  // It is taken into a register of its own with no logic in front, so the crossing's data
  // path is a bare route.
  always_ff @(posedge dst_clk) begin
    if (!busy && !taken && request_sync[1] != seen) begin
      captured_amount <= carry_amount;
      for (int i = 0; i < EVENTS; i++) captured[i] <= carry[i];
    end
  end

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) acknowledge_sync <= '0;
    else         acknowledge_sync <= {acknowledge_sync[0], seen};
  end

endmodule
