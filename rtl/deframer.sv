module deframer
  import uwb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // decisions from rx_back
  input  logic        dec_valid,
  input  logic        dec_bit,
  input  logic        dec_start,
  input  logic        dec_abort,
  output logic        df_sfd,
  output logic        df_end,

  // configuration and counters
  input  logic        cfg_pattern_enable,
  input  logic        counter_clear,
  output logic [15:0] frames_good,
  output logic [15:0] header_errors,
  output logic [15:0] crc_errors,
  output logic [15:0] frames_dropped,
  output logic [15:0] pattern_bits,
  output logic [15:0] pattern_frames,

  // frame ring write port
  output logic        wr_start,
  output logic [10:0] wr_length,
  input  logic        wr_accept,
  output logic        wr_valid,
  output logic [7:0]  wr_data,
  output logic        wr_commit,
  output logic [15:0] wr_sequence,
  output logic [7:0]  wr_status,
  input  logic        wr_committed,
  output logic        wr_rewind
);

  localparam logic [30:0] SFD_BITS      = ~PILOT_CODE;
  localparam int          SFD_MISS_MAX  = CODE_LENGTH - SFD_MATCH_MIN;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [1:0] {IDLE, HUNT, HEADER, PAYLOAD} phase_t;

  phase_t      phase;
  logic [4:0]  window_fill;
  logic [4:0]  field_count;
  logic [13:0] bits_left;
  logic [10:0] length;
  logic        length_good;
  logic [7:0]  crc8;
  logic [31:0] crc32;
  logic [6:0]  byte_shift;
  logic [2:0]  byte_bits;
  logic        stored;
  logic [15:0] sequence_count;
  logic [14:0] prbs;
  logic        pattern_checked;
  logic        pattern_failed;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic data);
    return {crc[6:0], 1'b0} ^ ((data ^ crc[7]) ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic data);
    return {1'b0, crc[31:1]} ^ ((data ^ crc[0]) ? 32'hEDB88320 : 32'h0);
  endfunction

  function automatic logic [15:0] saturate_inc(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 1'b1;
  endfunction

  // delimiter search
  // A transposed correlator keeps the misses of every window still open,
  // saturated one above the limit. Window i has taken code bits 0 to i, and
  // each decision adds at most one miss to it, so dec_bit passes one LUT on
  // its way into the counts and a select on its way to df_sfd.
  localparam int         OPEN_WINDOWS = CODE_LENGTH - 1;
  localparam logic [2:0] MISS_CAP     = 3'(SFD_MISS_MAX + 1);

  logic [2:0] window_misses [OPEN_WINDOWS];
  logic       sfd_if_zero, sfd_if_one;
  logic       sfd_found;

  function automatic logic [2:0] add_miss(input logic [2:0] misses, input logic miss);
    return (misses == MISS_CAP) ? misses : misses + 3'(miss);
  endfunction

  assign sfd_if_zero = add_miss(window_misses[OPEN_WINDOWS-1], SFD_BITS[CODE_LENGTH-1]) <= 3'(SFD_MISS_MAX);
  assign sfd_if_one  = add_miss(window_misses[OPEN_WINDOWS-1], !SFD_BITS[CODE_LENGTH-1]) <= 3'(SFD_MISS_MAX);
  assign sfd_found   = phase == HUNT && dec_valid && !dec_start && !dec_abort &&
                       window_fill == 5'(CODE_LENGTH - 1) && (dec_bit ? sfd_if_one : sfd_if_zero);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < OPEN_WINDOWS; i++)
        window_misses[i] <= '0;
    end else if (dec_start || dec_abort || (dec_valid && phase == HUNT)) begin
      window_misses[0] <= 3'(dec_bit ^ SFD_BITS[0]);
      for (int i = 1; i < OPEN_WINDOWS; i++)
        window_misses[i] <= add_miss(window_misses[i-1], dec_bit ^ SFD_BITS[i]);
    end

  // header and frame check ends
  logic [7:0]  crc8_next;
  logic [31:0] crc32_next;
  logic [10:0] length_next;
  logic        header_last;
  logic        header_good;
  logic        frame_last;
  logic        crc_good;
  logic        header_good_zero, header_good_one;
  logic        crc_good_zero, crc_good_one;
  logic        at_header_end, at_frame_end;
  logic        header_zero_ok, header_one_ok;

  // both outcomes are formed from the registers, and dec_bit only selects
  assign crc8_next        = crc8_step(crc8, dec_bit);
  assign crc32_next       = crc32_step(crc32, dec_bit);
  assign length_next      = (field_count < 5'd11) ? {dec_bit, length[10:1]} : length;
  assign header_good_zero = header_zero_ok && length_good;
  assign header_good_one  = header_one_ok && length_good;
  assign crc_good_zero    = crc32_step(crc32, 1'b0) == CRC32_RESIDUE;
  assign crc_good_one     = crc32_step(crc32, 1'b1) == CRC32_RESIDUE;
  assign header_last      = at_header_end && dec_valid;
  assign header_good      = dec_bit ? header_good_one : header_good_zero;
  assign frame_last       = at_frame_end && dec_valid;
  assign crc_good         = dec_bit ? crc_good_one : crc_good_zero;

  assign df_sfd = sfd_found;
  assign df_end = (header_last && !header_good) || frame_last;

  // end tests registered from the next field values
  // df_end reaches the rx_ctrl state in the cycle of the decision, so the
  // field compares behind it are flags formed a cycle ahead. The next values
  // repeat the updates of the frame sequencing below.
  phase_t      phase_next;
  logic [4:0]  field_count_next;
  logic [13:0] bits_left_next;
  logic [7:0]  crc8_after;

  always_comb begin
    phase_next       = phase;
    field_count_next = field_count;
    bits_left_next   = bits_left;
    crc8_after       = crc8;
    if (dec_start || dec_abort)
      if (dec_start)
        phase_next = HUNT;
      else
        phase_next = IDLE;
    else if (dec_valid)
      case (phase)
        IDLE: ;

        HUNT:
          if (sfd_found) begin
            phase_next       = HEADER;
            field_count_next = '0;
            crc8_after       = '0;
          end

        HEADER: begin
          field_count_next = field_count + 1'b1;
          crc8_after       = crc8_next;
          if (header_last) begin
            if (header_good)
              phase_next = PAYLOAD;
            else
              phase_next = IDLE;
            bits_left_next = {length, 3'b000} + 14'd32;
          end
        end

        PAYLOAD: begin
          bits_left_next = bits_left - 1'b1;
          if (frame_last)
            phase_next = IDLE;
        end

        default: phase_next = IDLE;
      endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_header_end  <= 1'b0;
      at_frame_end   <= 1'b0;
      header_zero_ok <= 1'b1;
      header_one_ok  <= 1'b0;
    end else begin
      at_header_end  <= phase_next == HEADER && field_count_next == 5'd23;
      at_frame_end   <= phase_next == PAYLOAD && bits_left_next == 14'd1;
      header_zero_ok <= crc8_step(crc8_after, 1'b0) == 8'h00;
      header_one_ok  <= crc8_step(crc8_after, 1'b1) == 8'h00;
    end

  // payload byte and pattern
  logic        payload_bit;
  logic        pattern_expected;
  logic        pattern_miss;

  assign payload_bit      = phase == PAYLOAD && dec_valid && bits_left > 14'd32;
  assign pattern_expected = prbs[14] ^ prbs[13];
  assign pattern_miss     = payload_bit && pattern_checked && (dec_bit != pattern_expected);

  // frame sequencing
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase           <= IDLE;
      window_fill     <= '0;
      field_count     <= '0;
      bits_left       <= '0;
      length          <= '0;
      length_good     <= 1'b0;
      crc8            <= '0;
      crc32           <= '1;
      byte_shift      <= '0;
      byte_bits       <= '0;
      prbs            <= '1;
      pattern_checked <= 1'b0;
      pattern_failed  <= 1'b0;
    end else if (dec_start || dec_abort) begin
      if (dec_start)
        phase <= HUNT;
      else
        phase <= IDLE;
      window_fill  <= dec_start && dec_valid ? 5'd1 : 5'd0;
    end else if (dec_valid) begin
      case (phase)
        IDLE: ;

        HUNT: begin
          if (window_fill != 5'(CODE_LENGTH - 1))
            window_fill <= window_fill + 1'b1;
          if (sfd_found) begin
            phase       <= HEADER;
            field_count <= '0;
            crc8        <= '0;
            crc32       <= '1;
          end
        end

        HEADER: begin
          field_count <= field_count + 1'b1;
          length      <= length_next;
          length_good <= length_next != 11'd0 && length_next <= 11'(MAX_PAYLOAD);
          crc8        <= crc8_next;
          crc32       <= crc32_next;
          if (header_last) begin
            if (header_good)
              phase <= PAYLOAD;
            else
              phase <= IDLE;
            bits_left       <= {length, 3'b000} + 14'd32;
            byte_bits       <= '0;
            prbs            <= '1;
            pattern_checked <= cfg_pattern_enable;
            pattern_failed  <= 1'b0;
          end
        end

        PAYLOAD: begin
          bits_left <= bits_left - 1'b1;
          crc32     <= crc32_next;
          if (payload_bit) begin
            byte_shift     <= {dec_bit, byte_shift[6:1]};
            byte_bits      <= byte_bits + 1'b1;
            prbs           <= {prbs[13:0], pattern_expected};
            pattern_failed <= pattern_failed || pattern_miss;
          end
          if (frame_last)
            phase <= IDLE;
        end

        default: phase <= IDLE;
      endcase
    end

  // ring side and counters, one cycle after the decision
  // The ring answers wr_accept and wr_committed in the cycle of the request,
  // so the request is registered here to keep that loop off the decision path.
  logic       frame_cancel;
  logic       ring_header;
  logic       ring_start;
  logic       ring_byte;
  logic       ring_good;
  logic       ring_bad;
  logic       ring_cancel;
  logic       ring_clear;
  logic       ring_pattern_miss;
  logic       ring_pattern_frame;
  logic       ring_header_error;
  logic [1:0] ring_status;
  logic       good_stored;

  assign frame_cancel = phase != IDLE && (dec_start || dec_abort);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_header        <= 1'b0;
      ring_start         <= 1'b0;
      ring_byte          <= 1'b0;
      ring_good          <= 1'b0;
      ring_bad           <= 1'b0;
      ring_cancel        <= 1'b0;
      ring_clear         <= 1'b0;
      ring_pattern_miss  <= 1'b0;
      ring_pattern_frame <= 1'b0;
      ring_header_error  <= 1'b0;
      ring_status        <= '0;
      wr_data            <= '0;
    end else begin
      ring_header        <= header_last;
      ring_start         <= header_last && header_good;
      ring_byte          <= payload_bit && byte_bits == 3'd7;
      ring_good          <= frame_last && crc_good;
      ring_bad           <= frame_last && !crc_good;
      ring_cancel        <= frame_cancel;
      ring_clear         <= dec_start || dec_abort;
      ring_pattern_miss  <= pattern_miss;
      ring_pattern_frame <= frame_last && pattern_failed;
      ring_header_error  <= header_last && !header_good;
      ring_status        <= {pattern_failed, pattern_checked};
      wr_data            <= {dec_bit, byte_shift};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stored <= 1'b0;
    else if (ring_clear)
      stored <= 1'b0;
    else if (ring_header)
      stored <= wr_accept;

  assign wr_start    = ring_start;
  assign wr_length   = length;
  assign wr_valid    = ring_byte && stored;
  assign wr_commit   = ring_good && stored;
  assign wr_rewind   = stored && (ring_bad || ring_cancel);
  assign wr_sequence = sequence_count;
  assign wr_status   = {6'b0, ring_status};

  assign good_stored = wr_commit && wr_committed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sequence_count <= '0;
      frames_good    <= '0;
      header_errors  <= '0;
      crc_errors     <= '0;
      frames_dropped <= '0;
      pattern_bits   <= '0;
      pattern_frames <= '0;
    end else begin
      if (ring_good)
        sequence_count <= sequence_count + 1'b1;

      if (counter_clear) begin
        frames_good    <= '0;
        header_errors  <= '0;
        crc_errors     <= '0;
        frames_dropped <= '0;
        pattern_bits   <= '0;
        pattern_frames <= '0;
      end else begin
        if (good_stored)
          frames_good <= saturate_inc(frames_good);
        if (ring_header_error)
          header_errors <= saturate_inc(header_errors);
        if (ring_bad)
          crc_errors <= saturate_inc(crc_errors);
        if (ring_good && !good_stored)
          frames_dropped <= saturate_inc(frames_dropped);
        if (ring_pattern_miss)
          pattern_bits <= saturate_inc(pattern_bits);
        if (ring_pattern_frame)
          pattern_frames <= saturate_inc(pattern_frames);
      end
    end

`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */

  // the registered tests must follow the fields they were formed from, once
  // a reset has set both
  logic reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen) begin
      assert (length_good == (length != 11'd0 && length <= 11'(MAX_PAYLOAD)))
        else $error("length_good differs from the length it was formed from");
      assert (at_header_end == (phase == HEADER && field_count == 5'd23))
        else $error("at_header_end differs from the phase and field count");
      assert (at_frame_end == (phase == PAYLOAD && bits_left == 14'd1))
        else $error("at_frame_end differs from the phase and bit count");
      assert (header_zero_ok == (crc8_step(crc8, 1'b0) == 8'h00) && header_one_ok == (crc8_step(crc8, 1'b1) == 8'h00))
        else $error("header check flags differ from the header CRC");
    end
  /* verilator lint_on PROCASSINIT */
`endif

endmodule
