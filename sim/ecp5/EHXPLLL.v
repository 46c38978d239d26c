// Behavioural model of the ECP5 EHXPLLL for simulation: output frequencies and lock only.
`ifndef SYNTHESIS
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // The feedback divider is taken as if the feedback came from CLKOP, so the VCO runs at
  // the input frequency times CLKFB_DIV * CLKOP_DIV / CLKI_DIV. Phases are not modelled.
  real input_period;
  real vco_period;
  real last_edge;
  integer input_edges;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    input_period = 0.0;
    vco_period = 0.0;
    last_edge = 0.0;
    input_edges = 0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_edges = 0;
      LOCK = 1'b0;
    end else begin
      if (input_edges > 0) begin
        input_period = $realtime - last_edge;
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      end
      last_edge = $realtime;
      if (input_edges < 16) input_edges = input_edges + 1;
      else LOCK = 1'b1;
    end
  end

  always begin
    if (vco_period > 0.0) begin
      #(vco_period * CLKOP_DIV / 2.0);
      CLKOP = !CLKOP;
    end else begin
      @(posedge CLKI);
    end
  end

  always begin
    if (vco_period > 0.0 && CLKOS_ENABLE == "ENABLED") begin
      #(vco_period * CLKOS_DIV / 2.0);
      CLKOS = !CLKOS;
    end else begin
      @(posedge CLKI);
    end
  end

  always begin
    if (vco_period > 0.0 && CLKOS2_ENABLE == "ENABLED") begin
      #(vco_period * CLKOS2_DIV / 2.0);
      CLKOS2 = !CLKOS2;
    end else begin
      @(posedge CLKI);
    end
  end

  always begin
    if (vco_period > 0.0 && CLKOS3_ENABLE == "ENABLED") begin
      #(vco_period * CLKOS3_DIV / 2.0);
      CLKOS3 = !CLKOS3;
    end else begin
      @(posedge CLKI);
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
`endif
