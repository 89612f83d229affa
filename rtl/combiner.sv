module combiner
  import uwb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [19*FINGERS-1:0]   prompt,
  input  logic [10*FINGERS-1:0]   weight,
  input  logic                    tag_update,
  input  logic                    tag_train,
  input  logic                    tag_chip,
  input  logic                    tag_reference,
  input  logic                    tag_snapshot,
  input  logic                    tag_window,

  input  logic                    init_valid,
  input  logic [6*FINGERS-1:0]    init_tap,
  input  logic [18*FINGERS-1:0]   init_amplitude,
  input  logic [FINGERS-1:0]      init_active,
  input  logic [3:0]              init_weight_shift,

  output logic signed [29:0]      z,

  output logic [FINGERS-1:0]      finger_update,
  output logic [FINGERS-1:0]      finger_negative,
  output logic                    centroid_reference,
  output logic                    centroid_snapshot,
  input  logic [60*FINGERS-1:0]   running_template,
  input  logic [6*FINGERS-1:0]    record_tap,
  output logic [FINGERS-1:0]      steady,
  input  logic [FINGERS-1:0]      move_later,
  input  logic [FINGERS-1:0]      move_earlier,
  input  logic [28*FINGERS-1:0]   test_moment,
  input  logic [24*FINGERS-1:0]   test_limit,

  output logic                    update_valid,
  output logic [6*FINGERS-1:0]    update_tap,
  output logic [40*FINGERS-1:0]   update_template,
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
  // all within +-2^22, so 25 bits hold the 32-bit value of the loop exactly.
  localparam int AMP_BITS = 25;

  // inputs from the fingers, registered beside the weight multipliers
  logic signed [18:0] prompt_5 [FINGERS];
  logic               update_5, train_5, chip_5, reference_5, snapshot_5, window_5;

  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++)
      prompt_5[i] <= $signed(prompt[19*i +: 19]);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      {update_5, train_5, chip_5, reference_5, snapshot_5, window_5} <= '0;
    else
      {update_5, train_5, chip_5, reference_5, snapshot_5, window_5} <=
        {tag_update, tag_train, tag_chip, tag_reference, tag_snapshot, tag_window};

  // weighted prompt outputs
  // The weight and the quarter prompt are held in the multiplier input
  // registers, which stand for the weight and prompt registers of this stage.
  logic signed [26:0] weighted [FINGERS];
  logic signed [18:0] prompt_6 [FINGERS];
  logic               update_6, train_6, chip_6, reference_6, snapshot_6, window_6;

  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++)
      prompt_6[i] <= prompt_5[i];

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
      {update_6, train_6, chip_6, reference_6, snapshot_6, window_6} <= '0;
    else
      {update_6, train_6, chip_6, reference_6, snapshot_6, window_6} <=
        {update_5, train_5, chip_5, reference_5, snapshot_5, window_5};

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

  // amplitude targets for both decisions
  logic signed [18:0] prompt_7 [FINGERS];
  logic               update_7, train_7, chip_7, reference_7, snapshot_7, window_7;

  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++)
      prompt_7[i] <= prompt_6[i];

  logic signed [AMP_BITS-1:0] target_plus_8  [FINGERS];
  logic signed [AMP_BITS-1:0] target_minus_8 [FINGERS];
  logic                       update_8, window_8, reference_8, snapshot_8;

  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++) begin
      target_plus_8[i]  <= AMP_BITS'(prompt_7[i]) <<< 4;
      target_minus_8[i] <= -(AMP_BITS'(prompt_7[i]) <<< 4);
    end

  // decision tags level with z, and the centroid tags level with R
  logic update_9;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {update_7, train_7, chip_7, reference_7, snapshot_7, window_7} <= '0;
      {update_8, window_8, reference_8, snapshot_8} <= '0;
      update_9 <= 1'b0;
      centroid_reference <= 1'b0;
      centroid_snapshot  <= 1'b0;
    end else begin
      {update_7, train_7, chip_7, reference_7, snapshot_7, window_7} <=
        {update_6, train_6, chip_6, reference_6, snapshot_6, window_6};
      {update_8, window_8, reference_8, snapshot_8} <= {update_7, window_7, reference_7, snapshot_7};
      update_9 <= update_8;
      centroid_reference <= reference_8;
      centroid_snapshot  <= snapshot_8;
    end

  // decision copies, one per finger
  // Each finger's copy of the z sign and the training tags chooses its own
  // amplitude target one cycle later, and a second copy is the sign of its
  // running template update. The copies are kept apart, and the second has
  // loads only in its finger, so that it is placed beside them. The second
  // is cleared for an idle finger, which never updates R, only so that each
  // finger's select is a LUT of its own that synthesis cannot share.
  logic [FINGERS-1:0]         sign_8, train_copy_8, chip_copy_8;
  logic [FINGERS-1:0]         update_loop, window_loop;
  logic [FINGERS-1:0]         active;
  logic signed [AMP_BITS-1:0] target_9 [FINGERS];

  for (genvar i = 0; i < FINGERS; i++) begin : g_loop_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        sign_8[i]           <= 1'b0;
        train_copy_8[i]     <= 1'b0;
        chip_copy_8[i]      <= 1'b0;
        finger_update[i]    <= 1'b0;
        update_loop[i]      <= 1'b0;
        window_loop[i]      <= 1'b0;
      end else begin
        sign_8[i]           <= z_sum[29];
        train_copy_8[i]     <= train_7;
        chip_copy_8[i]      <= chip_7;
        finger_update[i]    <= update_7 && active[i];
        update_loop[i]      <= update_8;
        window_loop[i]      <= window_8;
      end

    (* keep *)
    always_ff @(posedge clk)
      target_9[i] <= (train_copy_8[i] ? chip_copy_8[i] : sign_8[i]) ? target_minus_8[i] : target_plus_8[i];

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        finger_negative[i] <= 1'b0;
      else
        finger_negative[i] <= active[i] && (train_7 ? chip_7 : z_sum[29]);
  end

  // amplitude and tap state
  // A move that the centroid test asked for is taken at the window end. The
  // live tap can run one ahead of the record tap for the 12 symbols that the
  // move needs to reach the records, and the template of every record comes
  // from R at the live tap.
  logic signed [AMP_BITS-1:0] amplitude [FINGERS];
  logic [5:0]                 tap_last  [FINGERS];
  logic [5:0]                 tap_above [FINGERS];
  logic [5:0]                 tap_below [FINGERS];
  logic [FINGERS-1:0]         tap_floor, tap_ceiling;
  logic [5:0]                 tap       [FINGERS];
  logic [5:0]                 tap_start [FINGERS];
  logic [FINGERS-1:0]         move_early, move_late;
  logic [FINGERS-1:0]         live_above, live_below;
  logic [FINGERS-1:0]         above_next, below_next;
  logic [FINGERS-1:0]         step_up, step_down;

  logic signed [AMP_BITS-1:0] amplitude_next [FINGERS];

  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      logic signed [AMP_BITS:0] difference;
      difference        = (AMP_BITS+1)'(target_9[i]) - (AMP_BITS+1)'(amplitude[i]);
      amplitude_next[i] = amplitude[i] + AMP_BITS'(difference >>> 5);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < FINGERS; i++) begin
        amplitude[i] <= '0;
        tap_last[i]  <= '0;
        tap_above[i] <= 6'd1;
        tap_below[i] <= 6'd63;
        tap_start[i] <= '0;
      end
      tap_floor    <= '1;
      tap_ceiling  <= '0;
      move_early   <= '0;
      move_late    <= '0;
      live_above   <= '0;
      live_below   <= '0;
      active       <= '0;
      weight_shift <= '0;
      weight_reach <= 24'hFFE000;
      update_valid <= 1'b0;
    end else if (init_valid) begin
      for (int i = 0; i < FINGERS; i++) begin
        amplitude[i]   <= AMP_BITS'(init_amplitude[18*i +: 18]) <<< 4;
        tap_last[i]    <= init_tap[6*i +: 6];
        tap_above[i]   <= init_tap[6*i +: 6] + 1'b1;
        tap_below[i]   <= init_tap[6*i +: 6] - 1'b1;
        tap_floor[i]   <= init_tap[6*i +: 6] == 6'd0;
        tap_ceiling[i] <= init_tap[6*i +: 6] == 6'(TAP_MAX);
        tap_start[i]   <= init_tap[6*i +: 6];
      end
      move_early   <= '0;
      move_late    <= '0;
      live_above   <= '0;
      live_below   <= '0;
      active       <= init_active;
      weight_shift <= init_weight_shift;
      weight_reach <= 24'hFFFFFF << (5'd13 + 5'(init_weight_shift));
      update_valid <= 1'b0;
    end else begin
      for (int i = 0; i < FINGERS; i++) begin
        if (update_loop[i] && active[i])
          amplitude[i] <= amplitude_next[i];
        move_early[i] <= window_loop[i] && active[i] && move_earlier[i];
        move_late[i]  <= window_loop[i] && active[i] && move_later[i];
        live_above[i]  <= above_next[i];
        live_below[i]  <= below_next[i];
        tap_last[i]    <= tap[i];
        tap_above[i]   <= tap[i] + 1'b1;
        tap_below[i]   <= tap[i] - 1'b1;
        tap_floor[i]   <= tap[i] == 6'd0;
        tap_ceiling[i] <= tap[i] == 6'(TAP_MAX);
      end
      update_valid <= update_9;
    end

  // The move of symbol n is applied on the way into the bank, one cycle
  // after its registers, so the tap logic stays out of the amplitude cycle.
  // The neighbours of the tap and its end tests are registered with it, so
  // the path into the bank is a select of registers.
  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      step_down[i] = move_early[i] && !tap_floor[i];
      step_up[i]   = move_late[i] && !tap_ceiling[i];
      if (step_down[i])
        tap[i] = tap_below[i];
      else if (step_up[i])
        tap[i] = tap_above[i];
      else
        tap[i] = tap_last[i];
    end

  // Whether the live tap will differ from the record tap is compared on
  // each of the three taps that the move can choose, from registers, and
  // the move only selects the result. The tap select itself is pulled
  // toward the bank, far from these flags.
  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      logic [5:0] record;
      record = record_tap[6*i +: 6];
      if (step_down[i]) begin
        above_next[i] = tap_below[i] == record + 1'b1;
        below_next[i] = tap_last[i] == record;
      end else if (step_up[i]) begin
        above_next[i] = tap_last[i] == record;
        below_next[i] = tap_above[i] + 1'b1 == record;
      end else begin
        above_next[i] = tap_below[i] == record;
        below_next[i] = tap_above[i] == record;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int i = 0; i < FINGERS; i++)
      if (update_9)
        assert (above_next[i] == (tap[i] == record_tap[6*i +: 6] + 1'b1) &&
                below_next[i] == (tap[i] + 1'b1 == record_tap[6*i +: 6]))
          else $error("live tap flags differ from the compares of finger %0d", i);

  always @(posedge clk)
    for (int i = 0; i < FINGERS; i++)
      if (move_early[i] || move_late[i])
        assert (tap_above[i] == tap_last[i] + 1'b1 && tap_below[i] == tap_last[i] - 1'b1 &&
                tap_floor[i] == (tap_last[i] == 6'd0) && tap_ceiling[i] == (tap_last[i] == 6'(TAP_MAX)))
          else $error("registered tap neighbours differ from the tap of finger %0d", i);
`endif

  // the records of the symbol at stage 11 carry the live tap
  assign steady = ~(live_above | live_below);

  // records to the shadow bank
  // The weight clamp(Af >>> (5 + Sw)) is formed in the finger from Af >>> 1,
  // on its way to the weight multiplier, so the shift is kept out of the bank
  // write. The mask of amplitude bits that must equal the sign,
  // weight_reach, is decoded here once per frame and not in every finger.
  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      logic [59:0] entries;
      entries = running_template[60*i +: 60];
      update_amplitude[25*i +: 25] = amplitude[i] >>> 1;
      update_tap[6*i +: 6]         = tap[i];
      if (live_above[i] || step_up[i])
        update_template[40*i +: 40] = entries[59:20];
      else if (live_below[i] || step_down[i])
        update_template[40*i +: 40] = entries[39:0];
      else
        update_template[40*i +: 40] = entries[49:10];
    end

  // centroid tests for the trace, on the window end that they move
  logic window_9;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_9 <= 1'b0;
    else
      window_9 <= window_8;

  always_ff @(posedge clk) begin
    trace_window <= window_9;
    for (int i = 0; i < FINGERS; i++) begin
      trace_sum[28*i +: 28]   <= (window_9 && active[i]) ? test_moment[28*i +: 28] : '0;
      trace_limit[30*i +: 30] <= (window_9 && active[i]) ? 30'(test_limit[24*i +: 24]) : '0;
    end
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
