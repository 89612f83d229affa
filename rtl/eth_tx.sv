module eth_tx
  import eth_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [CFG_ETH_BITS-1:0]     cfg_eth,

  // frame ring
  input  logic                        desc_valid,
  input  logic [RING_ADDR_BITS-1:0]   desc_start,
  input  logic [10:0]                 desc_length,
  input  logic [15:0]                 desc_sequence,
  input  logic [7:0]                  desc_status,
  input  logic [uwb_pkg::FINGERS*16-1:0] desc_finger_energy,
  input  logic [uwb_pkg::FINGERS*8-1:0]  desc_finger_offset,
  output logic                        desc_pop,
  output logic                        rd_en,
  output logic [RING_ADDR_BITS-1:0]   rd_addr,
  input  logic [7:0]                  rd_data,
  output logic                        rd_busy,
  input  logic                        ring_ready,

  // capture readout arbitration
  input  logic                        cap_request,
  output logic                        cap_grant,

  // to rgmii_tx
  output logic                        tx_en,
  output logic [7:0]                  tx_data,

  output logic [STATUS_ETH_BITS-1:0]  status_eth
);

  localparam int POS_MAC     = PREAMBLE_BYTES;
  localparam int POS_PAYLOAD = PREAMBLE_BYTES + MAC_HEADER_BYTES + IP_HEADER_BYTES +
                               UDP_HEADER_BYTES + APP_HEADER_BYTES;
  localparam int HEADER_BITS = POS_PAYLOAD * 8;
  localparam int FINGERS     = uwb_pkg::FINGERS;

  // the header alone exceeds the minimum frame, so no datagram is padded
  if (POS_PAYLOAD + 1 < PREAMBLE_BYTES + MIN_FRAME_BYTES) begin : g_padding
    $error("payload datagrams would need padding");
  end

  typedef enum logic [2:0] {IDLE, PREPARE, SEND, GAP, CAPTURE} state_t;
  typedef enum logic [1:0] {KIND_PREAMBLE, KIND_DATA, KIND_FCS} kind_t;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = {1'b0, value[31:1]} ^ ((data[i] ^ value[0]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  function automatic logic [15:0] saturate_inc(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 1'b1;
  endfunction

  state_t       state;
  logic         enable;

  // frame and part
  logic         frame_active;
  logic [RING_ADDR_BITS-1:0] frame_start;
  logic [10:0]  frame_length;
  logic [15:0]  frame_sequence;
  logic [7:0]   frame_status;
  logic [FINGERS*16-1:0] frame_energy;
  logic [FINGERS*8-1:0]  frame_offset;
  logic [1:0]   part_count;
  logic [1:0]   part_index;
  logic [10:0]  part_offset;
  logic [10:0]  part_length;
  logic [10:0]  frame_remaining;
  logic [10:0]  part_next_length;

  // datagram
  logic [10:0]  position;
  logic [10:0]  payload_end;
  logic [10:0]  last_position;
  logic [10:0]  read_count;
  logic [15:0]  ip_ident;
  logic [19:0]  checksum_sum;
  logic [3:0]   gap_count;

  // addresses, held for a whole datagram
  logic [47:0]  dst_mac;
  logic [47:0]  src_mac;
  logic [31:0]  src_ip;
  logic [31:0]  dst_ip;
  logic [15:0]  src_port;
  logic [15:0]  dst_port;

  logic [15:0]  datagrams;
  logic [15:0]  abandoned;

  assign enable           = cfg_eth[CFG_ETH_ENABLE];
  assign part_next_length = (frame_remaining > 11'(PART_MAX)) ? 11'(PART_MAX) : frame_remaining;
  assign rd_busy          = frame_active;
  assign status_eth       = {abandoned, datagrams};

  // header bytes
  logic [15:0]  ip_total;
  logic [15:0]  udp_length;
  logic [15:0]  ip_checksum;
  logic [HEADER_BITS-1:0] header;
  logic [FINGERS*24-1:0]  finger_fields;

  assign ip_checksum = ~checksum_sum[15:0];

  // finger 0 first, energy then offset
  always_comb
    for (int i = 0; i < FINGERS; i++)
      finger_fields[24 * (FINGERS - 1 - i) +: 24] = {frame_energy[16 * i +: 16], frame_offset[8 * i +: 8]};

  // first byte on the wire in the top bits
  assign header = {
    {7{8'h55}}, 8'hD5,
    dst_mac, src_mac, 16'h0800,
    8'h45, 8'h00, ip_total, ip_ident, 16'h4000, IP_TTL, 8'd17, ip_checksum, src_ip, dst_ip,
    src_port, dst_port, udp_length, 16'h0000,
    APP_VERSION, APP_TYPE_PAYLOAD, frame_sequence, 5'b0, frame_length, 5'b0, part_offset,
    6'b0, part_index, 6'b0, part_count, frame_status, 40'h0, finger_fields
  };

  logic [7:0] header_byte [POS_PAYLOAD];

  // The header byte is picked one cycle ahead of its position, so that the
  // 90-way multiplexer ends on its own register. Every field is settled at
  // least one cycle before its first byte is picked.
  logic [6:0] pick_index;
  logic [7:0] header_pick;

  always_comb
    for (int i = 0; i < POS_PAYLOAD; i++)
      header_byte[i] = header[HEADER_BITS - 8 - 8 * i +: 8];

  // ip header checksum, one word per preamble byte
  // The words are summed in any order, so the table is not in header order.
  logic [159:0] checksum_words;
  logic [15:0]  checksum_word;

  assign checksum_words = {16'h0000, dst_ip, src_ip, IP_TTL, 8'd17, 16'h4000, ip_ident, ip_total, 16'h4500};

  // transmit sequencing
  logic start_payload;
  logic start_capture;

  assign start_payload = state == IDLE && !frame_active && enable && desc_valid;
  assign start_capture = state == IDLE && !frame_active && enable && !desc_valid && cap_request;
  assign desc_pop      = start_payload;
  assign cap_grant     = state == CAPTURE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      frame_active    <= 1'b0;
      frame_start     <= '0;
      frame_length    <= '0;
      frame_sequence  <= '0;
      frame_status    <= '0;
      frame_energy    <= '0;
      frame_offset    <= '0;
      part_count      <= '0;
      part_index      <= '0;
      part_offset     <= '0;
      part_length     <= '0;
      frame_remaining <= '0;
      position        <= '0;
      pick_index      <= '0;
      header_pick     <= '0;
      payload_end     <= '0;
      ip_total        <= '0;
      udp_length      <= '0;
      last_position   <= '0;
      read_count      <= '0;
      rd_addr         <= '0;
      ip_ident        <= '0;
      checksum_sum    <= '0;
      checksum_word   <= '0;
      gap_count       <= '0;
      dst_mac         <= '0;
      src_mac         <= '0;
      src_ip          <= '0;
      dst_ip          <= '0;
      src_port        <= '0;
      dst_port        <= '0;
      datagrams       <= '0;
      abandoned       <= '0;
    end else begin
      gap_count <= '0;

      case (state)
        IDLE: begin
          if (frame_active) begin
            // A ring reset during the previous part clears ring_ready. Only
            // the datagram under way is completed, so the rest is dropped.
            if (ring_ready) begin
              state <= PREPARE;
            end else begin
              frame_active <= 1'b0;
              abandoned    <= saturate_inc(abandoned);
            end
          end else begin
            // The descriptor is copied in every idle cycle, not only at the
            // start, to keep desc_valid and the enable off the load of some
            // seventy flip-flops. The copy is used only after a start.
            frame_start     <= desc_start;
            frame_length    <= desc_length;
            frame_sequence  <= desc_sequence;
            frame_status    <= desc_status;
            frame_energy    <= desc_finger_energy;
            frame_offset    <= desc_finger_offset;
            part_count      <= (desc_length > 11'(PART_MAX)) ? 2'd2 : 2'd1;
            part_index      <= '0;
            part_offset     <= '0;
            frame_remaining <= desc_length;
            if (start_payload) begin
              state        <= PREPARE;
              frame_active <= 1'b1;
            end else if (start_capture) begin
              state <= CAPTURE;
            end
          end
        end

        PREPARE: begin
          state         <= SEND;
          position      <= '0;
          pick_index    <= 7'd1;
          header_pick   <= header_byte[0];
          part_length   <= part_next_length;
          read_count    <= part_next_length;
          last_position <= '1;
          rd_addr       <= frame_start + RING_ADDR_BITS'(part_offset);
          checksum_sum  <= '0;
          dst_mac       <= cfg_eth[CFG_ETH_DST_MAC +: 48];
          src_mac       <= cfg_eth[CFG_ETH_SRC_MAC +: 48];
          src_ip        <= cfg_eth[CFG_ETH_SRC_IP +: 32];
          dst_ip        <= cfg_eth[CFG_ETH_DST_IP +: 32];
          src_port      <= cfg_eth[CFG_ETH_SRC_PORT +: 16];
          dst_port      <= cfg_eth[CFG_ETH_DST_PORT +: 16];
        end

        SEND: begin
          position    <= position + 1'b1;
          header_pick <= header_byte[pick_index];
          if (pick_index != 7'(POS_PAYLOAD - 1))
            pick_index <= pick_index + 1'b1;

          // datagram ends, settled long before the payload starts
          case (position)
            11'd0: begin
              payload_end <= 11'(POS_PAYLOAD) + part_length;
              ip_total    <= 16'(IP_HEADER_BYTES + UDP_HEADER_BYTES + APP_HEADER_BYTES) + 16'(part_length);
              udp_length  <= 16'(UDP_HEADER_BYTES + APP_HEADER_BYTES) + 16'(part_length);
            end
            11'd1:   last_position <= payload_end + 11'(FCS_BYTES - 1);
            default: ;
          endcase

          checksum_word <= checksum_words[16 * position[3:0] +: 16];
          if (position >= 11'd1 && position <= 11'd10)
            checksum_sum <= checksum_sum + 20'(checksum_word);
          else if (position == 11'd11 || position == 11'd12)
            checksum_sum <= 20'(checksum_sum[15:0]) + 20'(checksum_sum[19:16]);

          if (rd_en) begin
            read_count <= read_count - 1'b1;
            rd_addr    <= rd_addr + 1'b1;
          end

          if (position == last_position) begin
            state           <= GAP;
            ip_ident        <= ip_ident + 1'b1;
            part_index      <= part_index + 1'b1;
            part_offset     <= part_offset + part_length;
            frame_remaining <= frame_remaining - part_length;
            datagrams       <= saturate_inc(datagrams);
            if (part_index + 1'b1 == part_count)
              frame_active <= 1'b0;
          end
        end

        // Two idle cycles follow in IDLE and PREPARE, so that every gap on
        // the wire is exactly twelve byte times.
        GAP: begin
          gap_count <= gap_count + 1'b1;
          if (gap_count == 4'(GAP_BYTES - 3))
            state <= IDLE;
        end

        CAPTURE: begin
          if (!cap_request)
            state <= GAP;
        end

        default: state <= IDLE;
      endcase
    end

  // ring reads, one byte ahead of the payload position
  assign rd_en = state == SEND && read_count != 0 && position >= 11'(POS_PAYLOAD - 1);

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
      if (position < 11'(POS_MAC)) begin
        stage_kind <= KIND_PREAMBLE;
        stage_byte <= header_pick;
      end else if (position < 11'(POS_PAYLOAD)) begin
        stage_kind <= KIND_DATA;
        stage_byte <= header_pick;
      end else if (position < payload_end) begin
        stage_kind <= KIND_DATA;
        stage_byte <= rd_data;
      end else begin
        stage_kind <= KIND_FCS;
        stage_byte <= 8'h00;
      end
    end

  // fcs and output
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_en   <= 1'b0;
      tx_data <= '0;
      crc     <= '1;
    end else begin
      tx_en <= stage_valid;
      if (!stage_valid) begin
        tx_data <= '0;
      end else begin
        case (stage_kind)
          KIND_PREAMBLE: begin
            tx_data <= stage_byte;
            crc     <= '1;
          end
          KIND_DATA: begin
            tx_data <= stage_byte;
            crc     <= crc32_byte(crc, stage_byte);
          end
          default: begin
            tx_data <= ~crc[7:0];
            crc     <= {8'hFF, crc[31:8]};
          end
        endcase
      end
    end

endmodule
