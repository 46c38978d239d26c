// Crossbar allocator: owner input arbiters, tool schedulers and bus arbiters.
module npb_xbar_sched #(
  parameter int FREE_LAG = 4   // cycles a written tool word may take to show in tx_free
) (
  input  logic         clk,
  input  logic         rst,

  // SOURCE HEADS, queue q of source b at index 5b + q
  input  logic [19:0]  head_valid,
  input  logic [19:0]  head_tag,
  input  logic [19:0]  head_placeholder,
  input  logic [39:0]  head_owner,
  input  logic [179:0] head_words,

  // SOURCE REPORTS
  input  logic [3:0]   rep_done,
  input  logic [3:0]   rep_cancel,
  input  logic [7:0]   rep_cancel_tool,
  input  logic [35:0]  rep_cancel_words,
  input  logic [3:0]   rep_d0,
  input  logic [19:0]  rep_d0_list,
  input  logic [3:0]   rep_d0_group_end,
  input  logic [3:0]   rep_d0_frame,

  // OWNER LISTS, list L of owner o at index 20o + L
  input  logic [79:0]  ol_head_valid,
  input  logic [719:0] ol_head_words,

  // CONSUMERS, owner inputs 3:0 and tool inputs 7:4
  input  logic [7:0]   con_done,
  input  logic [3:0]   tool_beat,
  input  logic [39:0]  tx_free,

  // GRANTS PER BUS
  output logic [3:0]   grant_valid,
  output logic [3:0]   grant_owner,
  output logic [11:0]  grant_queue,
  output logic [19:0]  grant_list,
  output logic [31:0]  grant_dest,
  output logic [35:0]  grant_words,
  output logic [3:0]   grant_cond,
  output logic [19:0]  pop,

  output logic [3:0]   stat_groups,
  output logic [3:0]   stat_owner_frames
);

  // HELPERS
  // First requester after the last one served, among n.
  function automatic logic [2:0] next_after(input logic [7:0] req, input logic [2:0] last,
                                            input int n);
    logic [2:0] pick;
    logic       found;
    pick  = last;
    found = 1'b0;
    for (int k = 1; k <= 8; k++) begin
      if (k <= n && !found && req[(int'(last) + k) % n]) begin
        pick  = 3'((int'(last) + k) % n);
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] list_tool(input logic [4:0] list);
    return list >= 5'd15 ? 2'd3 : list >= 5'd10 ? 2'd2 : list >= 5'd5 ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [2:0] list_sub(input logic [4:0] list);
    return 3'(list - 5'd5 * {3'd0, list_tool(list)});
  endfunction

  // A consumer takes a new reservation when idle, or behind one on the same bus, because
  // frames on one bus reach it in order.
  function automatic logic con_free(input logic [1:0] count, input logic [1:0] on_bus,
                                    input logic [1:0] b);
    return count == 2'd0 || (count == 2'd1 && on_bus == b);
  endfunction

  // STATE
  logic [7:0]              bus_count;    // transfers granted and not yet done, per bus
  logic [15:0]             con_count;    // reservations per consumer, all on con_bus
  logic [15:0]             con_bus;
  logic [19:0]             exp_tag;
  logic [15:0]             wait_group;   // 4T + i: queue (i, T) waits for a group
  logic [31:0]             wait_owner;
  logic [39:0]             outstanding;  // words granted to tool T and not yet written
  logic [39:0]             credit;
  logic [7:0]              recent;       // tool T granted a frame one or two cycles ago
  logic [4*FREE_LAG-1:0]   beat_delay;
  logic [47:0]             list_rr;
  logic [11:0]             tool_rr;
  logic [7:0]              owner_rr;
  logic [11:0]             bus_rr;

  // CURRENT CONDITIONS
  logic [19:0] fresh;
  logic [79:0] list_ok;                  // 5(4o + T) + s: list 5T + s of owner o may be served

  always_comb begin
    for (int n = 0; n < 20; n++)
      fresh[n] = head_valid[n] && head_tag[n] == exp_tag[n];
    for (int o = 0; o < 4; o++)
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 4; s++)
          list_ok[5*(4*o + t) + s] = wait_group[4*t + s] && wait_owner[2*(4*t + s) +: 2] == 2'(o);
        list_ok[5*(4*o + t) + 4] = 1'b1;
      end
  end

  // LIST SELECTION, per owner o and tool T at index 4o + T
  logic [15:0]  sel_valid;
  logic [47:0]  sel_sub;
  logic [143:0] sel_words;
  logic [7:0]   list_req;
  logic [15:0]  sel_valid_n;
  logic [47:0]  sel_sub_n;

  always_comb begin
    list_req = '0;
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 5; k++)
        list_req[k] = ol_head_valid[20*(n/4) + 5*(n%4) + k] && list_ok[5*n + k];
      sel_valid_n[n]       = |list_req;
      sel_sub_n[3*n +: 3]  = next_after(list_req, list_rr[3*n +: 3], 5);
    end
  end

  always_ff @(posedge clk) begin
    sel_valid <= sel_valid_n;
    sel_sub   <= sel_sub_n;
    for (int n = 0; n < 16; n++)
      sel_words[9*n +: 9] <= ol_head_words[9*(20*(n/4) + 5*(n%4) + int'(sel_sub_n[3*n +: 3])) +: 9];
  end

  // ELIGIBILITY
  logic [15:0]  q_elig;                  // 4T + i: queue (i, T)
  logic [15:0]  o_elig;                  // 4T + o: owner o for tool T
  logic [47:0]  o_sub;
  logic [143:0] o_words;
  logic [15:0]  r_elig;                  // 4j + b: redirect queue of source b for owner j
  logic [15:0]  pop_now;                 // 4T + i

  always_comb begin
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++)
        pop_now[4*t + i] = fresh[5*i + t] && head_placeholder[5*i + t] && !wait_group[4*t + i];
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 4; i++) begin
        q_elig[4*t + i] <= fresh[5*i + t] && !head_placeholder[5*i + t] && !wait_group[4*t + i]
                           && {1'b0, head_words[9*(5*i + t) +: 9]} <= credit[10*t +: 10];
        o_elig[4*t + i] <= sel_valid[4*i + t] && list_ok[5*(4*i + t) + int'(sel_sub[3*(4*i + t) +: 3])]
                           && (sel_words[9*(4*i + t) +: 9] == 9'd0
                               || {1'b0, sel_words[9*(4*i + t) +: 9]} <= credit[10*t +: 10]);
        o_sub[3*(4*t + i) +: 3]   <= sel_sub[3*(4*i + t) +: 3];
        o_words[9*(4*t + i) +: 9] <= sel_words[9*(4*i + t) +: 9];
      end
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        r_elig[4*j + b] <= fresh[5*b + 4] && head_owner[2*(5*b + 4) +: 2] == 2'(j);
  end

  // CONSUMER PICKS
  // Tool candidate k is queue (k, T) for k < 4 and owner k - 4 for k >= 4, both on bus k % 4.
  logic [3:0]  tp_valid;
  logic [11:0] tp_k;
  logic [11:0] tp_sub;
  logic [35:0] tp_words;
  logic [3:0]  tp_mark;
  logic [3:0]  rp_valid;
  logic [7:0]  rp_bus;

  logic [31:0] tool_avail;               // 8T + k
  logic [15:0] owner_avail;              // 4j + b
  logic [11:0] tp_k_n;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 4; i++) begin
        tool_avail[8*t + i] = q_elig[4*t + i] && fresh[5*i + t] && !wait_group[4*t + i]
                              && bus_count[2*i +: 2] != 2'd2 && recent[2*t +: 2] == 2'b00
                              && con_free(con_count[2*(4+t) +: 2], con_bus[2*(4+t) +: 2], 2'(i));
        tool_avail[8*t + 4 + i] = o_elig[4*t + i] && bus_count[2*i +: 2] != 2'd2
                                  && list_ok[5*(4*i + t) + int'(o_sub[3*(4*t + i) +: 3])]
                                  && (o_words[9*(4*t + i) +: 9] == 9'd0
                                      || (recent[2*t +: 2] == 2'b00
                                          && con_free(con_count[2*(4+t) +: 2],
                                                      con_bus[2*(4+t) +: 2], 2'(i))));
      end
      tp_k_n[3*t +: 3] = next_after(tool_avail[8*t +: 8], tool_rr[3*t +: 3], 8);
    end
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 4; b++)
        owner_avail[4*j + b] = r_elig[4*j + b] && fresh[5*b + 4] && bus_count[2*b +: 2] != 2'd2
                               && con_free(con_count[2*j +: 2], con_bus[2*j +: 2], 2'(b));
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      tp_valid[t]       <= |tool_avail[8*t +: 8];
      tp_k[3*t +: 3]    <= tp_k_n[3*t +: 3];
      tp_sub[3*t +: 3]  <= o_sub[3*(4*t + int'(tp_k_n[3*t +: 2])) +: 3];
      tp_words[9*t +: 9] <= tp_k_n[3*t + 2] ? o_words[9*(4*t + int'(tp_k_n[3*t +: 2])) +: 9]
                                            : head_words[9*(5*int'(tp_k_n[3*t +: 2]) + t) +: 9];
      tp_mark[t]        <= tp_k_n[3*t + 2] && o_words[9*(4*t + int'(tp_k_n[3*t +: 2])) +: 9] == 9'd0;
    end
    for (int j = 0; j < 4; j++) begin
      rp_valid[j]      <= |owner_avail[4*j +: 4];
      rp_bus[2*j +: 2] <= 2'(next_after({4'd0, owner_avail[4*j +: 4]}, {1'b0, owner_rr[2*j +: 2]}, 4));
    end
  end

  // BUS GRANTS
  // Requester 0 of a bus is its redirect queue, requester 1 + T is tool T.
  logic [19:0] req;                      // 5b + r
  logic [7:0]  req_owner_input;
  logic [11:0] win;
  logic [7:0]  win_tool;
  logic [3:0]  granted;

  always_comb begin
    req             = '0;
    req_owner_input = '0;
    for (int b = 0; b < 4; b++) begin
      if (bus_count[2*b +: 2] != 2'd2) begin
        for (int j = 3; j >= 0; j--)
          if (rp_valid[j] && rp_bus[2*j +: 2] == 2'(b) && fresh[5*b + 4]
              && con_free(con_count[2*j +: 2], con_bus[2*j +: 2], 2'(b))) begin
            req[5*b]                  = 1'b1;
            req_owner_input[2*b +: 2] = 2'(j);
          end
        for (int t = 0; t < 4; t++)
          if (tp_valid[t] && tp_k[3*t +: 2] == 2'(b)) begin
            if (!tp_k[3*t + 2])
              req[5*b + 1 + t] = fresh[5*b + t] && !wait_group[4*t + b] && !recent[2*t]
                                 && con_free(con_count[2*(4+t) +: 2], con_bus[2*(4+t) +: 2], 2'(b));
            else
              req[5*b + 1 + t] = list_ok[5*(4*b + t) + int'(tp_sub[3*t +: 3])]
                                 && (tp_mark[t] || (!recent[2*t]
                                     && con_free(con_count[2*(4+t) +: 2], con_bus[2*(4+t) +: 2], 2'(b))));
          end
      end
      granted[b]          = req[5*b +: 5] != 5'd0;
      win[3*b +: 3]       = next_after({3'b000, req[5*b +: 5]}, bus_rr[3*b +: 3], 5);
      win_tool[2*b +: 2]  = 2'(win[3*b +: 3] - 3'd1);
    end
  end

  // RESERVATION AND CREDIT COUNTS
  logic [7:0]  bus_next;
  logic [15:0] con_next;
  logic [39:0] add_words, sub_words;
  logic [3:0]  tool_granted;
  logic [7:0]  d0_tool;
  logic [11:0] d0_sub;

  always_comb begin
    bus_next     = bus_count;
    con_next     = con_count;
    add_words    = '0;
    sub_words    = '0;
    tool_granted = '0;

    for (int c = 0; c < 8; c++)
      if (con_done[c]) con_next[2*c +: 2] = con_next[2*c +: 2] - 2'd1;

    for (int b = 0; b < 4; b++) begin
      d0_tool[2*b +: 2] = list_tool(rep_d0_list[5*b +: 5]);
      d0_sub[3*b +: 3]  = list_sub(rep_d0_list[5*b +: 5]);
      if (rep_done[b]) bus_next[2*b +: 2] = bus_next[2*b +: 2] - 2'd1;
      if (rep_cancel[b]) begin
        sub_words[10*int'(rep_cancel_tool[2*b +: 2]) +: 10] =
          sub_words[10*int'(rep_cancel_tool[2*b +: 2]) +: 10] + 10'(rep_cancel_words[9*b +: 9]);
        if (rep_cancel_words[9*b +: 9] != 9'd0)
          con_next[2*(4 + int'(rep_cancel_tool[2*b +: 2])) +: 2] =
            con_next[2*(4 + int'(rep_cancel_tool[2*b +: 2])) +: 2] - 2'd1;
      end
    end

    for (int b = 0; b < 4; b++)
      if (granted[b]) begin
        bus_next[2*b +: 2] = bus_next[2*b +: 2] + 2'd1;
        if (win[3*b +: 3] == 3'd0) begin
          con_next[2*int'(req_owner_input[2*b +: 2]) +: 2] =
            con_next[2*int'(req_owner_input[2*b +: 2]) +: 2] + 2'd1;
        end else if (!tp_mark[win_tool[2*b +: 2]]) begin
          con_next[2*(4 + int'(win_tool[2*b +: 2])) +: 2] =
            con_next[2*(4 + int'(win_tool[2*b +: 2])) +: 2] + 2'd1;
          add_words[10*int'(win_tool[2*b +: 2]) +: 10] =
            10'(tp_words[9*int'(win_tool[2*b +: 2]) +: 9]);
          tool_granted[win_tool[2*b +: 2]] = 1'b1;
        end
      end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_count   <= '0;
      con_count   <= '0;
      con_bus     <= '0;
      exp_tag     <= '0;
      wait_group  <= '0;
      wait_owner  <= '0;
      outstanding <= '0;
      credit      <= '0;
      recent      <= '0;
      beat_delay  <= '0;
      list_rr     <= '0;
      tool_rr     <= '0;
      owner_rr    <= '0;
      bus_rr      <= '0;
      grant_valid <= '0;
      pop         <= '0;
    end else begin
      bus_count   <= bus_next;
      con_count   <= con_next;
      grant_valid <= granted;

      // Group ends, then placeholder pops
      for (int b = 0; b < 4; b++)
        if (rep_d0[b] && rep_d0_group_end[b] && d0_sub[3*b +: 3] != 3'd4)
          wait_group[4*int'(d0_tool[2*b +: 2]) + int'(d0_sub[3*b +: 2])] <= 1'b0;

      for (int t = 0; t < 4; t++)
        for (int i = 0; i < 4; i++) begin
          pop[5*i + t] <= pop_now[4*t + i];
          if (pop_now[4*t + i]) begin
            wait_group[4*t + i]           <= 1'b1;
            wait_owner[2*(4*t + i) +: 2]  <= head_owner[2*(5*i + t) +: 2];
            exp_tag[5*i + t]              <= ~exp_tag[5*i + t];
          end
        end

      // Grants
      for (int b = 0; b < 4; b++) begin
        grant_cond[b] <= bus_count[2*b +: 2] != 2'd0;
        if (granted[b]) begin
          bus_rr[3*b +: 3] <= win[3*b +: 3];
          if (win[3*b +: 3] == 3'd0) begin
            grant_owner[b]           <= 1'b0;
            grant_queue[3*b +: 3]    <= 3'd4;
            grant_dest[8*b +: 8]     <= 8'd1 << req_owner_input[2*b +: 2];
            grant_words[9*b +: 9]    <= head_words[9*(5*b + 4) +: 9];
            exp_tag[5*b + 4]         <= ~exp_tag[5*b + 4];
            con_bus[2*int'(req_owner_input[2*b +: 2]) +: 2]  <= 2'(b);
            owner_rr[2*int'(req_owner_input[2*b +: 2]) +: 2] <= 2'(b);
          end else begin
            tool_rr[3*int'(win_tool[2*b +: 2]) +: 3] <= tp_k[3*int'(win_tool[2*b +: 2]) +: 3];
            grant_words[9*b +: 9] <= tp_words[9*int'(win_tool[2*b +: 2]) +: 9];
            if (!tp_mark[win_tool[2*b +: 2]])
              con_bus[2*(4 + int'(win_tool[2*b +: 2])) +: 2] <= 2'(b);
            if (!tp_k[3*int'(win_tool[2*b +: 2]) + 2]) begin
              grant_owner[b]        <= 1'b0;
              grant_queue[3*b +: 3] <= {1'b0, win_tool[2*b +: 2]};
              grant_dest[8*b +: 8]  <= 8'd16 << win_tool[2*b +: 2];
              exp_tag[5*b + int'(win_tool[2*b +: 2])] <= ~exp_tag[5*b + int'(win_tool[2*b +: 2])];
            end else begin
              grant_owner[b]       <= 1'b1;
              grant_list[5*b +: 5] <= 5'(5 * int'(win_tool[2*b +: 2])
                                         + int'(tp_sub[3*int'(win_tool[2*b +: 2]) +: 3]));
              grant_dest[8*b +: 8] <= tp_mark[win_tool[2*b +: 2]] ? 8'd0
                                                                  : 8'd16 << win_tool[2*b +: 2];
              list_rr[3*(4*b + int'(win_tool[2*b +: 2])) +: 3] <=
                tp_sub[3*int'(win_tool[2*b +: 2]) +: 3];
            end
          end
        end
      end

      // Transmit FIFO credit
      for (int t = 0; t < 4; t++) begin
        beat_delay[FREE_LAG*t +: FREE_LAG] <= {beat_delay[FREE_LAG*t +: FREE_LAG-1], tool_beat[t]};
        outstanding[10*t +: 10] <= outstanding[10*t +: 10] + add_words[10*t +: 10]
                                   - sub_words[10*t +: 10]
                                   - {9'd0, beat_delay[FREE_LAG*t + FREE_LAG-1]};
        credit[10*t +: 10] <= tx_free[10*t +: 10] > outstanding[10*t +: 10]
                              ? tx_free[10*t +: 10] - outstanding[10*t +: 10] : 10'd0;
        recent[2*t +: 2]   <= {recent[2*t], tool_granted[t]};
      end
    end
  end

  // STATISTICS
  // Up to four events per tool can meet in a cycle, so they are queued and sent one at a time.
  logic [15:0] group_backlog, frame_backlog;
  logic [15:0] group_sum, frame_sum;

  always_comb begin
    group_sum = group_backlog;
    frame_sum = frame_backlog;
    for (int t = 0; t < 4; t++)
      for (int b = 0; b < 4; b++)
        if (rep_d0[b] && d0_tool[2*b +: 2] == 2'(t)) begin
          if (rep_d0_group_end[b] && d0_sub[3*b +: 3] != 3'd4)
            group_sum[4*t +: 4] = group_sum[4*t +: 4] + 4'd1;
          if (rep_d0_frame[b])
            frame_sum[4*t +: 4] = frame_sum[4*t +: 4] + 4'd1;
        end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_backlog     <= '0;
      frame_backlog     <= '0;
      stat_groups       <= '0;
      stat_owner_frames <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        stat_groups[t]         <= group_sum[4*t +: 4] != 4'd0;
        stat_owner_frames[t]   <= frame_sum[4*t +: 4] != 4'd0;
        group_backlog[4*t +: 4] <= group_sum[4*t +: 4] - {3'd0, group_sum[4*t +: 4] != 4'd0};
        frame_backlog[4*t +: 4] <= frame_sum[4*t +: 4] - {3'd0, frame_sum[4*t +: 4] != 4'd0};
      end
    end
  end

endmodule
