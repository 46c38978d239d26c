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
  input  logic [3:0]   cfg_tool_enable,
  input  logic         tick_us,

  // DISABLED TOOL DISCARDS, one pulse per frame freed
  output logic         discard_valid,
  output logic [1:0]   discard_tool,

  output logic [15:0]  stat_event
);

  import npb_owner_pkg::*;

  // RESET COPIES
  // The owner spans about 80 columns of its band, so each part takes its own registered copy
  // of rst. Every part is released in the same cycle, one after rst.
  logic free_rst, input_rst, match_rst, lists_rst, release_rst, credit_rst;

  npb_reg_copy #(.INIT(1'b1)) free_reset    (.clk, .in(rst), .out(free_rst));
  npb_reg_copy #(.INIT(1'b1)) input_reset   (.clk, .in(rst), .out(input_rst));
  npb_reg_copy #(.INIT(1'b1)) match_reset   (.clk, .in(rst), .out(match_rst));
  npb_reg_copy #(.INIT(1'b1)) lists_reset   (.clk, .in(rst), .out(lists_rst));
  npb_reg_copy #(.INIT(1'b1)) release_reset (.clk, .in(rst), .out(release_rst));
  npb_reg_copy #(.INIT(1'b1)) credit_reset  (.clk, .in(rst), .out(credit_rst));

  // FREE CELLS
  logic       swept;
  logic       push;
  logic [9:0] push_cell;
  logic       free_take;
  logic       free_valid;
  logic [9:0] free_cell;
  logic       free_empty_take;
  logic       free_link_write;
  logic [9:0] free_link_address;
  logic [9:0] free_link_data;
  logic       pop_read;
  logic [9:0] pop_address;
  logic       pop_granted;
  logic       pop_data_valid;
  logic [9:0] pop_data;
  logic       link_write;

  npb_owner_free free_cells (
    .clk, .rst(free_rst), .swept, .push, .push_cell, .take(free_take), .cell_valid(free_valid),
    .next_cell(free_cell), .empty_take(free_empty_take),
    .input_writes(link_write), .link_write(free_link_write), .link_address(free_link_address),
    .link_data(free_link_data),
    .pop_read, .pop_address, .pop_granted, .pop_data_valid, .pop_data
  );

  // The ready flag leaves for the parsers and the top level, and enables the input, the
  // lists and the credits. Each of the four takes its own kept register of the same value,
  // so none of them pulls the others' routes across the owner.
  logic ready_next, input_enable, lists_enable, credit_enable;

  assign ready_next = swept && !free_rst;

  npb_reg_copy ready_copy        (.clk, .in(ready_next), .out(ready));
  npb_reg_copy input_enable_copy (.clk, .in(ready_next), .out(input_enable));
  npb_reg_copy lists_enable_copy (.clk, .in(ready_next), .out(lists_enable));
  npb_reg_copy credit_enable_copy (.clk, .in(ready_next), .out(credit_enable));

  // INPUT
  logic              buffer_write;
  logic [11:0]       buffer_write_address;
  logic [71:0]       buffer_write_data;
  logic [9:0]        link_write_address;
  logic [17:0]       link_write_data;
  logic              desc_push;
  logic [DESC_W-1:0] desc;
  logic              key_write;
  logic [8:0]        key_address;
  logic [35:0]       key_data;
  logic              fragment_event;

  npb_owner_input input_path (
    .clk, .rst(input_rst), .enable(input_enable), .oi_valid, .oi_data, .oi_sop, .oi_eop,
    .free_cell, .free_take,
    .buffer_write, .buffer_address(buffer_write_address), .buffer_data(buffer_write_data),
    .link_write, .link_address(link_write_address), .link_data(link_write_data),
    .desc_push, .desc, .key_write, .key_address, .key_data, .fragment_event
  );

  // BUFFER AND CELL LINKS
  logic [11:0] buffer_read_address;
  logic [71:0] buffer_read_data;
  logic [9:0]  link_read_address;
  logic [17:0] link_read_data;

  npb_owner_ram #(.WIDTH(72), .DEPTH(4096)) buffer (
    .clk, .write(buffer_write), .write_address(buffer_write_address), .write_data(buffer_write_data),
    .read_address(buffer_read_address), .read_data(buffer_read_data)
  );

  // the input path owns the write port, the free stack takes the cycles it leaves
  npb_owner_ram #(.WIDTH(LINK_W), .DEPTH(1024)) links (
    .clk, .write(link_write || free_link_write),
    .write_address(link_write ? link_write_address : free_link_address),
    .write_data(link_write ? link_write_data : {8'd0, free_link_data}),
    .read_address(link_read_address), .read_data(link_read_data)
  );

  // CONTEXTS
  logic            desc_overflow;
  logic            op_push;
  logic [OP_W-1:0] op;
  logic            op_space;
  logic            context0_valid;
  logic [1:0]      context0_source;
  logic            context1_valid;
  logic [1:0]      context1_source;
  logic [15:0]     match_event;
  logic [8:0]      hold_us;
  logic [15:0]     reasm_us;
  logic            tick;

  // The microsecond strobe comes from the register block at the far side of the die, so the
  // owner takes its own copy. Its timers then count a cycle after those of other units.
  always_ff @(posedge clk) begin
    hold_us  <= cfg_hold_us;
    reasm_us <= cfg_reasm_us;
    tick     <= !rst && tick_us;
  end

  npb_owner_match match (
    .clk, .rst(match_rst), .desc_push, .desc, .key_write, .key_address, .key_data, .desc_overflow,
    .op_push, .op, .op_space,
    .context0_valid, .context0_source, .context1_valid, .context1_source,
    .cn_valid, .cn_open, .cn_context, .cn_tap, .cn_tool, .cn_fingerprint,
    .cfg_hold_us(hold_us), .cfg_reasm_us(reasm_us), .tick_us(tick), .stat_event(match_event)
  );

  // RELEASE LISTS
  logic        release_start;
  logic        release_mark;
  logic [4:0]  release_list;
  logic [9:0]  release_frame;
  logic [15:0] release_rec;
  logic        release_group_end;
  logic [49:0] release_prefetch;
  logic        prefetch_request;
  logic [9:0]  prefetch_frame;
  logic        prefetch_accept;
  logic        prefetch_done;
  logic        prefetch_abort;
  logic [49:0] prefetch_data;
  logic            chain_push;
  logic [CH_W-1:0] chain_record;
  logic            chain_space;
  logic        walk_read;
  logic [9:0]  walk_address;
  logic        walk_granted;
  logic        walk_data_valid;
  logic [35:0] walk_data;
  logic        marks_overflow;

  // The tool enables are sampled by the list engine, one register behind the pins.
  logic [3:0]  tool_enable;

  always_ff @(posedge clk)
    tool_enable <= cfg_tool_enable;

  npb_owner_lists lists (
    .clk, .rst(lists_rst), .enable(lists_enable), .op_push, .op, .op_space,
    .ol_grant, .ol_grant_list, .ol_head_valid, .ol_head_words,
    .release_start, .release_mark, .release_list, .release_frame, .release_rec, .release_group_end,
    .release_prefetch, .prefetch_request, .prefetch_frame, .prefetch_accept,
    .prefetch_done, .prefetch_abort, .prefetch_data,
    .tool_enable, .chain_push, .chain_record, .chain_space,
    .walk_read, .walk_address, .walk_granted, .walk_data_valid, .walk_data, .marks_overflow
  );

  // RELEASE OUTPUT AND CHAIN WALK
  logic       stream_return;
  logic [1:0] stream_source;
  logic [6:0] stream_cells;
  logic       stream_reserve;
  logic       walk_return;
  logic [1:0] walk_source;
  logic [6:0] walk_cells;
  logic       walk_reserve;
  logic       released_event;
  logic       expired_event;
  logic       discard_event;

  npb_owner_release #(.OWNER_ID(OWNER_ID)) release_path (
    .clk, .rst(release_rst), .release_start, .release_mark, .release_list, .release_frame, .release_rec,
    .release_group_end, .release_prefetch,
    .prefetch_request, .prefetch_frame, .prefetch_accept, .prefetch_done,
    .prefetch_abort, .prefetch_data,
    .buffer_address(buffer_read_address), .buffer_data(buffer_read_data),
    .link_address(link_read_address), .link_data(link_read_data),
    .push, .push_cell, .pop_read, .pop_address, .pop_granted, .pop_data_valid, .pop_data,
    .chain_push, .chain_record, .chain_space,
    .walk_read, .walk_address, .walk_granted, .walk_data_valid, .walk_data,
    .stream_return, .stream_source, .stream_cells, .stream_reserve,
    .walk_return, .walk_source, .walk_cells, .walk_reserve,
    .oo_valid, .oo_data, .oo_sop, .oo_eop, .oo_bytes,
    .released_event, .expired_event, .discard_event, .discard_tool
  );

  // CREDITS AND RESERVE
  npb_owner_credit credit (
    .clk, .rst(credit_rst), .enable(credit_enable), .rsv_request, .rsv_answer_valid, .rsv_answer_source,
    .rsv_answer_granted,
    .context0_valid, .context0_source, .context1_valid, .context1_source,
    .cells0_valid(stream_return), .cells0_source(stream_source), .cells0_count(stream_cells),
    .cells0_reserve(stream_reserve),
    .cells1_valid(walk_return), .cells1_source(walk_source), .cells1_count(walk_cells),
    .cells1_reserve(walk_reserve),
    .cr_valid, .cr_source, .cr_cells, .cr_context
  );

  // The length comes from D0, and the cell credits guarantee a free cell.
  logic unused;
  assign unused = ^{oi_bytes, free_valid};

  // COUNTER EVENTS
  always @* begin
    stat_event     = match_event;
    stat_event[0]  = fragment_event;
    stat_event[4]  = expired_event;
    stat_event[11] = released_event;
    stat_event[14] = discard_event;
  end

  assign discard_valid = discard_event;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!desc_overflow)   else $error("owner %0d: descriptor queue overflow", OWNER_ID);
      assert (!free_empty_take) else $error("owner %0d: no free cell", OWNER_ID);
      assert (!marks_overflow)  else $error("owner %0d: mark count overflow", OWNER_ID);
    end
  end
`endif

endmodule
