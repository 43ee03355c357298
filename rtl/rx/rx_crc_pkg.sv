// Reflected CRC-32 of IEEE 802.3, shared by the FCS and payload checks.
package rx_crc_pkg;

  // Each user takes only some of these constants.
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;  // register after data and its FCS
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i])
        next = (next >> 1) ^ 32'hEDB8_8320;
      else
        next = next >> 1;
    end
    return next;
  endfunction

endpackage
