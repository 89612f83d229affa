module rake_finger
  import uwb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic [SYMBOL_BITS-1:0]         sym,
  input  logic [5:0]                     rec_tap,
  input  logic [39:0]                    rec_template,
  input  logic [24:0]                    rec_amplitude,
  input  logic [3:0]                     rec_shift,
  input  logic [23:0]                    rec_reach,

  output logic signed [18:0]             prompt,
  output logic [9:0]                     weight,
  output logic [5:0]                     tap,

  input  logic                           load,
  input  logic [6*RUNNING_BITS-1:0]      load_value,
  input  logic [2:0]                     template_shift,
  input  logic                           update_9,
  input  logic                           sign_9,
  input  logic                           train_9,
  input  logic                           chip_9,
  input  logic                           reference_9,
  input  logic                           snapshot_9,
  input  logic [20:0]                    energy_floor,

  output logic [6*RUNNING_BITS-1:0]      running,
  output logic [59:0]                    running_template,
  output logic [20:0]                    span_energy,
  output logic                           span_reference,
  output logic                           move_later,
  output logic                           move_earlier,
  output logic signed [27:0]             test_moment,
  output logic [23:0]                    test_limit
);

  localparam int HIST_BITS = 8 * HISTORY;
  localparam int R = RUNNING_BITS;

  // symbol spine and history
  // Every finger keeps its own copy. Without keep, synthesis merges the eight
  // identical shift registers into one that all fingers read across the die.
  logic [SYMBOL_BITS-1:0] sym_near;
  logic [HIST_BITS-1:0]   history;

  (* keep *)
  always_ff @(posedge clk) begin
    sym_near <= sym;
    history  <= {sym_near, history[HIST_BITS-1:SYMBOL_BITS]};
  end

  // record in use
  logic [5:0]         tap_0;
  logic [39:0]        template_0;
  logic signed [24:0] amplitude_0;
  logic [3:0]         shift_0;
  logic [23:0]        reach_0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tap_0       <= '0;
      template_0  <= '0;
      amplitude_0 <= '0;
      shift_0     <= '0;
      reach_0     <= '0;
    end else begin
      tap_0       <= rec_tap;
      template_0  <= rec_template;
      amplitude_0 <= rec_amplitude;
      shift_0     <= rec_shift;
      reach_0     <= rec_reach;
    end

  // coarse window, 13 samples from an 8-sample boundary
  logic [HIST_BITS+103:0] history_padded;
  logic [103:0]           chunk;
  logic [2:0]             fine_1;
  logic [35:0]            template_1;
  logic [5:0]             tap_1;

  assign history_padded = {104'b0, history};

  // The record holds each template entry with one more bit, and the rounding
  // that finishes the requantisation of R is done here, off the loop.
  always_ff @(posedge clk) begin
    chunk  <= history_padded[64 * tap_0[5:3] +: 104];
    fine_1 <= tap_0[2:0];
    tap_1  <= tap_0;
    for (int k = 0; k < 4; k++) begin
      logic signed [9:0] half;
      half = $signed(template_0[10*k +: 10]);
      template_1[9*k +: 9] <= (half == 10'sd511) ? 9'sd255 : 9'((half + 10'sd1) >>> 1);
    end
  end

  // weight w = clamp(Af >>> (4 + Sw), -512, 511), in two steps
  // It fits in ten bits when Af[24:13+Sw] all equal the sign, which reach_0
  // selects. The shift is split into 4 + 4 Sw[3:2] and then Sw[1:0].
  logic [12:0] coarse_1;
  logic [1:0]  fine_shift_1;
  logic        outside_1, negative_1;
  logic [9:0]  weight_2;

  always_ff @(posedge clk) begin
    coarse_1     <= 13'(amplitude_0 >>> (5'd4 + {1'b0, shift_0[3:2], 2'b00}));
    fine_shift_1 <= shift_0[1:0];
    outside_1    <= |((amplitude_0[23:0] ^ {24{amplitude_0[24]}}) & reach_0);
    negative_1   <= amplitude_0[24];
  end

  always_ff @(posedge clk)
    if (outside_1)
      weight_2 <= negative_1 ? 10'h200 : 10'h1FF;
    else
      weight_2 <= 10'(coarse_1 >> fine_shift_1);

  // fine window, 6 samples
  logic [47:0] window;

  assign window = chunk[8 * fine_1 +: 48];

  // prompt products
  // The window and template registers sit in the input registers of the
  // multipliers and the product register in their output registers, because
  // the placer can put a finger's multipliers far from its logic.
  logic signed [16:0] product [4];
  logic [9:0]         weight_3;
  logic [5:0]         tap_2, tap_3;

  always_ff @(posedge clk) begin
    tap_2    <= tap_1;
    weight_3 <= weight_2;
    tap_3    <= tap_2;
  end

  for (genvar k = 0; k < 4; k++) begin : g_tap
    logic [17:0] a, b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] p;
    /* verilator lint_on UNUSEDSIGNAL */

    assign a = 18'($signed(template_1[9*k +: 9]));
    assign b = 18'($signed(window[8*(k+1) +: 8]));
    assign product[k] = p[16:0];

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

  // prompt sum
  always_ff @(posedge clk) begin
    prompt <= 19'(product[0] + product[1]) + 19'(product[2] + product[3]);
    weight <= weight_3;
    tap    <= tap_3;
  end

  // span delay to the decision
  // The window of a symbol is written to LUT RAM beside the multiplier input
  // registers and read six cycles later, level with the decision copies.
  // Six stages of 48 bits would cost 288 flip-flops per finger.
  localparam int SPAN_DELAY = 6;

  logic [47:0] span_memory [16];
  logic [3:0]  span_write, span_read;
  logic [47:0] span_9;

  assign span_read = span_write - 4'(SPAN_DELAY);

  always_ff @(posedge clk)
    span_memory[span_write] <= window;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      span_write <= '0;
    else
      span_write <= span_write + 1'b1;

  always_ff @(posedge clk)
    span_9 <= span_memory[span_read];

  // record tap level with the span, and the move that reaches R with it
  logic [5:0] tap_line [4];
  logic       shift_up_9, shift_down_9;

  always_ff @(posedge clk) begin
    tap_line[0] <= tap;
    for (int s = 1; s < 4; s++)
      tap_line[s] <= tap_line[s-1];
    shift_up_9   <= update_9 && tap_line[2] == tap_line[3] + 1'b1;
    shift_down_9 <= update_9 && tap_line[2] + 1'b1 == tap_line[3];
  end

  // running template R, stage 10
  // R + (((d x) << F) - R) >>> m is formed as R - ceil(R / 2^m) + (d x << (F - m)),
  // two carry chains, with the sign of d x taken as the carry into the
  // second. The entry that enters at a tap move starts from zero.
  localparam int STEP_SHIFT = RUNNING_FRACTION - RUNNING_SHIFT;

  logic signed [R-1:0] value      [6];
  logic signed [R-1:0] value_next [6];
  logic signed [R-1:0] padded     [8];
  logic                negative;

  assign negative = train_9 ? chip_9 : sign_9;

  always_comb begin
    padded[0] = '0;
    padded[7] = '0;
    for (int k = 0; k < 6; k++)
      padded[k+1] = value[k];
    for (int k = 0; k < 6; k++) begin
      logic signed [R-1:0]            source, decayed, share;
      logic signed [R-STEP_SHIFT-1:0] step;
      if (shift_up_9)
        source = padded[k+2];
      else if (shift_down_9)
        source = padded[k];
      else
        source = padded[k+1];
      share   = source >>> RUNNING_SHIFT;
      decayed = source + ~share + R'(source[RUNNING_SHIFT-1:0] == '0);
      step    = decayed[R-1:STEP_SHIFT] + (R-STEP_SHIFT)'($signed(span_9[8*k +: 8] ^ {8{negative}})) +
                (R-STEP_SHIFT)'(negative);
      value_next[k] = {step, decayed[STEP_SHIFT-1:0]};
    end
  end

  always_ff @(posedge clk)
    if (load) begin
      for (int k = 0; k < 6; k++)
        value[k] <= $signed(load_value[R*k +: R]);
    end else if (update_9) begin
      for (int k = 0; k < 6; k++)
        value[k] <= value_next[k];
    end

  always_comb
    for (int k = 0; k < 6; k++)
      running[R*k +: R] = value[k];

  // requantised entries for the records, stage 11
  // Each is R >>> (S + F - 8) clamped to ten bits. The finger rounds it to
  // the nine-bit template after the bank. The clamp tests the run of sign
  // bits above the ten that are kept, so it needs no compare.
  localparam int TEMPLATE_FLOOR = RUNNING_FRACTION - 8;

  always_ff @(posedge clk)
    for (int k = 0; k < 6; k++) begin
      logic [7:0]          fits;
      logic signed [R-3:0] base;
      // fits[s] holds when bits R-1 down to s + TEMPLATE_FLOOR + 9 all equal the sign
      fits[7] = 1'b1;
      for (int b = 6; b >= 0; b--)
        fits[b] = fits[b+1] && value[k][b + TEMPLATE_FLOOR + 9] == value[k][R-1];
      base = value[k][R-1:TEMPLATE_FLOOR];
      if (fits[template_shift])
        running_template[10*k +: 10] <= 10'(base >>> template_shift);
      else
        running_template[10*k +: 10] <= value[k][R-1] ? 10'h200 : 10'h1FF;
    end

  // tags of the centroid pipeline
  logic [14:10] reference_line;
  logic [17:10] snapshot_line;
  logic [14:10] parity_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reference_line <= '0;
      snapshot_line  <= '0;
      parity_line    <= '0;
    end else begin
      reference_line <= {reference_line[13:10], reference_9};
      snapshot_line  <= {snapshot_line[16:10], snapshot_9};
      parity_line    <= {parity_line[13:10], tap_line[3][0]};
    end

  // span energies e_k = (abs(R_k) >> 8)^2, stages 11 and 12
  // abs(R) >> 8 is R >>> 8 rounded toward zero. Its sign does not matter to
  // the square.
  localparam int MAGNITUDE_SHIFT = RUNNING_FRACTION - 2;

  logic [18:0] energy [6];

  for (genvar k = 0; k < 6; k++) begin : g_energy
    logic signed [10:0] magnitude;
    logic [17:0]        a;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0]        p;
    /* verilator lint_on UNUSEDSIGNAL */

    // For a negative R with nonzero low bits the inverted high bits are
    // exactly the magnitude, and otherwise R >>> 8 is its negation.
    assign magnitude = (value[k][R-1] && value[k][MAGNITUDE_SHIFT-1:0] != '0) ?
                       ~value[k][R-1:MAGNITUDE_SHIFT] : value[k][R-1:MAGNITUDE_SHIFT];
    assign a         = 18'(magnitude);
    assign energy[k] = p[18:0];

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

  // sums over the span, stages 13 and 14
  // Even and odd k are the two halves of the span, A or B by the parity of
  // the tap. spread is the sum of k e_k and prompt that of e_1 to e_4.
  logic [20:0] even_13, odd_13, pair_13, far_13, moment_even_13;
  logic [18:0] first_13, second_13, third_13, fourth_13, fifth_13;
  logic [20:0] even_14, odd_14, total_14, prompt_14;
  logic [21:0] spread_14, moment_even_14, moment_odd_14;
  logic [18:0] first_14, fifth_14;

  always_ff @(posedge clk) begin
    even_13        <= 21'(energy[0]) + 21'(energy[2]) + 21'(energy[4]);
    odd_13         <= 21'(energy[1]) + 21'(energy[3]) + 21'(energy[5]);
    pair_13        <= 21'(energy[2]) + 21'(energy[3]);
    far_13         <= 21'(energy[4]) + 21'(energy[5]);
    moment_even_13 <= (21'(energy[2]) << 1) + (21'(energy[4]) << 2);
    first_13       <= energy[0];
    second_13      <= energy[1];
    third_13       <= energy[3];
    fourth_13      <= energy[4];
    fifth_13       <= energy[5];

    spread_14      <= 22'(odd_13) + (22'(pair_13) << 1) + (22'(far_13) << 2);
    total_14       <= even_13 + odd_13;
    prompt_14      <= pair_13 + 21'(second_13) + 21'(fourth_13);
    moment_odd_14  <= 22'(odd_13) + (22'(third_13) << 1) + (22'(fifth_13) << 2);
    moment_even_14 <= 22'(moment_even_13);
    even_14        <= even_13;
    odd_14         <= odd_13;
    first_14       <= first_13;
    fifth_14       <= fifth_13;
  end

  assign span_energy    = prompt_14;
  assign span_reference = reference_line[14];

  // centre products, stages 14 to 16
  // c E is formed as 4 c (E >> 2) in a multiplier, in which E >> 2 fits 18
  // bits unsigned, plus c times the two low bits of E. In the cycle after a
  // snapshot the same multipliers form c_even e_0 and c_odd e_5 for the span
  // one sample on, as no test needs the products of the next symbol.
  logic [6:0]  centre [2];
  logic [6:0]  centre_even, centre_odd, edge_even, edge_odd;
  logic [23:0] product_even, product_odd;
  logic [8:0]  low_14, low_plus_15, low_minus_15;

  assign centre_even = parity_line[13] ? centre[1] : centre[0];
  assign centre_odd  = parity_line[13] ? centre[0] : centre[1];
  assign edge_even   = parity_line[14] ? centre[1] : centre[0];
  assign edge_odd    = parity_line[14] ? centre[0] : centre[1];

  function automatic logic [8:0] low_product(input logic [6:0] centre_value, input logic [1:0] bits);
    return (bits[0] ? 9'(centre_value) : 9'd0) + (bits[1] ? 9'(centre_value) << 1 : 9'd0);
  endfunction

  always_ff @(posedge clk) begin
    low_14       <= low_product(centre_even, even_13[1:0]) + low_product(centre_odd, odd_13[1:0]);
    low_plus_15  <= low_product(edge_even, first_14[1:0]);
    low_minus_15 <= low_product(edge_odd, fifth_14[1:0]);
  end

  for (genvar h = 0; h < 2; h++) begin : g_centre_product
    logic [17:0] a, b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] p;
    /* verilator lint_on UNUSEDSIGNAL */

    if (h == 0) begin : g_even
      assign a = snapshot_line[14] ? 18'(first_14 >> 2) : even_13[19:2];
      assign b = 18'(snapshot_line[14] ? edge_even : centre_even);
      assign product_even = p[23:0];
    end else begin : g_odd
      assign a = snapshot_line[14] ? 18'(fifth_14 >> 2) : odd_13[19:2];
      assign b = 18'(snapshot_line[14] ? edge_odd : centre_odd);
      assign product_odd = p[23:0];
    end

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
      .GSR("DISABLED")
    ) u_mult (
      .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]), .A9(a[9]),
      .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
      .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]), .B9(b[9]),
      .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
      .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]), .P27(p[27]),
      .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
      .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]), .P11(p[11]), .P10(p[10]), .P9(p[9]),
      .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0])
    );
    /* verilator lint_on PINMISSING */
  end

  // measures of the span and of the span one sample on, stages 15 to 17
  // The move follows the sign of the moment, so only the span one sample on
  // in that direction is measured:
  //   later:   M1 = M + c_even e_0 + 16 e_0 - 16 E,  E1 = E - e_0
  //   earlier: M1 = M + c_odd e_5 - 96 e_5 + 16 E,   E1 = E - e_5
  logic signed [27:0] base_15, moment_16, moment_17, shifted_17;
  logic signed [27:0] plus_16, minus_16;
  logic [20:0]        total_15, divisor_16, divisor_17, shifted_divisor_17;
  logic [20:0]        rest_plus_16, rest_minus_16;
  logic [18:0]        first_15, fifth_15;

  always_ff @(posedge clk) begin
    base_15   <= (28'(spread_14) << 4) - 28'(low_14);
    total_15  <= total_14;
    first_15  <= first_14;
    fifth_15  <= fifth_14;

    moment_16     <= base_15 - ((28'(product_even) + 28'(product_odd)) << 2);
    divisor_16    <= (total_15 >= energy_floor) ? total_15 : energy_floor;
    plus_16       <= ((28'(first_15) - 28'(total_15)) << 4) + 28'(low_plus_15);
    minus_16      <= (28'(total_15) << 4) - (28'(fifth_15) << 6) - (28'(fifth_15) << 5) + 28'(low_minus_15);
    rest_plus_16  <= total_15 - 21'(first_15);
    rest_minus_16 <= total_15 - 21'(fifth_15);

    moment_17  <= moment_16;
    divisor_17 <= divisor_16;
    if (moment_16 >= 0) begin
      shifted_17         <= moment_16 + (28'(product_even) << 2) + plus_16;
      shifted_divisor_17 <= (rest_plus_16 >= energy_floor) ? rest_plus_16 : energy_floor;
    end else begin
      shifted_17         <= moment_16 + (28'(product_odd) << 2) + minus_16;
      shifted_divisor_17 <= (rest_minus_16 >= energy_floor) ? rest_minus_16 : energy_floor;
    end
  end

  // dividers
  // Divider h takes the centre of half h at the end of TRAIN, (32 M + E) /
  // (2 E) in sixteenths of a sample or 40 without energy, and at a snapshot
  // the quotients of the two measures, each rounded toward zero. Seven steps
  // of a restoring division give the seven quotient bits.
  logic [6:0] quotient_done [2];
  logic       finished      [2];
  logic       negative_done [2];

  for (genvar h = 0; h < 2; h++) begin : g_divider
    logic [27:0] remainder;
    logic [27:0] divisor;
    logic [5:0]  quotient;
    logic [2:0]  count;
    logic        busy, empty, centring, negative_quotient;
    logic        reference_start, test_start;
    logic [20:0] half_energy;
    logic [21:0] half_moment;
    logic        odd_half;
    logic signed [27:0] test_moment_value;
    logic [20:0]        test_divisor;
    logic [6:0]         next;

    // half 0 holds the A samples, at even bus positions
    assign odd_half          = parity_line[14] ^ (h == 1);
    assign half_energy       = odd_half ? odd_14 : even_14;
    assign half_moment       = odd_half ? moment_odd_14 : moment_even_14;
    assign reference_start   = reference_line[14];
    assign test_start        = snapshot_line[17];
    assign test_moment_value = (h == 0) ? moment_17 : shifted_17;
    assign test_divisor      = (h == 0) ? divisor_17 : shifted_divisor_17;
    assign next              = {quotient, remainder >= divisor};

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        busy        <= 1'b0;
        count       <= '0;
        finished[h] <= 1'b0;
      end else begin
        finished[h] <= busy && count == 3'd6;
        if (reference_start || test_start) begin
          busy  <= 1'b1;
          count <= '0;
        end else if (busy) begin
          busy  <= count != 3'd6;
          count <= count + 1'b1;
        end
      end

    always_ff @(posedge clk)
      if (reference_start) begin
        remainder <= (28'(half_moment) << 5) + 28'(half_energy);
        divisor   <= 28'(half_energy) << 7;
        empty     <= half_energy == '0;
        centring  <= 1'b1;
      end else if (test_start) begin
        remainder         <= test_moment_value < 0 ? 28'(-test_moment_value) : 28'(test_moment_value);
        divisor           <= 28'(test_divisor) << 6;
        empty             <= test_divisor == '0;
        centring          <= 1'b0;
        negative_quotient <= test_moment_value < 0;
      end else if (busy) begin
        if (next[0])
          remainder <= remainder - divisor;
        quotient <= next[5:0];
        divisor  <= divisor >> 1;
        if (count == 3'd6) begin
          quotient_done[h] <= empty ? (centring ? 7'd40 : 7'd0) : next;
          negative_done[h] <= negative_quotient;
          if (centring)
            centre[h] <= empty ? 7'd40 : next;
        end
      end
  end

  // test, with the move taken only where the span one sample on lies nearer
  // the reference by more than the hysteresis
  logic testing;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      testing <= 1'b0;
    else if (snapshot_line[17])
      testing <= 1'b1;
    else if (finished[0])
      testing <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      move_later   <= 1'b0;
      move_earlier <= 1'b0;
      test_moment  <= '0;
      test_limit   <= '0;
    end else begin
      if (snapshot_line[17]) begin
        test_moment <= moment_17;
        test_limit  <= 24'(divisor_17);
      end
      if (testing && finished[0]) begin
        logic wide;
        wide = quotient_done[0] > 7'(CENTROID_THRESHOLD) &&
               8'(quotient_done[1]) + 8'(CENTROID_HYSTERESIS) < 8'(quotient_done[0]);
        move_later   <= wide && !negative_done[0];
        move_earlier <= wide && negative_done[0];
      end
    end

endmodule
