// Shared constants of the broker: descriptor fields, kinds, sizes.
package npb_pkg;

  // Every unit uses a different subset of these constants.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int SLICES        = 4;
  localparam int MAX_FRAME     = 2000;   // bytes, FCS included
  localparam int MIN_FRAME     = 64;
  localparam int QUEUE_WORDS   = 512;    // each crossbar queue
  localparam int CELL_BYTES    = 32;
  localparam int OWNER_CELLS   = 1024;
  localparam int POOL_CELLS    = 240;    // per source and owner
  localparam int RESERVE_CELLS = 63;
  localparam int CONTEXTS      = 64;
  localparam int POOL_CONTEXTS = 15;     // per source and owner
  localparam int INTERVALS     = 8;
  localparam int RELEASE_LISTS = 20;     // 5 per tool: four group lists and the free list

  // QUEUE INDEX
  localparam logic [2:0] QUEUE_REDIRECT = 3'd4;

  // DESCRIPTOR KINDS
  localparam logic [1:0] KIND_FRAME       = 2'd0;
  localparam logic [1:0] KIND_FRAGMENT    = 2'd1;
  localparam logic [1:0] KIND_PLACEHOLDER = 2'd2;
  localparam logic [1:0] KIND_GROUP_MARK  = 2'd3;

  // D0 FIELDS
  localparam int D0_KIND_HI       = 63;
  localparam int D0_KIND_LO       = 62;
  localparam int D0_SRC_HI        = 61;
  localparam int D0_SRC_LO        = 60;
  localparam int D0_TOOL_HI       = 59;
  localparam int D0_TOOL_LO       = 58;
  localparam int D0_OWNER_HI      = 57;
  localparam int D0_OWNER_LO      = 56;
  localparam int D0_TOOL_VALID    = 55;
  localparam int D0_USES_RESERVE  = 54;
  localparam int D0_TINY_HINT     = 53;
  localparam int D0_OVERLAP       = 52;
  localparam int D0_DUPLICATE     = 51;
  localparam int D0_TINY          = 50;
  localparam int D0_GROUP_END     = 49;
  localparam int D0_FRAG_DIST_HI  = 48;
  localparam int D0_FRAG_DIST_LO  = 43;
  localparam int D0_LENGTH_HI     = 42;
  localparam int D0_LENGTH_LO     = 32;
  localparam int D0_HASH_HI       = 31;
  localparam int D0_HASH_LO       = 0;

  // D1 FIELDS
  localparam int D1_VLAN_HI       = 63;
  localparam int D1_VLAN_LO       = 62;
  localparam int D1_IPV6          = 61;
  localparam int D1_MORE          = 60;
  localparam int D1_OFFSET_HI     = 59;
  localparam int D1_OFFSET_LO     = 47;
  localparam int D1_PAYLOAD_HI    = 46;
  localparam int D1_PAYLOAD_LO    = 31;
  localparam int D1_FP_HI         = 29;
  localparam int D1_FP_LO         = 0;

  // COUNTER UNITS
  localparam int UNIT_RX     = 0;
  localparam int UNIT_PARSER = 4;
  localparam int UNIT_OWNER  = 8;
  localparam int UNIT_TOOL   = 12;

  // Words of a frame of the given length in bytes.
  function automatic logic [8:0] frame_words(input logic [10:0] length);
    frame_words = 9'((length + 11'd7) >> 3);
  endfunction

  // Owner cells of a frame of the given length in bytes.
  function automatic logic [6:0] frame_cells(input logic [10:0] length);
    frame_cells = 7'((length + 11'd31) >> 5);
  endfunction

  // Placeholder or group mark beat.
  function automatic logic [63:0] marker_beat(input logic [1:0] kind, input logic [1:0] src_tap,
                                              input logic [1:0] tool, input logic [1:0] owner,
                                              input logic group_end);
    logic [63:0] beat;
    beat = '0;
    beat[D0_KIND_HI:D0_KIND_LO]   = kind;
    beat[D0_SRC_HI:D0_SRC_LO]     = src_tap;
    beat[D0_TOOL_HI:D0_TOOL_LO]   = tool;
    beat[D0_OWNER_HI:D0_OWNER_LO] = owner;
    beat[D0_GROUP_END]            = group_end;
    return beat;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
