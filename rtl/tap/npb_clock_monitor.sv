// Watches a tap clock from core_clk and holds the tap's crossing in reset while it is absent.
module npb_clock_monitor #(
  parameter int RELEASE_US = 100
) (
  input  logic rx_clk,
  input  logic core_clk,
  input  logic core_rst,
  input  logic tick_us,
  input  logic frame_open,     // rx_clk domain, a frame started and not yet ended or cut
  input  logic cut_crossed,    // the receive MAC closed a cut frame, carried to core_clk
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
  logic       toggle;
  logic       toggle_last;
  logic       open_seen;
  logic       activity;
  logic       active_in_interval;
  logic [6:0] clean_intervals;
  logic       loss_now;

  npb_sync #(.WIDTH(2)) sampler (
    .clk(core_clk), .rst(core_rst), .d({frame_open, divider[2]}), .q({open_seen, toggle})
  );

  assign activity = toggle != toggle_last;

  // A loss is declared after a whole tick interval without an edge, so between 1 us and
  // 2 us of silence. The divided toggle changes every 32 ns while the clock runs.
  assign loss_now = tick_us && !active_in_interval && !activity && !loss_reset;

  // The interval in which the reset ends counts as active, because the sampler and the
  // divider show no toggle for a few cycles after it and tick_us may come at any phase.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      toggle_last        <= 1'b0;
      active_in_interval <= 1'b1;
      clean_intervals    <= '0;
      loss_reset         <= 1'b0;
      clock_lost         <= 1'b0;
    end else begin
      toggle_last <= toggle;
      clock_lost  <= loss_now;

      if (tick_us) active_in_interval <= activity;
      else if (activity) active_in_interval <= 1'b1;

      if (tick_us) begin
        if (!active_in_interval && !activity) begin
          clean_intervals <= '0;
          loss_reset      <= 1'b1;
        end else if (loss_reset) begin
          if (clean_intervals == 7'(RELEASE_US - 1)) loss_reset <= 1'b0;
          else                                        clean_intervals <= clean_intervals + 1'b1;
        end
      end
    end
  end

  // CUT FRAMES
  // The receive MAC counts a frame cut by a reset when it next has a clock, through its
  // event crossing. A stopped clock may never return, so at a loss with a frame open the
  // cut is counted here at once, and the MAC's own count of it is absorbed later.
  logic       prepaid;
  logic [1:0] owed;
  logic       prepay;
  logic       absorb;

  assign prepay = loss_now && open_seen;
  assign absorb = cut_crossed && prepaid;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      prepaid <= 1'b0;
      owed    <= '0;
    end else begin
      if (prepay)      prepaid <= 1'b1;
      else if (absorb) prepaid <= 1'b0;
      owed <= owed + 2'(cut_crossed && !prepaid) + 2'(prepay) - 2'(owed != '0);
    end
  end

  assign frame_cut = owed != '0;

  assign clock_present = !loss_reset;

endmodule
