// Slice parameters and the packet context passed to the merge
package int_slice_pkg;

  // Longest record in 32-bit words (9 to 12)
  localparam int RECORD_WORDS = 9;

  localparam int BEAT_BYTES = 64;
  localparam int RING_DEPTH = 64;

  // Parsed headers waiting for the merge, which also bounds the credits out
  localparam int HEADER_DEPTH = 8;

  // E flag in the first byte of the INT-MD header, after the version and D
  localparam int E_FLAG_BIT = 2;

  // Per-packet context, one for every packet in ring order. The header
  // fields hold the values to write when insert or set_e is set. The merge
  // sets the E flag in the packet's own byte.
  typedef struct packed {
    logic        insert;
    logic        set_e;
    logic [6:0]  stack_head;
    logic [3:0]  words;
    logic [6:0]  ip_offset;
    logic [6:0]  udp_offset;
    logic [15:0] ip_length;
    logic [15:0] ip_checksum;
    logic [15:0] udp_length;
    logic [15:0] udp_checksum;
    logic [7:0]  shim_length;
    logic [7:0]  hop_count;
  } pkt_ctx_t;

  // Parsed header of an INT packet that gets a record or the E flag, as it
  // waits in the parser's queue for its metadata. Header fields are the
  // values found in the packet.
  typedef struct packed {
    logic        set_e;
    logic [3:0]  words;
    logic [8:0]  instructions;
    logic        vlan;
    logic [3:0]  ihl;
    logic [15:0] ip_length;
    logic [15:0] ip_checksum;
    logic [15:0] udp_length;
    logic [15:0] udp_checksum;
    logic [7:0]  shim_length;
    logic        e_flag;
    logic [7:0]  hop_count;
  } pkt_desc_t;

endpackage
