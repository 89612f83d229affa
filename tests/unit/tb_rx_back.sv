`timescale 1ps / 1ps

module tb_rx_back;
  import uwb_pkg::*;

  import "DPI-C" function int tb_back_open(input string channel_path, input real ebn0, input real ppm,
                                           input int b_offset, input int seed, input int length, input int threshold,
                                           input int plant, input int header_error, input real gain,
                                           input int invert_frame, input real invert_delay);
  import "DPI-C" function void tb_back_symbol(output bit [159:0] symbol, output int c31, output int det_valid,
                                              output int det_q, output int det_p, output int aligned);
  import "DPI-C" function void tb_back_search_start(input int symbol);
  import "DPI-C" function void tb_back_trace(input int symbol, input int z, input int bit_value,
                                             input bit [47:0] taps, input bit [79:0] weights, input int window,
                                             input bit [223:0] sums, input bit [239:0] limits,
                                             input bit [6*RUNNING_BITS*FINGERS-1:0] running);
  import "DPI-C" function void tb_back_fingers(input int symbol, input bit [127:0] energy, input bit [63:0] offset);
  import "DPI-C" function void tb_back_plant_finger();
  import "DPI-C" function void tb_back_plant_clamp();
  import "DPI-C" function int tb_back_full_fields();
  import "DPI-C" function int tb_back_negative_fields();
  import "DPI-C" function int tb_back_lowest_amplitude();
  import "DPI-C" function int tb_back_finger_reports();
  import "DPI-C" function int tb_back_model_ends();
  import "DPI-C" function int tb_back_compared();
  import "DPI-C" function int tb_back_windows();
  import "DPI-C" function int tb_back_moves();
  import "DPI-C" function int tb_back_lag_low();
  import "DPI-C" function int tb_back_lag_high();
  import "DPI-C" function int tb_back_model_good();
  import "DPI-C" function int tb_back_most_returns();
  import "DPI-C" function int tb_back_search_latency();
  import "DPI-C" function int tb_back_search_starts(input int rtl);
  import "DPI-C" function void tb_back_state(input int symbol, input int state);
  import "DPI-C" function int tb_back_state_check();
  import "DPI-C" function string tb_back_state_problem();
  import "DPI-C" function int tb_back_failures();
  import "DPI-C" function int tb_cases_finish(input int rtl_good, input int rtl_header_errors);
  import "DPI-C" function string tb_cases_problem();
  import "DPI-C" function void tb_check_declare(input string check);
  import "DPI-C" function void tb_check_error(input string check, input string text);
  import "DPI-C" function int tb_checks_report(input string name);

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5000 clk = ~clk;

  logic [SYMBOL_BITS-1:0] sym = '0;
  logic sym_valid = 1'b0;
  logic [4:0] sym_c31 = '0, det_q = '0, det_p = '0;
  logic det_valid = 1'b0, aligned = 1'b0;
  logic [23:0] cfg_el_threshold = EL_THRESHOLD_RESET;
  logic search_start, dec_valid, dec_bit, dec_start, dec_abort, df_sfd, df_end;
  logic [16*FINGERS-1:0] finger_energy;
  logic [8*FINGERS-1:0] finger_offset;
  logic [2:0] state;
  logic trace_valid, trace_bit;
  logic [31:0] trace_symbol;
  logic [29:0] trace_z;
  logic [6*FINGERS-1:0] trace_tap;
  logic [10*FINGERS-1:0] trace_weight;
  logic trace_window;
  logic [28*FINGERS-1:0] trace_sum;
  logic [30*FINGERS-1:0] trace_limit;

  rx_back dut (.clk, .rst, .sym, .sym_valid, .sym_c31, .det_valid, .det_q, .det_p, .aligned, .cfg_el_threshold,
               .search_start, .dec_valid, .dec_bit, .dec_start, .dec_abort, .df_sfd, .df_end, .finger_energy,
               .finger_offset, .state, .trace_valid, .trace_symbol, .trace_z, .trace_bit, .trace_tap,
               .trace_weight, .trace_window, .trace_sum, .trace_limit);

  // the deframer answers the delimiter and frame end as in the core; the ring always accepts
  logic wr_start, wr_valid, wr_commit, wr_rewind;
  logic wr_committed = 1'b0;
  logic [10:0] wr_length;
  logic [7:0] wr_data, wr_status;
  logic [15:0] wr_sequence, frames_good, header_errors, crc_errors, frames_dropped, pattern_bits, pattern_frames;

  deframer framer (.clk, .rst, .dec_valid, .dec_bit, .dec_start, .dec_abort, .df_sfd, .df_end,
                   .cfg_pattern_enable(1'b0), .counter_clear(1'b0), .frames_good, .header_errors, .crc_errors,
                   .frames_dropped, .pattern_bits, .pattern_frames, .wr_start, .wr_length, .wr_accept(1'b1),
                   .wr_valid, .wr_data, .wr_commit, .wr_sequence, .wr_status, .wr_committed, .wr_rewind);

  always @(posedge clk) wr_committed <= wr_commit;

  string name = "rx_back";
  string root = ".";
  string channel = "ch07.txt";
  real ebn0 = 18.0;
  real ppm = 0.0;
  int b_offset = 0;
  int seed = 1;
  int length = 1500;
  int cycles = 19000;
  int need_moves = 0;
  int most_returns = -1;
  int threshold = int'(EL_THRESHOLD_RESET);
  // the 200-byte frame is sent with a wrong header CRC
  int header_error = 0;
  // ADC gain, and paths inverted from the payload of one frame on
  real gain = 1.0;
  int invert_frame = -1;
  real invert_delay = 0.0;
  // clamp ends to reach: fields of 65,535, and an energy of 0 from Af at or below -need_negative
  int need_full = 0;
  int need_negative = 0;
  int errors = 0;
  string first_error = "";

  // an error of a named check, or with no name one that the model side has already filed under its check
  task automatic error(input string check, input string text);
    if (check != "") tb_check_error(check, text);
    errors++;
    if (first_error == "") first_error = text;
    $display("error: %s", text);
  endtask

  bit [159:0] next_symbol;
  int next_c31, next_det_valid, next_det_q, next_det_p, next_aligned;
  int fed = 0;
  bit feeding = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (trace_valid)
        tb_back_trace(int'(trace_symbol), int'($signed(trace_z)), int'(trace_bit), trace_tap, trace_weight,
                      int'(trace_window), trace_sum, trace_limit, dut.trace_running);
      if (search_start) tb_back_search_start(fed - 1);
      if (feeding) begin
        tb_back_symbol(next_symbol, next_c31, next_det_valid, next_det_q, next_det_p, next_aligned);
        sym <= next_symbol;
        sym_c31 <= 5'(next_c31);
        det_valid <= next_det_valid != 0;
        det_q <= 5'(next_det_q);
        det_p <= 5'(next_det_p);
        aligned <= next_aligned != 0;
        sym_valid <= 1'b1;
        fed <= fed + 1;
      end
    end
  end

  // finger fields as the frame ring takes them, in the cycle after the frame's last decision
  logic frame_ended = 1'b0;

  always @(posedge clk) begin
    frame_ended <= !rst && dec_valid && df_end;
    if (frame_ended)
      tb_back_fingers(fed, finger_energy, finger_offset);
  end

  // receiver state, stamped with the number of symbols put on the bus
  logic [2:0] state_seen = ST_ALIGN;

  always @(posedge clk)
    if (!rst && state != state_seen) begin
      tb_back_state(fed, int'(state));
      state_seen <= state;
    end

  int mismatches;
  int state_changes;
  int latency;
  int case_problems;

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("root=%s", root));
    void'($value$plusargs("channel=%s", channel));
    void'($value$plusargs("ebn0=%f", ebn0));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("b_offset=%d", b_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("need_moves=%d", need_moves));
    void'($value$plusargs("most_returns=%d", most_returns));
    void'($value$plusargs("threshold=%d", threshold));
    void'($value$plusargs("gain=%f", gain));
    void'($value$plusargs("invert_frame=%d", invert_frame));
    void'($value$plusargs("invert_delay=%f", invert_delay));
    void'($value$plusargs("need_full=%d", need_full));
    void'($value$plusargs("need_negative=%d", need_negative));
    header_error = int'($test$plusargs("header_error"));
    cfg_el_threshold = 24'(threshold);
    if (tb_back_open({root, "/tests/cases/channels/", channel}, ebn0, ppm, b_offset, seed, length,
                     threshold, int'($test$plusargs("plant")), header_error, gain, invert_frame,
                     invert_delay) == 0) begin
      void'(tb_back_failures());
      $display("FAIL %s: stimulus not built", name);
      $fatal(1);
    end

    if (need_moves > 0) tb_check_declare("moves");
    if (most_returns >= 0) tb_check_declare("returns");
    if (need_full > 0) tb_check_declare("clamp_high");
    if (need_negative > 0) tb_check_declare("clamp_low");
    if ($test$plusargs("wrong_finger")) tb_back_plant_finger();
    if ($test$plusargs("wrong_clamp")) tb_back_plant_clamp();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    feeding = 1;
    repeat (cycles) @(posedge clk);
    feeding = 0;
    repeat (100) @(posedge clk);

    latency = tb_back_search_latency();
    if (tb_back_compared() < length * 8) error("trace", $sformatf("only %0d symbols traced", tb_back_compared()));
    if (tb_back_windows() == 0) error("trace", "no window end traced");
    if (tb_back_model_good() < 3 - header_error)
      error("frames", $sformatf("the model decoded %0d of %0d frames", tb_back_model_good(), 3 - header_error));
    if (tb_back_finger_reports() != tb_back_model_ends())
      error("trace", $sformatf("finger fields of %0d frame ends compared, the model ended %0d frames",
                               tb_back_finger_reports(), tb_back_model_ends()));
    else if (tb_back_finger_reports() < 3)
      error("frames", $sformatf("finger fields of %0d frame ends compared, at least 3 needed", tb_back_finger_reports()));
    if (latency == -1000)
      error("trace", $sformatf("search_start pulsed %0d times, the model %0d, or at varying delays", tb_back_search_starts(1),
                      tb_back_search_starts(0)));
    if (need_moves > 0 && tb_back_moves() < need_moves)
      error("moves", $sformatf("%0d tap moves, at least %0d needed to test tracking", tb_back_moves(), need_moves));
    if (most_returns >= 0 && tb_back_most_returns() > most_returns)
      error("returns", $sformatf("a finger went back to a tap it had left %0d times", tb_back_most_returns()));
    if (tb_back_full_fields() < need_full)
      error("clamp_high", $sformatf("%0d finger energies of 65,535 from an amplitude of 2^20 or more, at least %0d needed",
                      tb_back_full_fields(), need_full));
    if (need_negative > 0 && tb_back_lowest_amplitude() > -need_negative)
      error("clamp_low", $sformatf("the lowest amplitude behind an energy of 0 was %0d, at most %0d needed",
                      tb_back_lowest_amplitude(), -need_negative));

    state_changes = tb_back_state_check();
    if (state_changes < 0) error("trace", tb_back_state_problem());
    else if (state_changes < 16 - header_error)
      error("states", $sformatf("%0d receiver state changes, at least %0d needed", state_changes, 16 - header_error));

    // the ring model acknowledges a commit one cycle late, so good frames count as dropped
    case_problems = tb_cases_finish(int'(frames_good) + int'(frames_dropped), int'(header_errors));
    if (case_problems != 0) error("", tb_cases_problem());

    mismatches = tb_back_failures();
    if (mismatches != 0) error("", $sformatf("%0d trace mismatches", mismatches));
    if ((tb_checks_report(name) != 0) != (errors != 0)) error("", "the check lines disagree with the error count");
    if (errors == 0)
      $display("PASS %s: %0d symbols, %0d state changes, %0d window ends, %0d tap moves with lag %0d to %0d, at most %0d returns per finger, search_start %0d symbols after the model's, finger fields of %0d frames, %0d energies clamped to 65,535 and %0d to 0 (lowest amplitude %0d)",
               name, tb_back_compared(), state_changes, tb_back_windows(), tb_back_moves(), tb_back_lag_low(), tb_back_lag_high(),
               tb_back_most_returns(), latency, tb_back_finger_reports(), tb_back_full_fields(), tb_back_negative_fields(),
               tb_back_lowest_amplitude());
    else $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
