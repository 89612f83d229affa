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
  input  logic [1:0]                     load_pair,
  input  logic [2*RUNNING_BITS-1:0]      load_value,
  input  logic [2:0]                     template_shift,
  input  logic                           update_9,
  input  logic                           negative_9,
  output logic [6*RUNNING_BITS-1:0]      running,
  output logic [59:0]                    running_template,
  output logic [71:0]                    span,
  output logic                           parity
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
  // Both windows are written as shifters of 2:1 steps, which synthesis maps
  // to fewer LUTs than the indexed part selects.
  logic [HIST_BITS+71:0]  history_padded;
  logic [103:0]           chunk;
  logic [2:0]             fine_1;
  logic [35:0]            template_1;
  logic [5:0]             tap_1;

  assign history_padded = {72'b0, history};

  // The record holds each template entry with one more bit, and the rounding
  // that finishes the requantisation of R is done here, off the loop.
  always_ff @(posedge clk) begin
    begin
      logic [295:0] coarse_4;
      logic [167:0] coarse_2;
      coarse_4 = tap_0[5] ? history_padded[256 +: 296] : history_padded[0 +: 296];
      coarse_2 = tap_0[4] ? coarse_4[128 +: 168] : coarse_4[0 +: 168];
      chunk   <= tap_0[3] ? coarse_2[64 +: 104] : coarse_2[0 +: 104];
    end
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

  logic [71:0] window_4;
  logic [55:0] window_2;

  assign window_4 = fine_1[2] ? chunk[32 +: 72] : chunk[0 +: 72];
  assign window_2 = fine_1[1] ? window_4[16 +: 56] : window_4[0 +: 56];
  assign window   = fine_1[0] ? window_2[8 +: 48] : window_2[0 +: 48];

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
  // R + (((d x) << F) - R) >>> m is R + ~(R >>> m) + (d x << (F - m)) plus a
  // carry for R with m zero low bits. The three terms go through one layer of
  // carry-save LUTs and a single carry chain, and the carry-save layer also
  // takes the sign of d x, so the decision reaches R through LUTs only. The
  // entry that enters at a tap move starts from zero.
  localparam int STEP_SHIFT = RUNNING_FRACTION - RUNNING_SHIFT;

  logic signed [R-1:0] value      [6];
  logic signed [R-1:0] value_next [6];
  logic signed [R-1:0] padded     [8];

  always_comb begin
    padded[0] = '0;
    padded[7] = '0;
    for (int k = 0; k < 6; k++)
      padded[k+1] = value[k];
    for (int k = 0; k < 6; k++) begin
      logic signed [R-1:0] source, share, step, sum, carry;
      if (shift_up_9)
        source = padded[k+2];
      else if (shift_down_9)
        source = padded[k];
      else
        source = padded[k+1];
      share = ~(source >>> RUNNING_SHIFT);
      step  = {(R-STEP_SHIFT)'($signed(span_9[8*k +: 8] ^ {8{negative_9}})), {STEP_SHIFT{negative_9}}};
      sum   = source ^ share ^ step;
      carry = {(source[R-2:0] & share[R-2:0]) | (source[R-2:0] & step[R-2:0]) | (share[R-2:0] & step[R-2:0]),
               source[RUNNING_SHIFT-1:0] == '0};
      value_next[k] = sum + carry + R'(negative_9);
    end
  end

  always_ff @(posedge clk)
    if (load) begin
      for (int k = 0; k < 6; k++)
        if (load_pair == 2'(k / 2))
          value[k] <= $signed(load_value[R*(k % 2) +: R]);
    end else if (update_9) begin
      for (int k = 0; k < 6; k++)
        value[k] <= value_next[k];
    end

  always_comb
    for (int k = 0; k < 6; k++)
      running[R*k +: R] = value[k];

  // requantised entries for the records, stage 11
  // Each is R >>> (S + F - 8) clamped to ten bits. The finger rounds it to
  // the nine-bit template after the bank. The clamp tests the bits above
  // the ten that are kept against the sign, under a mask of those bits.
  // S and the mask are held here, two registers from chan_est, because they
  // change only before a frame and the path from chan_est would otherwise
  // cross the die into every requantiser. They are kept, or synthesis merges
  // the eight copies into one.
  localparam int TEMPLATE_FLOOR = RUNNING_FRACTION - 8;
  localparam int KEPT_TOP       = TEMPLATE_FLOOR + 9;

  logic [2:0]          shift_near;
  logic [R-2:KEPT_TOP] above;

  (* keep *)
  always_ff @(posedge clk) begin
    shift_near <= template_shift;
    for (int b = KEPT_TOP; b < R - 1; b++)
      above[b] <= b >= KEPT_TOP + int'(shift_near);
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 6; k++) begin
      logic                fits;
      logic signed [R-3:0] base;
      fits = 1'b1;
      for (int b = KEPT_TOP; b < R - 1; b++)
        fits = fits && (!above[b] || value[k][b] == value[k][R-1]);
      base = value[k][R-1:TEMPLATE_FLOOR];
      if (fits) begin
        logic [16:0] by_4;
        logic [12:0] by_2;
        logic [9:0]  by_1;
        by_4 = shift_near[2] ? 17'(base >>> 4) : 17'(base);
        by_2 = shift_near[1] ? 13'(by_4 >> 2) : 13'(by_4);
        by_1 = shift_near[0] ? 10'(by_2 >> 1) : 10'(by_2);
        running_template[10*k +: 10] <= by_1;
      end else
        running_template[10*k +: 10] <= value[k][R-1] ? 10'h200 : 10'h1FF;
    end

  // span for the centroid test, with the record tap's parity
  // Each entry is R[18:8] and a flag for a negative R with nonzero low bits,
  // for which the inverted high bits are abs(R) >> 8.
  localparam int MAGNITUDE_SHIFT = RUNNING_FRACTION - 2;

  logic parity_10;

  always_ff @(posedge clk)
    parity_10 <= tap_line[3][0];

  always_comb
    for (int k = 0; k < 6; k++)
      span[12*k +: 12] = {value[k][R-1:MAGNITUDE_SHIFT],
                          value[k][R-1] && value[k][MAGNITUDE_SHIFT-1:0] != '0};

  assign parity = parity_10;

endmodule
