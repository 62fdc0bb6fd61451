// Ethernet constants and the CRC-32 step shared by the receive and transmit MACs.
package eth_pkg;

  localparam logic [31:0] CRC32_POLY    = 32'hEDB88320;  // reflected
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;  // register after a good FCS

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;

  localparam int RX_BUFFER_AW = 11;      // 2,048-byte receive ring
  localparam int MAX_FRAME    = 1536;    // longest frame kept, without FCS

  // One byte of the reflected CRC-32, least significant bit first.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? CRC32_POLY : 32'h0);
    return next;
  endfunction

  function automatic logic [11:0] gray(input logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [11:0] ungray(input logic [11:0] value);
    logic [11:0] result;
    result[11] = value[11];
    for (int i = 10; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

endpackage
