`timescale 1ps / 1ps

module tb_adc_capture;
  import uwb_pkg::*;

  localparam int LANES = 16;
  localparam int BLOCK = 65536;
  // Taps clear of the eye edges at 1 ns (40 taps of 25 ps) and the 2 ns bit time. Under Verilator the
  // DELAYF model loses bits once its delay exceeds one bit time, so data is checked below 80 taps only.
  localparam int EYE_SAFE = 35;
  localparam int ONE_PAIR_LATE = 66;
  localparam int LAST_CHECKED = 78;

  // ADC: one sample pair per forwarded clock edge, data centred on the edge
  logic clk_pin = 1'b0;
  logic [7:0] primary_pin = 8'h80;
  logic [7:0] auxiliary_pin = 8'h80;
  longint edges = 0;
  int mode = 0;

  function automatic logic [7:0] code_of(input longint index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E37_79B1 ^ 32'(index >> 32) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 13);
    // a strong positive offset with one full-scale negative sample in eight
    if (mode == 1) return hash[2:0] == 3'd0 ? 8'h00 : 8'hFF - 8'(hash[7:4]);
    return hash[7:0];
  endfunction

  initial begin
    #(20ns);
    forever begin
      primary_pin = code_of(2 * edges);
      auxiliary_pin = code_of(2 * edges + 1);
      #(1ns);
      clk_pin = ~clk_pin;
      edges++;
      #(1ns);
    end
  end

  // core side at exactly the sample rate
  logic core_clk = 1'b0;
  always #5000 core_clk = ~core_clk;

  logic eclk_stop = 1'b0;
  logic div_rst = 1'b0;
  logic ddr_rst = 1'b1;
  logic sclk;
  logic sclk_rst = 1'b1;
  logic [CFG_SCLK_BITS-1:0] cfg = '0;
  logic core_ready = 1'b0;
  logic taps_ready;
  logic signed [7:0] offset;
  logic offset_valid;
  logic overflow;
  logic core_rst = 1'b1;
  logic rd = 1'b0;
  logic [79:0] word;
  logic [4:0] level;
  logic error_flag;

  adc_capture dut (
    .clk_pin, .primary_pin, .auxiliary_pin, .eclk_stop, .div_rst, .ddr_rst, .sclk, .sclk_rst, .cfg, .core_ready, .taps_ready,
    .offset, .offset_valid, .overflow, .core_clk, .core_rst, .rd, .word, .level, .error(error_flag)
  );

  int taps[LANES];
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_taps
    assign taps[lane] = dut.lanes[lane].delay.tap;
  end

  string name;
  string scenario;
  bit plant = $test$plusargs("plant");
  bit planted = 1'b0;
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("error at %0t ps: %s", $time, text);
  endtask

  // settings
  task automatic set_manual(input bit manual, input logic signed [7:0] value);
    cfg[CFG_TRIM_MANUAL] = manual;
    cfg[CFG_TRIM_OFFSET +: 8] = value;
  endtask

  task automatic set_tap(input int lane, input int value);
    cfg[CFG_LANE_DELAY + 7 * lane +: 7] = 7'(value);
  endtask

  function automatic int tap_setting(input int lane);
    return int'(cfg[CFG_LANE_DELAY + 7 * lane +: 7]);
  endfunction

  // expected samples: a lane delayed past the eye shows the bit of an earlier sample pair, one pair
  // for every 2 ns of delay beyond the first 1 ns
  int late[LANES];

  function automatic logic signed [7:0] untrimmed(input longint index);
    logic [7:0] code;
    logic [7:0] earlier;
    int first_lane;
    code = code_of(index);
    first_lane = index % 2 == 0 ? 0 : 8;
    for (int b = 0; b < 8; b++)
      if (late[first_lane + b] != 0) begin
        earlier = code_of(index - 2 * late[first_lane + b]);
        code[b] = earlier[b];
      end
    return signed'(code ^ 8'h80);
  endfunction

  function automatic logic [7:0] trimmed(input longint index, input int amount);
    int value;
    value = int'(untrimmed(index)) - amount;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic bit word_matches(input logic [79:0] data, input longint first, input int amount);
    for (int s = 0; s < 10; s++)
      if (data[8*s +: 8] !== trimmed(first + s, amount)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [79:0] expected_word(input longint first, input int amount);
    for (int s = 0; s < 10; s++) expected_word[8*s +: 8] = trimmed(first + s, amount);
  endfunction

  // reader: starts at a level of 8 and then reads every cycle, like the sample aligner
  bit reading = 1'b0;
  bit word_valid = 1'b0;
  longint next_first = -1;
  int words = 0;
  int trim_now = 0;
  int trim_next = 0;
  bit trim_pending = 1'b0;
  int pending_words = 0;
  bit checking = 1'b1;
  int high_clips = 0;
  int low_clips = 0;
  longint first_word_index = -1;

  // automatic trim: a block's estimate applies to the words that start after its last sample
  int auto_block = -1;
  int auto_value = 0;

  function automatic int auto_expected(input longint first);
    int block;
    longint sum;
    if (first_word_index < 0) return 0;
    block = int'((first - first_word_index) / BLOCK);
    if (block == 0) return 0;
    if (block != auto_block) begin
      sum = 0;
      for (longint i = first_word_index + longint'(block - 1) * BLOCK; i < first_word_index + longint'(block) * BLOCK; i++)
        sum += longint'(untrimmed(i));
      auto_value = int'((sum + 32768) >>> 16);
      if (auto_value > 127) auto_value = 127;
      if (auto_value < -128) auto_value = -128;
      auto_block = block;
    end
    return auto_value;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst) begin
      reading <= 1'b0;
      rd <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (!reading && level >= 5'd8) reading <= 1'b1;
      rd <= reading || level >= 5'd8;
      word_valid <= rd;
      if (error_flag) error("FIFO error while reading at the sample rate");
    end
  end

  always @(posedge core_clk) begin
    #1;
    if (!core_rst && word_valid) begin
      int amount;
      words++;
      if (next_first < 0) begin
        // the first word after a release is found in the recent samples
        for (longint i = 2 * edges - 1; i > 2 * edges - 600 && next_first < 0; i--)
          if (word_matches(word, i, mode == 1 ? 0 : trim_now)) next_first = i;
        if (next_first < 0) error("first word after the release matches no recent samples");
        first_word_index = next_first;
        auto_block = -1;
      end
      if (next_first >= 0 && checking) begin
        amount = mode == 1 ? auto_expected(next_first) : trim_now;
        if (plant && words >= 500 && !planted) begin
          amount = amount + 1;
          planted = 1'b1;
        end
        if (word_matches(word, next_first, amount)) begin
          if (trim_pending) pending_words++;
        end else if (trim_pending && mode != 1 && word_matches(word, next_first, trim_next)) begin
          trim_now = trim_next;
          trim_pending = 1'b0;
          amount = trim_now;
        end else begin
          error($sformatf("word %0d from sample %0d is %020x, expected %020x with trim %0d", words, next_first, word,
                          expected_word(next_first, amount), amount));
        end
        if (trim_pending && pending_words > 20) begin
          error($sformatf("trim %0d not in use 20 words after it was set", trim_next));
          trim_pending = 1'b0;
        end
        for (int s = 0; s < 10; s++) begin
          if (int'(untrimmed(next_first + s)) - amount > 127) high_clips++;
          if (int'(untrimmed(next_first + s)) - amount < -128) low_clips++;
        end
      end
      if (next_first >= 0) next_first += 10;
    end
  end

  task automatic change_trim(input int value);
    @(negedge core_clk);
    trim_next = value;
    trim_pending = 1'b1;
    pending_words = 0;
    set_manual(1'b1, 8'(value));
    repeat (200) @(posedge core_clk);
    if (trim_pending) begin
      error($sformatf("manual trim %0d never taken", value));
      trim_pending = 1'b0;
    end
  endtask

  // start-up order of reset_ctrl, then the sclk and core releases
  task automatic start_up();
    #(40ns);
    eclk_stop = 1'b1;
    #(40ns);
    div_rst = 1'b1;
    ddr_rst = 1'b1;
    #(40ns);
    div_rst = 1'b0;
    ddr_rst = 1'b0;
    #(40ns);
    eclk_stop = 1'b0;
    #(40ns);
    sclk_rst = 1'b0;
    #(200ns);
    core_rst = 1'b0;
    core_ready = 1'b1;
  endtask

  task automatic reset_path();
    core_ready = 1'b0;
    core_rst = 1'b1;
    sclk_rst = 1'b1;
    ddr_rst = 1'b1;
    next_first = -1;
    first_word_index = -1;
    #(200ns);
    for (int lane = 0; lane < LANES; lane++)
      if (taps[lane] != 0) error($sformatf("lane %0d tap %0d in reset, expected 0", lane, taps[lane]));
    start_up();
  endtask

  // taps step to their settings one at a time, and never run past them
  int tap_last[LANES];
  int setting_last[LANES];
  int tap_steps = 0;
  always @(posedge sclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!sclk_rst && taps[lane] != tap_last[lane]) begin
        tap_steps++;
        if (taps[lane] != tap_last[lane] + 1 && taps[lane] != tap_last[lane] - 1)
          error($sformatf("lane %0d tap jumped from %0d to %0d", lane, tap_last[lane], taps[lane]));
        else if ((taps[lane] > tap_last[lane]) != (setting_last[lane] > tap_last[lane]))
          error($sformatf("lane %0d tap moved from %0d to %0d away from its setting %0d", lane, tap_last[lane],
                          taps[lane], setting_last[lane]));
      end
      tap_last[lane] = taps[lane];
      setting_last[lane] = tap_setting(lane);
    end
  end

  task automatic wait_taps(input string what);
    bit done;
    for (int i = 0; i < 600; i++) begin
      @(posedge sclk);
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (taps[lane] != tap_setting(lane)) done = 1'b0;
      if (done) return;
    end
    for (int lane = 0; lane < LANES; lane++)
      if (taps[lane] != tap_setting(lane))
        error($sformatf("%s: lane %0d tap %0d, set to %0d, after 600 sclk cycles", what, lane, taps[lane],
                        tap_setting(lane)));
  endtask

  task automatic wait_words(input int count);
    int target = words + count;
    while (words < target) @(posedge core_clk);
  endtask

  // scenarios
  int trims[6] = '{127, -128, 45, -77, 0, -128};

  task automatic scenario_manual();
    set_manual(1'b1, 8'sd0);
    start_up();
    wait_words(200);
    foreach (trims[i]) begin
      change_trim(trims[i]);
      wait_words(300);
    end
    if (high_clips == 0 || low_clips == 0)
      error($sformatf("trim saturated %0d times high and %0d times low, both must occur", high_clips, low_clips));
  endtask

  task automatic scenario_delay();
    set_manual(1'b1, 8'sd0);
    start_up();
    wait_words(100);
    for (int lane = 0; lane < LANES; lane++)
      if (taps[lane] != 0) error($sformatf("lane %0d tap %0d after reset, expected 0", lane, taps[lane]));

    // moves inside the eye keep every word right
    for (int lane = 0; lane < LANES; lane++) set_tap(lane, (7 * lane + 3) % (EYE_SAFE + 1));
    wait_taps("first setting");
    wait_words(100);
    for (int lane = 0; lane < LANES; lane++) set_tap(lane, EYE_SAFE - (5 * lane) % (EYE_SAFE + 1));
    wait_taps("second setting, some lanes down");
    wait_words(100);

    // lanes 2 and 13 one sample pair late, lane 13 by way of the end of the range
    checking = 1'b0;
    set_tap(2, ONE_PAIR_LATE);
    set_tap(13, 127);
    wait_taps("lane 13 at the end of the range");
    set_tap(13, LAST_CHECKED);
    wait_taps("two lanes past the eye");
    late[2] = 1;
    late[13] = 1;
    wait_words(20);
    checking = 1'b1;
    wait_words(200);

    // a write of the same register moves nothing
    tap_steps = 0;
    set_tap(13, LAST_CHECKED);
    wait_words(100);
    if (tap_steps != 0) error($sformatf("%0d tap steps after rewriting the same settings", tap_steps));

    // the path restarts with every tap at 0 and steps back to the held settings
    checking = 1'b0;
    late[2] = 0;
    late[13] = 0;
    reset_path();
    wait_taps("after the restart");
    late[2] = 1;
    late[13] = 1;
    wait_words(20);
    next_first = -1;
    checking = 1'b1;
    wait_words(200);
    if (tap_steps == 0) error("no tap step seen");
  endtask

  task automatic scenario_auto();
    set_manual(1'b0, 8'sd0);
    start_up();
    while (offset_valid !== 1'b1) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (int'(offset) != auto_expected(first_word_index + BLOCK))
      error($sformatf("offset status %0d after the first block, expected %0d", offset,
                      auto_expected(first_word_index + BLOCK)));
    wait_words(BLOCK / 10 + 200);
    if (low_clips == 0) error("automatic trim never saturated low");
    if (auto_value < 60) error($sformatf("offset estimate %0d, the samples were built for about 89",
                                                auto_value));
  endtask

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "adc_capture";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    if (scenario == "auto") mode = 1;
    foreach (tap_last[lane]) begin
      tap_last[lane] = 0;
      setting_last[lane] = 0;
    end

    case (scenario)
      "manual": scenario_manual();
      "delay": scenario_delay();
      "auto": scenario_auto();
      default: error($sformatf("unknown scenario '%s'", scenario));
    endcase
    if (words < 500) error($sformatf("only %0d words read", words));

    if (errors == 0)
      $display("PASS %s: %0d words, %0d tap steps, trim saturated %0d times high and %0d low", name, words,
               tap_steps, high_clips, low_clips);
    else
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL %s: time-out in simulation", name);
    $fatal(1);
  end

endmodule
