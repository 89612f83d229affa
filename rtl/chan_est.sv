module chan_est
  import uwb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    cancel,

  input  logic [SYMBOL_BITS-1:0]  sym,
  input  logic [4:0]              est_phase,
  input  logic                    est_first,
  input  logic                    est_enable,
  input  logic                    est_negative,
  input  logic                    est_last,

  output logic                    done,
  output logic [6*FINGERS-1:0]    init_tap,
  output logic [36*FINGERS-1:0]   init_template,
  output logic [18*FINGERS-1:0]   init_amplitude,
  output logic [FINGERS-1:0]      init_active,
  output logic [3:0]              weight_shift,
  output logic signed [1:0]       delta,
  output logic [2:0]              template_shift,
  output logic [FINGERS-1:0]      running_load,
  output logic [1:0]              running_pair,
  output logic [2*RUNNING_BITS-1:0] running_start
);

  // inputs from rx_ctrl
  // The estimate sits apart from rx_ctrl, so its phase and tags are taken one
  // cycle late and sym comes from one spine stage further down.
  logic [4:0] phase_local;
  logic       first_local, enable_local, negative_local, last_local, cancel_local;

  always_ff @(posedge clk)
    phase_local <= est_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_local    <= 1'b0;
      enable_local   <= 1'b0;
      negative_local <= 1'b0;
      last_local     <= 1'b0;
      cancel_local   <= 1'b0;
    end else begin
      first_local    <= est_first;
      enable_local   <= est_enable;
      negative_local <= est_negative;
      last_local     <= est_last;
      cancel_local   <= cancel;
    end

  // window origin e = p* + 16, split into whole symbols and a remainder
  // Sample j of the bus feeds the estimate at position c = (j - e) mod 20,
  // taken from the symbol that is older by 2 - age[j]. This replaces a
  // 20-way rotation of the window with a 3-way choice per sample.
  // The split depends on the phase alone, so it is written out for each of
  // its 32 values, which synthesis builds from LUTs without carry chains.
  function automatic logic [6:0] placement(input logic [4:0] phase, input logic [4:0] j);
    logic [5:0] sum;
    logic [4:0] low;
    logic       high;
    logic [1:0] age_j;
    logic [4:0] position_j;
    sum        = {1'b0, phase} + 6'd16;
    high       = sum >= 6'd20;
    low        = high ? 5'(sum - 6'd20) : sum[4:0];
    age_j      = {1'b0, high} + ((j < low) ? 2'd1 : 2'd0);
    position_j = (j >= low) ? j - low : j + 5'd20 - low;
    return {age_j, position_j};
  endfunction

  logic [5:0] origin;
  logic [1:0] age      [SAMPLES];
  logic [4:0] position [SAMPLES];

  always_ff @(posedge clk) begin
    origin <= {1'b0, phase_local} + 6'd16;
    for (int j = 0; j < SAMPLES; j++) begin
      logic [6:0] split;
      split = placement(5'd0, 5'(j));
      for (int phase = 1; phase < 32; phase++)
        if (phase_local == 5'(phase))
          split = placement(5'(phase), 5'(j));
      {age[j], position[j]} <= split;
    end
  end

  // despreading
  logic [SYMBOL_BITS-1:0] sym_1, sym_2;
  logic signed [15:0]     accumulator [SAMPLES];

  always_ff @(posedge clk) begin
    sym_1 <= sym;
    sym_2 <= sym_1;
  end

  always_ff @(posedge clk)
    for (int j = 0; j < SAMPLES; j++) begin
      logic signed [7:0]  sample;
      logic signed [15:0] base;
      case (age[j])
        2'd2:    sample = sym[8*j +: 8];
        2'd1:    sample = sym_1[8*j +: 8];
        default: sample = sym_2[8*j +: 8];
      endcase
      // one adder with the chip as the carry in, a - x being a + ~x + 1
      base = first_local ? 16'sd0 : accumulator[j];
      if (enable_local)
        accumulator[j] <= base + (16'(sample) ^ {16{negative_local}}) + 16'(negative_local);
    end

  // selection sequence
  logic       running;
  logic [5:0] step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      step    <= '0;
    end else if (cancel_local) begin
      running <= 1'b0;
      step    <= '0;
    end else if (enable_local && last_local) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= step != 6'd42;
      step    <= step + 1'b1;
    end

  // template shift S
  logic [6:0] magnitude;
  logic [2:0] shift;

  always_ff @(posedge clk)
    if (running && step == 6'd0) begin
      logic [14:0] value;
      value = '0;
      for (int j = 0; j < SAMPLES; j++)
        value = value | 15'(accumulator[j] ^ {16{accumulator[j][15]}});
      magnitude <= value[14:8];
    end

  always_ff @(posedge clk)
    if (running && step == 6'd1)
      casez (magnitude)
        7'b1??????: shift <= 3'd7;
        7'b01?????: shift <= 3'd6;
        7'b001????: shift <= 3'd5;
        7'b0001???: shift <= 3'd4;
        7'b00001??: shift <= 3'd3;
        7'b000001?: shift <= 3'd2;
        7'b0000001: shift <= 3'd1;
        default:    shift <= 3'd0;
      endcase

  // templates and squares, four samples per cycle
  // The accumulators of a group are picked in one cycle and scaled in the
  // next. The squares use the input and output registers of the four
  // multipliers, because these can be placed far from this logic.
  logic signed [15:0] picked      [4];
  logic signed [8:0]  template_j  [SAMPLES];
  logic [16:0]        square      [SAMPLES];
  logic [16:0]        group_square [4];
  logic [2:0]         group_pick, group_shift, group_write;

  assign group_pick  = 3'(step - 6'd2);
  assign group_shift = 3'(step - 6'd3);
  assign group_write = 3'(step - 6'd5);

  always_ff @(posedge clk) begin
    if (running && step >= 6'd2 && step <= 6'd6)
      for (int m = 0; m < 4; m++)
        picked[m] <= accumulator[4*group_pick + m];
    if (running && step >= 6'd3 && step <= 6'd7)
      for (int j = 0; j < SAMPLES; j++)
        if (j / 4 == int'(group_shift))
          template_j[j] <= 9'(picked[j % 4] >>> shift);
    if (running && step >= 6'd5 && step <= 6'd9)
      for (int j = 0; j < SAMPLES; j++)
        if (j / 4 == int'(group_write))
          square[j] <= group_square[j % 4];
  end

  for (genvar m = 0; m < 4; m++) begin : g_square
    logic [17:0] a;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] p;
    /* verilator lint_on UNUSEDSIGNAL */

    assign a = 18'($signed(9'(picked[m] >>> shift)));
    assign group_square[m] = p[16:0];

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
      .GSR("DISABLED")
    ) u_mult (
      .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]), .A9(a[9]),
      .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
      .B17(a[17]), .B16(a[16]), .B15(a[15]), .B14(a[14]), .B13(a[13]), .B12(a[12]), .B11(a[11]), .B10(a[10]), .B9(a[9]),
      .B8(a[8]), .B7(a[7]), .B6(a[6]), .B5(a[5]), .B4(a[4]), .B3(a[3]), .B2(a[2]), .B1(a[1]), .B0(a[0]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]), .P27(p[27]),
      .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
      .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]), .P11(p[11]), .P10(p[10]), .P9(p[9]),
      .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
    );
    /* verilator lint_on PINMISSING */
  end

  // window energies E[c], held at sample j with c = position[j]
  logic [17:0] pair_sum [SAMPLES];
  logic [18:0] energy   [SAMPLES];

  always_ff @(posedge clk) begin
    if (running && step == 6'd10)
      for (int j = 0; j < SAMPLES; j++)
        pair_sum[j] <= square[j] + square[(j + 1) % SAMPLES];
    if (running && step == 6'd11)
      for (int j = 0; j < SAMPLES; j++)
        energy[j] <= pair_sum[j] + pair_sum[(j + 2) % SAMPLES];
  end

  // path selection, three cycles per round
  // A key holds eligibility, energy and inverted position, so the largest
  // key is the strongest eligible window and the lowest position among
  // equals. An ineligible window can only win when none is eligible. Keys
  // are unique. Energies and positions are fixed during selection, so the
  // pairs within each group of four are compared once beforehand, and a
  // round only adds eligibility. The first cycle of a round picks the group
  // winners, the second compares them, and the third picks the round winner.
  // Positions c - 1, c and c + 1 are the samples either side of the winner,
  // because c is j rotated by e.
  logic [SAMPLES-1:0] eligible;
  logic [24:0]        key [SAMPLES];
  logic               selecting;
  logic [2:0]         round;
  logic [1:0]         phase;
  logic [5:0]         static_greater [5];
  logic [24:0]        finalist       [5];
  logic [3:0]         finalist_win   [5];
  logic [9:0]         final_greater;
  logic [23:0]        best;
  logic [SAMPLES-1:0] best_sample;
  logic [4:0]         finalist_eligible, finalist_energy;
  logic               best_usable;

  always_comb
    for (int j = 0; j < SAMPLES; j++)
      key[j] = {eligible[j], energy[j], 5'd31 - position[j]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      selecting <= 1'b0;
      round     <= '0;
      phase     <= '0;
    end else if (cancel_local || !running) begin
      selecting <= 1'b0;
    end else if (step == 6'd12) begin
      selecting <= 1'b1;
      round     <= '0;
      phase     <= '0;
    end else if (selecting) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
      if (phase == 2'd2) begin
        round     <= round + 1'b1;
        selecting <= round != 3'd7;
      end
    end

  function automatic logic [3:0] winners4(input logic [5:0] greater);
    // greater holds a>b for the pairs 01, 02, 03, 12, 13, 23
    return {!greater[2] && !greater[4] && !greater[5],
            greater[5]  && !greater[1] && !greater[3],
            greater[3]  &&  greater[4] && !greater[0],
            greater[0]  &&  greater[1] &&  greater[2]};
  endfunction

  function automatic logic [4:0] winners5(input logic [9:0] greater);
    // greater holds a>b for the pairs 01, 02, 03, 04, 12, 13, 14, 23, 24, 34
    return {!greater[3] && !greater[6] && !greater[8] && !greater[9],
             greater[9] && !greater[2] && !greater[5] && !greater[7],
             greater[7] &&  greater[8] && !greater[1] && !greater[4],
             greater[4] &&  greater[5] &&  greater[6] && !greater[0],
             greater[0] &&  greater[1] &&  greater[2] &&  greater[3]};
  endfunction

  function automatic logic key_greater(input logic eligible_a, input logic eligible_b, input logic rest_greater);
    return (eligible_a && !eligible_b) || (eligible_a == eligible_b && rest_greater);
  endfunction

  always_ff @(posedge clk) begin
    if (running && step == 6'd12)
      for (int g = 0; g < 5; g++) begin
        logic [23:0] a, b, c, d;
        {a, b, c, d} = {key[4*g][23:0], key[4*g+1][23:0], key[4*g+2][23:0], key[4*g+3][23:0]};
        static_greater[g] <= {c > d, b > d, b > c, a > d, a > c, a > b};
      end

    if (selecting && phase == 2'd0)
      for (int g = 0; g < 5; g++) begin
        logic [3:0] e;
        logic [5:0] greater;
        logic [3:0] win;
        e       = eligible[4*g +: 4];
        greater = {key_greater(e[2], e[3], static_greater[g][5]), key_greater(e[1], e[3], static_greater[g][4]),
                   key_greater(e[1], e[2], static_greater[g][3]), key_greater(e[0], e[3], static_greater[g][2]),
                   key_greater(e[0], e[2], static_greater[g][1]), key_greater(e[0], e[1], static_greater[g][0])};
        win     = winners4(greater);
        finalist[g] <= '0;
        for (int m = 0; m < 4; m++)
          if (win[m])
            finalist[g] <= key[4*g+m];
        finalist_win[g] <= win;
      end

    if (selecting && phase == 2'd1)
      final_greater <= {finalist[3] > finalist[4], finalist[2] > finalist[4],
                        finalist[2] > finalist[3], finalist[1] > finalist[4],
                        finalist[1] > finalist[3], finalist[1] > finalist[2],
                        finalist[0] > finalist[4], finalist[0] > finalist[3],
                        finalist[0] > finalist[2], finalist[0] > finalist[1]};

    if (selecting && phase == 2'd2) begin
      logic [4:0]         win;
      logic [23:0]        value;
      logic [SAMPLES-1:0] sample;
      win    = winners5(final_greater);
      value  = '0;
      for (int g = 0; g < 5; g++) begin
        if (win[g])
          value = value | finalist[g][23:0];
        for (int m = 0; m < 4; m++)
          sample[4*g+m] = win[g] && finalist_win[g][m];
      end
      best        <= value;
      best_sample <= sample;
      best_usable <= |(win & finalist_eligible) && |(win & finalist_energy);
    end
  end

  // The test of the round winner is split over the finalists, so that the
  // record stage below sees it as a single flop on its synchronous reset.
  always_ff @(posedge clk)
    for (int g = 0; g < 5; g++) begin
      finalist_eligible[g] <= finalist[g][24];
      finalist_energy[g]   <= finalist[g][23:5] != '0;
    end

  always_ff @(posedge clk)
    if (running && step == 6'd10) begin
      for (int j = 0; j < SAMPLES; j++)
        eligible[j] <= position[j] <= 5'd16;
    end else if (selecting && phase == 2'd2) begin
      logic [4:0] win;
      win = winners5(final_greater);
      for (int j = 0; j < SAMPLES; j++)
        if (win[j / 4] && finalist_win[j / 4][j % 4])
          for (int n = -1; n <= 1; n++)
            eligible[(j + n + SAMPLES) % SAMPLES] <= 1'b0;
    end

  // per-finger record fields, in two cycles after each round
  logic               store, store_2;
  logic [2:0]         store_round;
  logic               stopped;
  logic               found_2;
  logic [4:0]         pick_2;
  logic [35:0]        segment_2;
  logic [17:0]        amplitude_2;
  logic [4:0]         finger_position [FINGERS];
  logic [35:0]        finger_template [FINGERS];
  logic [17:0]        finger_amplitude [FINGERS];
  logic [FINGERS-1:0] finger_active;
  logic [4:0]         position_min, position_max;
  logic [17:0]        amplitude_or;

  logic [FINGERS-1:0] store_finger_2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store          <= 1'b0;
      store_round    <= '0;
      store_2        <= 1'b0;
      store_finger_2 <= '0;
    end else begin
      store          <= selecting && phase == 2'd2 && !cancel_local;
      store_round    <= round;
      store_2        <= store;
      store_finger_2 <= store ? FINGERS'(1) << store_round : '0;
    end

  always_ff @(posedge clk)
    if (running && step == 6'd10) begin
      stopped <= 1'b0;
    end else if (store) begin
      logic        found;
      logic [35:0] segment;
      found   = !stopped && best_usable;
      segment = '0;
      for (int j = 0; j < SAMPLES; j++)
        if (best_sample[j])
          for (int k = 0; k < 4; k++)
            segment[9*k +: 9] = segment[9*k +: 9] | template_j[(j + k) % SAMPLES];
      found_2     <= found;
      pick_2      <= found ? 5'd31 - best[4:0] : 5'd0;
      segment_2   <= found ? segment : 36'd0;
      amplitude_2 <= found ? 18'((26'(best[23:5]) << shift) >> 8) : 18'd0;
      if (!found)
        stopped <= 1'b1;
    end

  always_ff @(posedge clk)
    if (running && step == 6'd10) begin
      position_min <= 5'd31;
      position_max <= 5'd0;
      amplitude_or <= '0;
    end else if (store_2) begin
      if (found_2) begin
        amplitude_or <= amplitude_or | amplitude_2;
        if (pick_2 < position_min)
          position_min <= pick_2;
        if (pick_2 > position_max)
          position_max <= pick_2;
      end
    end

  // The records sit beside the tap store, far from the selection, so each
  // takes a registered enable of its own. A store that meets a restart at
  // step 10 is still taken, because every round of the new selection
  // rewrites all eight records before they are used at step 42.
  always_ff @(posedge clk)
    for (int i = 0; i < FINGERS; i++)
      if (store_finger_2[i]) begin
        finger_position[i]  <= pick_2;
        finger_active[i]    <= found_2;
        finger_template[i]  <= segment_2;
        finger_amplitude[i] <= amplitude_2;
      end

  // running template start values (h[c] * 1057) >> 8 from c - 1 to c + 4
  // The winner's one-hot sample and position are registered at the store,
  // and the six values are taken out two per cycle in the three cycles after
  // it, the one-hot rotated on by two each cycle. The one-hot, the found flag
  // and the coverage of the pair in turn are single registers that shift in
  // those cycles, so no select lies in front of the extraction. Stores come
  // three cycles apart, so each holds for exactly its three pairs. The
  // values are zero outside the estimate and for an idle finger. Each finger
  // loads its R directly, so no finger keeps them here.
  logic               pair_valid  [3];
  logic [2:0]         pair_round  [3];
  logic [SAMPLES-1:0] pair_sample;
  logic               pair_found;
  logic [5:0]         pair_covered;
  logic signed [15:0] span_pair [2];
  logic [1:0]         span_index;
  logic [FINGERS-1:0] span_finger;

  function automatic logic [SAMPLES-1:0] rotate_two(input logic [SAMPLES-1:0] sample);
    return {sample[SAMPLES-3:0], sample[SAMPLES-1:SAMPLES-2]};
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < 3; p++)
        pair_valid[p] <= 1'b0;
    end else begin
      pair_valid[0] <= store;
      pair_valid[1] <= pair_valid[0];
      pair_valid[2] <= pair_valid[1];
    end

  always_ff @(posedge clk) begin
    if (store) begin
      logic [4:0] position_c;
      position_c     = 5'd31 - best[4:0];
      pair_sample   <= best_sample;
      pair_found    <= !stopped && best_usable;
      pair_round[0] <= store_round;
      for (int k = 0; k < 6; k++)
        pair_covered[k] <= (k != 0 || position_c != 5'd0) && (k != 5 || position_c <= 5'd15);
    end else begin
      pair_sample  <= rotate_two(pair_sample);
      pair_covered <= pair_covered >> 2;
    end
    pair_round[1] <= pair_round[0];
    pair_round[2] <= pair_round[1];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (store)
      assert (!(pair_valid[0] || pair_valid[1]))
        else $error("store within three cycles of the last, while its pairs are taken out");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst)
      span_finger <= '0;
    else begin
      span_finger <= '0;
      for (int p = 0; p < 3; p++)
        if (pair_valid[p])
          span_finger <= FINGERS'(1) << pair_round[p];
    end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      logic [15:0] value;
      value = '0;
      for (int j = 0; j < SAMPLES; j++)
        if (pair_sample[j])
          value = value | accumulator[(j + t + SAMPLES - 1) % SAMPLES];
      span_pair[t] <= (pair_found && pair_covered[t]) ? $signed(value) : 16'sd0;
    end
    span_index <= pair_valid[0] ? 2'd0 : pair_valid[1] ? 2'd1 : 2'd2;
  end

  always_ff @(posedge clk)
    for (int t = 0; t < 2; t++) begin
      logic signed [21:0] part;
      part = (22'(span_pair[t]) <<< 5) + 22'(span_pair[t]);
      running_start[RUNNING_BITS*t +: RUNNING_BITS] <= (RUNNING_BITS'(span_pair[t]) <<< 2) + RUNNING_BITS'(part >>> 8);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running_load <= '0;
      running_pair <= '0;
    end else begin
      running_load <= span_finger;
      running_pair <= span_index;
    end

  assign template_shift = shift;

  // reference offset r = e + 20 delta, and weight shift, in three cycles
  // The cost 2r + c_min + c_max + 3 - 59 and its negation are both formed
  // first, so the magnitudes only need a select before they are compared.
  logic [5:0]        reference;
  logic signed [7:0] low_sum    [3];
  logic signed [7:0] high_sum   [3];
  logic signed [7:0] cost_plus  [3];
  logic signed [7:0] cost_minus [3];
  logic [2:0]        delta_valid;
  logic [2:0]        cost_small;
  logic              cost_10, cost_20, cost_21;
  logic [3:0]        shift_w;

  always_ff @(posedge clk)
    if (running && step == 6'd39) begin
      logic signed [7:0] low, high, r;
      low  = finger_active[0] ? 8'(position_min) : 8'sd0;
      high = finger_active[0] ? 8'(position_max) : 8'sd0;
      for (int d = 0; d < 3; d++) begin
        r              = 8'(origin) + 8'(20 * (d - 1));
        low_sum[d]    <= r + low;
        high_sum[d]   <= r + high;
        cost_plus[d]  <= 8'sd2 * r + low + high - 8'sd56;
        cost_minus[d] <= 8'sd56 - 8'sd2 * r - low - high;
      end

      shift_w <= 4'd0;
      for (int s = 1; s <= 10; s++)
        if (amplitude_or[7 + s])
          shift_w <= 4'(s);
    end

  always_ff @(posedge clk)
    if (running && step == 6'd40) begin
      logic signed [7:0] cost [3];
      for (int d = 0; d < 3; d++) begin
        cost[d]        = cost_plus[d] < 0 ? cost_minus[d] : cost_plus[d];
        delta_valid[d] <= low_sum[d] >= 8'sd1 && high_sum[d] <= 8'sd55;
        cost_small[d]  <= cost[d] < 8'sd127;
      end
      cost_10 <= cost[1] < cost[0];
      cost_20 <= cost[2] < cost[0];
      cost_21 <= cost[2] < cost[1];
    end

  // the lowest valid delta of least cost, or no change when none is valid
  always_ff @(posedge clk)
    if (running && step == 6'd41) begin
      logic take_0, take_1, take_2;
      take_0 = delta_valid[0] && cost_small[0];
      take_1 = delta_valid[1] && (take_0 ? cost_10 : cost_small[1]);
      take_2 = delta_valid[2] && (take_1 ? cost_21 : take_0 ? cost_20 : cost_small[2]);
      if (take_2) begin
        delta     <= 2'sd1;
        reference <= 6'(origin) + 6'd19;
      end else if (take_1) begin
        delta     <= 2'sd0;
        reference <= 6'(origin) - 6'd1;
      end else if (take_0) begin
        delta     <= -2'sd1;
        reference <= 6'(origin) - 6'd21;
      end
    end

  // records for both banks, with reference holding r - 1
  always_ff @(posedge clk or posedge rst)
    if (rst)
      done <= 1'b0;
    else
      done <= running && step == 6'd42 && !cancel_local;

  // The record load is decoded a cycle early, so that the wide record
  // registers beside the tap store take a single enable flop. Step 42 follows
  // step 41 exactly when neither a cancel nor a new estimate comes between.
  logic load_records;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      load_records <= 1'b0;
    else
      load_records <= running && step == 6'd41 && !cancel_local && !(enable_local && last_local);

  always_ff @(posedge clk)
    if (load_records) begin
      logic [5:0] first_tap;
      first_tap = reference + 6'(finger_position[0]);
      for (int i = 0; i < FINGERS; i++) begin
        logic [5:0] tap_i;
        tap_i = reference + 6'(finger_position[i]);
        init_tap[6*i +: 6]         <= finger_active[i] ? tap_i : first_tap;
        init_template[36*i +: 36]  <= finger_template[i];
        init_amplitude[18*i +: 18] <= finger_amplitude[i];
      end
      init_active  <= finger_active;
      weight_shift <= shift_w;
    end

endmodule
