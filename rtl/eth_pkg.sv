package eth_pkg;

  // eth configuration bundle
  localparam int          CFG_ETH_BITS          = 256;
  localparam int          CFG_ETH_ENABLE        = 0;    // 1 bit
  localparam int          CFG_ETH_DST_MAC       = 16;   // 48 bits, first byte on the wire in 47:40
  localparam int          CFG_ETH_SRC_MAC       = 64;   // 48 bits
  localparam int          CFG_ETH_SRC_IP        = 112;  // 32 bits, first byte in 31:24
  localparam int          CFG_ETH_DST_IP        = 144;  // 32 bits
  localparam int          CFG_ETH_SRC_PORT      = 176;  // 16 bits
  localparam int          CFG_ETH_DST_PORT      = 192;  // 16 bits, payload datagrams
  localparam int          CFG_ETH_CAPTURE_PORT  = 208;  // 16 bits, capture readout
  localparam logic        ETH_ENABLE_RESET      = 1'b0;

  // eth status bundle
  localparam int          STATUS_ETH_BITS       = 32;
  localparam int          ST_ETH_DATAGRAMS      = 0;    // 16 bits, payload datagrams sent
  localparam int          ST_ETH_ABANDONED      = 16;   // 16 bits, second parts not sent after a ring reset

  // frame ring
  localparam int          RING_BYTES            = 8192;
  localparam int          RING_ADDR_BITS        = 13;
  localparam int          DESC_DEPTH            = 16;
  localparam int          DESC_ADDR_BITS        = 4;

  // datagram layout, in bytes
  localparam int          PREAMBLE_BYTES        = 8;
  localparam int          MAC_HEADER_BYTES      = 14;
  localparam int          IP_HEADER_BYTES       = 20;
  localparam int          UDP_HEADER_BYTES      = 8;
  localparam int          APP_FINGER_BYTES      = 3;    // energy 16 bits, offset 8 bits
  localparam int          APP_HEADER_BYTES      = 16 + 8 * APP_FINGER_BYTES;
  localparam int          CAPTURE_HEADER_BYTES  = 16;
  localparam int          IP_MTU                = 1500;
  localparam int          PART_MAX              = IP_MTU - IP_HEADER_BYTES - UDP_HEADER_BYTES - APP_HEADER_BYTES;
  localparam int          MIN_FRAME_BYTES       = 60;   // without FCS, below every payload datagram
  localparam int          FCS_BYTES             = 4;
  localparam int          GAP_BYTES             = 12;

  // application header
  localparam logic [7:0]  APP_VERSION           = 8'd2;
  localparam logic [7:0]  CAPTURE_VERSION       = 8'd1;
  localparam logic [7:0]  APP_TYPE_PAYLOAD      = 8'd1;
  localparam logic [7:0]  IP_TTL                = 8'd64;

endpackage
