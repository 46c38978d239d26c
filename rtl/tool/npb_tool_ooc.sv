// Out-of-context timing top of npb_tool: the unit without its I/O cells, which need pads.
module npb_tool_ooc (
  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_ready,       // reset sweep finished
  input  logic        tool_enable,      // CONTROL tool enable bit of this port

  // TAG SETTINGS, active copy of the register block
  input  logic [15:0] tag_tpid,
  input  logic [2:0]  tag_pcp,
  input  logic [47:0] tag_vid,          // tap k on 12k+11:12k
  input  logic        tag_enable,       // TAG_CONTROL enable bit of this port
  input  logic        tag_update,       // one cycle, the settings changed or were reloaded

  // TOOL INPUT, D0 then the frame, no ready
  input  logic        ti_valid,
  input  logic [63:0] ti_data,
  input  logic        ti_sop,
  input  logic        ti_eop,
  input  logic [2:0]  ti_bytes,
  output logic [9:0]  tx_free,          // free transmit FIFO words, may lag, never exceeds
  output logic        tx_up,            // tx_clk domain out of reset and the FIFO open

  // STATUS AND COUNTERS
  output logic [15:0] stat_event,
  output logic [10:0] stat_bytes,

  // TOOL PINS
  input  logic        tx_clk,
  input  logic        tx_rst,           // tx_clk domain reset request, asynchronous
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  npb_tool #(.IO_CELLS(1'b0)) tool (.*);

endmodule
