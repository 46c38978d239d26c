// Owner engine layouts: context states, descriptor, list entry, link entry and list operations.
package npb_owner_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // CONTEXT STATES
  localparam logic [2:0] ST_FREE      = 3'd0;
  localparam logic [2:0] ST_HOLDING   = 3'd1;
  localparam logic [2:0] ST_RELEASED  = 3'd2;
  localparam logic [2:0] ST_LINGERING = 3'd3;
  localparam logic [2:0] ST_UNTRACKED = 3'd4;

  // MATCH DESCRIPTOR, the key goes to its own block RAM in eight rows of 36 bits
  localparam int DS_NH     = 0;     // 8
  localparam int DS_FP     = 8;     // 30
  localparam int DS_END    = 38;    // 14, end of the fragment in 8-byte units
  localparam int DS_START  = 52;    // 13, fragment offset in 8-byte units
  localparam int DS_MORE   = 65;
  localparam int DS_IPV6   = 66;
  localparam int DS_LENGTH = 67;    // 11
  localparam int DS_TINY   = 78;
  localparam int DS_RSV    = 79;
  localparam int DS_TV     = 80;
  localparam int DS_TOOL   = 81;    // 2
  localparam int DS_SRC    = 83;    // 2
  localparam int DS_HEAD   = 85;    // 10
  localparam int DESC_W    = 95;

  // Every fragment between admission and commit holds a context credit, and there are 61
  // (4 x 15 and the reserve), so 64 queue entries never overflow. A key entry is reused only
  // 64 frames later, when its own frame must have been committed.
  localparam int DESC_DEPTH = 64;

  // FRAME RECORD: length, source tap, tool_valid, overlap, duplicate
  localparam int REC_W     = 16;

  // LIST ENTRY: next frame, marks after this frame, next frame starts a group, record
  localparam int EN_NEXT   = 26;    // 10
  localparam int EN_MARKS  = 17;    // 9
  localparam int EN_NGS    = 16;
  localparam int ENTRY_W   = 36;

  // LINK ENTRY: uses_reserve, tiny_hint, frag_distance of the head cell, next cell
  localparam int LINK_W    = 18;

  // LIST OPERATIONS
  localparam logic [2:0] OP_NONE       = 3'd0;
  localparam logic [2:0] OP_HOLD       = 3'd1;
  localparam logic [2:0] OP_ENQUEUE    = 3'd2;
  localparam logic [2:0] OP_SPLICE     = 3'd3;
  localparam logic [2:0] OP_APPEND     = 3'd4;
  localparam logic [2:0] OP_FREE_CHAIN = 3'd5;
  localparam logic [2:0] OP_DISCARD    = 3'd6;  // set by the list engine at the take

  localparam int OP_KIND       = 0;   // 3
  localparam int OP_MARK       = 3;
  localparam int OP_MARK_LIST  = 4;   // 5
  localparam int OP_LIST       = 9;   // 5
  localparam int OP_GROUP      = 14;  // target list is a group list
  localparam int OP_TRACK      = 15;  // the frame becomes the context's open group
  localparam int OP_CONTEXT    = 16;  // 6
  localparam int OP_FRAME      = 22;  // 10
  localparam int OP_REC        = 32;  // 16
  localparam int OP_CHAIN_HEAD = 48;  // 10
  localparam int OP_CHAIN_TAIL = 58;  // 10
  localparam int OP_TAIL_REC   = 68;  // 16
  localparam int OP_HAS_CHAIN  = 84;
  localparam int OP_TOOL       = 85;  // 2
  localparam int OP_RELEASE    = 87;  // the first fragment that releases its context
  localparam int OP_W          = 88;

  // WALKER CHAIN RECORD: head and tail frame, kind, tool of a discard
  localparam int CH_HEAD       = 0;   // 10
  localparam int CH_TAIL       = 10;  // 10
  localparam int CH_DISCARD    = 20;
  localparam int CH_TOOL       = 21;  // 2
  localparam int CH_W          = 23;
  localparam int CHAIN_DEPTH   = 64;

  // CONTEXT RECORD
  localparam int CX_TOOL       = 0;   // 2
  localparam int CX_FIRST_TAP  = 2;   // 2
  localparam int CX_OPENER     = 4;   // 2
  localparam int CX_OPENER_RSV = 6;
  localparam int CX_CHAIN_HEAD = 7;   // 10
  localparam int CX_CHAIN_TAIL = 17;  // 10
  localparam int CX_TAIL_REC   = 27;  // 16
  localparam int CX_HAVE_LAST  = 43;
  localparam int CX_LAST_END   = 44;  // 14
  localparam int CX_UNTRACKED  = 58;
  localparam int CX_FP         = 59;  // 30
  localparam int CX_MASK       = 89;  // 8, intervals in use
  localparam int CX_TAPS       = 97;  // 4, taps sent an open notice
  localparam int CX_W          = 101;

  // INTERVAL: start (13 bits) and end (14 bits), two banks of four per context
  localparam int IV_W          = 27;

  /* verilator lint_on UNUSEDPARAM */

  // Index of the lowest set bit. The bit is isolated by a carry chain and then encoded by
  // OR trees, because a priority loop would be synthesized as a chain of 64 muxes.
  function automatic logic [5:0] lowest_set(input logic [63:0] vector);
    logic [63:0] single;
    logic [5:0]  index;
    single = vector & (~vector + 64'd1);
    index  = '0;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> b) & 1) == 1) index[b] = index[b] | single[i];
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] make_rec(input logic [10:0] length, input logic [1:0] src,
                                           input logic tool_valid, input logic overlap,
                                           input logic duplicate);
    return {length, src, tool_valid, overlap, duplicate};
  endfunction

  function automatic logic [4:0] group_list(input logic [1:0] tool, input logic [1:0] tap);
    return 5'({tool, 2'b00}) + 5'(tool) + 5'(tap);
  endfunction

  function automatic logic [4:0] free_list(input logic [1:0] tool);
    return 5'({tool, 2'b00}) + 5'(tool) + 5'd4;
  endfunction

  // DESCRIPTOR QUEUE SPLIT
  // The distributed RAM part holds what the fingerprint and key stages read: the low 16
  // fingerprint bits, Next Header and IP version. The block RAM part holds the rest.
  localparam int DESC_BLOCK_W = 70;
  localparam int DESC_FAST_W  = 25;

  function automatic logic [DESC_BLOCK_W-1:0] desc_block_fields(input logic [DESC_W-1:0] d);
    return {d[DS_FP + 16 +: 14], d[DS_END +: 14], d[DS_START +: 13], d[DS_MORE],
            d[DS_LENGTH +: 11], d[DS_TINY], d[DS_RSV], d[DS_TV], d[DS_TOOL +: 2],
            d[DS_SRC +: 2], d[DS_HEAD +: 10]};
  endfunction

  function automatic logic [DESC_FAST_W-1:0] desc_fast_fields(input logic [DESC_W-1:0] d);
    return {d[DS_FP +: 16], d[DS_NH +: 8], d[DS_IPV6]};
  endfunction

  function automatic logic [DESC_W-1:0] desc_join(input logic [DESC_BLOCK_W-1:0] b,
                                                 input logic [DESC_FAST_W-1:0] f);
    logic [DESC_W-1:0] d;
    d = '0;
    {d[DS_FP + 16 +: 14], d[DS_END +: 14], d[DS_START +: 13], d[DS_MORE], d[DS_LENGTH +: 11],
     d[DS_TINY], d[DS_RSV], d[DS_TV], d[DS_TOOL +: 2], d[DS_SRC +: 2], d[DS_HEAD +: 10]} = b;
    {d[DS_FP +: 16], d[DS_NH +: 8], d[DS_IPV6]} = f;
    return d;
  endfunction

  // Lowest set bit of 16, for the key check's pick. The groups of four are encoded side by
  // side and the lowest group with a bit selects its index, so the pick of row 3 reaches the
  // key RAM address in three LUT levels instead of a carry chain and four OR levels.
  function automatic logic [3:0] lowest_set16(input logic [15:0] vector);
    logic [2:0] any;
    logic [1:0] low [4];
    logic [1:0] group;
    for (int g = 0; g < 4; g++) begin
      if (g < 3) any[g] = |vector[4 * g +: 4];
      low[g] = vector[4 * g] ? 2'd0 : vector[4 * g + 1] ? 2'd1 : vector[4 * g + 2] ? 2'd2 : 2'd3;
    end
    group = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
    return {group, low[group]};
  endfunction

endpackage
