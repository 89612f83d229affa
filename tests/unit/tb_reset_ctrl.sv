`timescale 1ps / 1ps

module tb_reset_ctrl;

  localparam logic [2:0] HOLD = 3'd0;
  localparam logic [2:0] PLL_WAIT = 3'd1;
  localparam logic [2:0] EDGE_START = 3'd2;
  localparam logic [2:0] RELEASE_SCLK = 3'd3;
  localparam logic [2:0] RELEASE_CORE = 3'd4;
  localparam logic [2:0] RUN = 3'd5;

  // reg cycles per monitor window; the device uses 500, which only stretches the waits
  localparam int WINDOW = 16;
  localparam realtime REG_PERIOD = 20ns;
  // a request already on its way through a synchroniser when an event arrives
  localparam realtime IN_FLIGHT = 100ns;

  logic clk = 1'b0;
  logic eth_clk = 1'b0;
  logic sclk_a = 1'b0;
  logic sclk_b = 1'b0;
  logic core_clk = 1'b0;

  always #10000 clk = ~clk;
  always #4000 eth_clk = ~eth_clk;
  bit sclk_run = 1'b1;
  bit core_run = 1'b1;

  always #4100 if (sclk_run) sclk_a = ~sclk_a;
  always #3900 if (sclk_run) sclk_b = ~sclk_b;
  always #5000 if (core_run) core_clk = ~core_clk;

  logic osc_lock = 1'b0;
  logic reg_rst;
  logic eth_rst;
  logic sclk_a_rst;
  logic sclk_b_rst;
  logic core_rst;
  logic core_ready;
  logic window_done = 1'b0;
  logic [3:0] clock_correct = 4'h0;
  logic core_lock;
  logic core_pll_rst;
  logic eclk_stop;
  logic div_rst;
  logic ddr_rst;
  logic path_error = 1'b0;
  logic restart = 1'b0;
  logic restart_seen;
  logic [3:0] ready;
  logic [2:0] state;

  // the ready flops hang on leaves of the reset trees, as in uwb_rx_top
  logic sclk_a_leaf_rst;
  logic sclk_b_leaf_rst;
  logic core_leaf_rst;

  reset_stage #(.STAGES(2)) sclk_a_tree (.clk(sclk_a), .rst_in(sclk_a_rst), .rst_out(sclk_a_leaf_rst));
  reset_stage #(.STAGES(2)) sclk_b_tree (.clk(sclk_b), .rst_in(sclk_b_rst), .rst_out(sclk_b_leaf_rst));
  reset_stage #(.STAGES(3)) core_tree   (.clk(core_clk), .rst_in(core_rst), .rst_out(core_leaf_rst));

  // lane taps walking from 0 after each sclk release, 60 cycles on A and 90 on B
  logic sclk_a_taps_ready;
  logic sclk_b_taps_ready;
  int sclk_a_steps = 0;
  int sclk_b_steps = 0;

  always @(posedge sclk_a or posedge sclk_a_leaf_rst)
    if (sclk_a_leaf_rst) sclk_a_steps <= 0;
    else if (sclk_a_steps < 60) sclk_a_steps <= sclk_a_steps + 1;

  always @(posedge sclk_b or posedge sclk_b_leaf_rst)
    if (sclk_b_leaf_rst) sclk_b_steps <= 0;
    else if (sclk_b_steps < 90) sclk_b_steps <= sclk_b_steps + 1;

  assign sclk_a_taps_ready = sclk_a_steps == 60;
  assign sclk_b_taps_ready = sclk_b_steps == 90;

  reset_ctrl dut (
    .clk, .osc_lock, .reg_rst, .eth_clk, .eth_rst, .sclk_a, .sclk_a_rst, .sclk_a_leaf_rst, .sclk_a_taps_ready, .sclk_b,
    .sclk_b_rst, .sclk_b_leaf_rst, .sclk_b_taps_ready, .core_clk, .core_rst, .core_leaf_rst, .core_ready, .window_done, .clock_correct, .core_lock, .core_pll_rst, .eclk_stop, .div_rst,
    .ddr_rst, .path_error, .restart(restart_seen), .ready, .state
  );

  string name;
  bit plant = $test$plusargs("plant");
  bit verbose = $test$plusargs("verbose");
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("error at %0t ps: %s", $time, text);
  endtask

  // +plant hides RESTART from the sequence while it releases the core
  assign restart_seen = restart && !(plant && state == RELEASE_CORE);

  // core PLL: locks a few reg cycles after RST, or keeps a stale LOCK through RST
  int lock_delay = 10;
  bit pll_locked = 1'b0;
  int lock_count = 0;
  bit lock_drop = 1'b0;
  bit stale = 1'b0;
  int stale_low = 0;

  bit stale_cycle = 1'b0;

  always @(posedge clk) begin
    if (core_pll_rst) begin
      if (!stale) pll_locked <= 1'b0;
      stale_cycle <= stale;
      lock_count <= 0;
    end else if (stale_cycle && pll_locked && lock_count == 30) begin
      pll_locked <= 1'b0;
      stale_low <= stale_low + 1;
      lock_count <= lock_count + 1;
    end else if (lock_count < (stale_cycle ? 45 : lock_delay)) begin
      lock_count <= lock_count + 1;
    end else begin
      pll_locked <= 1'b1;
      stale_cycle <= 1'b0;
    end
  end

  assign core_lock = pll_locked && !lock_drop;

  always @(posedge core_pll_rst) lock_drop = 1'b0;

  // clock monitor windows, with the flags the scenario sets
  bit sclk_a_good = 1'b1;
  bit sclk_b_good = 1'b1;
  bit core_good = 1'b1;
  int window_count = 0;
  bit window_now = 1'b0;
  int windows = 0;
  realtime window_time[$];
  logic [3:0] window_bits[$];

  always @(negedge clk) begin
    window_done = 1'b0;
    if (window_now || window_count == WINDOW - 1) begin
      window_done = 1'b1;
      clock_correct = {1'b1, core_good && core_lock, sclk_b_good, sclk_a_good};
      window_now = 1'b0;
      window_count = 0;
      windows++;
      window_time.push_back($realtime + REG_PERIOD / 2);
      window_bits.push_back(clock_correct);
      if (window_time.size() > 8) begin
        void'(window_time.pop_front());
        void'(window_bits.pop_front());
      end
    end else begin
      window_count++;
    end
  end

  task automatic wait_windows(input int count);
    int target = windows + count;
    while (windows < target) @(posedge clk);
  endtask

  // LOCK history
  realtime lock_rise = 0;
  realtime lock_fall = 0;
  realtime stale_release = -1;
  realtime stale_rise = -1;

  always @(posedge core_lock) begin
    lock_rise = $realtime;
    if (stale_release >= 0 && stale_rise < 0) stale_rise = $realtime;
  end
  always @(negedge core_lock) lock_fall = $realtime;
  always @(negedge core_pll_rst) if (stale) stale_release = $realtime;

  // a sample path release needs a LOCK high for a window and a last window with every clock correct
  task automatic check_release(input string domain);
    realtime now = $realtime;
    logic [3:0] last_bits = 4'hF;
    bit found = 1'b0;
    if (!(lock_rise <= now - WINDOW * REG_PERIOD && (lock_fall < lock_rise || lock_fall >= now - IN_FLIGHT)))
      error($sformatf("%s released with LOCK high only since %0t ps (last fall %0t ps)", domain, lock_rise,
                      lock_fall));
    for (int i = window_time.size() - 1; i >= 0 && !found; i--)
      if (window_time[i] < now - IN_FLIGHT) begin
        last_bits = window_bits[i];
        found = 1'b1;
      end
    if (found && last_bits[2:0] != 3'b111)
      error($sformatf("%s released after a window with clocks correct %03b", domain, last_bits[2:0]));
    if (stale_release >= 0 && (stale_rise < 0 || now < stale_rise + WINDOW * REG_PERIOD))
      error($sformatf("%s released on a LOCK that stayed high through the PLL reset", domain));
  endtask

  // edge clock start-up seen since the last HOLD, which forgets it once a release in flight has landed
  int edge_step = 0;
  int step_cycles = 0;
  int hold_cycles = 0;
  bit was_hold = 1'b0;
  bit lock_low_before = 1'b0;

  always @(posedge clk) begin
    #1;
    if (reg_rst) begin
      edge_step = 0;
      lock_low_before = 1'b0;
    end else begin
      step_cycles++;
      hold_cycles = state == HOLD ? hold_cycles + 1 : 0;
      if (hold_cycles > IN_FLIGHT / REG_PERIOD) edge_step = 0;
      case (edge_step)
        0: if (eclk_stop) begin edge_step = 1; step_cycles = 0; end
        1: if (div_rst) begin
             if (!eclk_stop || !ddr_rst || step_cycles < 2) error("CLKDIVF RST before the edge clock stopped");
             edge_step = 2; step_cycles = 0;
           end
        2: if (!div_rst) begin
             if (!eclk_stop || ddr_rst || step_cycles < 2) error("CLKDIVF and IDDRX2F RST not released together while stopped");
             edge_step = 3; step_cycles = 0;
           end
        3: if (!eclk_stop) begin
             if (step_cycles < 2) error("edge clock restarted less than two cycles after the resets");
             edge_step = 4;
           end
        default: ;
      endcase

      // HOLD and PLL_WAIT keep the divider running, the IDDRX2F in reset and the PLL out of reset after HOLD
      if ((state == HOLD && was_hold) || state == PLL_WAIT)
        if (eclk_stop || div_rst || !ddr_rst)
          error($sformatf("state %0d with STOP %0b, CLKDIVF RST %0b, IDDRX2F RST %0b", state, eclk_stop, div_rst,
                          ddr_rst));
      if (core_pll_rst && state != HOLD) error($sformatf("core PLL RST asserted in state %0d", state));
      if (state > RUN) error($sformatf("state code %0d", state));
      if (lock_low_before && !(dut.sclk_a_request && dut.sclk_b_request && dut.core_request))
        error($sformatf("reset requests %0b%0b%0b in state %0d, the cycle after the synchronised LOCK was low",
                        dut.sclk_a_request, dut.sclk_b_request, dut.core_request, state));
      lock_low_before = !dut.lock_sync;
      was_hold = state == HOLD;
    end
  end

  always @(negedge sclk_a_rst) if (!reg_rst) begin
    check_release("sclk_a");
    if (edge_step != 4) error("sclk_a released before the edge clock start-up finished");
  end
  always @(negedge sclk_b_rst) if (!reg_rst) begin
    check_release("sclk_b");
    if (edge_step != 4) error("sclk_b released before the edge clock start-up finished");
  end
  always @(negedge core_rst) if (!reg_rst) begin
    check_release("core");
    if (sclk_a_rst || sclk_b_rst) error("core released before both sclk domains");
    if (!sclk_a_taps_ready || !sclk_b_taps_ready) error("core released while lane taps were still moving");
  end

  // the state steps through the sequence in order, or returns to HOLD
  logic [2:0] state_last = HOLD;
  int holds = 0;
  int runs = 0;
  always @(posedge clk) begin
    #1;
    if (!reg_rst && state != state_last) begin
      if (state != HOLD && state != state_last + 3'd1)
        error($sformatf("state went from %0d to %0d", state_last, state));
      if (verbose) $display("%0t ps: state %0d to %0d, STOP %0b DIV %0b DDR %0b", $time, state_last, state, eclk_stop, div_rst, ddr_rst);
      if (state == HOLD) holds++;
      if (state == RUN) runs++;
    end
    state_last = state;
  end

  // events
  typedef enum int {CLOCK_A, CLOCK_B, CORE_CLOCK, LOCK, PATH_ERROR, RESTART} event_t;
  string event_names[6] = '{"sclk_a clock lost", "sclk_b clock lost", "core clock wrong", "core PLL LOCK lost",
                            "path error", "restart"};
  string state_names[6] = '{"HOLD", "PLL_WAIT", "EDGE_START", "RELEASE_SCLK", "RELEASE_CORE", "RUN"};

  int cases = 0;
  int skipped = 0;

  task automatic wait_state(input logic [2:0] target, input int limit_windows, output bit reached);
    int target_windows = windows + limit_windows;
    reached = 1'b0;
    while (windows < target_windows) begin
      @(negedge clk);
      if (state == target) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_run(input string what);
    bit reached;
    wait_state(RUN, 40, reached);
    if (!reached) error($sformatf("%s: sequence not back in RUN within 40 windows", what));
  endtask

  // bring the sequence to a state by a restart from RUN, then apply one event there
  // expected outcomes: 0 never, 1 always, 2 either
  task automatic apply(input logic [2:0] where, input event_t what, input int expect_hold, input int expect_pll);
    string label = $sformatf("%s in %s", event_names[what], state_names[where]);
    bit reached;
    int holds_before;
    int runs_before;
    bit pll_seen;

    cases++;
    if (verbose) $display("%0t ps: case %s", $time, label);
    wait_run(label);
    wait_windows(2);
    if (where != RUN) begin
      @(negedge clk);
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
      wait_state(where, 6, reached);
      if (!reached) begin
        error($sformatf("%s: state never reached after a restart", label));
        return;
      end
    end

    // PLL_WAIT is tested once the new LOCK has been taken
    if (where == PLL_WAIT) repeat (4) @(negedge clk);
    if (state != where) begin
      error($sformatf("%s: left the state before the event", label));
      return;
    end
    holds_before = holds;
    runs_before = runs;

    case (what)
      CLOCK_A: begin
        sclk_a_good = 1'b0;
        window_now = 1'b1;
      end
      CLOCK_B: begin
        sclk_b_good = 1'b0;
        window_now = 1'b1;
      end
      CORE_CLOCK: begin
        core_good = 1'b0;
        window_now = 1'b1;
      end
      LOCK: lock_drop = 1'b1;
      // a short error outside RUN, with the release it waits for held back so that it ends there
      PATH_ERROR: begin
        path_error = 1'b1;
        if (where != RUN) begin
          sclk_run = where != RELEASE_SCLK;
          core_run = where != RELEASE_CORE;
          repeat (4) @(negedge clk);
          path_error = 1'b0;
          repeat (4) @(negedge clk);
          sclk_run = 1'b1;
          core_run = 1'b1;
        end
      end
      RESTART: begin
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
      end
      default: ;
    endcase

    // a clock fault lasts three windows, a lost LOCK until the PLL is reset or two windows have passed
    pll_seen = 1'b0;
    fork
      begin
        wait_windows(3);
        sclk_a_good = 1'b1;
        sclk_b_good = 1'b1;
        core_good = 1'b1;
      end
      begin
        wait_windows(2);
        lock_drop = 1'b0;
      end
      begin
        if (what == PATH_ERROR && where == RUN) begin
          @(posedge core_rst);
          path_error = 1'b0;
        end
      end
      begin
        while (runs == runs_before) begin
          @(negedge clk);
          if (core_pll_rst) pll_seen = 1'b1;
        end
      end
    join_any
    wait_run(label);
    wait fork;

    if (expect_hold == 1 && holds == holds_before && where != HOLD)
      error($sformatf("%s: sequence did not return to HOLD", label));
    if (expect_hold == 0 && holds != holds_before)
      error($sformatf("%s: sequence returned to HOLD", label));
    if (expect_pll == 1 && !pll_seen) error($sformatf("%s: core PLL not reset", label));
    if (expect_pll == 0 && pll_seen) error($sformatf("%s: core PLL reset", label));
    if (state != RUN || sclk_a_rst || sclk_b_rst || core_rst || ready != 4'hF)
      error($sformatf("%s: state %0d and ready %04b after the recovery", label, state, ready));
  endtask

  // An event in HOLD keeps HOLD, so its outcome is read from the PLL reset and the later release.
  // Whether a LOCK lost in HOLD, before the PLL is waited for, makes a PLL reset pending is left open.
  task automatic apply_all(input logic [2:0] where);
    if (where != EDGE_START) begin
      apply(where, CLOCK_A, 1, 1);
      apply(where, CLOCK_B, 1, 0);
      apply(where, CORE_CLOCK, 1, 1);
    end else begin
      skipped += 3;
    end
    if (where == HOLD) apply(where, LOCK, 0, 2);
    else apply(where, LOCK, 1, 1);
    apply(where, PATH_ERROR, where == RUN ? 1 : 0, 0);
    apply(where, RESTART, 1, 0);
  endtask

  string where = "";
  int index;

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "reset_ctrl";
    void'($value$plusargs("where=%s", where));

    repeat (3) @(posedge clk);
    osc_lock = 1'b1;
    wait_run("power-up");

    // apply_all has one call site, because Verilator 5.046 fails to compile several call sites of
    // these forking tasks
    index = -1;
    foreach (state_names[i]) if (where == state_names[i].tolower()) index = i;
    if (index >= 0) begin
      apply_all(3'(index));

    // a LOCK that stays high through the PLL reset is not taken, and an oscillator lock loss resets everything
    end else if (where == "lock") begin
      stale = 1'b1;
      apply(RUN, CLOCK_A, 1, 1);
      if (stale_low == 0) error("the PLL model never dropped its stale LOCK, so nothing was tested");
      stale = 1'b0;
      stale_release = -1;
      stale_rise = -1;

      @(negedge clk);
      osc_lock = 1'b0;
      repeat (5) @(negedge clk);
      if (!reg_rst || !eth_rst || !sclk_a_rst || !sclk_b_rst || !core_rst || !core_pll_rst)
        error("oscillator lock loss did not reset every domain and the core PLL");
      osc_lock = 1'b1;
      wait_run("oscillator lock return");
    end else begin
      error($sformatf("unknown case '%s'", where));
    end

    if (errors == 0)
      $display("PASS %s: %0d cases%s", name, cases,
               skipped != 0 ? $sformatf(", %0d window events left out because no window falls in EDGE_START", skipped) : "");
    else
      $display("FAIL %s: %0d errors in %0d cases, first: %s", name, errors, cases, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: time-out in simulation", name);
    $fatal(1);
  end

endmodule
