module rx_core
  import uwb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     front_rst,
  input  logic                     back_rst,

  // sample FIFO read sides
  output logic                     a_rd,
  output logic                     b_rd,
  input  logic [79:0]              a_word,
  input  logic [79:0]              b_word,
  input  logic [4:0]               a_level,
  input  logic [4:0]               b_level,
  input  logic                     a_error,
  input  logic                     b_error,

  input  logic [CFG_CORE_BITS-1:0] cfg_core,
  input  logic                     counter_clear,

  // decisions toward the deframer
  output logic                     dec_valid,
  output logic                     dec_bit,
  output logic                     dec_start,
  output logic                     dec_abort,
  input  logic                     df_sfd,
  input  logic                     df_end,
  output logic [16*FINGERS-1:0]    finger_energy,
  output logic [8*FINGERS-1:0]     finger_offset,

  // symbol bus and detections for the capture buffer
  output logic [SYMBOL_BITS-1:0]   sym,
  output logic                     sym_valid,
  output logic                     det_valid,

  output logic                     trace_valid,
  output logic [31:0]              trace_symbol,
  output logic [29:0]              trace_z,
  output logic                     trace_bit,
  output logic [6*FINGERS-1:0]     trace_tap,
  output logic [10*FINGERS-1:0]    trace_weight,

  // status
  output logic [2:0]               state,
  output logic                     aligned,
  output logic [5:0]               b_delay,
  output logic                     path_error,
  output logic [15:0]              detections
);

  logic [4:0]             sym_c31;
  logic [4:0]             det_q, det_p;
  logic                   search_start;

  // the capture and pattern fields of cfg_core are used outside the core
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CFG_CORE_BITS-1:0] cfg_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign cfg_unused = cfg_core;

  /* verilator lint_off PINCONNECTEMPTY */
  rx_front u_front (
    .clk, .rst(front_rst),
    .a_rd, .b_rd, .a_word, .b_word, .a_level, .b_level, .a_error, .b_error,
    .cfg_acq_factor(cfg_core[CFG_ACQ_FACTOR +: 8]),
    .search_start,
    .sym, .sym_valid, .sym_c31,
    .det_valid, .det_q, .det_p, .det_peak(),
    .aligned, .b_delay, .path_error
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the window trace is read hierarchically by the testbench
  /* verilator lint_off PINCONNECTEMPTY */
  rx_back u_back (
    .clk, .rst(back_rst),
    .sym, .sym_valid, .sym_c31, .det_valid, .det_q, .det_p, .aligned,
    .cfg_el_threshold(cfg_core[CFG_EL_THRESHOLD +: 24]),
    .search_start,
    .dec_valid, .dec_bit, .dec_start, .dec_abort, .df_sfd, .df_end,
    .finger_energy, .finger_offset, .state,
    .trace_valid, .trace_symbol, .trace_z, .trace_bit, .trace_tap, .trace_weight,
    .trace_window(), .trace_sum(), .trace_limit()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // detection count, held at its limit
  always_ff @(posedge clk or posedge rst)
    if (rst)
      detections <= '0;
    else if (counter_clear)
      detections <= '0;
    else if (sym_valid && det_valid && detections != 16'hFFFF)
      detections <= detections + 1'b1;

endmodule
