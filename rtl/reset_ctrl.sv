module reset_ctrl #(
  // consecutive monitor windows with both ADC clocks correct before a start
  parameter int GOOD_WINDOWS = 2,
  // reg cycles per step of the edge clock start-up
  parameter int STEP_CYCLES  = 2
) (
  input  logic       clk,
  input  logic       osc_lock,
  output logic       reg_rst,

  input  logic       eth_clk,
  output logic       eth_rst,
  input  logic       sclk_a,
  output logic       sclk_a_rst,
  input  logic       sclk_a_leaf_rst,
  input  logic       sclk_a_taps_ready,
  input  logic       sclk_b,
  output logic       sclk_b_rst,
  input  logic       sclk_b_leaf_rst,
  input  logic       sclk_b_taps_ready,
  input  logic       core_clk,
  output logic       core_rst,
  input  logic       core_leaf_rst,
  output logic       core_ready,

  input  logic       window_done,
  input  logic [3:0] clock_correct,

  input  logic       core_lock,
  output logic       core_pll_rst,
  output logic       lock_taken,

  output logic       eclk_stop,
  output logic       div_rst,
  output logic       ddr_rst,

  input  logic       path_error,
  input  logic       restart,

  output logic [3:0] ready,
  output logic [2:0] state
);

  localparam logic [2:0] HOLD         = 3'd0;
  localparam logic [2:0] PLL_WAIT     = 3'd1;
  localparam logic [2:0] EDGE_START   = 3'd2;
  localparam logic [2:0] RELEASE_SCLK = 3'd3;
  localparam logic [2:0] RELEASE_CORE = 3'd4;
  localparam logic [2:0] RUN          = 3'd5;

  localparam int CLOCK_SCLK_A = 0;
  localparam int CLOCK_SCLK_B = 1;
  localparam int CLOCK_CORE   = 2;

  logic sclk_a_request;
  logic sclk_b_request;
  logic core_request;
  logic sclk_a_ready;
  logic sclk_b_ready;
  logic core_ready_local;
  logic eth_ready;
  logic lock_sync;
  logic path_error_sync;
  logic taps_ready_a;
  logic taps_ready_b;

  // reg and eth follow the oscillator PLL only
  cdc_sync #(.RESET_VALUE(1'b1)) reg_reset_sync (
    .clk (clk),
    .rst (!osc_lock),
    .d   (1'b0),
    .q   (reg_rst)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) eth_reset_sync (
    .clk (eth_clk),
    .rst (!osc_lock),
    .d   (1'b0),
    .q   (eth_rst)
  );

  // sample path resets, asserted at once and released on their own clocks
  cdc_sync #(.RESET_VALUE(1'b1)) sclk_a_reset_sync (
    .clk (sclk_a),
    .rst (sclk_a_request),
    .d   (1'b0),
    .q   (sclk_a_rst)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) sclk_b_reset_sync (
    .clk (sclk_b),
    .rst (sclk_b_request),
    .d   (1'b0),
    .q   (sclk_b_rst)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk (core_clk),
    .rst (core_request),
    .d   (1'b0),
    .q   (core_rst)
  );

  // ready bits, one flop in each domain
  // The sample path and core resets reach their units through registered
  // trees outside this module, and each ready flop hangs on a leaf of its
  // tree, so that it rises only when every unit of its domain is released.
  always_ff @(posedge sclk_a or posedge sclk_a_leaf_rst)
    if (sclk_a_leaf_rst) sclk_a_ready <= 1'b0;
    else                 sclk_a_ready <= 1'b1;

  always_ff @(posedge sclk_b or posedge sclk_b_leaf_rst)
    if (sclk_b_leaf_rst) sclk_b_ready <= 1'b0;
    else                 sclk_b_ready <= 1'b1;

  always_ff @(posedge core_clk or posedge core_leaf_rst)
    if (core_leaf_rst) core_ready_local <= 1'b0;
    else               core_ready_local <= 1'b1;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) eth_ready <= 1'b0;
    else         eth_ready <= 1'b1;

  assign core_ready = core_ready_local;

  cdc_sync #(.WIDTH(6)) status_sync (
    .clk (clk),
    .rst (reg_rst),
    .d   ({path_error, core_lock, eth_ready, core_ready_local, sclk_b_ready, sclk_a_ready}),
    .q   ({path_error_sync, lock_sync, ready})
  );

  // lane taps of both ADCs at their register values since the sclk release
  cdc_sync #(.WIDTH(2)) taps_sync (
    .clk (clk),
    .rst (reg_rst),
    .d   ({sclk_b_taps_ready, sclk_a_taps_ready}),
    .q   ({taps_ready_b, taps_ready_a})
  );

  // start-up sequence
  logic [1:0] good_windows;
  logic       pll_reset_pending;
  logic       need_new_lock;
  logic       lock_low_seen;
  logic       lock_previous;
  logic       locked;
  logic [1:0] locked_windows;
  logic [1:0] edge_step;
  logic [3:0] step_count;
  logic       sclk_fault;
  logic       core_fault;
  logic       abort;

  assign sclk_fault = window_done && !(clock_correct[CLOCK_SCLK_A] && clock_correct[CLOCK_SCLK_B]);
  assign core_fault = window_done && !clock_correct[CLOCK_CORE];
  assign abort      = core_fault || sclk_fault || restart || !lock_sync;
  assign lock_taken = locked;

  always_ff @(posedge clk or posedge reg_rst)
    if (reg_rst) begin
      state             <= HOLD;
      core_pll_rst      <= 1'b1;
      eclk_stop         <= 1'b0;
      div_rst           <= 1'b0;
      ddr_rst           <= 1'b1;
      good_windows      <= '0;
      pll_reset_pending <= 1'b1;
      need_new_lock     <= 1'b1;
      lock_low_seen     <= 1'b0;
      lock_previous     <= 1'b0;
      locked            <= 1'b0;
      locked_windows    <= '0;
      edge_step         <= '0;
      step_count        <= '0;
    end else begin
      lock_previous <= lock_sync;

      // a missing or wrong ADC A clock resets the PLL on the next start
      if (window_done && !clock_correct[CLOCK_SCLK_A])
        pll_reset_pending <= 1'b1;

      if (window_done)
        good_windows <= sclk_fault ? '0 :
                        good_windows == 2'(GOOD_WINDOWS) ? good_windows : good_windows + 1'b1;

      case (state)
        HOLD: begin
          eclk_stop    <= 1'b0;
          div_rst      <= 1'b0;
          ddr_rst      <= 1'b1;
          core_pll_rst <= pll_reset_pending;
          if (window_done && !sclk_fault && good_windows >= 2'(GOOD_WINDOWS - 1)) begin
            state             <= PLL_WAIT;
            core_pll_rst      <= 1'b0;
            need_new_lock     <= pll_reset_pending;
            pll_reset_pending <= 1'b0;
            lock_low_seen     <= 1'b0;
            locked            <= 1'b0;
            locked_windows    <= '0;
          end
        end

        // a LOCK that was high through the PLL reset proves nothing, so only
        // a rise after a low counts, and the core clock must then measure right
        PLL_WAIT: begin
          if (!lock_sync)
            lock_low_seen <= 1'b1;
          if (!locked && lock_sync && (!need_new_lock || (lock_low_seen && !lock_previous)))
            locked <= 1'b1;
          if (locked && window_done)
            locked_windows <= locked_windows + 1'b1;

          if (sclk_fault || restart)
            state <= HOLD;
          else if (locked && !lock_sync) begin
            state             <= HOLD;
            pll_reset_pending <= 1'b1;
          end else if (locked && window_done && locked_windows == 2'd1) begin
            if (core_fault) begin
              state             <= HOLD;
              pll_reset_pending <= 1'b1;
            end else begin
              state      <= EDGE_START;
              edge_step  <= '0;
              step_count <= '0;
            end
          end
        end

        // ECLKSYNCB STOP, then CLKDIVF and IDDRX2F RST, both released while
        // the edge clock is stopped, then STOP released
        EDGE_START: begin
          step_count <= step_count + 1'b1;
          if (step_count == 4'(STEP_CYCLES - 1)) begin
            step_count <= '0;
            edge_step  <= edge_step + 1'b1;
            case (edge_step)
              2'd0: eclk_stop <= 1'b1;
              2'd1: begin
                div_rst <= 1'b1;
                ddr_rst <= 1'b1;
              end
              2'd2: begin
                div_rst <= 1'b0;
                ddr_rst <= 1'b0;
              end
              default: begin
                eclk_stop <= 1'b0;
                state     <= RELEASE_SCLK;
              end
            endcase
          end
          if (!lock_sync) begin
            state             <= HOLD;
            pll_reset_pending <= 1'b1;
          end else if (restart)
            state <= HOLD;
        end

        // The taps load 0 at the sclk release and walk to their settings, up to
        // 2.03 us for tap 127. The core waits for them, so that both FIFOs start
        // together and alignment never sees a lane on its way through the eye.
        RELEASE_SCLK: begin
          if (core_fault || !lock_sync) begin
            state             <= HOLD;
            pll_reset_pending <= 1'b1;
          end else if (sclk_fault || restart)
            state <= HOLD;
          else if (ready[CLOCK_SCLK_A] && ready[CLOCK_SCLK_B] && taps_ready_a && taps_ready_b)
            state <= RELEASE_CORE;
        end

        RELEASE_CORE: begin
          if (core_fault || !lock_sync) begin
            state             <= HOLD;
            pll_reset_pending <= 1'b1;
          end else if (sclk_fault || restart)
            state <= HOLD;
          else if (ready[CLOCK_CORE])
            state <= RUN;
        end

        RUN: begin
          if (core_fault || !lock_sync) begin
            state             <= HOLD;
            pll_reset_pending <= 1'b1;
          end else if (sclk_fault || restart || (path_error_sync && ready[CLOCK_CORE]))
            state <= HOLD;
        end

        default: state <= HOLD;
      endcase
    end

  // sample path reset requests
  // A low synchronised LOCK sets every request in the next cycle, whatever the
  // state, and a release state drops its requests only in a cycle that does not
  // return to HOLD. Otherwise a LOCK lost just before a release would let the
  // domains out of reset for a few cycles on an unlocked PLL.
  always_ff @(posedge clk or posedge reg_rst)
    if (reg_rst)
      core_request <= 1'b1;
    else if (state == HOLD || !lock_sync)
      core_request <= 1'b1;
    else if (state == RELEASE_CORE && !abort)
      core_request <= 1'b0;

  // sclk requests, one flop per side
  // Each request drives only the synchroniser on its own side of the die.
  // The block carries keep, because synthesis would otherwise merge the two
  // identical flops back into one.
  (* keep *)
  always_ff @(posedge clk or posedge reg_rst)
    if (reg_rst) begin
      sclk_a_request <= 1'b1;
      sclk_b_request <= 1'b1;
    end else if (state == HOLD || !lock_sync) begin
      sclk_a_request <= 1'b1;
      sclk_b_request <= 1'b1;
    end else if (state == RELEASE_SCLK && !abort) begin
      sclk_a_request <= 1'b0;
      sclk_b_request <= 1'b0;
    end

endmodule
