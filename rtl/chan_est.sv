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

  // slots of the estimate
  // The estimate covers the 30 samples H[e - 10] to H[e + 19], e = p* + 16.
  // Slot j of the early bank holds bus sample j at its place among the first
  // 20 (position c = (j - e + 10) mod 20), taken from the symbol that is
  // older by 2 - age[j]. Slot j of the late bank holds the same sample one
  // symbol later, at position c + 20, and is used only for c + 20 < 30. This
  // replaces a 30-way rotation of the window with a 3-way choice per slot.
  // The split depends on the phase alone, so it is written out for each of
  // its 32 values, which synthesis builds from LUTs without carry chains.
  localparam int BEFORE = ESTIMATE_BEFORE;
  localparam int WIDTH  = SAMPLES + BEFORE;
  localparam int SLOTS  = 2 * SAMPLES;
  localparam int STARTS = WIDTH - 3;

  function automatic logic [6:0] placement(input logic [4:0] phase, input logic [4:0] j);
    logic [5:0] base;
    logic [4:0] low;
    logic       high;
    logic [1:0] age_j;
    logic [4:0] position_j;
    base       = {1'b0, phase} + 6'(16 - BEFORE);
    high       = base >= 6'd20;
    low        = high ? 5'(base - 6'd20) : base[4:0];
    age_j      = {1'b0, high} + ((j < low) ? 2'd1 : 2'd0);
    position_j = (j >= low) ? j - low : j + 5'd20 - low;
    return {age_j, position_j};
  endfunction

  logic [5:0] origin;
  logic [1:0] age      [SLOTS];
  logic [5:0] position [SLOTS];
  logic       used     [SLOTS];

  always_ff @(posedge clk) begin
    origin <= {1'b0, phase_local} + 6'd16;
    for (int j = 0; j < SAMPLES; j++) begin
      logic [6:0] split;
      split = placement(5'd0, 5'(j));
      for (int phase = 1; phase < 32; phase++)
        if (phase_local == 5'(phase))
          split = placement(5'(phase), 5'(j));
      age[j]                <= split[6:5];
      position[j]           <= 6'(split[4:0]);
      used[j]               <= 1'b1;
      age[SAMPLES + j]      <= split[6:5] + 2'd1;
      position[SAMPLES + j] <= 6'(split[4:0]) + 6'd20;
      used[SAMPLES + j]     <= 6'(split[4:0]) + 6'd20 < 6'(WIDTH);
    end
  end

  // despreading
  logic [SYMBOL_BITS-1:0] sym_1, sym_2;
  logic signed [15:0]     accumulator [SLOTS];

  always_ff @(posedge clk) begin
    sym_1 <= sym;
    sym_2 <= sym_1;
  end

  always_ff @(posedge clk)
    for (int q = 0; q < SLOTS; q++) begin
      logic signed [7:0]  sample;
      logic signed [15:0] base;
      case (age[q])
        2'd2:    sample = sym[8*(q % SAMPLES) +: 8];
        2'd1:    sample = sym_1[8*(q % SAMPLES) +: 8];
        default: sample = sym_2[8*(q % SAMPLES) +: 8];
      endcase
      // one adder with the chip as the carry in, a - x being a + ~x + 1
      base = first_local ? 16'sd0 : accumulator[q];
      if (enable_local)
        accumulator[q] <= !used[q] ? 16'sd0 : base + (16'(sample) ^ {16{negative_local}}) + 16'(negative_local);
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
      for (int q = 0; q < SLOTS; q++)
        value = value | 15'(accumulator[q] ^ {16{accumulator[q][15]}});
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

  // templates and squares, four samples of each bank per cycle
  // The accumulators of a group are picked in one cycle and scaled in the
  // next. The early bank squares in the input and output registers of the
  // four multipliers, because these can be placed far from this logic, and
  // the late bank in LUTs with the same two register stages.
  logic signed [15:0] picked       [8];
  logic signed [8:0]  template_q   [SLOTS];
  logic [16:0]        square       [SLOTS];
  logic [16:0]        group_square [4];
  logic [16:0]        late_square  [4];
  logic [2:0]         group_pick, group_shift, group_write;

  assign group_pick  = 3'(step - 6'd2);
  assign group_shift = 3'(step - 6'd3);
  assign group_write = 3'(step - 6'd5);

  // The group is decoded in a loop and the eight scaled values are formed
  // once, so neither becomes a select or a shifter per slot.
  logic signed [8:0] scaled [8];

  always_comb
    for (int m = 0; m < 8; m++)
      scaled[m] = 9'(picked[m] >>> shift);

  always_ff @(posedge clk) begin
    if (running && step >= 6'd2 && step <= 6'd6)
      for (int m = 0; m < 8; m++)
        for (int g = 0; g < 5; g++)
          if (group_pick == 3'(g))
            picked[m] <= accumulator[SAMPLES * (m / 4) + 4*g + m % 4];
    if (running && step >= 6'd3 && step <= 6'd7)
      for (int q = 0; q < SLOTS; q++)
        if ((q % SAMPLES) / 4 == int'(group_shift))
          template_q[q] <= scaled[4 * (q / SAMPLES) + q % 4];
    if (running && step >= 6'd5 && step <= 6'd9)
      for (int q = 0; q < SLOTS; q++)
        if ((q % SAMPLES) / 4 == int'(group_write))
          square[q] <= (q < SAMPLES) ? group_square[q % 4] : late_square[q % 4];
  end

  for (genvar m = 0; m < 4; m++) begin : g_square
    logic [17:0] a;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] p;
    /* verilator lint_on UNUSEDSIGNAL */

    assign a = 18'(scaled[m]);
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

  // The late bank squares in LUTs with the same two register stages. With
  // m = 16 a + b, m^2 = a^2 2^8 + a b 2^5 + b^2, the squares of the two
  // halves from tables and a b from four shifted terms, which keeps synthesis
  // from giving the squares multipliers of their own.
  function automatic logic [9:0] square_of(input logic [4:0] value);
    logic [9:0] result;
    result = '0;
    for (int v = 0; v < 32; v++)
      if (value == 5'(v))
        result = 10'(v * v);
    return result;
  endfunction

  function automatic logic [8:0] product_of(input logic [4:0] high, input logic [3:0] low);
    return (low[0] ? 9'(high) : 9'd0) + (low[1] ? 9'(high) << 1 : 9'd0) +
           (low[2] ? 9'(high) << 2 : 9'd0) + (low[3] ? 9'(high) << 3 : 9'd0);
  endfunction

  logic [8:0]  late_magnitude [4];

  always_ff @(posedge clk)
    for (int m = 0; m < 4; m++) begin
      logic signed [8:0] value;
      value             = scaled[4 + m];
      late_magnitude[m] <= value[8] ? 9'(-value) : 9'(value);
      late_square[m]    <= (17'(square_of(late_magnitude[m][8:4])) << 8) +
                           (17'(product_of(late_magnitude[m][8:4], late_magnitude[m][3:0])) << 5) +
                           17'(square_of({1'b0, late_magnitude[m][3:0]}));
    end


  // window energies E[c], held at the slot of position c
  // A window that starts in the early bank runs into the late bank where its
  // positions pass 19.
  logic [17:0] pair_sum [SLOTS];
  logic [18:0] energy   [SLOTS];

  // Each slot chooses between two fixed neighbours, so the choice is a
  // two-way select and not an index into all slots.
  always_ff @(posedge clk) begin
    if (running && step == 6'd10)
      for (int q = 0; q < SLOTS; q++) begin
        logic [16:0] early_next, late_next;
        early_next = square[SAMPLES * (q / SAMPLES) + (q + 1) % SAMPLES];
        late_next  = square[SAMPLES + (q + 1) % SAMPLES];
        pair_sum[q] <= 18'(square[q]) + 18'((q < SAMPLES && position[q] == 6'd19) ? late_next : early_next);
      end
    if (running && step == 6'd11)
      for (int q = 0; q < SLOTS; q++) begin
        logic [17:0] early_next, late_next;
        early_next = pair_sum[SAMPLES * (q / SAMPLES) + (q + 2) % SAMPLES];
        late_next  = pair_sum[SAMPLES + (q + 2) % SAMPLES];
        energy[q] <= 19'(pair_sum[q]) + 19'((q < SAMPLES && position[q] >= 6'd18) ? late_next : early_next);
      end
  end

  // path selection, three cycles per round
  // A key holds eligibility, energy and inverted position, so the largest
  // key is the strongest eligible window and the lowest position among
  // equals. An ineligible window can only win when none is eligible. Keys
  // are unique. Energies and positions are fixed during selection, so the
  // pairs within each group of four are compared once beforehand, and a
  // round only adds eligibility. The first cycle of a round picks the group
  // winners, the second compares them, and the third picks the round winner.
  // Positions c - 1, c and c + 1 of the winner become ineligible.
  localparam int GROUPS = SLOTS / 4;

  logic [SLOTS-1:0]   eligible;
  logic [25:0]        key [SLOTS];
  logic               selecting;
  logic [2:0]         round;
  logic [1:0]         phase;
  logic [5:0]         static_greater [GROUPS];
  logic [25:0]        finalist       [GROUPS];
  logic [3:0]         finalist_win   [GROUPS];
  logic [GROUPS*GROUPS-1:0] final_greater;
  logic [18:0]        best_energy;
  logic [SLOTS-1:0]   best_slot;
  logic [GROUPS-1:0]  finalist_eligible, finalist_energy;
  logic               best_usable;
  logic [5:0]         best_position;

  always_comb
    for (int q = 0; q < SLOTS; q++)
      key[q] = {eligible[q], energy[q], 6'd63 - position[q]};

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

  // bit GROUPS f + g of greater holds finalist f > finalist g for f < g
  function automatic logic [GROUPS-1:0] winners(input logic [GROUPS*GROUPS-1:0] greater);
    logic [GROUPS-1:0] win;
    for (int f = 0; f < GROUPS; f++) begin
      win[f] = 1'b1;
      for (int g = 0; g < GROUPS; g++)
        if (g > f)
          win[f] = win[f] && greater[GROUPS*f + g];
        else if (g < f)
          win[f] = win[f] && !greater[GROUPS*g + f];
    end
    return win;
  endfunction

  function automatic logic key_greater(input logic eligible_a, input logic eligible_b, input logic rest_greater);
    return (eligible_a && !eligible_b) || (eligible_a == eligible_b && rest_greater);
  endfunction

  always_ff @(posedge clk) begin
    if (running && step == 6'd12)
      for (int g = 0; g < GROUPS; g++) begin
        logic [24:0] a, b, c, d;
        {a, b, c, d} = {key[4*g][24:0], key[4*g+1][24:0], key[4*g+2][24:0], key[4*g+3][24:0]};
        static_greater[g] <= {c > d, b > d, b > c, a > d, a > c, a > b};
      end

    if (selecting && phase == 2'd0)
      for (int g = 0; g < GROUPS; g++) begin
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
      for (int f = 0; f < GROUPS; f++)
        for (int g = 0; g < GROUPS; g++)
          final_greater[GROUPS*f + g] <= (g > f) && finalist[f] > finalist[g];

    if (selecting && phase == 2'd2) begin
      logic [GROUPS-1:0] win;
      logic [24:0]       value;
      logic [SLOTS-1:0]  slot;
      win   = winners(final_greater);
      value = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (win[g])
          value = value | finalist[g][24:0];
        for (int m = 0; m < 4; m++)
          slot[4*g+m] = win[g] && finalist_win[g][m];
      end
      best_energy   <= value[24:6];
      best_slot     <= slot;
      best_usable   <= |(win & finalist_eligible) && |(win & finalist_energy);
      best_position <= 6'd63 - value[5:0];
    end
  end

  // The test of the round winner is split over the finalists, so that the
  // record stage below sees it as a single flop on its synchronous reset.
  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++) begin
      finalist_eligible[g] <= finalist[g][25];
      finalist_energy[g]   <= finalist[g][24:6] != '0;
    end

  always_ff @(posedge clk)
    if (running && step == 6'd10) begin
      for (int q = 0; q < SLOTS; q++)
        eligible[q] <= position[q] < 6'(STARTS);
    end else if (selecting && phase == 2'd2) begin
      logic [GROUPS-1:0] win;
      logic [5:0]        winner;
      win    = winners(final_greater);
      winner = '0;
      for (int g = 0; g < GROUPS; g++)
        if (win[g])
          winner = winner | (6'd63 - finalist[g][5:0]);
      for (int q = 0; q < SLOTS; q++)
        if (position[q] + 6'd1 >= winner && position[q] <= winner + 6'd1)
          eligible[q] <= 1'b0;
    end

  // per-finger record fields, in two cycles after each round
  // A window takes its entries from the slots of the positions that follow,
  // in the late bank from position 20 on.
  function automatic logic [5:0] slot_at(input logic [4:0] column, input int offset, input logic late);
    return 6'(late ? SAMPLES : 0) + 6'((int'(column) + offset + SAMPLES) % SAMPLES);
  endfunction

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

  // The winner's slot is folded onto its column, and each entry is taken
  // from the early or late bank by its own position.
  always_ff @(posedge clk)
    if (running && step == 6'd10) begin
      stopped <= 1'b0;
    end else if (store) begin
      logic               found;
      logic [SAMPLES-1:0] column;
      logic [35:0]        segment;
      found  = !stopped && best_usable;
      column = best_slot[SAMPLES-1:0] | best_slot[SLOTS-1:SAMPLES];
      segment = '0;
      for (int k = 0; k < 4; k++) begin
        logic late;
        late = best_position + 6'(k) >= 6'd20;
        for (int j = 0; j < SAMPLES; j++)
          if (column[j])
            segment[9*k +: 9] = segment[9*k +: 9] |
                                (late ? template_q[slot_at(5'(j), k, 1'b1)] : template_q[slot_at(5'(j), k, 1'b0)]);
      end
      found_2     <= found;
      pick_2      <= found ? best_position[4:0] : 5'd0;
      segment_2   <= found ? segment : 36'd0;
      amplitude_2 <= found ? 18'((26'(best_energy) << shift) >> 8) : 18'd0;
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
  // The winner stays in best_slot for the three cycles of the next round, so
  // the six values are taken out two per cycle, with its column rotated on by
  // two each cycle. They are zero outside the estimate and for an idle
  // finger, where the slots past position 29 hold zero. Each finger loads its
  // R directly, so no finger keeps them here.
  logic [SAMPLES-1:0] pair_column_1, pair_column_2;
  logic               pair_1, pair_2, pair_found_1, pair_found_2;
  logic [2:0]         pair_round_1, pair_round_2;
  logic signed [15:0] span_pair [2];
  logic [1:0]         span_index;
  logic [FINGERS-1:0] span_finger;

  function automatic logic [SAMPLES-1:0] rotate_two(input logic [SAMPLES-1:0] column);
    return {column[SAMPLES-3:0], column[SAMPLES-1:SAMPLES-2]};
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pair_1      <= 1'b0;
      pair_2      <= 1'b0;
      span_finger <= '0;
    end else begin
      pair_1      <= store;
      pair_2      <= pair_1;
      span_finger <= '0;
      if (store)
        span_finger <= FINGERS'(1) << store_round;
      else if (pair_1)
        span_finger <= FINGERS'(1) << pair_round_1;
      else if (pair_2)
        span_finger <= FINGERS'(1) << pair_round_2;
    end

  always_ff @(posedge clk) begin
    logic [SAMPLES-1:0] column;
    logic [1:0]         index;
    logic               found;
    column = store ? (best_slot[SAMPLES-1:0] | best_slot[SLOTS-1:SAMPLES]) : pair_1 ? pair_column_1 : pair_column_2;
    index  = store ? 2'd0 : pair_1 ? 2'd1 : 2'd2;
    found  = store ? !stopped && best_usable : pair_1 ? pair_found_1 : pair_found_2;

    pair_column_1 <= rotate_two(best_slot[SAMPLES-1:0] | best_slot[SLOTS-1:SAMPLES]);
    pair_column_2 <= rotate_two(pair_column_1);
    pair_found_1  <= !stopped && best_usable;
    pair_found_2  <= pair_found_1;
    pair_round_1  <= store_round;
    pair_round_2  <= pair_round_1;

    for (int t = 0; t < 2; t++) begin
      logic        late;
      logic [15:0] value;
      late  = best_position + 6'(2 * index) + 6'(t) >= 6'd21;
      value = '0;
      for (int j = 0; j < SAMPLES; j++)
        if (column[j])
          value = value |
                  (late ? accumulator[slot_at(5'(j), t - 1, 1'b1)] : accumulator[slot_at(5'(j), t - 1, 1'b0)]);
      span_pair[t] <= (found && (index != 2'd0 || t != 0 || best_position != 6'd0)) ? $signed(value) : 16'sd0;
    end
    span_index <= index;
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
  // Window positions count from e - 10, so they enter the offset rule as
  // c - 10. The cost 2r + c_min + c_max + 3 - 59 and its negation are both
  // formed first, so the magnitudes only need a select before they are
  // compared.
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
      low  = finger_active[0] ? 8'(position_min) - 8'sd10 : 8'sd0;
      high = finger_active[0] ? 8'(position_max) - 8'sd10 : 8'sd0;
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
      first_tap = reference + 6'(finger_position[0]) - 6'(BEFORE);
      for (int i = 0; i < FINGERS; i++) begin
        logic [5:0] tap_i;
        tap_i = reference + 6'(finger_position[i]) - 6'(BEFORE);
        init_tap[6*i +: 6]         <= finger_active[i] ? tap_i : first_tap;
        init_template[36*i +: 36]  <= finger_template[i];
        init_amplitude[18*i +: 18] <= finger_amplitude[i];
      end
      init_active  <= finger_active;
      weight_shift <= shift_w;
    end

endmodule
