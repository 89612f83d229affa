module sample_aligner (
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

  input  logic [5:0]   b_delay_new,
  input  logic         b_delay_load,

  output logic         out_valid,
  output logic [159:0] out_sym,
  output logic [4:0]   out_c31,
  output logic [5:0]   out_b_delay,
  output logic         path_error
);

  localparam int WORDS = 8;
  localparam logic [5:0] A_DELAY = 6'd32;
  localparam logic [5:0] B_DELAY_START = 6'd32;

  // fifo reads
  // Each FIFO gets its own copy of the read flag, because the two lie at
  // opposite edges of the die. A read of an empty FIFO is caught by the
  // FIFO's own sticky underflow.
  logic reading, reading_a, reading_b;
  logic word_valid;
  logic start_reading;

  assign start_reading = a_level >= 5'd8 && b_level >= 5'd8;

  always_ff @(posedge clk or posedge rst)
    if (rst) reading <= 1'b0;
    else if (start_reading) reading <= 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading_a <= 1'b0;
      reading_b <= 1'b0;
    end else if (start_reading) begin
      reading_a <= 1'b1;
      reading_b <= 1'b1;
    end

  assign a_rd = reading_a;
  assign b_rd = reading_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) path_error <= 1'b0;
    else if (a_error || b_error)
      path_error <= 1'b1;

  // word history, newest in slot 0
  logic [WORDS-1:0][79:0] a_history;
  logic [WORDS-1:0][79:0] b_history;
  logic                   history_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid    <= 1'b0;
      history_valid <= 1'b0;
      a_history     <= '0;
      b_history     <= '0;
    end else begin
      word_valid    <= reading;
      history_valid <= word_valid;
      if (word_valid) begin
        a_history <= {a_history[WORDS-2:0], a_word};
        b_history <= {b_history[WORDS-2:0], b_word};
      end
    end

  // a delay D takes words D / 10 and D / 10 + 1, starting 10 - D % 10 samples into the older one
  function automatic logic [2:0] word_part(input logic [5:0] delay);
    return 3'(delay / 6'd10);
  endfunction

  function automatic logic [3:0] sample_offset(input logic [5:0] delay);
    return 4'(6'd10 - delay % 6'd10);
  endfunction

  // constant selects of the fixed A delay, kept apart because a function call
  // in an index is mis-evaluated by Verilator's line-coverage build
  localparam logic [2:0] A_WORD   = 3'(A_DELAY / 6'd10);
  localparam logic [3:0] A_SAMPLE = 4'(6'd10 - A_DELAY % 6'd10);

  // the selects are worked out at the load, so a load with output symbol n takes effect from n + 3
  // The split of the new delay is formed every cycle into the ready registers
  // and copied at the load. This is exact only while b_delay_new is held for
  // the cycle before a load, which interleave_align does for thousands of
  // cycles, and the assertion below checks it.
  logic [5:0] b_delay_ready;
  logic [2:0] b_word_ready;
  logic [2:0] b_next_ready;
  logic [3:0] b_offset_ready;

  // the split is read from a table, because the division by ten as written is two carry chains deep
  function automatic logic [64*10-1:0] splits();
    logic [64*10-1:0] table_bits;
    for (int delay = 0; delay < 64; delay++)
      table_bits[10*delay +: 10] = {word_part(6'(delay)), word_part(6'(delay)) + 3'd1, sample_offset(6'(delay))};
    return table_bits;
  endfunction

  localparam logic [64*10-1:0] SPLIT = splits();

  always_ff @(posedge clk) begin
    b_delay_ready <= b_delay_new;
    {b_word_ready, b_next_ready, b_offset_ready} <= SPLIT[10*b_delay_new +: 10];
  end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst)
    if (rst) checking <= 1'b0;
    else checking <= 1'b1;

  always @(posedge clk)
    if (checking && b_delay_load)
      assert (b_delay_new == b_delay_ready)
        else $error("sample_aligner: b_delay_new changed in the cycle before its load");
`endif

  logic [5:0] b_delay_held;
  logic [2:0] b_word_held;
  logic [2:0] b_word_next;
  logic [3:0] b_offset_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      b_delay_held  <= B_DELAY_START;
      b_word_held   <= word_part(B_DELAY_START);
      b_word_next   <= word_part(B_DELAY_START) + 3'd1;
      b_offset_held <= sample_offset(B_DELAY_START);
    end else if (b_delay_load) begin
      b_delay_held  <= b_delay_ready;
      b_word_held   <= b_word_ready;
      b_word_next   <= b_next_ready;
      b_offset_held <= b_offset_ready;
    end

  // word pair select
  logic         pair_valid;
  // the fixed A delay reads only 80 bits of its pair, and synthesis drops the rest
  /* verilator lint_off UNUSEDSIGNAL */
  logic [159:0] a_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [159:0] b_pair;
  logic [3:0]   b_offset;
  logic [5:0]   pair_b_delay;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pair_valid   <= 1'b0;
      a_pair       <= '0;
      b_pair       <= '0;
      b_offset     <= sample_offset(B_DELAY_START);
      pair_b_delay <= B_DELAY_START;
    end else begin
      pair_valid <= history_valid;
      if (history_valid) begin
        a_pair       <= {a_history[A_WORD], a_history[A_WORD + 3'd1]};
        b_pair       <= {b_history[b_word_held], b_history[b_word_next]};
        b_offset     <= b_offset_held;
        pair_b_delay <= b_delay_held;
      end
    end

  // sample shift and interleave
  logic [79:0] a_samples;
  logic [79:0] b_samples;

  assign a_samples = a_pair[8*A_SAMPLE +: 80];
  assign b_samples = b_pair[8*b_offset +: 80];

  logic [4:0] c31_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      out_sym     <= '0;
      out_c31     <= '0;
      out_b_delay <= B_DELAY_START;
      c31_next    <= '0;
    end else begin
      out_valid <= pair_valid;
      if (pair_valid) begin
        for (int j = 0; j < 10; j++)
          out_sym[16*j +: 16] <= {b_samples[8*j +: 8], a_samples[8*j +: 8]};
        out_c31     <= c31_next;
        out_b_delay <= pair_b_delay;
        c31_next    <= (c31_next == 5'd30) ? '0 : c31_next + 5'd1;
      end
    end

endmodule
