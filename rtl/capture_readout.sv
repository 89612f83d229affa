module capture_readout
  import eth_pkg::*;
#(
  // cycles from rd_en to rd_data in capture_buffer
  parameter int READ_LATENCY = 7
) (
  input  logic                    clk,
  input  logic                    rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_ETH_BITS-1:0] cfg_eth,
  /* verilator lint_on UNUSEDSIGNAL */

  // capture buffer, eth side
  input  logic                    cap_valid,
  input  logic [15:0]             cap_number,
  input  logic [15:0]             cap_post,
  input  logic [13:0]             cap_recorded,
  input  logic                    cap_on_acq,
  output logic                    cap_release,
  output logic                    rd_busy,
  output logic                    rd_en,
  output logic [13:0]             rd_symbol,
  output logic [4:0]              rd_sample,
  input  logic [7:0]              rd_data,

  // wire arbitration with eth_tx
  output logic                    cap_request,
  input  logic                    cap_grant,
  input  logic                    eth_tx_en,
  input  logic [7:0]              eth_tx_data,
  output logic                    tx_en,
  output logic [7:0]              tx_data
);

  localparam int          SAMPLE_BYTES  = 512;
  localparam int          PACKETS       = 360;
  localparam logic [7:0]  APP_TYPE_CAPTURE = 8'd2;
  localparam int          POS_MAC       = PREAMBLE_BYTES;
  localparam int          POS_PAYLOAD   = PREAMBLE_BYTES + MAC_HEADER_BYTES + IP_HEADER_BYTES +
                                          UDP_HEADER_BYTES + CAPTURE_HEADER_BYTES;
  localparam int          POS_FCS       = POS_PAYLOAD + SAMPLE_BYTES;
  localparam int          POS_LAST      = POS_FCS + FCS_BYTES - 1;
  localparam int          HEADER_BITS   = POS_PAYLOAD * 8;
  localparam logic [15:0] IP_TOTAL      = 16'(IP_HEADER_BYTES + UDP_HEADER_BYTES + CAPTURE_HEADER_BYTES + SAMPLE_BYTES);
  localparam logic [15:0] UDP_LENGTH    = 16'(UDP_HEADER_BYTES + CAPTURE_HEADER_BYTES + SAMPLE_BYTES);
  localparam int          READ_FIRST    = POS_PAYLOAD - READ_LATENCY;

  typedef enum logic [1:0] {IDLE, REQUEST, SEND, WAIT} state_t;
  typedef enum logic [1:0] {KIND_PREAMBLE, KIND_DATA, KIND_FCS} kind_t;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = {1'b0, value[31:1]} ^ ((data[i] ^ value[0]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  state_t       state;
  logic [9:0]   position;
  logic [8:0]   packet_index;
  logic [15:0]  ip_ident;
  logic [19:0]  checksum_sum;
  logic [15:0]  checksum_word;

  // addresses and capture fields, held for a whole datagram
  logic [47:0]  dst_mac;
  logic [47:0]  src_mac;
  logic [31:0]  src_ip;
  logic [31:0]  dst_ip;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;
  logic [15:0]  number;
  logic [15:0]  post;
  logic [13:0]  recorded;
  logic [7:0]   source;

  logic [15:0]  ip_checksum;
  logic [HEADER_BITS-1:0] header;
  logic [7:0]   header_byte [POS_PAYLOAD];

  // header bytes are picked one cycle ahead, as in eth_tx
  logic [6:0]   pick_index;
  logic [7:0]   header_pick;

  assign ip_checksum = ~checksum_sum[15:0];

  // first byte on the wire in the top bits
  assign header = {
    {7{8'h55}}, 8'hD5,
    dst_mac, src_mac, 16'h0800,
    8'h45, 8'h00, IP_TOTAL, ip_ident, 16'h4000, IP_TTL, 8'd17, ip_checksum, src_ip, dst_ip,
    src_port, dst_port, UDP_LENGTH, 16'h0000,
    CAPTURE_VERSION, APP_TYPE_CAPTURE, number, 7'b0, packet_index, 16'(PACKETS),
    post, 2'b0, recorded, source, 24'h0
  };

  always_comb
    for (int i = 0; i < POS_PAYLOAD; i++)
      header_byte[i] = header[HEADER_BITS - 8 - 8 * i +: 8];

  // ip header checksum, one word per preamble byte
  logic [159:0] checksum_words;

  assign checksum_words = {16'h0000, dst_ip, src_ip, IP_TTL, 8'd17, 16'h4000, ip_ident, IP_TOTAL, 16'h4500};

  // The release is not registered, so that the buffer has dropped cap_valid
  // before IDLE looks at it again.
  assign cap_release = state == SEND && position == 10'(POS_LAST) && packet_index == 9'(PACKETS - 1);
  assign rd_busy     = state != IDLE;
  assign rd_en       = state == SEND && position >= 10'(READ_FIRST) && position < 10'(READ_FIRST + SAMPLE_BYTES);

  // packet sequencing
  // The request drops one cycle before the last position, so that eth_tx
  // enters its gap in the cycle after that position, as it does after a
  // datagram of its own, and the wire gap is exactly twelve bytes.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      position      <= '0;
      pick_index    <= '0;
      header_pick   <= '0;
      packet_index  <= '0;
      ip_ident      <= '0;
      checksum_sum  <= '0;
      checksum_word <= '0;
      cap_request   <= 1'b0;
      rd_symbol     <= '0;
      rd_sample     <= '0;
      dst_mac       <= '0;
      src_mac       <= '0;
      src_ip        <= '0;
      dst_ip        <= '0;
      src_port      <= '0;
      dst_port      <= '0;
      number        <= '0;
      post          <= '0;
      recorded      <= '0;
      source        <= '0;
    end else begin
      case (state)
        IDLE: begin
          // a capture that was dropped by a reset restarts from its first packet
          if (!cap_valid) begin
            packet_index <= '0;
            rd_symbol    <= '0;
            rd_sample    <= '0;
          end else begin
            state       <= REQUEST;
            cap_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (!cap_valid) begin
            state       <= IDLE;
            cap_request <= 1'b0;
          end else if (cap_grant) begin
            state        <= SEND;
            position     <= '0;
            pick_index   <= 7'd1;
            header_pick  <= header_byte[0];
            checksum_sum <= '0;
            dst_mac      <= cfg_eth[CFG_ETH_DST_MAC +: 48];
            src_mac      <= cfg_eth[CFG_ETH_SRC_MAC +: 48];
            src_ip       <= cfg_eth[CFG_ETH_SRC_IP +: 32];
            dst_ip       <= cfg_eth[CFG_ETH_DST_IP +: 32];
            src_port     <= cfg_eth[CFG_ETH_SRC_PORT +: 16];
            dst_port     <= cfg_eth[CFG_ETH_CAPTURE_PORT +: 16];
            number       <= cap_number;
            post         <= cap_post;
            recorded     <= cap_recorded;
            source       <= cap_on_acq ? 8'd2 : 8'd1;
          end
        end

        SEND: begin
          position    <= position + 1'b1;
          header_pick <= header_byte[pick_index];
          if (pick_index != 7'(POS_PAYLOAD - 1))
            pick_index <= pick_index + 1'b1;

          checksum_word <= checksum_words[16 * position[3:0] +: 16];
          if (position >= 10'd1 && position <= 10'd10)
            checksum_sum <= checksum_sum + 20'(checksum_word);
          else if (position == 10'd11 || position == 10'd12)
            checksum_sum <= 20'(checksum_sum[15:0]) + 20'(checksum_sum[19:16]);

          if (rd_en) begin
            if (rd_sample == 5'd19) begin
              rd_sample <= '0;
              rd_symbol <= rd_symbol + 1'b1;
            end else begin
              rd_sample <= rd_sample + 1'b1;
            end
          end

          if (position == 10'(POS_LAST - 1))
            cap_request <= 1'b0;

          if (position == 10'(POS_LAST)) begin
            ip_ident <= ip_ident + 1'b1;
            if (packet_index == 9'(PACKETS - 1)) begin
              state        <= IDLE;
              packet_index <= '0;
            end else begin
              state        <= WAIT;
              position     <= '0;
              packet_index <= packet_index + 1'b1;
            end
          end
        end

        // the next packet is asked for only after eth_tx's own gap has run
        WAIT: begin
          position <= position + 1'b1;
          if (!cap_valid)
            state <= IDLE;
          else if (position == 10'd9) begin
            state       <= REQUEST;
            cap_request <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // byte select
  kind_t       stage_kind;
  logic        stage_valid;
  logic [7:0]  stage_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid <= 1'b0;
      stage_kind  <= KIND_PREAMBLE;
      stage_byte  <= '0;
    end else begin
      stage_valid <= state == SEND;
      if (position < 10'(POS_MAC)) begin
        stage_kind <= KIND_PREAMBLE;
        stage_byte <= header_pick;
      end else if (position < 10'(POS_PAYLOAD)) begin
        stage_kind <= KIND_DATA;
        stage_byte <= header_pick;
      end else if (position < 10'(POS_FCS)) begin
        stage_kind <= KIND_DATA;
        stage_byte <= rd_data;
      end else begin
        stage_kind <= KIND_FCS;
        stage_byte <= 8'h00;
      end
    end

  // fcs and output
  logic        own_en;
  logic [7:0]  own_data;
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      own_en   <= 1'b0;
      own_data <= '0;
      crc      <= '1;
    end else begin
      own_en <= stage_valid;
      if (!stage_valid) begin
        own_data <= '0;
      end else begin
        case (stage_kind)
          KIND_PREAMBLE: begin
            own_data <= stage_byte;
            crc      <= '1;
          end
          KIND_DATA: begin
            own_data <= stage_byte;
            crc      <= crc32_byte(crc, stage_byte);
          end
          default: begin
            own_data <= ~crc[7:0];
            crc      <= {8'hFF, crc[31:8]};
          end
        endcase
      end
    end

  // eth_tx is silent while it grants the wire
  assign tx_en   = own_en | eth_tx_en;
  assign tx_data = own_en ? own_data : eth_tx_data;

endmodule
