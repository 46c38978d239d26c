// Two-class crossbar: source queues, source buses, owner and tool inputs, tool schedulers.
module npb_xbar
(
  input  logic         clk,
  input  logic         rst,
  output logic         ready,

  // PARSER TO SOURCE QUEUES
  input  logic [3:0]   pq_valid,
  input  logic [11:0]  pq_queue,       // source i at [3i +: 3]
  input  logic [255:0] pq_data,        // source i at [64i +: 64]
  input  logic [3:0]   pq_sop,
  input  logic [3:0]   pq_eop,
  input  logic [11:0]  pq_bytes,
  output logic [199:0] pq_free,        // source i queue q at [50i + 10q +: 10]

  // OWNER INPUTS
  output logic [3:0]   oi_valid,
  output logic [255:0] oi_data,
  output logic [3:0]   oi_sop,
  output logic [3:0]   oi_eop,
  output logic [11:0]  oi_bytes,

  // OWNER RELEASE LISTS
  input  logic [79:0]  ol_head_valid,  // owner o list L at [20o + L]
  input  logic [719:0] ol_head_words,  // owner o list L at [180o + 9L +: 9]
  output logic [3:0]   ol_grant,
  output logic [19:0]  ol_grant_list,  // owner o at [5o +: 5]
  input  logic [3:0]   oo_valid,
  input  logic [255:0] oo_data,
  input  logic [3:0]   oo_sop,
  input  logic [3:0]   oo_eop,
  input  logic [11:0]  oo_bytes,

  // TOOL INPUTS
  output logic [3:0]   ti_valid,
  output logic [255:0] ti_data,
  output logic [3:0]   ti_sop,
  output logic [3:0]   ti_eop,
  output logic [11:0]  ti_bytes,
  input  logic [39:0]  tx_free,        // tool t at [10t +: 10]

  // STATISTICS
  output logic [3:0]   sched_stat_groups,
  output logic [3:0]   sched_stat_owner_frames
);

  always_ff @(posedge clk) begin
    if (rst) ready <= 1'b0;
    else     ready <= 1'b1;
  end

  assign pq_free                 = '0;
  assign oi_valid                = '0;
  assign oi_data                 = '0;
  assign oi_sop                  = '0;
  assign oi_eop                  = '0;
  assign oi_bytes                = '0;
  assign ol_grant                = '0;
  assign ol_grant_list           = '0;
  assign ti_valid                = '0;
  assign ti_data                 = '0;
  assign ti_sop                  = '0;
  assign ti_eop                  = '0;
  assign ti_bytes                = '0;
  assign sched_stat_groups       = '0;
  assign sched_stat_owner_frames = '0;

  logic unused;
  assign unused = ^{pq_valid, pq_queue, pq_data, pq_sop, pq_eop, pq_bytes, ol_head_valid,
                    ol_head_words, oo_valid, oo_data, oo_sop, oo_eop, oo_bytes, tx_free};

endmodule
