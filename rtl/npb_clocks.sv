// PLLs for core_clk and tx_clk, and the power-on resets of both domains.
module npb_clocks (
  input  logic clk_25m,
  input  logic core_reset_request,      // simulation and test hooks, asynchronous
  input  logic tx_reset_request,
  output logic core_clk,
  output logic tx_clk,
  output logic core_rst,
  output logic tx_rst
);

  logic core_lock, tx_lock;
  logic core_clk_feedback, tx_clk_feedback;

  // The secondary outputs of both PLLs are left open.
  /* verilator lint_off PINMISSING */

  // CORE PLL, 25 MHZ x 18 / 5 = 90 MHZ, VCO 630 MHZ
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (5),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (7),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (18)
  ) core_pll (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (clk_25m),
    .CLKOP        (core_clk_feedback),
    .CLKFB        (core_clk_feedback),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (core_lock)
  );

  // TRANSMIT PLL, 25 MHZ x 5 = 125 MHZ, VCO 625 MHZ
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (5)
  ) tx_pll (
    .RST          (1'b0),
    .STDBY        (1'b0),
    .CLKI         (clk_25m),
    .CLKOP        (tx_clk_feedback),
    .CLKFB        (tx_clk_feedback),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .LOCK         (tx_lock)
  );

  /* verilator lint_on PINMISSING */

  assign core_clk = core_clk_feedback;
  assign tx_clk   = tx_clk_feedback;

  // POWER-ON DELAY
  // The counter starts from its configuration value, so both domains stay in reset for
  // 256 reference cycles after configuration even if a PLL reports lock early.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on_count = 8'd0;
  logic       power_on_done  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_25m) begin
    if (!power_on_done) begin
      power_on_count <= power_on_count + 8'd1;
      power_on_done  <= &power_on_count;
    end
  end

  // RESET SYNCHRONIZERS
  npb_reset_sync core_reset_sync (
    .clk     (core_clk),
    .rst_in  (!power_on_done || !core_lock || core_reset_request),
    .rst_out (core_rst)
  );

  npb_reset_sync tx_reset_sync (
    .clk     (tx_clk),
    .rst_in  (!power_on_done || !tx_lock || tx_reset_request),
    .rst_out (tx_rst)
  );

endmodule
