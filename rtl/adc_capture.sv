module adc_capture
  import uwb_pkg::*;
  import reg_pkg::*;
(
  input  logic                     clk_pin,
  input  logic [7:0]               primary_pin,
  input  logic [7:0]               auxiliary_pin,

  input  logic                     eclk_stop,
  input  logic                     div_rst,
  input  logic                     ddr_rst,

  output logic                     sclk,
  input  logic                     sclk_rst,
  input  logic [CFG_SCLK_BITS-1:0] cfg,
  input  logic                     core_ready,
  output logic                     taps_ready,
  output logic signed [7:0]        offset,
  output logic                     offset_valid,
  output logic                     overflow,
  output logic [31:0]              scan_result,

  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     rd,
  output logic [79:0]              word,
  output logic [4:0]               level,
  output logic                     error
);

  localparam int LANES        = 16;
  localparam int BLOCK_CYCLES = 8192;

  // clocking
  logic eclk;

  ECLKSYNCB edge_sync (
    .ECLKI (clk_pin),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // lanes 0 to 7 carry the even samples and lanes 8 to 15 the odd samples
  logic [LANES-1:0]      lane_pin;
  logic [LANES-1:0]      lane_delayed;
  logic [LANES-1:0][3:0] lane_sampled;
  logic [LANES-1:0][3:0] lane_bits;
  logic                  load_n;
  logic [LANES-1:0]      move;
  logic [LANES-1:0]      direction;
  logic [LANES-1:0]      limit_unused;

  assign lane_pin = {auxiliary_pin, primary_pin};

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (lane_pin[lane]),
      .LOADN     (load_n),
      .MOVE      (move[lane]),
      .DIRECTION (direction[lane]),
      .Z         (lane_delayed[lane]),
      .CFLAG     (limit_unused[lane])
    );

    IDDRX2F deserializer (
      .D       (lane_delayed[lane]),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (ddr_rst),
      .ALIGNWD (1'b0),
      .Q0      (lane_sampled[lane][0]),
      .Q1      (lane_sampled[lane][1]),
      .Q2      (lane_sampled[lane][2]),
      .Q3      (lane_sampled[lane][3])
    );
  end

  // lane delay taps
  // the taps load to zero after reset and then step one tap per two sclk
  // cycles toward the configured value, so a later change needs no reload.
  // A step is skipped when the setting has changed since its direction was
  // set, because a tap at the old setting would otherwise step away from the
  // new one and wrap from 127 to 0.
  logic [LANES-1:0][6:0] tap;
  logic [LANES-1:0][6:0] target;
  logic                  loaded;
  logic                  stepping;
  logic                  step_phase;

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      target[lane] = cfg[CFG_SCAN_SWEEP] ? cfg[CFG_SCAN_TAP +: 7] : cfg[CFG_LANE_DELAY + 7 * lane +: 7];

  // The steps take the setting one cycle late from a register beside them, because the configuration
  // flops can be placed far from the lanes. A step compares against the same late value that set its
  // direction, so a change is still caught by the direction test below.
  logic [LANES-1:0][6:0] step_target;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) step_target <= '0;
    else step_target <= target;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      tap        <= '0;
      loaded     <= 1'b0;
      stepping   <= 1'b0;
      step_phase <= 1'b0;
      load_n     <= 1'b0;
      move       <= '0;
      direction  <= '0;
    end else if (!loaded) begin
      loaded <= 1'b1;
      load_n <= 1'b1;
    end else begin
      stepping   <= 1'b1;
      step_phase <= !step_phase;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!step_phase) begin
          move[lane]      <= 1'b0;
          direction[lane] <= step_target[lane] < tap[lane];
        end else if (step_target[lane] != tap[lane] && direction[lane] == (step_target[lane] < tap[lane])) begin
          move[lane] <= 1'b1;
          tap[lane]  <= direction[lane] ? tap[lane] - 1'b1 : tap[lane] + 1'b1;
        end
      end
    end

  // one-bit lane delay
  // every lane passes a one-bit delay, except a lane whose tap puts its sample
  // point in the previous bit time, so that all lanes carry the same samples
  logic [LANES-1:0] last_bit;
  logic [LANES-1:0] newest_bit;
  logic [LANES-1:0] previous;

  assign previous = cfg[CFG_SCAN_SWEEP] ? '0 : cfg[CFG_LANE_PREVIOUS +: LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : bit_delay
    assign newest_bit[lane] = lane_sampled[lane][3];
    assign lane_bits[lane]  = previous[lane] ? lane_sampled[lane] : {lane_sampled[lane][2:0], last_bit[lane]};
  end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst)
      last_bit <= '0;
    else
      last_bit <= newest_bit;

  // lane eye scan
  // a window restarts on every new tag and whenever a tap moves, and checks
  // that each lane shows the same alternating word in every cycle
  localparam int SCAN_SETTLE = 8;
  localparam int SCAN_WORDS  = 256;
  localparam int SCAN_END    = SCAN_SETTLE + SCAN_WORDS + 2;

  logic [LANES-1:0][3:0] scan_word;
  logic [LANES-1:0]      first_bit;
  logic [LANES-1:0]      scan_phase;
  logic [LANES-1:0]      mismatch;
  logic [LANES-1:0]      scan_flag;
  logic [LANES-1:0]      lane_settled;
  logic                  taps_settled;
  logic                  taps_first;
  logic [3:0]            scan_tag;
  logic [3:0]            scan_lane;
  logic [8:0]            scan_cycle;
  logic                  scan_compare;
  logic                  scan_done;
  logic [7:0]            scan_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : scan_lanes
    assign first_bit[lane] = scan_word[lane][0];
  end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      scan_word       <= '0;
      scan_phase      <= '0;
      mismatch        <= '0;
      scan_flag       <= '0;
      lane_settled    <= '0;
      taps_settled    <= 1'b0;
      taps_first      <= 1'b0;
      scan_tag        <= '0;
      scan_lane       <= '0;
      scan_cycle      <= '0;
      scan_compare    <= 1'b0;
      scan_done       <= 1'b0;
      scan_count      <= '0;
    end else begin
      scan_word <= lane_sampled;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_settled[lane] <= tap[lane] == target[lane];
        mismatch[lane]     <= scan_word[lane] != {!scan_phase[lane], scan_phase[lane],
                                                  !scan_phase[lane], scan_phase[lane]};
      end
      // The compare of the first cycle out of reset still sees the reset value of
      // the configuration, which the crossing replaces in that cycle, so taps at
      // zero would pass for settled. It is left out by waiting for stepping.
      taps_settled    <= &lane_settled && stepping;
      // samples and the core release wait for the first settle after reset
      taps_first      <= taps_first || taps_settled;
      scan_compare    <= scan_cycle > 9'(SCAN_SETTLE) && scan_cycle <= 9'(SCAN_SETTLE + SCAN_WORDS);

      if (scan_cycle == 9'(SCAN_SETTLE)) begin
        scan_phase <= first_bit;
        scan_flag  <= '0;
        scan_count <= '0;
        scan_lane  <= cfg[CFG_SCAN_LANE +: 4];
      end else if (scan_compare) begin
        scan_flag <= scan_flag | mismatch;
        if (mismatch[scan_lane] && scan_count != 8'hFF)
          scan_count <= scan_count + 1'b1;
      end

      if (cfg[CFG_SCAN_TAG +: 4] != scan_tag) begin
        scan_tag   <= cfg[CFG_SCAN_TAG +: 4];
        scan_done  <= 1'b0;
        scan_cycle <= '0;
      end else if (!taps_settled) begin
        scan_done  <= 1'b0;
        scan_cycle <= '0;
      end else if (scan_cycle == 9'(SCAN_END)) begin
        scan_done  <= 1'b1;
      end else begin
        scan_cycle <= scan_cycle + 1'b1;
      end
    end

  always_comb begin
    scan_result = '0;
    scan_result[SCAN_MISMATCH +: LANES] = scan_flag;
    scan_result[SCAN_DONE]              = scan_done;
    scan_result[SCAN_RESULT_TAG +: 4]   = scan_tag;
    scan_result[SCAN_COUNT +: 8]        = scan_count;
  end

  assign taps_ready = taps_first;

  // samples
  logic running;
  logic raw_valid;
  logic [7:0][7:0] raw;

  cdc_sync core_ready_sync (
    .clk (sclk),
    .rst (sclk_rst),
    .d   (core_ready),
    .q   (running)
  );

  // Q0 holds the earliest bit, the even sample leads in each IDDRX2F slot,
  // and inverting bit 7 gives two's complement
  logic [7:0][7:0] converted;

  for (genvar slot = 0; slot < 4; slot++) begin : slots
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bits
      assign converted[2 * slot][bit_index]     = lane_bits[bit_index][slot]     ^ (bit_index == 7);
      assign converted[2 * slot + 1][bit_index] = lane_bits[8 + bit_index][slot] ^ (bit_index == 7);
    end
  end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      raw_valid <= 1'b0;
      raw       <= '0;
    end else begin
      raw_valid <= running && taps_first;
      raw       <= converted;
    end

  // offset estimate
  // blocks start with the first sample that enters the gearbox after the core
  // leaves reset, so the block boundaries are fixed relative to the samples
  // that the core receives
  logic signed [10:0] cycle_sum;
  logic signed [10:0] partial_sum;
  logic               partial_valid;
  logic               partial_last;
  logic               block_last;
  logic [12:0]        block_count;
  logic signed [24:0] block_sum;
  logic signed [24:0] block_total;
  logic signed [7:0]  measured;
  logic               measured_valid;

  always_comb begin
    cycle_sum = '0;
    for (int sample = 0; sample < 8; sample++)
      cycle_sum = cycle_sum + 11'(signed'(raw[sample]));
  end

  assign block_total = block_sum + 25'(partial_sum);

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      partial_sum    <= '0;
      partial_valid  <= 1'b0;
      partial_last   <= 1'b0;
      block_count    <= '0;
      block_sum      <= '0;
      measured       <= '0;
      measured_valid <= 1'b0;
    end else if (!raw_valid) begin
      partial_valid  <= 1'b0;
      partial_last   <= 1'b0;
      block_count    <= '0;
      block_sum      <= '0;
      measured       <= '0;
      measured_valid <= 1'b0;
    end else begin
      partial_sum    <= cycle_sum;
      partial_valid  <= 1'b1;
      partial_last   <= block_last;
      block_count    <= block_count + 1'b1;
      if (partial_valid) begin
        if (partial_last) begin
          block_sum      <= '0;
          measured       <= clamp_byte((block_total + 25'sd32768) >>> 16);
          measured_valid <= 1'b1;
        end else
          block_sum <= block_total;
      end
    end

  assign block_last   = block_count == 13'(BLOCK_CYCLES - 1);
  assign offset       = measured;
  assign offset_valid = measured_valid;

  function automatic logic signed [7:0] clamp_byte(input logic signed [24:0] value);
    if (value > 25'sd127)
      return 8'sd127;
    else if (value < -25'sd128)
      return -8'sd128;
    else
      return value[7:0];
  endfunction

  // gearbox, eight samples in and ten out on four of every five cycles
  logic [7:0][7:0]    gear_in;
  logic               gear_in_valid;
  logic [3:0]         residue_count;
  logic [63:0]        residue;
  logic signed [7:0]  residue_offset;
  logic signed [7:0]  active_offset;
  logic [127:0]       combined;
  logic [79:0]        gear_word;
  logic signed [7:0]  gear_offset;
  logic               gear_valid;

  assign active_offset = cfg[CFG_TRIM_MANUAL] ? signed'(cfg[CFG_TRIM_OFFSET +: 8]) : measured;
  assign combined      = (128'(gear_in) << (8 * residue_count)) | 128'(residue);

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      gear_in        <= '0;
      gear_in_valid  <= 1'b0;
      residue_count  <= '0;
      residue        <= '0;
      residue_offset <= '0;
      gear_word      <= '0;
      gear_offset    <= '0;
      gear_valid     <= 1'b0;
    end else begin
      gear_in       <= raw;
      gear_in_valid <= raw_valid;
      gear_valid    <= 1'b0;
      if (!gear_in_valid) begin
        residue_count <= '0;
        residue       <= '0;
      end else if (residue_count == 4'd0) begin
        residue        <= gear_in;
        residue_count  <= 4'd8;
        residue_offset <= active_offset;
      end else begin
        gear_word      <= combined[79:0];
        gear_offset    <= residue_offset;
        gear_valid     <= 1'b1;
        residue        <= 64'(combined[127:80]);
        residue_count  <= residue_count - 4'd2;
        residue_offset <= active_offset;
      end
    end

  // offset trim
  logic [79:0] trimmed;
  logic        trimmed_valid;

  function automatic logic [7:0] trim(input logic signed [7:0] sample, input logic signed [7:0] amount);
    logic signed [8:0] difference;
    difference = 9'(sample) - 9'(amount);
    if (difference > 9'sd127)
      return 8'h7F;
    else if (difference < -9'sd128)
      return 8'h80;
    else
      return difference[7:0];
  endfunction

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      trimmed       <= '0;
      trimmed_valid <= 1'b0;
    end else begin
      trimmed_valid <= gear_valid && running;
      for (int sample = 0; sample < 10; sample++)
        trimmed[8 * sample +: 8] <= trim(gear_word[8 * sample +: 8], gear_offset);
    end

  // crossing to the core
  logic full_unused;

  async_fifo #(.WIDTH(80), .DEPTH_BITS(4)) fifo (
    .wr_clk      (sclk),
    .wr_rst      (sclk_rst),
    .wr_en       (trimmed_valid),
    .wr_data     (trimmed),
    .wr_full     (full_unused),
    .wr_overflow (overflow),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_en       (rd),
    .rd_data     (word),
    .rd_level    (level),
    .rd_error    (error)
  );

endmodule
