// CRC-32 of IEEE 802.3, one byte per call, reflected.
package npb_crc_pkg;

  /* verilator lint_off UNUSEDPARAM */
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;  // register after a frame and its own FCS
  localparam logic [31:0] CRC_POLY    = 32'hEDB8_8320;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ CRC_POLY;
      else                   next = next >> 1;
    end
    return next;
  endfunction

endpackage
