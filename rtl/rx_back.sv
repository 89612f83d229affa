module rx_back
  import uwb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [SYMBOL_BITS-1:0]  sym,
  input  logic                    sym_valid,
  input  logic [4:0]              sym_c31,
  input  logic                    det_valid,
  input  logic [4:0]              det_q,
  input  logic [4:0]              det_p,
  input  logic                    aligned,
  // the tracking threshold of the release rule, no longer read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]             cfg_el_threshold,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    search_start,

  output logic                    dec_valid,
  output logic                    dec_bit,
  output logic                    dec_start,
  output logic                    dec_abort,
  input  logic                    df_sfd,
  input  logic                    df_end,

  output logic [16*FINGERS-1:0]   finger_energy,
  output logic [8*FINGERS-1:0]    finger_offset,
  output logic [2:0]              state,

  output logic                    trace_valid,
  output logic [31:0]             trace_symbol,
  output logic [29:0]             trace_z,
  output logic                    trace_bit,
  output logic [6*FINGERS-1:0]    trace_tap,
  output logic [10*FINGERS-1:0]   trace_weight,
  output logic                    trace_window,
  output logic [28*FINGERS-1:0]   trace_sum,
  output logic [30*FINGERS-1:0]   trace_limit
);

  // Register stages of the tracking loop, from the record latched in a
  // finger back to the bank that the next latch reads: record, coarse
  // window, window, products, finger outputs, combiner inputs, weighted
  // outputs, two tree levels, z, loop state, bank. These twelve stages make
  // the update lag exactly UPDATE_LAG symbols, so a stage added anywhere in
  // that loop must be taken out elsewhere. The window, product, combiner
  // input and weighted output stages are registers inside MULT18X18D.
  localparam int LOOP_STAGES = 12;

  // Cycles after a symbol is on the bus: tags leave rx_ctrl at TAG_AT and
  // its record is latched in the fingers at RECORD_AT. The spine lies
  // outside the loop. chan_est loads both banks 16 cycles after bus symbol
  // n_t, so RECORD_AT must be at least 18 and the spine has no stage to
  // spare. The decisions leave at RECORD_AT + 10, which must stay below 29
  // so that a frame end is known in time for search_start with bus symbol
  // n_e + 31 through rx_ctrl's registered restart compare.
  localparam int TAG_AT       = 3;
  localparam int SPINE_STAGES = 16;
  localparam int RECORD_AT    = SPINE_STAGES + 2;
  localparam int TAG_DELAY    = RECORD_AT + 4 - TAG_AT;
  localparam int OUT_DELAY    = RECORD_AT + 9 - TAG_AT;
  localparam int TRACE_DELAY  = 5;

  if (LOOP_STAGES != UPDATE_LAG) begin : g_lag_check
    $error("tracking loop does not match UPDATE_LAG");
  end

  if (RECORD_AT + 10 >= 29) begin : g_restart_check
    $error("decisions leave too late for the search restart");
  end

  // control and symbol tags
  logic        tag_valid;
  logic [31:0] tag_symbol;
  logic        tag_est_first, tag_est_enable, tag_est_negative, tag_est_last;
  logic        tag_update, tag_train, tag_track;
  // the release rule's tags are left unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tag_bias, tag_sample, tag_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  tag_chip_index;
  logic        tag_frame_first, tag_header_first, tag_timeout;
  logic [4:0]  est_phase;
  logic        est_cancel;
  logic signed [1:0] est_delta;

  logic        out_valid, out_frame_first, out_track, out_header_first, out_timeout;
  logic [31:0] out_symbol;
  logic signed [29:0] z;
  logic [6*FINGERS-1:0]  out_tap;
  logic [10*FINGERS-1:0] out_weight;
  logic        frame_end;

  rx_ctrl u_ctrl (
    .clk, .rst,
    .sym_valid, .sym_c31, .det_valid, .det_q, .det_p, .aligned, .search_start,
    .tag_valid, .tag_symbol, .tag_est_first, .tag_est_enable, .tag_est_negative,
    .tag_est_last, .tag_update, .tag_train, .tag_chip_index, .tag_bias, .tag_track,
    .tag_sample, .tag_window, .tag_frame_first, .tag_header_first, .tag_timeout,
    .est_phase, .est_cancel,
    .out_valid, .out_symbol, .out_frame_first, .out_track, .out_header_first,
    .out_timeout, .out_z(z), .out_tap, .out_weight,
    .dec_valid, .dec_bit, .dec_start, .dec_abort, .df_sfd, .df_end, .frame_end,
    .trace_valid, .trace_symbol, .trace_z, .trace_bit, .trace_tap, .trace_weight,
    .state
  );

  // symbol spine
  logic [SYMBOL_BITS-1:0] sym_spine [SPINE_STAGES];

  always_ff @(posedge clk) begin
    sym_spine[0] <= sym;
    for (int s = 1; s < SPINE_STAGES; s++)
      sym_spine[s] <= sym_spine[s-1];
  end

  // channel estimate and path selection
  logic                    init_valid;
  logic [6*FINGERS-1:0]    init_tap;
  logic [36*FINGERS-1:0]   init_template;
  logic [18*FINGERS-1:0]   init_amplitude;
  logic [FINGERS-1:0]      init_active;
  logic [3:0]              init_weight_shift;
  logic [2:0]              template_shift;
  logic [FINGERS-1:0]      running_load;
  logic [1:0]              running_pair;
  logic [2*RUNNING_BITS-1:0] running_start;

  chan_est u_est (
    .clk, .rst,
    .cancel(est_cancel),
    .sym(sym_spine[TAG_AT]),
    .est_phase,
    .est_first(tag_est_first),
    .est_enable(tag_est_enable),
    .est_negative(tag_est_negative),
    .est_last(tag_est_last),
    .done(init_valid),
    .init_tap, .init_template, .init_amplitude, .init_active,
    .weight_shift(init_weight_shift),
    .delta(est_delta),
    .template_shift, .running_load, .running_pair, .running_start
  );

  // tap store, holding the amplitude Af in place of the weight
  // A record from chan_est carries Af and twice each template entry, and one
  // from an update carries Af >>> 1 and R requantised one bit finer, so the
  // finger forms both weights with the same shift and rounds every entry.
  logic                    update_valid;
  logic [6*FINGERS-1:0]    update_tap;
  logic [40*FINGERS-1:0]   update_template;
  logic [25*FINGERS-1:0]   update_amplitude;
  logic [25*FINGERS-1:0]   start_amplitude;
  logic [40*FINGERS-1:0]   start_template;
  logic [3:0]              weight_shift;
  logic [23:0]             weight_reach;
  logic [6*FINGERS-1:0]    record_tap;
  logic [40*FINGERS-1:0]   record_template;
  logic [25*FINGERS-1:0]   record_amplitude;

  always_comb
    for (int i = 0; i < FINGERS; i++) begin
      start_amplitude[25*i +: 25] = {3'b000, init_amplitude[18*i +: 18], 4'b0000};
      for (int k = 0; k < 4; k++)
        start_template[40*i + 10*k +: 10] = {init_template[36*i + 9*k +: 9], 1'b0};
    end

  tap_store #(.WEIGHT_BITS(25), .TEMPLATE_BITS(40)) u_store (
    .clk, .rst,
    .init_valid, .init_tap, .init_template(start_template), .init_weight(start_amplitude),
    .update_valid, .update_tap, .update_template, .update_weight(update_amplitude),
    .tap(record_tap), .template_segment(record_template), .weight(record_amplitude)
  );

  // fingers
  logic [19*FINGERS-1:0]             prompt;
  logic [10*FINGERS-1:0]             finger_weight;
  logic [6*FINGERS-1:0]              finger_tap;
  logic [FINGERS-1:0]                finger_update, finger_negative;
  logic [6*RUNNING_BITS*FINGERS-1:0] running;
  logic [60*FINGERS-1:0]             running_template;
  logic [72*FINGERS-1:0]             span;
  logic [FINGERS-1:0]                parity;

  for (genvar i = 0; i < FINGERS; i++) begin : g_finger
    rake_finger u_finger (
      .clk, .rst,
      .sym(sym_spine[SPINE_STAGES-1]),
      .rec_tap(record_tap[6*i +: 6]),
      .rec_template(record_template[40*i +: 40]),
      .rec_amplitude(record_amplitude[25*i +: 25]),
      .rec_shift(weight_shift),
      .rec_reach(weight_reach),
      .prompt(prompt[19*i +: 19]),
      .weight(finger_weight[10*i +: 10]),
      .tap(finger_tap[6*i +: 6]),
      .load(running_load[i]),
      .load_pair(running_pair),
      .load_value(running_start),
      .template_shift,
      .update_9(finger_update[i]),
      .negative_9(finger_negative[i]),
      .running(running[6*RUNNING_BITS*i +: 6*RUNNING_BITS]),
      .running_template(running_template[60*i +: 60]),
      .span(span[72*i +: 72]),
      .parity(parity[i])
    );
  end

  // centroid test, one unit for all fingers
  logic                  centroid_reference, centroid_snapshot;
  logic [FINGERS-1:0]    steady, move_later, move_earlier;
  logic [28*FINGERS-1:0] test_moment;
  logic [24*FINGERS-1:0] test_limit;

  centroid u_centroid (
    .clk, .rst,
    .snapshot(centroid_snapshot),
    .reference(centroid_reference),
    .span, .parity, .steady,
    .move_later, .move_earlier, .test_moment, .test_limit
  );

  // tags to the combiner, level with the finger outputs
  // The known chip a(m_r) is formed at the end of the line, because delta
  // is settled only after the first training symbols have entered it. The
  // centroid snapshot and window end come from the count of tracking
  // symbols, and the last TRAIN symbol is marked when the first HEADER tag
  // follows it.
  logic [9:0] loop_tags [TAG_DELAY-1];
  logic [4:0] combiner_tags;
  logic       combiner_chip;
  logic [4:0] chip_index;
  logic [4:0] track_phase, phase_now;
  logic       later_window;
  logic       snapshot_now, window_now;

  assign phase_now    = tag_header_first ? 5'd0 : track_phase + 1'b1;
  assign snapshot_now = tag_track && phase_now == 5'(CENTROID_WINDOW - 1 - CENTROID_LEAD) &&
                        (later_window || CENTROID_FIRST == 0);
  assign window_now   = tag_track && phase_now == 5'(CENTROID_WINDOW - 1);

  always_comb begin
    logic [5:0] index;
    index = 6'(loop_tags[TAG_DELAY-2][4:0]) + 6'(est_delta);
    if (index[5])
      index = index + 6'd31;
    else if (index >= 6'd31)
      index = index - 6'd31;
    chip_index = index[4:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < TAG_DELAY - 1; s++)
        loop_tags[s] <= '0;
      combiner_tags <= '0;
      combiner_chip <= 1'b0;
      track_phase   <= '0;
      later_window  <= 1'b0;
    end else begin
      if (tag_track)
        track_phase <= phase_now;
      if (tag_header_first)
        later_window <= 1'b0;
      else if (window_now)
        later_window <= 1'b1;
      loop_tags[0] <= {snapshot_now, window_now, 1'b0, tag_update, tag_train, tag_chip_index};
      loop_tags[1] <= {loop_tags[0][9:8], tag_header_first, loop_tags[0][6:0]};
      for (int s = 2; s < TAG_DELAY - 1; s++)
        loop_tags[s] <= loop_tags[s-1];
      combiner_tags <= loop_tags[TAG_DELAY-2][9:5];
      combiner_chip <= PILOT_CODE[chip_index];
    end

  // combiner and updates
  logic [6*FINGERS-1:0] out_record_tap;

  combiner u_combiner (
    .clk, .rst,
    .prompt,
    .weight(finger_weight),
    .tag_update(combiner_tags[1]),
    .tag_train(combiner_tags[0]),
    .tag_chip(combiner_chip),
    .tag_reference(combiner_tags[2]),
    .tag_snapshot(combiner_tags[4]),
    .tag_window(combiner_tags[3]),
    .init_valid, .init_tap, .init_amplitude, .init_active,
    .init_weight_shift,
    .z,
    .finger_update, .finger_negative, .centroid_reference, .centroid_snapshot,
    .running_template,
    .record_tap(out_record_tap),
    .steady, .move_later, .move_earlier, .test_moment, .test_limit,
    .update_valid, .update_tap, .update_template, .update_amplitude, .weight_shift, .weight_reach,
    .frame_end, .finger_energy, .finger_offset,
    .trace_window, .trace_sum, .trace_limit
  );

  // tags and trace fields level with z
  logic [36:0]           out_tags   [OUT_DELAY];
  logic [6*FINGERS-1:0]  tap_line    [TRACE_DELAY];
  logic [10*FINGERS-1:0] weight_line [TRACE_DELAY];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < OUT_DELAY; s++)
        out_tags[s] <= '0;
    end else begin
      out_tags[0] <= {tag_valid, tag_frame_first, tag_track, tag_header_first, tag_timeout, tag_symbol};
      for (int s = 1; s < OUT_DELAY; s++)
        out_tags[s] <= out_tags[s-1];
    end

  always_ff @(posedge clk) begin
    tap_line[0]    <= finger_tap;
    weight_line[0] <= finger_weight;
    for (int s = 1; s < TRACE_DELAY; s++) begin
      tap_line[s]    <= tap_line[s-1];
      weight_line[s] <= weight_line[s-1];
    end
  end

  assign {out_valid, out_frame_first, out_track, out_header_first, out_timeout, out_symbol} = out_tags[OUT_DELAY-1];
  assign out_tap        = tap_line[TRACE_DELAY-1];
  assign out_weight     = weight_line[TRACE_DELAY-1];
  assign out_record_tap = tap_line[TRACE_DELAY-1];

  // running templates level with the trace, read by the testbenches
`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6*RUNNING_BITS*FINGERS-1:0] trace_running;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    trace_running <= running;
`endif

endmodule
