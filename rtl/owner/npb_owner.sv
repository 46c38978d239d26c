// Owner engine of one slice: fragment buffer, datagram contexts and release lists.
module npb_owner #(
  parameter int OWNER_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  output logic         ready,

  // OWNER INPUT
  input  logic         oi_valid,
  input  logic [63:0]  oi_data,
  input  logic         oi_sop,
  input  logic         oi_eop,
  input  logic [2:0]   oi_bytes,

  // RELEASE LISTS
  output logic [19:0]  ol_head_valid,
  output logic [179:0] ol_head_words,   // list L at [9L +: 9]
  input  logic         ol_grant,
  input  logic [4:0]   ol_grant_list,
  output logic         oo_valid,
  output logic [63:0]  oo_data,
  output logic         oo_sop,
  output logic         oo_eop,
  output logic [2:0]   oo_bytes,

  // CREDIT RETURN
  output logic         cr_valid,
  output logic [1:0]   cr_source,
  output logic [5:0]   cr_cells,
  output logic         cr_context,

  // RESERVE
  input  logic [3:0]   rsv_request,
  output logic         rsv_answer_valid,
  output logic [1:0]   rsv_answer_source,
  output logic         rsv_answer_granted,

  // CONTEXT NOTICES
  output logic         cn_valid,
  output logic         cn_open,
  output logic [5:0]   cn_context,
  output logic [1:0]   cn_tap,
  output logic [1:0]   cn_tool,
  output logic [29:0]  cn_fingerprint,

  // CONFIGURATION
  input  logic [8:0]   cfg_hold_us,
  input  logic [15:0]  cfg_reasm_us,
  input  logic         tick_us,

  output logic [15:0]  stat_event
);

  always_ff @(posedge clk) begin
    if (rst) ready <= 1'b0;
    else     ready <= 1'b1;
  end

  assign ol_head_valid      = '0;
  assign ol_head_words      = '0;
  assign oo_valid           = 1'b0;
  assign oo_data            = '0;
  assign oo_sop             = 1'b0;
  assign oo_eop             = 1'b0;
  assign oo_bytes           = '0;
  assign cr_valid           = 1'b0;
  assign cr_source          = '0;
  assign cr_cells           = '0;
  assign cr_context         = 1'b0;
  assign rsv_answer_valid   = 1'b0;
  assign rsv_answer_source  = '0;
  assign rsv_answer_granted = 1'b0;
  assign cn_valid           = 1'b0;
  assign cn_open            = 1'b0;
  assign cn_context         = '0;
  assign cn_tap             = '0;
  assign cn_tool            = '0;
  assign cn_fingerprint     = '0;
  assign stat_event         = '0;

  logic unused;
  assign unused = ^{oi_valid, oi_data, oi_sop, oi_eop, oi_bytes, ol_grant, ol_grant_list,
                    rsv_request, cfg_hold_us, cfg_reasm_us, tick_us, OWNER_ID[1:0]};

endmodule
