// Frame parser, flow and fragment hashes, redirect admission and queue writer of one slice.
module npb_parser #(
  parameter int TAP_ID = 0
) (
  input  logic              clk,
  input  logic              rst,

  // RECEIVE FIFO
  input  logic              rx_valid,
  output logic              rx_ready,
  input  logic [63:0]       rx_data,
  input  logic              rx_sop,
  input  logic              rx_eop,
  input  logic [2:0]        rx_bytes,

  // SOURCE PORT QUEUES
  output logic              pq_valid,
  output logic [2:0]        pq_queue,
  output logic [63:0]       pq_data,
  output logic              pq_sop,
  output logic              pq_eop,
  output logic [2:0]        pq_bytes,
  input  logic [4:0][9:0]   pq_free,

  // CREDIT RETURNS, ONE BUS PER OWNER
  input  logic [3:0]        cr_valid,
  input  logic [3:0][1:0]   cr_source,
  input  logic [3:0][5:0]   cr_cells,
  input  logic [3:0]        cr_context,

  // RESERVE
  output logic [3:0]        rsv_request,
  input  logic [3:0]        rsv_answer_valid,
  input  logic [3:0][1:0]   rsv_answer_source,
  input  logic [3:0]        rsv_answer_granted,

  // CONTEXT NOTICES, ONE BUS PER OWNER
  input  logic [3:0]        cn_valid,
  input  logic [3:0]        cn_open,
  input  logic [3:0][5:0]   cn_context,
  input  logic [3:0][1:0]   cn_tap,
  input  logic [3:0][1:0]   cn_tool,
  input  logic [3:0][29:0]  cn_fingerprint,

  // CONFIGURATION
  input  logic [351:0]      cfg_key,
  input  logic [511:0]      cfg_map,
  input  logic [10:0]       cfg_tiny_threshold,
  input  logic              commit_request,
  output logic              parser_parked,
  input  logic              cfg_commit,
  input  logic              credits_ready,

  // STATUS
  output logic [15:0]       stat_event,
  output logic              parser_idle
);

  assign rx_ready      = 1'b0;
  assign pq_valid      = 1'b0;
  assign pq_queue      = '0;
  assign pq_data       = '0;
  assign pq_sop        = 1'b0;
  assign pq_eop        = 1'b0;
  assign pq_bytes      = '0;
  assign rsv_request   = '0;
  assign parser_parked = commit_request;
  assign stat_event    = '0;
  assign parser_idle   = 1'b1;

  logic unused;
  assign unused = ^{2'(TAP_ID), clk, rst, rx_valid, rx_data, rx_sop, rx_eop, rx_bytes, pq_free, cr_valid,
                    cr_source, cr_cells, cr_context, rsv_answer_valid, rsv_answer_source,
                    rsv_answer_granted, cn_valid, cn_open, cn_context, cn_tap, cn_tool,
                    cn_fingerprint, cfg_key, cfg_map, cfg_tiny_threshold, cfg_commit,
                    credits_ready};

endmodule
