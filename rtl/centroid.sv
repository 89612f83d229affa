module centroid
  import uwb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   snapshot,
  input  logic                   reference,
  input  logic [72*FINGERS-1:0]  span,
  input  logic [FINGERS-1:0]     parity,
  input  logic [FINGERS-1:0]     steady,

  output logic [FINGERS-1:0]     move_later,
  output logic [FINGERS-1:0]     move_earlier,
  output logic [28*FINGERS-1:0]  test_moment,
  output logic [24*FINGERS-1:0]  test_limit
);

  // Stage u<k> of finger f ends k + f + 1 cycles after the one in which the
  // fingers' R holds the symbol, one finger entering per cycle. The move of
  // the last finger is registered at the end of u9, 17 cycles after that,
  // and the centres of the last finger leave their dividers at u14.
  localparam int DEPTH      = 14;
  localparam int TEST_DEPTH = 9;

  if (TEST_DEPTH + FINGERS > CENTROID_LEAD) begin : g_lead_check
    $error("the centroid test of the last finger ends after its window end");
  end

  // capture of every finger's span
  // Each entry is R[18:8] and a flag for a negative R with nonzero low
  // bits, for which the inverted high bits are abs(R) >> 8.
  logic [72*FINGERS-1:0] held;
  logic [FINGERS-1:0]    held_parity;
  logic                  held_reference;
  logic [3:0]            turn;

  // The held spans shift down by one finger per cycle, so the finger in turn
  // is always at the bottom and no wide select feeds the multipliers.
  always_ff @(posedge clk)
    if (snapshot || reference) begin
      held           <= span;
      held_parity    <= parity;
      held_reference <= reference;
    end else begin
      held <= {72'b0, held[72*FINGERS-1:72]};
    end

  // A finger whose last move has not reached its records yet is not tested.
  // Whether it has is known one cycle after the capture.
  logic               captured;
  logic [FINGERS-1:0] held_steady;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      captured <= 1'b0;
    else
      captured <= snapshot;

  always_ff @(posedge clk)
    if (captured)
      held_steady <= steady;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      turn <= 4'd8;
    else if (snapshot || reference)
      turn <= '0;
    else if (turn != 4'd8)
      turn <= turn + 1'b1;

  // slot tags along the pipeline
  logic       slot_valid    [1:DEPTH];
  logic       slot_centring [1:DEPTH];
  logic [2:0] slot_finger   [1:DEPTH];
  logic       slot_parity   [1:DEPTH];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int u = 1; u <= DEPTH; u++) begin
        slot_valid[u]    <= 1'b0;
        slot_centring[u] <= 1'b0;
        slot_finger[u]   <= '0;
        slot_parity[u]   <= 1'b0;
      end
    end else begin
      slot_valid[1]    <= turn != 4'd8;
      slot_centring[1] <= held_reference;
      slot_finger[1]   <= turn[2:0];
      slot_parity[1]   <= held_parity[turn[2:0]];
      for (int u = 2; u <= DEPTH; u++) begin
        slot_valid[u]    <= slot_valid[u-1];
        slot_centring[u] <= slot_centring[u-1];
        slot_finger[u]   <= slot_finger[u-1];
        slot_parity[u]   <= slot_parity[u-1];
      end
    end

  // u1 to u2: squares e_k = (abs(R_k) >> 8)^2 in six multipliers
  logic [71:0] chosen;
  logic [18:0] energy [6];

  assign chosen = held[71:0];

  for (genvar k = 0; k < 6; k++) begin : g_energy
    logic [11:0]        entry;
    logic signed [10:0] magnitude;
    logic [17:0]        a;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0]        p;
    /* verilator lint_on UNUSEDSIGNAL */

    assign entry     = chosen[12*k +: 12];
    assign magnitude = entry[0] ? ~entry[11:1] : entry[11:1];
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

  // u3 and u4: sums over the span
  // Even and odd k are the two halves of the span, A or B by the parity of
  // the tap. spread is the sum of k e_k and prompt that of e_1 to e_4.
  logic [20:0] even_3, odd_3, pair_3, far_3, moment_even_3;
  logic [18:0] first_3, second_3, third_3, fourth_3, fifth_3;
  logic [20:0] even_4, odd_4, total_4, prompt_4;
  logic [21:0] spread_4, moment_even_4, moment_odd_4;
  logic [18:0] first_4, fifth_4;

  always_ff @(posedge clk) begin
    even_3        <= 21'(energy[0]) + 21'(energy[2]) + 21'(energy[4]);
    odd_3         <= 21'(energy[1]) + 21'(energy[3]) + 21'(energy[5]);
    pair_3        <= 21'(energy[2]) + 21'(energy[3]);
    far_3         <= 21'(energy[4]) + 21'(energy[5]);
    moment_even_3 <= (21'(energy[2]) << 1) + (21'(energy[4]) << 2);
    first_3       <= energy[0];
    second_3      <= energy[1];
    third_3       <= energy[3];
    fourth_3      <= energy[4];
    fifth_3       <= energy[5];

    spread_4      <= 22'(odd_3) + (22'(pair_3) << 1) + (22'(far_3) << 2);
    total_4       <= even_3 + odd_3;
    prompt_4      <= pair_3 + 21'(second_3) + 21'(fourth_3);
    moment_odd_4  <= 22'(odd_3) + (22'(third_3) << 1) + (22'(fifth_3) << 2);
    moment_even_4 <= 22'(moment_even_3);
    even_4        <= even_3;
    odd_4         <= odd_3;
    first_4       <= first_3;
    fifth_4       <= fifth_3;
  end

  // energy floor, finger 0's prompt energy at the end of TRAIN
  logic [20:0] energy_floor;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      energy_floor <= '0;
    else if (slot_valid[4] && slot_centring[4] && slot_finger[4] == 3'd0)
      energy_floor <= prompt_4 >> CENTROID_FLOOR;

  // u4 and u5: centre products
  // c E is formed as 4 c (E >> 2) in a multiplier, in which E >> 2 fits 18
  // bits unsigned, plus c times the two low bits of E. Two more multipliers
  // form c_even e_0 and c_odd e_5 for the span one sample on.
  logic [6:0]  centre [FINGERS][2];
  logic [6:0]  centre_even, centre_odd;
  logic [23:0] product [4];
  logic [8:0]  low_4, low_plus_4, low_minus_4;

  // The centres of the finger are chosen a stage ahead, beside the sums.
  always_ff @(posedge clk) begin
    centre_even <= slot_parity[2] ? centre[slot_finger[2]][1] : centre[slot_finger[2]][0];
    centre_odd  <= slot_parity[2] ? centre[slot_finger[2]][0] : centre[slot_finger[2]][1];
  end

  function automatic logic [8:0] low_product(input logic [6:0] centre_value, input logic [1:0] bits);
    return (bits[0] ? 9'(centre_value) : 9'd0) + (bits[1] ? 9'(centre_value) << 1 : 9'd0);
  endfunction

  always_ff @(posedge clk) begin
    low_4       <= low_product(centre_even, even_3[1:0]) + low_product(centre_odd, odd_3[1:0]);
    low_plus_4  <= low_product(centre_even, first_3[1:0]);
    low_minus_4 <= low_product(centre_odd, fifth_3[1:0]);
  end

  for (genvar m = 0; m < 4; m++) begin : g_centre_product
    logic [17:0] a, b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] p;
    /* verilator lint_on UNUSEDSIGNAL */

    if (m == 0) begin : g_even
      assign a = even_3[19:2];
      assign b = 18'(centre_even);
    end else if (m == 1) begin : g_odd
      assign a = odd_3[19:2];
      assign b = 18'(centre_odd);
    end else if (m == 2) begin : g_first
      assign a = 18'(first_3 >> 2);
      assign b = 18'(centre_even);
    end else begin : g_fifth
      assign a = 18'(fifth_3 >> 2);
      assign b = 18'(centre_odd);
    end
    assign product[m] = p[23:0];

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

  // u5 and u6: measures of the span and of the span one sample on
  // The move follows the sign of the moment M, so only the span one sample
  // on in that direction is measured:
  //   later:   M1 = M + c_even e_0 + 16 e_0 - 16 E
  //   earlier: M1 = M + c_odd e_5 - 96 e_5 + 16 E
  // At the end of TRAIN the same stages form (32 M_h + E_h, 2 E_h) of each
  // half h for the centres.
  logic signed [27:0] base_5, plus_5, minus_5;
  logic [20:0]        total_5;
  logic [27:0]        centre_moment_5 [2];
  logic [21:0]        centre_divisor_5 [2];

  always_ff @(posedge clk) begin
    base_5       <= (28'(spread_4) << 4) - 28'(low_4);
    plus_5       <= ((28'(first_4) - 28'(total_4)) << 4) + 28'(low_plus_4);
    minus_5      <= (28'(total_4) << 4) - (28'(fifth_4) << 6) - (28'(fifth_4) << 5) + 28'(low_minus_4);
    total_5      <= total_4;
    for (int h = 0; h < 2; h++) begin
      logic odd_half;
      odd_half               = slot_parity[4] ^ (h == 1);
      centre_moment_5[h]    <= (28'(odd_half ? moment_odd_4 : moment_even_4) << 5) + 28'(odd_half ? odd_4 : even_4);
      centre_divisor_5[h]   <= 22'(odd_half ? odd_4 : even_4) << 1;
    end
  end

  logic signed [27:0] moment_6, negated_6, later_6, earlier_6;
  logic [20:0]        divisor_6;
  logic [27:0]        centre_moment_6;
  logic [21:0]        centre_divisor_6;

  always_ff @(posedge clk) begin
    logic signed [27:0] moment;
    moment             = base_5 - ((28'(product[0]) + 28'(product[1])) << 2);
    moment_6          <= moment;
    negated_6         <= ((28'(product[0]) + 28'(product[1])) << 2) - base_5;
    divisor_6         <= (total_5 >= energy_floor) ? total_5 : energy_floor;
    later_6           <= plus_5 + (28'(product[2]) << 2);
    earlier_6         <= minus_5 + (28'(product[3]) << 2);
    centre_moment_6   <= centre_moment_5[1];
    centre_divisor_6  <= centre_divisor_5[1];
  end

  // test fields for the trace, written as the moment of each finger passes
  // The reference clears them with the moves, so that a frame starts with no
  // move pending from the last one.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      test_moment <= '0;
      test_limit  <= '0;
    end else if (reference) begin
      test_moment <= '0;
      test_limit  <= '0;
    end else if (slot_valid[6] && !slot_centring[6]) begin
      for (int f = 0; f < FINGERS; f++)
        if (slot_finger[6] == 3'(f)) begin
          test_moment[28*f +: 28] <= held_steady[f] ? moment_6 : '0;
          test_limit[24*f +: 24]  <= held_steady[f] ? 24'(divisor_6) : '0;
        end
    end

  // dividers, seven pipelined restoring steps each
  // At the end of TRAIN they take the centres of the two halves,
  // (32 M_h + E_h) / (2 E_h) in sixteenths of a sample, or 40 without energy.
  logic [27:0] load_remainder [2];
  logic [27:0] load_divisor   [2];
  logic        load_empty     [2];
  logic [6:0]  quotient       [2];
  logic        zero           [2];

  always_ff @(posedge clk) begin
    load_remainder[0] <= centre_moment_5[0];
    load_divisor[0]   <= 28'(centre_divisor_5[0]) << 6;
    load_empty[0]     <= centre_divisor_5[0] == '0;
    load_remainder[1] <= centre_moment_6;
    load_divisor[1]   <= 28'(centre_divisor_6) << 6;
    load_empty[1]     <= centre_divisor_6 == '0;
  end

  for (genvar h = 0; h < 2; h++) begin : g_divider
    logic [27:0] remainder [7];
    logic [27:0] divisor   [7];
    logic [6:0]  bits      [7];
    logic        empty     [7];

    always_ff @(posedge clk)
      for (int step = 0; step < 7; step++) begin
        logic [27:0] from_remainder, from_divisor;
        logic [5:0]  from_bits;
        logic        from_empty;
        logic [28:0] difference;
        from_remainder = (step == 0) ? load_remainder[h] : remainder[step > 0 ? step - 1 : 0];
        from_divisor   = (step == 0) ? load_divisor[h] : divisor[step > 0 ? step - 1 : 0];
        from_bits      = (step == 0) ? 6'd0 : bits[step > 0 ? step - 1 : 0][5:0];
        from_empty     = (step == 0) ? load_empty[h] : empty[step > 0 ? step - 1 : 0];
        difference     = {1'b0, from_remainder} - {1'b0, from_divisor};
        remainder[step] <= difference[28] ? from_remainder : difference[27:0];
        divisor[step]   <= from_divisor >> 1;
        bits[step]      <= {from_bits, !difference[28]};
        empty[step]     <= from_empty;
      end

    assign quotient[h] = bits[6];
    assign zero[h]     = empty[6];
  end

  // centres, written as each finger of the reference pass leaves its divider
  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++) begin
      logic       leaving;
      logic [2:0] finger;
      leaving = (h == 0) ? slot_valid[13] && slot_centring[13] : slot_valid[14] && slot_centring[14];
      finger  = (h == 0) ? slot_finger[13] : slot_finger[14];
      if (leaving)
        centre[finger][h] <= zero[h] ? 7'd40 : quotient[h];
    end

  // test and move, u7 to u9
  // Both measures are taken over the energy of the span as it is, so the
  // test needs no division: a move needs abs(M) above the threshold times
  // that energy, and the span one sample on nearer the reference by more
  // than the hysteresis times it. Its direction is the sign of M. The two
  // compares are registered apart from the moves, so that no carry chain
  // feeds another in front of the sixteen move flip-flops.
  logic [27:0] magnitude_7, shifted_7;
  logic [20:0] divisor_7;
  logic        negative_7;

  always_ff @(posedge clk) begin
    logic signed [27:0] shifted, shifted_negated;
    shifted          = moment_6 + (moment_6 < 0 ? earlier_6 : later_6);
    shifted_negated  = negated_6 - (moment_6 < 0 ? earlier_6 : later_6);
    shifted_7       <= shifted < 0 ? 28'(shifted_negated) : 28'(shifted);
    magnitude_7     <= moment_6 < 0 ? 28'(negated_6) : 28'(moment_6);
    divisor_7       <= divisor_6;
    negative_7      <= moment_6 < 0;
  end

  logic beyond_8, nearer_8, negative_8;

  always_ff @(posedge clk) begin
    beyond_8   <= magnitude_7 > (28'(divisor_7) << $clog2(CENTROID_THRESHOLD));
    nearer_8   <= shifted_7 + (28'(divisor_7) << $clog2(CENTROID_HYSTERESIS)) < magnitude_7;
    negative_8 <= negative_7;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      move_later   <= '0;
      move_earlier <= '0;
    end else if (reference) begin
      move_later   <= '0;
      move_earlier <= '0;
    end else if (slot_valid[8] && !slot_centring[8]) begin
      for (int f = 0; f < FINGERS; f++)
        if (slot_finger[8] == 3'(f)) begin
          move_later[f]   <= held_steady[f] && beyond_8 && nearer_8 && !negative_8;
          move_earlier[f] <= held_steady[f] && beyond_8 && nearer_8 && negative_8;
        end
    end

endmodule
