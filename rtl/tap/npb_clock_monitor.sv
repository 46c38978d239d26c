// Watches a tap clock from core_clk and holds the tap's crossing in reset while it is absent.
module npb_clock_monitor #(
  parameter int RELEASE_US = 100
) (
  input  logic rx_clk,
  input  logic core_clk,
  input  logic core_rst,
  input  logic tick_us,
  input  logic in_frame,       // rx_clk domain, the receive MAC is inside a frame
  input  logic rx_rst,         // rx_clk domain reset request from the top level
  output logic loss_reset,     // resets the tap's rx_clk domain
  output logic clock_present,
  output logic clock_lost,     // one-cycle strobes for the counters
  output logic frame_cut
);

  // DIVIDER
  // The divider is reset only with the monitor itself, never by the loss reset it drives,
  // so that it keeps toggling when the clock comes back.
  logic       divider_rst;
  logic [2:0] divider;

  npb_reset_sync divider_reset (.clk(rx_clk), .rst_in(core_rst), .rst_out(divider_rst));

  always_ff @(posedge rx_clk or posedge divider_rst) begin
    if (divider_rst) divider <= '0;
    else             divider <= divider + 1'b1;
  end

  // ACTIVITY
  logic toggle;
  logic toggle_last;
  logic in_frame_seen;
  logic rx_rst_seen;
  logic rx_rst_last;
  logic [3:0] in_frame_recent;
  logic activity;
  logic active_in_interval;
  logic [6:0] clean_intervals;

  npb_sync #(.WIDTH(3)) sampler (
    .clk(core_clk), .rst(core_rst), .d({rx_rst, in_frame, divider[2]}),
    .q({rx_rst_seen, in_frame_seen, toggle})
  );

  assign activity = toggle != toggle_last;

  // A loss is declared after a whole tick interval without an edge, so between 1 us and
  // 2 us of silence. The divided toggle changes every 32 ns while the clock runs.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      toggle_last        <= 1'b0;
      rx_rst_last        <= 1'b0;
      in_frame_recent    <= '0;
      active_in_interval <= 1'b0;
      clean_intervals    <= '0;
      loss_reset         <= 1'b0;
      clock_lost         <= 1'b0;
      frame_cut          <= 1'b0;
    end else begin
      toggle_last     <= toggle;
      rx_rst_last     <= rx_rst_seen;
      in_frame_recent <= {in_frame_recent[2:0], in_frame_seen};
      clock_lost      <= 1'b0;
      frame_cut       <= 1'b0;

      // The MAC's in_frame clears as soon as the reset reaches it, and both signals cross
      // separately, so the frame is looked for in the last few cycles before the reset.
      if (rx_rst_seen && !rx_rst_last && !loss_reset && (in_frame_seen || in_frame_recent != '0))
        frame_cut <= 1'b1;

      if (tick_us) active_in_interval <= activity;
      else if (activity) active_in_interval <= 1'b1;

      if (tick_us) begin
        if (!active_in_interval && !activity) begin
          clean_intervals <= '0;
          if (!loss_reset) begin
            loss_reset <= 1'b1;
            clock_lost <= 1'b1;
            frame_cut  <= in_frame_seen;
          end
        end else if (loss_reset) begin
          if (clean_intervals == 7'(RELEASE_US - 1)) loss_reset <= 1'b0;
          else                                        clean_intervals <= clean_intervals + 1'b1;
        end
      end
    end
  end

  assign clock_present = !loss_reset;

endmodule
