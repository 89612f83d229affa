module interleave_align (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,

  output logic [4:0]  snap_row,
  output logic [3:0]  snap_col,
  input  logic [14:0] snap_even,
  input  logic [14:0] snap_odd,

  output logic        done,
  output logic [5:0]  b_delay
);

  localparam int LENGTH = 310;
  localparam int SNAP_LATENCY = 3;  // read latency of the correlator snapshot port
  localparam int EDGE_BEFORE = 10;
  localparam int EDGE_SPAN = 30;

  typedef enum logic [4:0] {IDLE, COPY, COPY_DRAIN, PEAK, PEAK_DRAIN, EDGE, EDGE_DRAIN, DISTANCE, DISTANCE_WRAP,
                            DISTANCE_CLAMP, SCAN_START, MAC, MAC_DRAIN, FOLD_SUM, FOLD_LOW, FOLD_LOW_TAKE, FOLD_HIGH,
                            FOLD_HIGH_TAKE, FINISHED} state_t;

  state_t            state;
  logic [8:0]        index;
  logic signed [6:0] lag;
  logic signed [6:0] lag_last;
  logic              pass_first;

  // copy the frozen table into the two profiles
  logic [SNAP_LATENCY-1:0]      copy_pipe;
  logic [SNAP_LATENCY-1:0][8:0] copy_index;
  logic                         copy_write;
  logic [8:0]                   copy_address;

  assign copy_write   = copy_pipe[SNAP_LATENCY-1];
  assign copy_address = copy_index[SNAP_LATENCY-1];

  // profile memories, one read port each
  logic signed [14:0] profile_a [LENGTH];
  logic signed [14:0] profile_b [LENGTH];
  logic [8:0]         a_address;
  logic [8:0]         b_address;
  logic signed [14:0] a_read;
  logic signed [14:0] b_read;
  logic [8:0]         port_a_address;
  logic [8:0]         port_b_address;
  logic               reading;

  assign reading        = state == PEAK || state == EDGE || state == MAC;
  assign port_a_address = reading ? a_address : copy_address;
  assign port_b_address = reading ? b_address : copy_address;

  always_ff @(posedge clk) begin
    if (copy_write) profile_a[port_a_address] <= snap_even;
    a_read <= profile_a[port_a_address];
  end

  always_ff @(posedge clk) begin
    if (copy_write) profile_b[port_b_address] <= snap_odd;
    b_read <= profile_b[port_b_address];
  end

  // leading edge, one profile after the other through one datapath
  // A peak pass over the whole profile gives the magnitude sum and the first
  // largest magnitude. The edge pass then reads the 30-entry window twice.
  logic               profile_b_selected;
  logic [5:0]         scan_valid;
  logic [4:0]         scan_peak;
  logic [5:0]         scan_search;
  logic [14:0]        sample;
  logic [14:0]        magnitude;
  logic [22:0]        magnitude_sum;
  logic [14:0]        magnitude_floor;
  logic [14:0]        peak_magnitude;
  logic [8:0]         peak_index;
  logic [8:0]         item;
  logic [15:0]        excess_difference;
  logic [14:0]        excess;
  logic [17:0]        excess_five;
  logic signed [22:0] weight;
  logic signed [22:0] balance;
  logic [4:0]         edge_offset;
  logic               edge_found;
  logic [9:0]         edge_a;
  logic [9:0]         edge_position;
  logic               peak_begin;
  logic               edge_begin;
  logic signed [10:0] distance_raw;
  logic signed [10:0] distance_wrapped;
  logic signed [6:0]  lag_centre;

  assign magnitude_floor   = magnitude_sum[22:8];
  assign excess_difference = {1'b0, magnitude} - {1'b0, magnitude_floor};
  assign excess_five       = {1'b0, excess, 2'b00} + {3'b000, excess};
  assign edge_position     = 10'(peak_index) + 10'(edge_offset);
  assign peak_begin        = (state == COPY_DRAIN && copy_pipe == '0) ||
                             (state == EDGE_DRAIN && scan_valid == '0 && !profile_b_selected);
  assign edge_begin        = state == PEAK_DRAIN && scan_valid == '0;

  function automatic logic [14:0] absolute(input logic [14:0] value);
    return value[14] ? 15'(-value) : value;
  endfunction

  function automatic logic [8:0] window_start(input logic [8:0] peak);
    return (peak >= 9'(EDGE_BEFORE)) ? peak - 9'(EDGE_BEFORE) : peak + 9'(LENGTH - EDGE_BEFORE);
  endfunction

  // The read data is registered before the magnitude, because the block RAM
  // clock-to-out and the negation do not fit one cycle. The balance starts at
  // 30 and takes ~w = -w - 1 for each entry of the first pass, so it holds
  // -C(29) after it. The search adds 5 w, and its sign bit clears at the
  // first i with 5 C(i) >= C(29).
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_valid     <= '0;
      scan_peak      <= '0;
      scan_search    <= '0;
      sample         <= '0;
      magnitude      <= '0;
      magnitude_sum  <= '0;
      peak_magnitude <= '0;
      peak_index     <= '0;
      item           <= '0;
      excess         <= '0;
      weight         <= '0;
      balance        <= '0;
      edge_offset    <= '0;
      edge_found     <= 1'b0;
    end else begin
      scan_valid  <= {scan_valid[4:0], state == PEAK || state == EDGE};
      scan_peak   <= {scan_peak[3:0], state == PEAK};
      scan_search <= {scan_search[4:0], state == EDGE && index >= 9'(EDGE_SPAN)};

      sample    <= profile_b_selected ? b_read : a_read;
      magnitude <= absolute(sample);

      if (peak_begin) begin
        magnitude_sum  <= '0;
        peak_magnitude <= '0;
        peak_index     <= '0;
        item           <= '0;
      end else if (edge_begin) begin
        item <= '0;
      end else if (scan_valid[2] && scan_peak[2]) begin
        magnitude_sum <= magnitude_sum + 23'(magnitude);
        if (magnitude > peak_magnitude) begin
          peak_magnitude <= magnitude;
          peak_index     <= item;
        end
        item <= item + 9'd1;
      end else if (scan_valid[5] && scan_search[5]) begin
        item <= item + 9'd1;
      end

      excess <= excess_difference[15] ? '0 : excess_difference[14:0];
      weight <= scan_search[3] ? 23'(excess_five) : ~23'(excess);

      if (edge_begin) begin
        balance     <= 23'sd30;
        edge_offset <= 5'(EDGE_SPAN - 1);
        edge_found  <= 1'b0;
      end else begin
        if (scan_valid[4] && !scan_peak[4]) balance <= balance + weight;
        if (scan_valid[5] && scan_search[5] && !edge_found && !balance[22]) begin
          edge_offset <= 5'(item);
          edge_found  <= 1'b1;
        end
      end
    end

  // multiply-accumulate for lags L and L + 1, where PB[t + L + 1] is the PB read one cycle after PB[t + L].
  // The operands are registered because the block RAM clock-to-out and the multiplier do not fit one cycle.
  logic [2:0]         low_valid;
  logic [2:0]         low_first;
  logic [2:0]         high_valid;
  logic [2:0]         high_first;
  logic signed [14:0] a_operand;
  logic signed [14:0] a_operand_held;
  logic signed [14:0] b_operand;
  logic signed [29:0] product_low;
  logic signed [29:0] product_high;
  logic signed [39:0] score_low;
  logic signed [39:0] score_high;

  always_ff @(posedge clk) begin
    a_operand      <= a_read;
    b_operand      <= b_read;
    a_operand_held <= a_operand;
    product_low    <= a_operand * b_operand;
    product_high   <= a_operand_held * b_operand;
    if (low_valid[2])
      score_low <= (low_first[2] ? 40'sd0 : score_low) + 40'(product_low);
    if (high_valid[2])
      score_high <= (high_first[2] ? 40'sd0 : score_high) + 40'(product_high);
  end

  // pair scores S(L) + S(L+1) for L from D - 2 to D + 1 in rising L, the
  // lowest L kept on a tie. Each compare is registered in its own state before
  // the best pair is replaced, which costs two cycles a pass.
  logic               low_wins;
  logic               high_wins;
  logic signed [39:0] score_previous;
  logic signed [40:0] pair_best;
  logic signed [6:0]  lag_best;
  logic signed [40:0] pair_low;
  logic signed [40:0] pair_high;

  function automatic logic [8:0] wrap(input logic signed [6:0] offset);
    return (offset < 0) ? 9'(LENGTH + int'(offset)) : 9'(offset);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state              <= IDLE;
      index              <= '0;
      lag                <= '0;
      lag_last           <= '0;
      pass_first         <= 1'b0;
      profile_b_selected <= 1'b0;
      edge_a             <= '0;
      distance_raw       <= '0;
      distance_wrapped   <= '0;
      lag_centre         <= '0;
      snap_row           <= '0;
      snap_col           <= '0;
      copy_pipe          <= '0;
      copy_index         <= '0;
      a_address          <= '0;
      b_address          <= '0;
      low_valid          <= '0;
      low_first          <= '0;
      high_valid         <= '0;
      high_first         <= '0;
      score_previous     <= '0;
      pair_best          <= '0;
      pair_low           <= '0;
      pair_high          <= '0;
      low_wins           <= 1'b0;
      high_wins          <= 1'b0;
      lag_best           <= '0;
      done               <= 1'b0;
      b_delay            <= 6'd32;
    end else begin
      copy_pipe  <= {copy_pipe[SNAP_LATENCY-2:0], state == COPY};
      copy_index <= {copy_index[SNAP_LATENCY-2:0], index};
      low_valid  <= {low_valid[1:0], state == MAC && index != 9'(LENGTH)};
      low_first  <= {low_first[1:0], state == MAC && index == '0};
      high_valid <= {high_valid[1:0], state == MAC && index != '0};
      high_first <= {high_first[1:0], state == MAC && index == 9'd1};

      case (state)
        IDLE:
          if (start) begin
            state    <= COPY;
            index    <= '0;
            snap_row <= '0;
            snap_col <= '0;
            done     <= 1'b0;
          end

        COPY: begin
          index <= index + 9'd1;
          if (snap_col == 4'd9) begin
            snap_col <= '0;
            snap_row <= snap_row + 5'd1;
          end else begin
            snap_col <= snap_col + 4'd1;
          end
          if (index == 9'(LENGTH - 1)) state <= COPY_DRAIN;
        end

        COPY_DRAIN:
          if (copy_pipe == '0) begin
            state              <= PEAK;
            index              <= '0;
            profile_b_selected <= 1'b0;
            a_address          <= '0;
            b_address          <= '0;
          end

        PEAK: begin
          index     <= index + 9'd1;
          a_address <= a_address + 9'd1;
          b_address <= b_address + 9'd1;
          if (index == 9'(LENGTH - 1)) state <= PEAK_DRAIN;
        end

        PEAK_DRAIN:
          if (scan_valid == '0) begin
            state     <= EDGE;
            index     <= '0;
            a_address <= window_start(peak_index);
            b_address <= window_start(peak_index);
          end

        // the window twice, total then search
        EDGE: begin
          index <= index + 9'd1;
          if (index == 9'(EDGE_SPAN - 1)) begin
            a_address <= window_start(peak_index);
            b_address <= window_start(peak_index);
          end else begin
            a_address <= (a_address == 9'(LENGTH - 1)) ? '0 : a_address + 9'd1;
            b_address <= (b_address == 9'(LENGTH - 1)) ? '0 : b_address + 9'd1;
          end
          if (index == 9'(2 * EDGE_SPAN - 1)) state <= EDGE_DRAIN;
        end

        EDGE_DRAIN:
          if (scan_valid == '0) begin
            if (profile_b_selected) begin
              state <= DISTANCE;
            end else begin
              state              <= PEAK;
              index              <= '0;
              profile_b_selected <= 1'b1;
              edge_a             <= edge_position;
              a_address          <= '0;
              b_address          <= '0;
            end
          end

        // D = E_B - E_A, where E = k - 10 + i and the 10 cancels
        DISTANCE: begin
          distance_raw <= 11'(edge_position) - 11'(edge_a);
          state        <= DISTANCE_WRAP;
        end

        DISTANCE_WRAP: begin
          if (distance_raw >= 11'sd155) distance_wrapped <= distance_raw - 11'sd310;
          else if (distance_raw < -11'sd155) distance_wrapped <= distance_raw + 11'sd310;
          else distance_wrapped <= distance_raw;
          state <= DISTANCE_CLAMP;
        end

        DISTANCE_CLAMP: begin
          if (distance_wrapped < -11'sd30) lag_centre <= -7'sd30;
          else if (distance_wrapped > 11'sd29) lag_centre <= 7'sd29;
          else lag_centre <= 7'(distance_wrapped);
          state <= SCAN_START;
        end

        // passes at D - 2, D and D + 2 give S(D - 2) to S(D + 3)
        SCAN_START: begin
          state      <= MAC;
          index      <= '0;
          lag        <= lag_centre - 7'sd2;
          lag_last   <= lag_centre + 7'sd2;
          pass_first <= 1'b1;
          a_address  <= '0;
          b_address  <= wrap(lag_centre - 7'sd2);
        end

        // one read past the end for the L + 1 product
        MAC: begin
          index     <= index + 9'd1;
          a_address <= (a_address == 9'(LENGTH - 1)) ? '0 : a_address + 9'd1;
          b_address <= (b_address == 9'(LENGTH - 1)) ? '0 : b_address + 9'd1;
          if (index == 9'(LENGTH)) state <= MAC_DRAIN;
        end

        MAC_DRAIN:
          if (low_valid == '0 && high_valid == '0) state <= FOLD_SUM;

        FOLD_SUM: begin
          pair_low  <= 41'(score_previous) + 41'(score_low);
          pair_high <= 41'(score_low) + 41'(score_high);
          state     <= FOLD_LOW;
        end

        FOLD_LOW: begin
          low_wins <= !pass_first && pair_low > pair_best;
          state    <= FOLD_LOW_TAKE;
        end

        FOLD_LOW_TAKE: begin
          if (low_wins) begin
            pair_best <= pair_low;
            lag_best  <= lag - 7'sd1;
          end
          state <= FOLD_HIGH;
        end

        FOLD_HIGH: begin
          high_wins <= pass_first || (lag != lag_last && pair_high > pair_best);
          state     <= FOLD_HIGH_TAKE;
        end

        FOLD_HIGH_TAKE: begin
          score_previous <= score_high;
          pass_first     <= 1'b0;
          if (high_wins) begin
            pair_best <= pair_high;
            lag_best  <= lag;
          end
          if (lag == lag_last) begin
            state <= FINISHED;
          end else begin
            state     <= MAC;
            index     <= '0;
            lag       <= lag + 7'sd2;
            a_address <= '0;
            b_address <= wrap(lag + 7'sd2);
          end
        end

        FINISHED: begin
          done    <= 1'b1;
          b_delay <= 6'(7'sd31 - lag_best);
          state   <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

endmodule
