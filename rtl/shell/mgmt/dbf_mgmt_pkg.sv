// Management port addresses, request record and Ethernet CRC step
package dbf_mgmt_pkg;

  localparam logic [47:0] UNIT_MAC = 48'h02_4B_44_42_46_01;
  localparam logic [31:0] UNIT_IP  = {8'd192, 8'd168, 8'd10, 8'd2};
  localparam logic [15:0] UNIT_PORT = 16'd5005;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;

  localparam logic [31:0] SHELL_ID       = 32'h44420100;
  localparam logic [7:0]  FORMAT_VERSION = 8'd1;

  localparam int MAX_WORDS = 256;

  // Register of the reflected CRC after a good frame has run through it, FCS included
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef struct packed {
    logic        write;
    logic [7:0]  tag;
    logic [8:0]  count;
    logic [31:0] address;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } request_t;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

endpackage
