module acq_correlator (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_even,
  input  logic         rst_odd,

  input  logic         in_valid,
  input  logic [159:0] in_sym,
  input  logic [4:0]   in_c31,
  input  logic         in_mute,
  input  logic         block_start,
  input  logic [7:0]   block_position,
  input  logic         snap_enable,
  input  logic [7:0]   factor,

  input  logic [4:0]   snap_row,
  input  logic [3:0]   snap_col,
  output logic [14:0]  snap_even,
  output logic [14:0]  snap_odd,

  output logic         running,
  output logic         det_valid,
  output logic [4:0]   det_q,
  output logic [4:0]   det_p,
  output logic [14:0]  det_peak
);

  localparam int BLOCK = uwb_pkg::ACQ_BLOCK;
  localparam int PERIOD = uwb_pkg::CODE_LENGTH;
  localparam logic [7:0] LAST_PERIOD = 8'(BLOCK - PERIOD);
  localparam logic [7:0] LAST_SYMBOL = 8'(BLOCK - 1);
  localparam logic [7:0] LAST_INPUT = 8'(uwb_pkg::ACQ_INPUT - 1);

  // block position
  // Every position test is made for the start position and for the running
  // position, and block_start only chooses between them, because it arrives
  // late from the schedule compares.
  logic [7:0] position;
  logic       found;

  // the symbol in hand lies in the last code period of a running block, which takes no samples
  logic zero_period;
  logic start_zero, run_zero;

  assign start_zero = block_position >= LAST_INPUT && block_position != LAST_SYMBOL;
  assign run_zero   = position >= LAST_INPUT && position != LAST_SYMBOL;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running     <= 1'b0;
      position    <= '0;
      zero_period <= 1'b0;
    end else begin
      if (in_valid && block_start) running <= 1'b1;
      else if (found) running <= 1'b0;
      if (in_valid && block_start)
        position <= (block_position == LAST_SYMBOL) ? '0 : block_position + 8'd1;
      else if (in_valid && running)
        position <= (position == LAST_SYMBOL) ? '0 : position + 8'd1;
      if (in_valid && block_start) zero_period <= start_zero;
      else if (found) zero_period <= 1'b0;
      else if (in_valid && running) zero_period <= run_zero;
    end

`ifndef SYNTHESIS
  logic checking;

  always_ff @(posedge clk or posedge rst)
    if (rst) checking <= 1'b0;
    else checking <= 1'b1;

  always @(posedge clk)
    if (checking)
      assert (zero_period == (running && position > LAST_INPUT))
        else $error("acq_correlator: zero-period flag out of step with the block position");
`endif

  // symbols outside a block keep the table in first-period mode, so a block started late is still exact
  logic         valid_c;
  logic [79:0]  even_c;
  logic [79:0]  odd_c;
  logic [4:0]   row_c;
  logic         first_c;
  logic         track_c;
  logic         track_first_c;
  logic         end_c;
  logic         snap_c;

  logic start_first, start_track, start_track_first, start_end;
  logic run_first, run_track, run_track_first, run_end;

  assign start_first       = block_position < 8'(PERIOD);
  assign start_track       = block_position >= LAST_PERIOD;
  assign start_track_first = block_position == LAST_PERIOD;
  assign start_end         = block_position == LAST_SYMBOL;
  assign run_first         = !running || position < 8'(PERIOD);
  assign run_track         = running && position >= LAST_PERIOD;
  assign run_track_first   = running && position == LAST_PERIOD;
  assign run_end           = running && position == LAST_SYMBOL;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_c       <= 1'b0;
      row_c         <= '0;
      first_c       <= 1'b0;
      track_c       <= 1'b0;
      track_first_c <= 1'b0;
      end_c         <= 1'b0;
      snap_c        <= 1'b0;
    end else begin
      valid_c       <= in_valid;
      row_c         <= in_c31;
      first_c       <= block_start ? start_first : run_first;
      track_c       <= block_start ? start_track : run_track;
      track_first_c <= block_start ? start_track_first : run_track_first;
      end_c         <= block_start ? start_end : run_end;
      snap_c        <= (block_start ? start_track : run_track) && snap_enable;
    end

  // Samples are cleared by a synchronous reset from two flags, so that the data path from the
  // aligner gains no logic. They need no reset of their own, because the banks take them only with valid_c.
  always_ff @(posedge clk)
    if (in_mute || zero_period) begin
      even_c <= '0;
      odd_c  <= '0;
    end else
      for (int j = 0; j < 10; j++) begin
        even_c[8*j +: 8] <= in_sym[16*j +: 8];
        odd_c[8*j +: 8]  <= in_sym[16*j + 8 +: 8];
      end

  // phase banks, ADC A on even phases and ADC B on odd
  logic        even_valid;
  logic [13:0] even_max;
  logic [3:0]  even_col;
  logic [4:0]  even_row;
  logic [18:0] even_sum;
  logic        odd_valid;
  logic [13:0] odd_max;
  logic [3:0]  odd_col;
  logic [4:0]  odd_row;
  logic [18:0] odd_sum;

  acq_bank u_even (
    .clk, .rst(rst_even),
    .in_valid(valid_c), .in_samples(even_c), .in_row(row_c), .in_first(first_c),
    .in_track(track_c), .in_track_first(track_first_c), .in_end(end_c), .in_snap(snap_c),
    .snap_row, .snap_col, .snap_data(snap_even),
    .peak_valid(even_valid), .peak_max(even_max), .peak_col(even_col),
    .peak_row(even_row), .peak_sum(even_sum)
  );

  acq_bank u_odd (
    .clk, .rst(rst_odd),
    .in_valid(valid_c), .in_samples(odd_c), .in_row(row_c), .in_first(first_c),
    .in_track(track_c), .in_track_first(track_first_c), .in_end(end_c), .in_snap(snap_c),
    .snap_row, .snap_col, .snap_data(snap_odd),
    .peak_valid(odd_valid), .peak_max(odd_max), .peak_col(odd_col),
    .peak_row(odd_row), .peak_sum(odd_sum)
  );

  // even phase 2j beats odd phase 2k+1 on a tie when j <= k
  logic        best_valid;
  logic [13:0] best_max;
  logic [4:0]  best_p;
  logic [4:0]  best_q;
  logic [18:0] best_sum;
  logic        odd_wins;

  assign odd_wins = (odd_max > even_max) || (odd_max == even_max && odd_col < even_col);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      best_valid <= 1'b0;
      best_max   <= '0;
      best_p     <= '0;
      best_q     <= '0;
      best_sum   <= '0;
    end else begin
      best_valid <= even_valid && odd_valid;
      best_max   <= odd_wins ? odd_max : even_max;
      best_p     <= odd_wins ? {odd_col, 1'b1} : {even_col, 1'b0};
      best_q     <= odd_wins ? odd_row : even_row;
      best_sum   <= odd_wins ? odd_sum : even_sum;
    end

  // 124 max against F sum, F times sum built from bit pairs of F
  logic [7:0]       factor_held;
  logic [2:0]       mult_valid;
  logic [3:0][20:0] partial;
  logic [1:0][22:0] half;
  logic [26:0]      scaled_sum;
  logic [20:0]      scaled_peak [3];
  logic [13:0]      peak_pipe [3];
  logic [4:0]       p_pipe [3];
  logic [4:0]       q_pipe [3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      factor_held <= uwb_pkg::ACQ_FACTOR_RESET;
      mult_valid  <= '0;
    end else begin
      factor_held <= factor;
      mult_valid  <= {mult_valid[1:0], best_valid};
    end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      partial[k] <= (factor_held[2*k] ? 21'(best_sum) : 21'd0)
                  + (factor_held[2*k+1] ? {1'b0, best_sum, 1'b0} : 21'd0);
    half[0]    <= 23'(partial[0]) + {partial[1], 2'b00};
    half[1]    <= 23'(partial[2]) + {partial[3], 2'b00};
    scaled_sum <= 27'(half[0]) + {half[1], 4'b0000};

    scaled_peak[0] <= {best_max, 7'd0} - {5'd0, best_max, 2'd0};
    scaled_peak[1] <= scaled_peak[0];
    scaled_peak[2] <= scaled_peak[1];
    peak_pipe[0]   <= best_max;
    peak_pipe[1]   <= peak_pipe[0];
    peak_pipe[2]   <= peak_pipe[1];
    p_pipe[0]      <= best_p;
    p_pipe[1]      <= p_pipe[0];
    p_pipe[2]      <= p_pipe[1];
    q_pipe[0]      <= best_q;
    q_pipe[1]      <= q_pipe[0];
    q_pipe[2]      <= q_pipe[1];
  end

  // a silent input gives an all-zero table, which would pass the ratio test
  assign found = mult_valid[2] && peak_pipe[2] != '0 && 27'(scaled_peak[2]) >= scaled_sum;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      det_valid <= 1'b0;
      det_q     <= '0;
      det_p     <= '0;
      det_peak  <= '0;
    end else begin
      det_valid <= found;
      if (found) begin
        det_q    <= q_pipe[2];
        det_p    <= p_pipe[2];
        det_peak <= 15'(peak_pipe[2]);
      end
    end

endmodule
