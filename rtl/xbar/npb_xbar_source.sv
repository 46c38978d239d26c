// Crossbar source port: five queues, the grant queue and the source bus of one slice.
module npb_xbar_source (
  input  logic         clk,
  input  logic         rst,
  input  logic         ready,

  // PARSER
  input  logic         pq_valid,
  input  logic [2:0]   pq_queue,
  input  logic [63:0]  pq_data,
  input  logic         pq_sop,
  input  logic         pq_eop,
  input  logic [2:0]   pq_bytes,
  output logic [49:0]  pq_free,

  // HEAD REPORTS
  output logic [4:0]   head_valid,
  output logic [4:0]   head_tag,
  output logic [4:0]   head_placeholder,
  output logic [9:0]   head_owner,      // queue q at [2q +: 2]

  // GRANTS AND POPS
  input  logic         grant_valid,
  input  logic         grant_owner,     // owner release, otherwise a queue frame
  input  logic [2:0]   grant_queue,
  input  logic [4:0]   grant_list,
  input  logic [2:0]   grant_dest,      // {tool input, slice}
  input  logic         grant_cond,      // decided while another transfer was outstanding
  input  logic         grant_discard,   // the tool was disabled at the grant
  input  logic [4:0]   pop,

  // TRANSFER REPORTS
  output logic         rep_done,
  output logic         rep_cancel,
  output logic [1:0]   rep_tool,        // of a cancelled grant or a streamed D0
  output logic         rep_d0,
  output logic [2:0]   rep_d0_sub,
  output logic         rep_d0_group_end,
  output logic         rep_d0_frame,
  output logic [3:0]   rep_group_end_tool, // one-hot tool of a D0 that ended a group
  output logic         rep_free,        // a discard grant answered
  output logic         rep_discard,     // a frame discarded at its grant

  // OWNER OF THIS SLICE
  input  logic [19:0]  ol_head_valid,   // registered copy
  output logic         ol_grant,        // unregistered: the crossbar's wire register follows
  output logic [4:0]   ol_grant_list,
  input  logic         oo_valid,
  input  logic [63:0]  oo_data,
  input  logic         oo_sop,
  input  logic         oo_eop,
  input  logic [2:0]   oo_bytes,

  // SOURCE BUS
  output logic         bus_valid,
  output logic [68:0]  bus_word,
  output logic [2:0]   bus_dest
);

  // QUEUES
  logic [4:0]   q_head_valid, q_tag, q_start, q_skip, q_beat_valid;
  logic [344:0] q_head;                 // queue q at [69q +: 69]
  logic [344:0] q_out;                  // queue q at [69q +: 69], zero unless streaming

  for (genvar q = 0; q < 5; q++) begin : g_queue
    logic [9:0] q_free;

    npb_xbar_queue queue (
      .clk        (clk),
      .rst        (rst),
      .wr_valid   (ready && pq_valid && pq_queue == 3'(q)),
      .wr_word    ({pq_bytes, pq_eop, pq_sop, pq_data}),
      .free       (q_free),
      .head_valid (q_head_valid[q]),
      .tag        (q_tag[q]),
      .head_word  (q_head[69*q +: 69]),
      .start      (q_start[q]),
      .skip       (q_skip[q]),
      .pop        (pop[q]),
      .beat_valid (q_beat_valid[q]),
      .out_word   (q_out[69*q +: 69])
    );

    assign pq_free[10*q +: 10] = ready ? q_free : 10'd0;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 5; q++) begin
      head_valid[q]         <= ready && q_head_valid[q];
      head_tag[q]           <= q_tag[q];
      head_placeholder[q]   <= q_head[69*q + npb_pkg::D0_KIND_LO +: 2] == npb_pkg::KIND_PLACEHOLDER;
      head_owner[2*q +: 2]  <= q_head[69*q + npb_pkg::D0_OWNER_LO +: 2];
    end
  end

  // GRANT QUEUE
  // At most two transfers are outstanding per bus, so two entries always suffice. An entry
  // carries its list within the tool, so that no table follows the take.
  // list L within its tool, L mod 5
  function automatic logic [95:0] sub_table();
    for (int n = 0; n < 32; n++) sub_table[3*n +: 3] = 3'(n % 5);
  endfunction

  localparam logic [95:0] SUB_OF = sub_table();

  localparam int GW = 18;
  logic [GW-1:0] fifo0, fifo1, entry, incoming;
  logic [1:0]    fifo_count;
  logic          take;

  assign entry    = fifo0;
  assign incoming = {SUB_OF[3*grant_list +: 3], !grant_owner && !grant_discard, grant_discard,
                     grant_owner, grant_queue, grant_list, grant_dest, grant_cond};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, grant_valid} - {1'b0, take};
      if (take) fifo0 <= fifo1;
      if (grant_valid) begin
        if (fifo_count == 2'd0 || (fifo_count == 2'd1 && take)) fifo0 <= incoming;
        else                                                    fifo1 <= incoming;
      end
    end
  end

  logic       e_stream, e_discard, e_owner, e_cond;   // e_stream: a queue frame to send
  logic [2:0] e_queue;
  logic [2:0] e_sub;
  logic [4:0] e_list;
  logic [2:0] e_dest;
  assign {e_sub, e_stream, e_discard, e_owner, e_queue, e_list, e_dest, e_cond} = entry;

  // TRANSFER CONTROL
  localparam logic [1:0] ACT_IDLE = 2'd0, ACT_QUEUE = 2'd1, ACT_OWNER = 2'd2;

  logic [1:0]  act;
  logic        act_discard;      // an owner frame read out and dropped here
  logic [1:0]  act_tool;
  logic [4:0]  act_list;
  logic [2:0]  act_sub;
  logic [2:0]  act_dest;
  logic        prev_group_end;   // the previous transfer ended a group
  logic [4:0]  prev_list;
  logic        owner_ok;

  // Owner stream input register, zero outside a beat
  logic        oo_valid_r, oo_sop_r, oo_eop_r;
  logic [68:0] oo_word_r;

  always_ff @(posedge clk) begin
    if (rst) begin
      oo_valid_r <= 1'b0;
      oo_sop_r   <= 1'b0;
      oo_eop_r   <= 1'b0;
    end else begin
      oo_valid_r <= oo_valid;
      oo_sop_r   <= oo_valid && oo_sop;
      oo_eop_r   <= oo_valid && oo_eop;
    end
    if (rst || !oo_valid) oo_word_r <= '0;
    else                  oo_word_r <= {oo_bytes, oo_eop, oo_sop, oo_data};
  end

  // A queue frame ends when its last beat is in the queue's output register. Only the
  // streaming queue has a non-zero output, so the end needs no select. The next queue frame
  // is taken in that cycle, so its D0 follows after one idle cycle. An owner grant waits for
  // the idle state, because its check needs the group end of the transfer before it. A
  // discard waits for it too, so that its report never meets the end of a transfer.
  logic queue_last;
  assign queue_last = act == ACT_QUEUE && (q_out[65] || q_out[134] || q_out[203] || q_out[272]
                                           || q_out[341]);

  assign take = fifo_count != 2'd0 && (act == ACT_IDLE || (queue_last && e_stream));

  // A grant decided behind an owner transfer of the same list is void when that transfer
  // ended the group, and so is one whose list has emptied meanwhile.
  assign owner_ok = ol_head_valid[e_list] && !(e_cond && prev_group_end && prev_list == e_list);

  // The queue starts a cycle after the take, so its RAM enable comes from a register. A
  // discarded queue frame is skipped whole in one cycle.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 5; q++) begin
      q_start[q] <= !rst && take && e_stream && e_queue == 3'(q);
      q_skip[q]  <= !rst && take && !e_owner && e_discard && e_queue == 3'(q);
    end
  end

  logic owner_beat;
  assign owner_beat = act == ACT_OWNER && oo_valid_r;

  // The owner grant leaves in the cycle of its take. Its one register stage is the crossbar's
  // wire register, which can sit beside the owner's list engine.
  assign ol_grant      = take && e_owner && owner_ok;
  assign ol_grant_list = e_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      act            <= ACT_IDLE;
      prev_group_end <= 1'b0;
      rep_done       <= 1'b0;
      rep_cancel     <= 1'b0;
      rep_d0         <= 1'b0;
      rep_free       <= 1'b0;
      rep_discard    <= 1'b0;
      rep_group_end_tool <= '0;
      act_discard    <= 1'b0;
    end else begin
      rep_done    <= 1'b0;
      rep_cancel  <= 1'b0;
      rep_d0      <= 1'b0;
      rep_free    <= 1'b0;
      rep_discard <= 1'b0;
      rep_group_end_tool <= '0;

      // Transfer ends
      if (queue_last || (owner_beat && oo_eop_r)) begin
        act      <= ACT_IDLE;
        rep_done <= 1'b1;
      end
      if (owner_beat && oo_sop_r) begin
        rep_d0         <= 1'b1;
        rep_free       <= act_discard;
        rep_discard    <= act_discard && oo_word_r[npb_pkg::D0_KIND_HI:npb_pkg::D0_KIND_LO]
                                         != npb_pkg::KIND_GROUP_MARK;
        prev_group_end <= oo_word_r[npb_pkg::D0_GROUP_END];
        prev_list      <= act_list;
        if (oo_word_r[npb_pkg::D0_GROUP_END] && act_sub != 3'd4)
          rep_group_end_tool <= 4'd1 << act_tool;
      end

      // Next transfer
      if (take) begin
        act_tool       <= e_queue[1:0];
        act_list       <= e_list;
        act_sub        <= e_sub;
        act_dest       <= e_dest;
        prev_group_end <= 1'b0;
        act_discard    <= e_discard;
        // A discard grant reserved no credit, so its void grant is no cancel.
        if (!e_owner && e_discard) begin
          act         <= ACT_IDLE;
          rep_done    <= 1'b1;
          rep_free    <= 1'b1;
          rep_discard <= 1'b1;
        end else if (!e_owner) begin
          act <= ACT_QUEUE;
        end else if (owner_ok) begin
          act      <= ACT_OWNER;
        end else begin
          act        <= ACT_IDLE;
          rep_cancel <= !e_discard;
          rep_free   <= e_discard;
          rep_done   <= 1'b1;
        end
      end
    end

    rep_tool         <= take ? e_queue[1:0] : act_tool;
    rep_d0_sub       <= act_sub;
    rep_d0_group_end <= oo_word_r[npb_pkg::D0_GROUP_END];
    rep_d0_frame     <= oo_word_r[npb_pkg::D0_KIND_HI:npb_pkg::D0_KIND_LO] != npb_pkg::KIND_GROUP_MARK;
  end

  // BUS OUTPUT
  // Every input of the select is zero outside its beats, so an OR takes the place of a
  // multiplexer.
  logic [68:0] word_mux;

  always_comb begin
    word_mux = oo_word_r;
    for (int q = 0; q < 5; q++) word_mux = word_mux | q_out[69*q +: 69];
  end

  always_ff @(posedge clk) begin
    if (rst) bus_valid <= 1'b0;
    else     bus_valid <= (owner_beat && !act_discard) || |q_beat_valid;
    bus_word <= word_mux;
    bus_dest <= act_dest;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(grant_valid && fifo_count == 2'd2 && !take))
        else $error("xbar source: grant queue overflow");
      assert ((q_start & ~q_head_valid) == '0)
        else $error("xbar source: queue started without a head");
      assert ((pop & ~q_head_valid) == '0)
        else $error("xbar source: pop without a head");
      assert ((q_skip & ~q_head_valid) == '0)
        else $error("xbar source: skip without a head");
      assert (!(oo_valid_r && act != ACT_OWNER))
        else $error("xbar source: owner stream without a grant");
      assert ($countones(q_beat_valid) + int'(owner_beat) <= 1)
        else $error("xbar source: two beats for the bus");
    end
  end
`endif

endmodule
