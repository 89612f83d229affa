`timescale 1ps / 1ps

module tb_interleave_align;

  import "DPI-C" function int tb_align_load(input string which, input int seed);
  import "DPI-C" function int tb_align_entry(input int row, input int column);
  import "DPI-C" function int tb_align_lag();
  import "DPI-C" function int tb_align_distance();
  import "DPI-C" function int tb_align_release_lag();

  // rx_front loads the new delay 20,458 cycles after the detection that starts the engine
  localparam int ALIGN_LIMIT = uwb_pkg::ALIGN_APPLY - 23;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5000 clk = ~clk;

  logic        start = 1'b0;
  logic [4:0]  snap_row;
  logic [3:0]  snap_col;
  logic [14:0] snap_even = '0;
  logic [14:0] snap_odd = '0;
  logic        done;
  logic [5:0]  b_delay;

  interleave_align dut (.clk, .rst, .start, .snap_row, .snap_col, .snap_even, .snap_odd, .done, .b_delay);

  // correlator snapshot port, three cycles from row and column to data
  logic [4:0] row_held = '0, row_late = '0;
  logic [3:0] column_held = '0, column_late = '0;

  always @(posedge clk) begin
    row_held    <= snap_row;
    column_held <= snap_col;
    row_late    <= row_held;
    column_late <= column_held;
    snap_even   <= 15'(tb_align_entry(int'(row_late), 2 * int'(column_late)));
    snap_odd    <= 15'(tb_align_entry(int'(row_late), 2 * int'(column_late) + 1));
  end

  string hand_made[7] = '{"edge", "wrap", "signs", "pedestal", "clamp_high", "clamp_low", "zero"};
  string name = "interleave_align";
  string which = "edge";
  int tables = 1;
  bit plant;
  int errors = 0;
  string first_error = "";
  int runs = 0;
  int longest = 0;
  int differ = 0;
  string results = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("error: %s", text);
  endtask

  // one table through the engine, started without a reset after the one before
  task automatic run_table(input string label);
    int lag;
    int expected;
    int cycles;

    lag = tb_align_lag() + int'(plant && runs == 0);
    expected = 32 - lag;
    if (tb_align_release_lag() != lag) differ++;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles <= ALIGN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done)
      error($sformatf("%s: not done after %0d cycles", label, ALIGN_LIMIT));
    else if (int'(b_delay) != expected)
      error($sformatf("%s: B delay %0d, the model's rule gives %0d (lag %0d, edge distance %0d)", label, b_delay,
                      expected, lag, tb_align_distance()));
    if (cycles > longest) longest = cycles;
    if (runs > 0 && runs < 8) results = {results, ", "};
    if (runs < 8) results = {results, $sformatf("%s %0d", label, b_delay)};
    runs++;
  endtask

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("case=%s", which));
    void'($value$plusargs("tables=%d", tables));
    plant = $test$plusargs("plant");

    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    if (which == "random" || which == "sequence") begin
      if (which == "sequence")
        foreach (hand_made[i]) begin
          void'(tb_align_load(hand_made[i], 0));
          run_table(hand_made[i]);
        end
      for (int seed = 0; seed < tables; seed++) begin
        void'(tb_align_load("random", seed));
        run_table($sformatf("random %0d", seed));
      end
    end else if (tb_align_load(which, 0) == 0) begin
      error($sformatf("no table named %s", which));
    end else begin
      run_table(which);
    end

    if (errors == 0)
      $display("PASS %s: %0d tables, B delays %s, %0d differ from the release rule, longest alignment %0d cycles",
               name, runs, results, differ, longest);
    else $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
