module combiner
  import uwb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [19*FINGERS-1:0]   early,
  input  logic [19*FINGERS-1:0]   prompt,
  input  logic [19*FINGERS-1:0]   late,
  input  logic [10*FINGERS-1:0]   weight,
  input  logic                    tag_update,
  input  logic                    tag_train,
  input  logic                    tag_chip,
  input  logic                    tag_bias,
  input  logic                    tag_track,
  input  logic                    tag_sample,
  input  logic                    tag_window,
  input  logic [23:0]             threshold,

  input  logic                    init_valid,
  input  logic [6*FINGERS-1:0]    init_tap,
  input  logic [36*FINGERS-1:0]   init_template,
  input  logic [18*FINGERS-1:0]   init_amplitude,
  input  logic [FINGERS-1:0]      init_active,
  input  logic [3:0]              init_weight_shift,

  output logic signed [29:0]      z,

  output logic                    update_valid,
  output logic [6*FINGERS-1:0]    update_tap,
  output logic [36*FINGERS-1:0]   update_template,
  output logic [25*FINGERS-1:0]   update_amplitude,
  output logic [3:0]              weight_shift,
  output logic [23:0]             weight_reach,

  input  logic                    frame_end,
  output logic [16*FINGERS-1:0]   finger_energy,
  output logic [8*FINGERS-1:0]    finger_offset,

  output logic                    trace_window,
  output logic [28*FINGERS-1:0]   trace_sum,
  output logic [30*FINGERS-1:0]   trace_limit
);

  // Af never leaves the span of its start value and the targets +-P << 4,
  // all within +-2^22, and a window adds at most 128 steps of +-2^19. The
  // 32-bit values of the loop are therefore held exactly in these widths.
  // A limit of 2^27 - 1 already exceeds every sum, so the limits are clamped
  // there and the test operands fit LIMIT_BITS.
  localparam int AMP_BITS   = 25;
  localparam int ACC_BITS   = 28;
  localparam int LIMIT_BITS = 29;
  localparam int LIMIT_MAX  = 2**27 - 1;

  function automatic logic [26:0] once(input logic [29:0] limit);
    return (limit[29:27] != 3'd0) ? 27'(LIMIT_MAX) : limit[26:0];
  endfunction

  function automatic logic [26:0] twice(input logic [29:0] limit);
    return (limit[29:26] != 4'd0) ? 27'(LIMIT_MAX) : {limit[25:0], 1'b0};
  endfunction

  // inputs from the fingers, registered beside the weight multipliers
  logic signed [18:0] prompt_5 [FINGERS];
  logic signed [19:0] gap_5    [FINGERS];
  logic               update_5, train_5, chip_5, bias_5, track_5, sample_5, window_5;

  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++) begin
      prompt_5[i] <= $signed(prompt[19*i +: 19]);
      gap_5[i]    <= $signed(early[19*i +: 19]) - $signed(late[19*i +: 19]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      {update_5, train_5, chip_5, bias_5, track_5, sample_5, window_5} <= '0;
    else
      {update_5, train_5, chip_5, bias_5, track_5, sample_5, window_5} <=
        {tag_update, tag_train, tag_chip, tag_bias, tag_track, tag_sample, tag_window};

  // weighted prompt outputs
  // The weight and the quarter prompt are held in the multiplier input
  // registers, which stand for the weight and prompt registers of this stage.
  logic signed [26:0] weighted [FINGERS];
  logic signed [18:0] prompt_6 [FINGERS];
  logic signed [19:0] gap_6    [FINGERS];
  logic               update_6, train_6, chip_6, bias_6, track_6, sample_6, window_6;

  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++) begin
      prompt_6[i] <= prompt_5[i];
      gap_6[i]    <= gap_5[i];
    end

  for (genvar i = 0; i < FINGERS; i++) begin : g_weight
    logic [17:0] a, b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] p;
    /* verilator lint_on UNUSEDSIGNAL */

    assign a = 18'($signed(weight[10*i +: 10]));
    assign b = 18'($signed(prompt[19*i + 2 +: 17]));
    assign weighted[i] = p[26:0];

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
      .GSR("DISABLED")
    ) u_mult (
      .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]), .A9(a[9]),
      .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
      .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]), .B9(b[9]),
      .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]), .P27(p[27]),
      .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
      .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]), .P11(p[11]), .P10(p[10]), .P9(p[9]),
      .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
    );
    /* verilator lint_on PINMISSING */
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      {update_6, train_6, chip_6, bias_6, track_6, sample_6, window_6} <= '0;
    else
      {update_6, train_6, chip_6, bias_6, track_6, sample_6, window_6} <=
        {update_5, train_5, chip_5, bias_5, track_5, sample_5, window_5};

  // sum tree
  // The second level adds all four pairs, so the sign of z is a register
  // when the decision copies below choose the loop operands.
  logic signed [27:0] sum_7 [4];
  logic signed [29:0] z_sum, z_8;

  assign z_sum = (30'(sum_7[0]) + 30'(sum_7[1])) + (30'(sum_7[2]) + 30'(sum_7[3]));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      sum_7[k] <= weighted[2*k] + weighted[2*k+1];
    z_8 <= z_sum;
    z   <= z_8;
  end

  // early-late bias
  // Training decisions are the known chips, so the bias is summed here,
  // three cycles ahead of z, and is complete for the first tracking symbol.
  logic signed [25:0] bias_sum [FINGERS];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < FINGERS; i++)
        bias_sum[i] <= '0;
    end else if (init_valid) begin
      for (int i = 0; i < FINGERS; i++)
        bias_sum[i] <= '0;
    end else if (bias_6) begin
      for (int i = 0; i < FINGERS; i++)
        bias_sum[i] <= chip_6 ? bias_sum[i] - 26'(gap_6[i]) : bias_sum[i] + 26'(gap_6[i]);
    end

  // loop operands for both decisions
  logic signed [18:0] prompt_7 [FINGERS];
  logic signed [19:0] gap_7    [FINGERS];
  logic               update_7, train_7, chip_7, track_7, sample_7, window_7;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FINGERS; i++) begin
      prompt_7[i] <= prompt_6[i];
      gap_7[i]    <= gap_6[i];
    end
  end

  logic signed [AMP_BITS-1:0] target_plus_8  [FINGERS];
  logic signed [AMP_BITS-1:0] target_minus_8 [FINGERS];
  logic signed [ACC_BITS-1:0] step_plus_8    [FINGERS];
  logic signed [ACC_BITS-1:0] step_minus_8   [FINGERS];
  logic                       update_8, track_8, sample_8, window_8;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FINGERS; i++) begin
      logic signed [ACC_BITS-1:0] bias;
      bias              = ACC_BITS'(bias_sum[i] >>> 6);
      target_plus_8[i]  <= AMP_BITS'(prompt_7[i]) <<< 4;
      target_minus_8[i] <= -(AMP_BITS'(prompt_7[i]) <<< 4);
      step_plus_8[i]    <= ACC_BITS'(gap_7[i]) - bias;
      step_minus_8[i]   <= -ACC_BITS'(gap_7[i]) - bias;
    end
  end

  // decision tags level with z
  logic update_9;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {update_7, train_7, chip_7, track_7, sample_7, window_7} <= '0;
      {update_8, track_8, sample_8, window_8} <= '0;
      update_9 <= 1'b0;
    end else begin
      {update_7, train_7, chip_7, track_7, sample_7, window_7} <=
        {update_6, train_6, chip_6, track_6, sample_6, window_6};
      {update_8, track_8, sample_8, window_8} <= {update_7, track_7, sample_7, window_7};
      update_9 <= update_8;
    end

  // decision and loop operands, one copy per finger
  // Each finger's copy of the z sign and the training tags chooses its own
  // target, step and limits one cycle before the loop state uses them, so
  // the loop cycle holds no decision select. The copies are kept apart so
  // that each can be placed beside its own finger's loop logic.
  // acc + step > limit is tested as acc > limit - step, which keeps the
  // limit compare beside the accumulator add instead of after it.
  logic [FINGERS-1:0]           sign_8, train_copy_8, chip_copy_8;
  logic [FINGERS-1:0]           update_loop, track_loop, sample_loop, window_loop;
  logic signed [AMP_BITS-1:0]   target_9 [FINGERS];
  logic signed [ACC_BITS-1:0]   step_9   [FINGERS];
  logic signed [LIMIT_BITS-1:0] early_9  [FINGERS];
  logic signed [LIMIT_BITS-1:0] late_9   [FINGERS];
  logic [26:0]                  limit_early [FINGERS];
  logic [26:0]                  limit_late  [FINGERS];

  for (genvar i = 0; i < FINGERS; i++) begin : g_loop_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        sign_8[i]       <= 1'b0;
        train_copy_8[i] <= 1'b0;
        chip_copy_8[i]  <= 1'b0;
        update_loop[i]  <= 1'b0;
        track_loop[i]   <= 1'b0;
        sample_loop[i]  <= 1'b0;
        window_loop[i]  <= 1'b0;
      end else begin
        sign_8[i]       <= z_sum[29];
        train_copy_8[i] <= train_7;
        chip_copy_8[i]  <= chip_7;
        update_loop[i]  <= update_8;
        track_loop[i]   <= track_8;
        sample_loop[i]  <= sample_8;
        window_loop[i]  <= window_8;
      end

    (* keep *)
    always_ff @(posedge clk) begin
      logic signed [LIMIT_BITS-1:0] early_limit, late_limit, plus, minus;
      early_limit = LIMIT_BITS'({2'b00, limit_early[i]});
      late_limit  = LIMIT_BITS'({2'b00, limit_late[i]});
      plus        = LIMIT_BITS'(step_plus_8[i]);
      minus       = LIMIT_BITS'(step_minus_8[i]);
      if (train_copy_8[i] ? chip_copy_8[i] : sign_8[i]) begin
        target_9[i] <= target_minus_8[i];
        step_9[i]   <= step_minus_8[i];
        early_9[i]  <= early_limit - minus;
        late_9[i]   <= -late_limit - minus;
      end else begin
        target_9[i] <= target_plus_8[i];
        step_9[i]   <= step_plus_8[i];
        early_9[i]  <= early_limit - plus;
        late_9[i]   <= -late_limit - plus;
      end
    end
  end

  // amplitude and early-late loop state
  logic signed [AMP_BITS-1:0] amplitude [FINGERS];
  logic signed [ACC_BITS-1:0] tracking  [FINGERS];
  logic [5:0]                 tap_last  [FINGERS];
  logic [5:0]                 tap       [FINGERS];
  logic [5:0]                 tap_start [FINGERS];
  logic [FINGERS-1:0]         move_early, move_late;
  logic [FINGERS-1:0]         last_earlier, last_later;
  logic [35:0]                segment   [FINGERS];
  logic [FINGERS-1:0]         active;

  logic signed [AMP_BITS-1:0] amplitude_next [FINGERS];
  logic signed [ACC_BITS-1:0] tracking_sum   [FINGERS];
  logic signed [ACC_BITS-1:0] tracking_next  [FINGERS];
  logic [FINGERS-1:0]         early_move, late_move;

  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      logic signed [AMP_BITS:0] difference;
      difference        = (AMP_BITS+1)'(target_9[i]) - (AMP_BITS+1)'(amplitude[i]);
      amplitude_next[i] = amplitude[i] + AMP_BITS'(difference >>> 5);
      tracking_sum[i]   = tracking[i] + step_9[i];
      early_move[i]     = window_loop[i] && LIMIT_BITS'(tracking[i]) > early_9[i];
      late_move[i]      = window_loop[i] && LIMIT_BITS'(tracking[i]) < late_9[i];
      tracking_next[i]  = window_loop[i] ? '0 : tracking_sum[i];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < FINGERS; i++) begin
        amplitude[i] <= '0;
        tracking[i]  <= '0;
        tap_last[i]  <= '0;
        tap_start[i] <= '0;
        segment[i]   <= '0;
      end
      move_early   <= '0;
      move_late    <= '0;
      last_earlier <= '0;
      last_later   <= '0;
      active       <= '0;
      weight_shift <= '0;
      weight_reach <= 24'hFFE000;
      update_valid <= 1'b0;
    end else if (init_valid) begin
      for (int i = 0; i < FINGERS; i++) begin
        amplitude[i] <= AMP_BITS'(init_amplitude[18*i +: 18]) <<< 4;
        tracking[i]  <= '0;
        tap_last[i]  <= init_tap[6*i +: 6];
        tap_start[i] <= init_tap[6*i +: 6];
        segment[i]   <= init_template[36*i +: 36];
      end
      move_early   <= '0;
      move_late    <= '0;
      last_earlier <= '0;
      last_later   <= '0;
      active       <= init_active;
      weight_shift <= init_weight_shift;
      weight_reach <= 24'hFFFFFF << (5'd13 + 5'(init_weight_shift));
      update_valid <= 1'b0;
    end else begin
      for (int i = 0; i < FINGERS; i++) begin
        if (update_loop[i] && active[i])
          amplitude[i] <= amplitude_next[i];
        if (track_loop[i] && active[i])
          tracking[i] <= tracking_next[i];
        move_early[i] <= track_loop[i] && active[i] && early_move[i];
        move_late[i]  <= track_loop[i] && active[i] && late_move[i];
        if (track_loop[i] && active[i] && (early_move[i] || late_move[i])) begin
          last_earlier[i] <= early_move[i];
          last_later[i]   <= !early_move[i];
        end
        tap_last[i]   <= tap[i];
      end
      update_valid <= update_9;
    end

  // window limit, one sequence per finger
  // lambda = (theta max(|Af|, 2 A0_0)) >> 16 is formed by shift and add over
  // the 23 bits of the magnitude, from the cycle after the amplitude update
  // of the sample symbol. It is complete 26 cycles after that update and the
  // window end is tested no earlier than 32 cycles after it. The limits for
  // the next test, doubled against the last move, are registered every cycle
  // from the held result.
  logic [29:0] lambda [FINGERS];

  for (genvar i = 0; i < FINGERS; i++) begin : g_limit
    logic [4:0]  count;
    logic [23:0] theta;
    logic [18:0] floor_value;
    logic [47:0] product;
    logic [24:0] partial;
    logic [22:0] magnitude;

    assign magnitude = amplitude[i][AMP_BITS-1] ? 23'(-amplitude[i]) : 23'(amplitude[i]);
    assign partial   = product[47:23] + (product[0] ? 25'(theta) : 25'd0);
    assign lambda[i] = product[45:16];

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        count <= '0;
      else if (init_valid)
        count <= '0;
      else if (sample_loop[i])
        count <= 5'd1;
      else if (count == 5'd25)
        count <= '0;
      else if (count != 5'd0)
        count <= count + 1'b1;

    (* keep *)
    always_ff @(posedge clk) begin
      if (init_valid)
        floor_value <= {init_amplitude[17:0], 1'b0};

      case (count)
        5'd0: ;
        5'd1: begin
          theta         <= threshold;
          product[22:0] <= magnitude;
        end
        5'd2:
          product <= {25'd0, (product[22:0] > 23'(floor_value)) ? product[22:0] : 23'(floor_value)};
        default:
          product <= {1'b0, partial, product[22:1]};
      endcase

      limit_early[i] <= last_later[i] ? twice(lambda[i]) : once(lambda[i]);
      limit_late[i]  <= last_earlier[i] ? twice(lambda[i]) : once(lambda[i]);
    end
  end

  // window sums and limits for the trace
  logic window_9;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_9 <= 1'b0;
    else
      window_9 <= window_8;

  always_ff @(posedge clk) begin
    trace_window <= window_9;
    for (int i = 0; i < FINGERS; i++) begin
      trace_sum[28*i +: 28]   <= (window_9 && active[i]) ? tracking_sum[i] : '0;
      trace_limit[30*i +: 30] <= (window_9 && active[i]) ? lambda[i] : '0;
    end
  end

  // The move of symbol n is applied on the way into the bank, one cycle
  // after its compare, so the tap logic stays out of the accumulator cycle.
  always_comb
    for (int i = 0; i < FINGERS; i++)
      if (move_early[i] && tap_last[i] != 6'd0)
        tap[i] = tap_last[i] - 1'b1;
      else if (move_late[i] && tap_last[i] != 6'(TAP_MAX))
        tap[i] = tap_last[i] + 1'b1;
      else
        tap[i] = tap_last[i];

  // records to the shadow bank
  // The weight clamp(Af >>> (4 + Sw)) is formed in the finger from the
  // amplitude, on its way to the weight multiplier, so the shift is kept out
  // of the bank write. The mask of amplitude bits that must equal the sign,
  // weight_reach, is decoded here once per frame and not in every finger.
  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      update_amplitude[25*i +: 25] = amplitude[i];
      update_tap[6*i +: 6]         = tap[i];
      update_template[36*i +: 36]  = segment[i];
    end

  // energy and tap offset of the last frame
  // The frame ring stores them one cycle after frame_end, so they leave
  // straight from their registers toward the descriptor memory.
  logic [16*FINGERS-1:0] energy_now;
  logic [8*FINGERS-1:0]  offset_now;

  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      if (amplitude[i][AMP_BITS-1])
        energy_now[16*i +: 16] = 16'd0;
      else if (|amplitude[i][AMP_BITS-2:20])
        energy_now[16*i +: 16] = 16'hFFFF;
      else
        energy_now[16*i +: 16] = amplitude[i][19:4];
      offset_now[8*i +: 8] = 8'(tap[i]) - 8'(tap_start[i]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      finger_energy <= '0;
      finger_offset <= '0;
    end else if (frame_end) begin
      finger_energy <= energy_now;
      finger_offset <= offset_now;
    end

endmodule
