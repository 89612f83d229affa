// lane deskew of the board firmware

// the DELAYF model has not been run on lane data beyond 80 taps, so the sweep ends below
localparam int SWEEP_LAST = 79;
localparam int UNIT_INTERVAL_TAPS = 80;
localparam int SWEEP_STEPS_MAX = 80;

int sweep_step = 4;
bit deskew = 1'b0;
bit fixed_taps = 1'b0;
int fixed_tap[2][16];
logic [3:0] scan_tag[2] = '{4'd0, 4'd0};
int chosen_tap[2][16];
bit chosen_previous[2][16];

function automatic void parse_skews(input string text, output real values[16]);
  int lane = 0;
  int start = 0;
  foreach (values[k]) values[k] = 0.0;
  for (int i = 0; i <= text.len() && lane < 16; i++)
    if (i == text.len() || text.getc(i) == ",") begin
      values[lane] = text.substr(start, i - 1).atoreal();
      lane++;
      start = i + 1;
    end
  if (lane != 16) tb_fail($sformatf("lane skew list '%s' has %0d values, 16 needed", text, lane));
endfunction

// source timing from the case: per-lane skews in ps, the transition uncertainty and the test pattern
task automatic configure_lanes();
  string text;
  real skews[16];
  real uncertainty = 0.0;
  void'($value$plusargs("uncertainty_ps=%f", uncertainty));
  void'($value$plusargs("sweep_step=%d", sweep_step));
  deskew = $test$plusargs("deskew");
  for (int adc = 0; adc < 2; adc++)
    if ($value$plusargs(adc == 0 ? "lane_taps_a=%s" : "lane_taps_b=%s", text)) begin
      parse_skews(text, skews);
      foreach (skews[lane]) fixed_tap[adc][lane] = int'(skews[lane]);
      fixed_taps = 1'b1;
    end
  if ($value$plusargs("lane_skew_a=%s", text)) begin
    parse_skews(text, skews);
    foreach (skews[lane]) adc_a.lane_skew_ps[lane] = skews[lane];
    adc_a.uncertainty_ps = uncertainty;
    adc_a.lane_timing = 1'b1;
  end
  if ($value$plusargs("lane_skew_b=%s", text)) begin
    parse_skews(text, skews);
    foreach (skews[lane]) adc_b.lane_skew_ps[lane] = skews[lane];
    adc_b.uncertainty_ps = uncertainty;
    adc_b.lane_timing = 1'b1;
  end
  adc_a.pattern = deskew || fixed_taps;
  adc_b.pattern = deskew || fixed_taps;
endtask

function automatic logic [15:0] scan_address(input int adc, input bit result);
  return (adc == 0 ? ADDR_ADC_A_SCAN : ADDR_ADC_B_SCAN) + (result ? 16'h4 : 16'h0);
endfunction

task automatic scan_request(input int adc, input int tap, input bit sweep, input int lane);
  scan_tag[adc] = scan_tag[adc] + 4'd1;
  spi.write(scan_address(adc, 0),
            (32'(tap) << SCAN_TAP) | (32'(sweep) << SCAN_SWEEP) | (32'(lane) << SCAN_LANE) |
            (32'(scan_tag[adc]) << SCAN_TAG));
endtask

task automatic scan_wait(input int adc, output logic [31:0] result);
  for (int attempt = 0; attempt < 20; attempt++) begin
    spi.read(scan_address(adc, 1), result);
    if (result[SCAN_DONE] && result[SCAN_RESULT_TAG +: 4] == scan_tag[adc]) return;
  end
  tb_fail($sformatf("ADC %0d: scan window %0d never completed, result %08x", adc, scan_tag[adc], result));
endtask

// one eye of a lane, as a run of clean taps; an end of the sweep hides an edge
typedef struct {
  int first;
  int last;
  bit low_open;
  bit high_open;
} eye_t;

task automatic deskew_lanes();
  logic [31:0] result;
  logic [15:0] clean[2][SWEEP_STEPS_MAX];
  int taps[SWEEP_STEPS_MAX];
  int steps;
  eye_t eyes[$];
  int widths[$];
  int width;
  real centre;
  real best_centre;
  int best_seen;

  // sweep, both ADCs at once
  steps = 0;
  for (int tap = 0; tap <= SWEEP_LAST; tap += sweep_step) taps[steps++] = tap;
  for (int step = 0; step < steps; step++) begin
    for (int adc = 0; adc < 2; adc++) scan_request(adc, taps[step], 1'b1, step % 16);
    for (int adc = 0; adc < 2; adc++) begin
      scan_wait(adc, result);
      clean[adc][step] = ~result[SCAN_MISMATCH +: 16];
      check((result[SCAN_COUNT +: 8] != 0) == result[SCAN_MISMATCH + step % 16],
            $sformatf("ADC %0d tap %0d: count %0d on lane %0d against mismatch bits %04x", adc, taps[step],
                      result[SCAN_COUNT +: 8], step % 16, result[SCAN_MISMATCH +: 16]));
    end
  end
  for (int adc = 0; adc < 2; adc++) begin
    check(clean[adc][0] != 16'hFFFF, $sformatf("ADC %0d: every lane is clean at tap 0, so the skews need no deskew", adc));
    for (int lane = 0; lane < 16; lane++) begin
      string map = "";
      for (int step = 0; step < steps; step++) map = {map, clean[adc][step][lane] ? "-" : "x"};
      tb_note($sformatf("ADC %0d lane %2d eye map from tap 0 in steps of %0d: %s", adc, lane, sweep_step, map));
    end
  end

  for (int adc = 0; adc < 2; adc++) begin
    // eye width from the eyes seen whole
    widths.delete();
    for (int lane = 0; lane < 16; lane++) begin
      eyes.delete();
      for (int step = 0; step < steps; step++)
        if (clean[adc][step][lane]) begin
          if (step == 0 || !clean[adc][step-1][lane])
            eyes.push_back('{first: taps[step], last: taps[step], low_open: step == 0, high_open: 1'b0});
          eyes[$].last = taps[step];
          eyes[$].high_open = step == steps - 1;
        end
      foreach (eyes[k]) if (!eyes[k].low_open && !eyes[k].high_open) widths.push_back(eyes[k].last - eyes[k].first);
    end
    if (widths.size() == 0) begin
      tb_fail($sformatf("ADC %0d: no lane shows a whole eye in the sweep", adc));
      return;
    end
    widths.sort();
    width = widths[widths.size() / 2];
    tb_note($sformatf("ADC %0d: eye width %0d taps, median of %0d whole eyes", adc, width, widths.size()));

    // centre of the eye seen best, half the width from an edge where the other is hidden
    for (int lane = 0; lane < 16; lane++) begin
      eyes.delete();
      for (int step = 0; step < steps; step++)
        if (clean[adc][step][lane]) begin
          if (step == 0 || !clean[adc][step-1][lane])
            eyes.push_back('{first: taps[step], last: taps[step], low_open: step == 0, high_open: 1'b0});
          eyes[$].last = taps[step];
          eyes[$].high_open = step == steps - 1;
        end
      best_seen = -1;
      best_centre = -1.0;
      foreach (eyes[k]) begin
        if (eyes[k].low_open && eyes[k].high_open) continue;
        if (eyes[k].low_open) centre = real'(eyes[k].last) - real'(width) / 2.0;
        else if (eyes[k].high_open) centre = real'(eyes[k].first) + real'(width) / 2.0;
        else centre = real'(eyes[k].first + eyes[k].last) / 2.0;
        if (centre < 0.0 || centre > real'(SWEEP_LAST)) continue;
        if (eyes[k].last - eyes[k].first > best_seen) begin
          best_seen = eyes[k].last - eyes[k].first;
          best_centre = centre;
        end
      end
      if (best_seen < 0) begin
        tb_fail($sformatf("ADC %0d lane %0d: no eye centre inside the sweep", adc, lane));
        return;
      end
      chosen_tap[adc][lane] = int'(best_centre);
      chosen_previous[adc][lane] = chosen_tap[adc][lane] >= UNIT_INTERVAL_TAPS / 2;
    end

    // +plant_deskew puts ADC A lane 7 an eye width from its centre, inside the transitions
    if ($test$plusargs("plant_deskew") && adc == 0)
      chosen_tap[0][7] = chosen_tap[0][7] >= width ? chosen_tap[0][7] - width : chosen_tap[0][7] + width;
  end

  // taps and one-bit delays, then a window at those settings must show every lane clean
  for (int adc = 0; adc < 2; adc++) begin
    for (int group = 0; group < 4; group++) begin
      logic [31:0] value;
      value = '0;
      for (int lane = 0; lane < 4; lane++)
        value[8*lane +: 8] = {chosen_previous[adc][4*group + lane], 7'(chosen_tap[adc][4*group + lane])};
      write_checked((adc == 0 ? ADDR_ADC_A_DELAY_0 : ADDR_ADC_B_DELAY_0) + 16'(4 * group), value, '1);
    end
    tb_note($sformatf("ADC %0d taps: %p, previous bit: %p", adc, chosen_tap[adc], chosen_previous[adc]));
  end
  for (int adc = 0; adc < 2; adc++) scan_request(adc, 0, 1'b0, 0);
  for (int adc = 0; adc < 2; adc++) begin
    scan_wait(adc, result);
    // under the plant the frame checks must find the bad lane, so this one only reports it
    if ($test$plusargs("plant_deskew"))
      tb_note($sformatf("ADC %0d: mismatch bits %04x at the chosen taps", adc, result[SCAN_MISMATCH +: 16]));
    else
      check(result[SCAN_MISMATCH +: 16] == 16'h0,
            $sformatf("ADC %0d: lanes %04x not clean at the chosen taps", adc, result[SCAN_MISMATCH +: 16]));
  end

  // the ADCs return to their samples and the sample path restarts, so that alignment sees them
  adc_a.pattern = 1'b0;
  adc_b.pattern = 1'b0;
  spi.write(ADDR_CONTROL, 32'(1) << CONTROL_RESTART);
  event_end = $realtime;
  tb_note($sformatf("lane deskew done and sample path restarted at %.1f us", $realtime / 1.0e6));
endtask

// taps beyond 100 from the case, in eyes that leave out tap 0, so every lane must fail at tap 0 and pass at its tap
task automatic write_fixed_taps();
  logic [31:0] result;
  for (int adc = 0; adc < 2; adc++) scan_request(adc, 0, 1'b1, 0);
  for (int adc = 0; adc < 2; adc++) begin
    scan_wait(adc, result);
    check(result[SCAN_MISMATCH +: 16] == 16'hFFFF,
          $sformatf("ADC %0d: lanes %04x clean at tap 0, where no eye of the case lies", adc, ~result[SCAN_MISMATCH +: 16]));
  end

  for (int adc = 0; adc < 2; adc++) begin
    for (int group = 0; group < 4; group++) begin
      logic [31:0] value;
      value = '0;
      for (int lane = 0; lane < 4; lane++)
        value[8*lane +: 8] = {1'b1, 7'(fixed_tap[adc][4*group + lane])};
      write_checked((adc == 0 ? ADDR_ADC_A_DELAY_0 : ADDR_ADC_B_DELAY_0) + 16'(4 * group), value, '1);
    end
    tb_note($sformatf("ADC %0d taps: %p, previous bit set on every lane", adc, fixed_tap[adc]));
  end
  for (int adc = 0; adc < 2; adc++) scan_request(adc, 0, 1'b0, 0);
  for (int adc = 0; adc < 2; adc++) begin
    scan_wait(adc, result);
    check(result[SCAN_MISMATCH +: 16] == 16'h0,
          $sformatf("ADC %0d: lanes %04x not clean at the taps of the case", adc, result[SCAN_MISMATCH +: 16]));
  end

  adc_a.pattern = 1'b0;
  adc_b.pattern = 1'b0;
  spi.write(ADDR_CONTROL, 32'(1) << CONTROL_RESTART);
  tb_note($sformatf("lane taps written and sample path restarted at %.1f us", $realtime / 1.0e6));
endtask
