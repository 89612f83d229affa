module rx_front (
  input  logic         clk,
  input  logic         rst,

  output logic         a_rd,
  output logic         b_rd,
  input  logic [79:0]  a_word,
  input  logic [79:0]  b_word,
  input  logic [4:0]   a_level,
  input  logic [4:0]   b_level,
  input  logic         a_error,
  input  logic         b_error,

  input  logic [7:0]   cfg_acq_factor,
  input  logic         search_start,

  output logic [159:0] sym,
  output logic         sym_valid,
  output logic [4:0]   sym_c31,
  output logic         det_valid,
  output logic [4:0]   det_q,
  output logic [4:0]   det_p,
  output logic [14:0]  det_peak,
  output logic         aligned,
  output logic [5:0]   b_delay,
  output logic         path_error
);

  // the correlator answers CORRELATOR_LATENCY cycles after the last symbol of a block enters it, and the
  // bus is held back so that the answer lands on symbol n_b + 8
  localparam int CORRELATOR_LATENCY = 20;
  localparam int BUS_DELAY = CORRELATOR_LATENCY + 1 - uwb_pkg::DET_DELAY;
  localparam int APPLY_LEAD = 3;

  localparam logic [6:0]  FIRST_BLOCK = 7'(uwb_pkg::ALIGN_FIRST);
  localparam logic [5:0]  SEARCH_LEAD = 6'(uwb_pkg::SEARCH_GATE - BUS_DELAY);
  localparam logic [14:0] APPLY_LOAD = 15'(uwb_pkg::ALIGN_APPLY - APPLY_LEAD);
  localparam logic [14:0] SEARCH_FIRST = 15'(uwb_pkg::ALIGN_SEARCH);
  localparam logic [14:0] HIT_START = 15'(CORRELATOR_LATENCY + 1);
  localparam logic [7:0]  QUIET_AT = 8'(uwb_pkg::ACQ_BLOCK - 1 + CORRELATOR_LATENCY);

  // reset leaves
  // uwb_rx_top puts two stages ahead of rst, and every unit here takes one
  // more, so that all core units leave reset in the same cycle. Each
  // correlator bank has its own leaf, on its own edge of the die.
  logic aligner_rst, correlator_rst, even_bank_rst, odd_bank_rst, align_rst, control_rst;

  reset_stage aligner_reset    (.clk, .rst_in(rst), .rst_out(aligner_rst));
  reset_stage correlator_reset (.clk, .rst_in(rst), .rst_out(correlator_rst));
  reset_stage even_bank_reset  (.clk, .rst_in(rst), .rst_out(even_bank_rst));
  reset_stage odd_bank_reset   (.clk, .rst_in(rst), .rst_out(odd_bank_rst));
  reset_stage align_reset      (.clk, .rst_in(rst), .rst_out(align_rst));
  reset_stage control_reset    (.clk, .rst_in(rst), .rst_out(control_rst));

  // sample aligner
  logic         line_valid;
  logic [159:0] line_sym;
  logic [4:0]   line_c31;
  logic [5:0]   line_b_delay;
  logic [5:0]   new_b_delay;
  logic         load_b_delay;

  sample_aligner u_aligner (
    .clk, .rst(aligner_rst),
    .a_rd, .b_rd, .a_word, .b_word, .a_level, .b_level, .a_error, .b_error,
    .b_delay_new(new_b_delay), .b_delay_load(load_b_delay),
    .out_valid(line_valid), .out_sym(line_sym), .out_c31(line_c31),
    .out_b_delay(line_b_delay), .path_error
  );

  // alignment schedule, counted in symbols on the aligner output
  // The compares of warmup and since_hit are kept as flags that are updated
  // with the counters, so the block start leaves registers directly.
  logic [6:0]  warmup;
  logic        warmup_done;
  logic        align_started;
  logic        align_first;
  logic        align_restart;
  logic        align_hit;
  logic [14:0] since_hit;
  logic        at_search_first;
  logic        at_apply_load;
  logic        searching;
  logic        corr_det;
  logic        corr_running;
  logic        align_done;
  logic        check_running;
  logic        check_restart;
  logic [7:0]  check_count;
  logic        quiet;
  logic        first_align_block;
  logic        first_check_block;
  logic        second_align_block;
  logic        next_check_block;
  logic        start_held;
  logic        search_taken;
  logic [5:0]  search_count;
  logic        search_wait;
  logic        search_due;
  logic        search_block;
  logic        mute;

  assign first_align_block  = line_valid && !align_started && warmup_done;
  assign first_check_block  = line_valid && align_hit && !check_running && !searching && at_search_first;
  assign search_taken       = line_valid && searching && start_held && !corr_running;
  assign search_block       = line_valid && search_due;
  assign second_align_block = line_valid && align_restart;
  assign next_check_block   = line_valid && check_restart;
  assign load_b_delay       = line_valid && align_hit && align_done && at_apply_load;

  // quiet check
  // Search waits for a block that ends without a detection, so that it never
  // starts inside a preamble that is already too far on to train, which would
  // keep the receiver waiting for a delimiter through the next frame. A check
  // block that detects is followed at once by the next, as in alignment.
  assign quiet = line_valid && check_running && check_count == QUIET_AT && !corr_det;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      check_running <= 1'b0;
      check_restart <= 1'b0;
      check_count   <= '0;
    end else begin
      check_restart <= corr_det && check_running;
      if (first_check_block) begin
        check_running <= 1'b1;
        check_count   <= 8'd1;
      end else if (next_check_block)
        check_count <= 8'(CORRELATOR_LATENCY + 1);
      else if (line_valid && check_running)
        check_count <= check_count + 8'd1;
      if (quiet) check_running <= 1'b0;
    end

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      warmup          <= '0;
      warmup_done     <= 1'b0;
      align_started   <= 1'b0;
      align_first     <= 1'b0;
      align_restart   <= 1'b0;
      align_hit       <= 1'b0;
      since_hit       <= '0;
      at_search_first <= 1'b0;
      at_apply_load   <= 1'b0;
      searching       <= 1'b0;
      start_held      <= 1'b0;
    end else begin
      start_held <= search_start;
      if (line_valid && !warmup_done) begin
        warmup      <= warmup + 7'd1;
        warmup_done <= warmup == FIRST_BLOCK - 7'd1;
      end
      if (first_align_block) align_started <= 1'b1;
      align_restart <= corr_det && !align_first;
      if (corr_det) align_first <= 1'b1;
      if (corr_det && align_first && !align_hit) begin
        align_hit       <= 1'b1;
        since_hit       <= HIT_START;
        at_search_first <= HIT_START == SEARCH_FIRST;
        at_apply_load   <= HIT_START == APPLY_LOAD;
      end else if (line_valid && align_hit && !searching && !check_running) begin
        since_hit       <= since_hit + 15'd1;
        at_search_first <= since_hit == SEARCH_FIRST - 15'd1;
        at_apply_load   <= since_hit == APPLY_LOAD - 15'd1;
      end
      if (quiet) searching <= 1'b1;
    end

  // search start
  // search_start comes with the line at symbol n + BUS_DELAY for the symbol n that it names, and the
  // block starts on time at n + SEARCH_GATE. search_count numbers the symbols after the one that takes
  // the start and stops at SEARCH_LEAD + 1.
  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      search_count <= '0;
      search_wait  <= 1'b0;
      search_due   <= 1'b0;
    end else if (search_taken) begin
      search_count <= 6'd1;
      search_wait  <= SEARCH_LEAD != 6'd1;
      search_due   <= SEARCH_LEAD == 6'd1;
    end else if (line_valid && (search_wait || search_due)) begin
      search_count <= search_count + 6'd1;
      search_wait  <= search_wait && search_count != SEARCH_LEAD - 6'd1;
      search_due   <= search_wait && search_count == SEARCH_LEAD - 6'd1;
    end

  // correlator input gate
  // The 30 symbols ahead of a block that does not follow another block at once must reach the correlator
  // as zero. mute covers the warm-up, the wait for the first check block and the wait for a search block.
  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) mute <= 1'b1;
    else if (line_valid && !warmup_done && warmup == FIRST_BLOCK - 7'd1) mute <= 1'b0;
    else if (corr_det && align_first && !align_hit) mute <= 1'b1;
    else if (line_valid && align_hit && !searching && !check_running && since_hit == SEARCH_FIRST - 15'd1) mute <= 1'b0;
    else if (search_taken) mute <= SEARCH_LEAD != 6'd1;
    else if (line_valid && search_wait && search_count == SEARCH_LEAD - 6'd1) mute <= 1'b0;

`ifndef SYNTHESIS
  // checks start only after a reset, because mute resets to 1 and the simulator may start every flag at 0
  logic reset_seen;
  logic checking;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      reset_seen <= 1'b1;
      checking   <= 1'b0;
    end else
      checking <= reset_seen;

  always @(posedge clk)
    if (checking)
      assert (warmup_done == (warmup == FIRST_BLOCK) && at_search_first == (since_hit == SEARCH_FIRST) &&
              at_apply_load == (since_hit == APPLY_LOAD))
        else $error("rx_front: schedule flags out of step with their counters");

  always @(posedge clk)
    if (checking)
      assert (search_wait == (search_count != 0 && search_count < SEARCH_LEAD) &&
              search_due == (search_count == SEARCH_LEAD) &&
              mute == (!warmup_done || (align_hit && !check_running && !searching && since_hit < SEARCH_FIRST) ||
                       search_wait))
        else $error("rx_front: search start or correlator gate out of step with its counter");

  // the search block is placed by counting symbols from the one that takes search_start, which
  // names the right symbol only while the line carries a symbol in every cycle
  always @(posedge clk)
    if (checking && searching && start_held && !corr_running)
      assert (line_valid) else $error("rx_front: no symbol in the cycle that takes search_start");

  // the block after the first alignment detection is entered at a fixed position, which holds only
  // while the line carries a symbol in every cycle
  always @(posedge clk)
    if (checking && (align_restart || check_restart))
      assert (line_valid) else $error("rx_front: no symbol in the cycle that restarts an alignment or check block");
`endif

  // acquisition correlator and interleave alignment
  logic        block_start;
  logic [7:0]  block_position;
  logic [4:0]  snap_row;
  logic [3:0]  snap_col;
  logic [14:0] snap_even;
  logic [14:0] snap_odd;
  logic [4:0]  corr_q;
  logic [4:0]  corr_p;
  logic [14:0] corr_peak;

  // The block after an alignment or check detection is entered one cycle after that detection, at the
  // position it has already reached, so that it starts with the symbol after the detecting block.
  assign block_start    = first_align_block || first_check_block || search_block || second_align_block ||
                          next_check_block;
  assign block_position = second_align_block || next_check_block ? 8'(CORRELATOR_LATENCY) : '0;

  acq_correlator u_correlator (
    .clk, .rst(correlator_rst), .rst_even(even_bank_rst), .rst_odd(odd_bank_rst),
    .in_valid(line_valid), .in_sym(line_sym), .in_c31(line_c31), .in_mute(mute),
    .block_start, .block_position, .snap_enable(!searching), .factor(cfg_acq_factor),
    .snap_row, .snap_col, .snap_even, .snap_odd,
    .running(corr_running),
    .det_valid(corr_det), .det_q(corr_q), .det_p(corr_p), .det_peak(corr_peak)
  );

  interleave_align u_align (
    .clk, .rst(align_rst),
    .start(corr_det && align_first && !align_hit),
    .snap_row, .snap_col, .snap_even, .snap_odd,
    .done(align_done), .b_delay(new_b_delay)
  );

  // detections leave only once searching
  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      det_valid <= 1'b0;
      det_q     <= '0;
      det_p     <= '0;
      det_peak  <= '0;
    end else begin
      det_valid <= corr_det && searching;
      if (corr_det) begin
        det_q    <= corr_q;
        det_p    <= corr_p;
        det_peak <= corr_peak;
      end
    end

  // bus delay, symbol data in LUT RAM and the side fields in registers
  logic [159:0] bus_ram [16];
  logic [3:0]   bus_write;
  logic [3:0]   bus_read;

  typedef struct packed {
    logic       valid;
    logic [4:0] c31;
    logic [5:0] b_delay;
    logic       aligned;
  } side_t;

  side_t [BUS_DELAY-1:0] side;
  side_t                 side_in;

  assign side_in  = {line_valid, line_c31, line_b_delay, searching};
  assign bus_read = bus_write - 4'(BUS_DELAY - 1);

  always_ff @(posedge clk)
    bus_ram[bus_write] <= line_sym;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      bus_write <= '0;
      side      <= '0;
    end else begin
      bus_write <= bus_write + 4'd1;
      side      <= {side[BUS_DELAY-2:0], side_in};
    end

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) sym <= '0;
    else if (side[BUS_DELAY-2].valid) sym <= bus_ram[bus_read];

  assign sym_valid = side[BUS_DELAY-1].valid;
  assign sym_c31   = side[BUS_DELAY-1].c31;
  assign b_delay   = side[BUS_DELAY-1].b_delay;
  assign aligned   = side[BUS_DELAY-1].aligned;

endmodule
