`timescale 1ps / 1ps

module tb_ring_protocol;
  import uwb_pkg::*;
  import eth_pkg::*;

  localparam int PART_BYTES = PART_MAX;

  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic core_rst = 1'b1;
  logic eth_rst = 1'b1;

  logic wr_start = 1'b0;
  logic [10:0] wr_length = '0;
  logic wr_accept;
  logic wr_valid = 1'b0;
  logic [7:0] wr_data = '0;
  logic wr_commit = 1'b0;
  logic [15:0] wr_sequence = '0;
  logic [7:0] wr_status = '0;
  logic [FINGERS*16-1:0] wr_finger_energy = '0;
  logic [FINGERS*8-1:0] wr_finger_offset = '0;
  logic wr_committed;
  logic wr_rewind = 1'b0;

  logic desc_valid;
  logic [RING_ADDR_BITS-1:0] desc_start;
  logic [10:0] desc_length;
  logic [15:0] desc_sequence;
  logic [7:0] desc_status;
  logic [FINGERS*16-1:0] desc_finger_energy;
  logic [FINGERS*8-1:0] desc_finger_offset;
  logic desc_pop = 1'b0;
  logic rd_en = 1'b0;
  logic [RING_ADDR_BITS-1:0] rd_addr = '0;
  logic [7:0] rd_data;
  logic rd_busy = 1'b0;
  logic ring_ready;

  frame_ring dut (.*);

  string name;
  string scenario;
  int seed = 1;
  bit plant = $test$plusargs("plant");
  bit phantom = $test$plusargs("phantom");
  bit verbose = $test$plusargs("verbose");
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("error at %0t ps: %s", $time, text);
  endtask

  // xorshift, so that a seed gives the same run on every simulator
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int random_below(input int limit);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return (limit <= 0) ? 0 : int'(rng % longint'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // clocks
  int core_period = 10000;
  int eth_period = 8000;
  int eth_jitter = 0;
  int core_jitter = 0;
  bit eth_stopped = 1'b0;
  int core_phase = 0;
  int eth_phase = 0;

  initial begin
    #(core_phase + 1);
    forever begin
      #(core_period / 2 + ((core_jitter > 0) ? random_range(-core_jitter, core_jitter) : 0));
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(eth_phase + 1);
    forever begin
      #(eth_period / 2 + ((eth_jitter > 0) ? random_range(-eth_jitter, eth_jitter) : 0));
      if (!eth_stopped) eth_clk = ~eth_clk;
    end
  end

  // frame contents
  function automatic logic [7:0] frame_byte(input int number, input int position);
    logic [31:0] hash;
    hash = 32'(number) * 32'h9E37_79B1 ^ 32'(position) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7:0];
  endfunction

  function automatic logic [FINGERS*16-1:0] energy_of(input int number, input int length);
    return {32'(number) ^ 32'hA5A5_5A5A, 32'(length), ~32'(number), 32'(number)};
  endfunction

  function automatic logic [FINGERS*8-1:0] offset_of(input int number);
    return {32'(number) * 32'd7, 32'(number) + 32'd11};
  endfunction

  // scoreboard
  int next_number = 1;
  int frame_length[int];
  bit droppable[int];
  int drop_reset[int];
  bit popped[int];
  bit delivered[int];
  bit cut[int];
  int pending[$];
  int last_popped = 0;
  int delivered_count = 0;
  int dropped_count = 0;
  int refused_count = 0;
  bit plant_pending = 1'b0;

  // resets
  int reset_id = 0;
  longint reset_release[int];
  longint last_eth_release = -1;
  int last_eth_reset = 0;
  int resets_core = 0;
  int resets_eth = 0;
  bit eth_reset_seen = 1'b0;
  bit reset_since_pop = 1'b1;
  int commit_epoch[int];
  longint commit_cycle[int];

  // frames waiting at a reset, or committed before the core sees an eth reset, may be dropped
  task automatic mark_waiting(input int id);
    foreach (pending[i])
      if (!droppable.exists(pending[i])) begin
        droppable[pending[i]] = 1'b1;
        drop_reset[pending[i]] = id;
      end
  endtask

  task automatic begin_core_reset();
    if (core_rst) return;
    core_rst = 1'b1;
    if (verbose) $display("%0t core reset", $time);
    reset_id++;
    resets_core++;
    reset_release[reset_id] = -1;
    reset_since_pop = 1'b1;
    mark_waiting(reset_id);
  endtask

  task automatic end_core_reset();
    core_rst = 1'b0;
    hurry = writer_enable && random_below(2) == 0;
    if (verbose) $display("%0t core release", $time);
    foreach (reset_release[id]) if (reset_release[id] < 0) reset_release[id] = eth_cycles;
  endtask

  task automatic begin_eth_reset();
    if (eth_rst) return;
    eth_rst = 1'b1;
    if (verbose) $display("%0t eth reset", $time);
    reset_id++;
    resets_eth++;
    eth_reset_seen = 1'b1;
    last_eth_reset = reset_id;
    reset_release[reset_id] = -1;
    reset_since_pop = 1'b1;
    mark_waiting(reset_id);
  endtask

  task automatic end_eth_reset();
    eth_rst = 1'b0;
    if (verbose) $display("%0t eth release", $time);
    last_eth_release = $time;
    foreach (reset_release[id]) if (reset_release[id] < 0 && id == last_eth_reset) reset_release[id] = eth_cycles;
  endtask

  // asserted at any instant, released just after an edge
  task automatic pulse_core_reset(input int cycles);
    begin_core_reset();
    repeat (cycles) @(posedge core_clk);
    #50;
    end_core_reset();
  endtask

  task automatic pulse_eth_reset(input int cycles);
    begin_eth_reset();
    repeat (cycles) @(posedge eth_clk);
    #50;
    end_eth_reset();
  endtask

  longint eth_cycles = 0;
  always @(posedge eth_clk) eth_cycles++;

  // a port behind a reset accepts nothing
  always @(posedge core_clk) begin
    if (core_rst && wr_start && wr_accept === 1'b1) error("frame accepted during core reset");
    if (core_rst && wr_commit && wr_committed === 1'b1) error("commit taken during core reset");
    if (!core_rst && $isunknown(wr_accept)) error("wr_accept unknown");
  end

  always @(posedge eth_clk) begin
    if (eth_rst && desc_valid === 1'b1) error("descriptor offered during eth reset");
    if (!eth_rst && $isunknown({desc_valid, ring_ready})) error("desc_valid or ring_ready unknown");
  end

  // core writer
  localparam int REFUSED = 0, COMMITTED = 1, COMMIT_REFUSED = 2, REWOUND = 3, LOST = 4;
  int byte_gap = 0;
  bit writer_busy = 1'b0;

  task automatic clear_writer();
    wr_start = 1'b0;
    wr_valid = 1'b0;
    wr_commit = 1'b0;
    wr_rewind = 1'b0;
  endtask

  task automatic write_frame(input int length, input bit good, output int result, output int number);
    bit accepted;
    number = next_number++;
    writer_busy = 1'b1;
    @(negedge core_clk);
    wr_start = 1'b1;
    wr_length = 11'(length);
    #1;
    accepted = wr_accept === 1'b1 && !core_rst;
    @(negedge core_clk);
    wr_start = 1'b0;
    if (!accepted) begin
      result = REFUSED;
      refused_count++;
      writer_busy = 1'b0;
      return;
    end

    for (int i = 0; i < length; i++) begin
      wr_valid = 1'b1;
      wr_data = frame_byte(number, i);
      @(negedge core_clk);
      wr_valid = 1'b0;
      if (core_rst) begin
        result = LOST;
        clear_writer();
        writer_busy = 1'b0;
        return;
      end
      if (byte_gap > 0) repeat (random_below(byte_gap + 1)) @(negedge core_clk);
    end

    if (!good) begin
      wr_rewind = 1'b1;
      @(negedge core_clk);
      wr_rewind = 1'b0;
      result = REWOUND;
      writer_busy = 1'b0;
      return;
    end

    wr_commit = 1'b1;
    wr_sequence = 16'(number);
    wr_status = 8'(number * 5);
    wr_finger_energy = energy_of(number, length);
    wr_finger_offset = offset_of(number);
    #1;
    if (core_rst || wr_committed !== 1'b1) begin
      result = core_rst ? LOST : COMMIT_REFUSED;
      @(negedge core_clk);
      wr_commit = 1'b0;
      writer_busy = 1'b0;
      return;
    end
    result = COMMITTED;
    if (verbose) $display("%0t commit frame %0d, length %0d", $time, number, length);
    frame_length[number] = length;
    commit_epoch[number] = reset_id;
    commit_cycle[number] = eth_cycles;
    pending.push_back(number);
    if (eth_rst || (last_eth_release >= 0 && $time - last_eth_release < 20 * core_period)) begin
      droppable[number] = 1'b1;
      drop_reset[number] = last_eth_reset;
    end
    @(negedge core_clk);
    wr_commit = 1'b0;
    writer_busy = 1'b0;
  endtask

  // eth reader, pops and reads as eth_tx does
  bit reader_enable = 1'b1;
  int reader_stall = 0;
  int header_cycles = 6;
  logic [RING_ADDR_BITS-1:0] next_start = '0;

  task automatic check_pop(input int number, input int length, input logic [RING_ADDR_BITS-1:0] start);
    if (popped.exists(number)) begin
      error($sformatf("descriptor of frame %0d popped twice", number));
      return;
    end
    if (!frame_length.exists(number)) begin
      error($sformatf("descriptor popped before it was written (frame %0d never committed)", number));
      return;
    end
    if (number <= last_popped) error($sformatf("frame %0d popped after frame %0d", number, last_popped));
    if (length != frame_length[number])
      error($sformatf("frame %0d descriptor length %0d, committed %0d", number, length, frame_length[number]));
    if (desc_sequence !== 16'(number) || desc_status !== 8'(number * 5) ||
        desc_finger_energy !== energy_of(number, frame_length[number]) || desc_finger_offset !== offset_of(number))
      error($sformatf("frame %0d descriptor fields differ from the commit", number));
    // the pointers start again from 0 only for a frame committed after a reset
    if (start != next_start &&
        !(start == '0 && (last_popped == 0 || commit_epoch[number] != commit_epoch[last_popped])))
      error($sformatf("frame %0d starts at %0d, eth read pointer at %0d", number, start, next_start));
    if (droppable.exists(number) && reset_release[drop_reset[number]] >= 0 &&
        eth_cycles - reset_release[drop_reset[number]] > 64)
      error($sformatf("frame %0d from before a reset popped %0d eth cycles after the reset ended", number,
                      eth_cycles - reset_release[drop_reset[number]]));
    while (pending.size() != 0 && pending[0] != number) begin
      if (!droppable.exists(pending[0])) error($sformatf("frame %0d passed over by frame %0d", pending[0], number));
      void'(pending.pop_front());
    end
    if (pending.size() != 0) void'(pending.pop_front());
    popped[number] = 1'b1;
    last_popped = number;
  endtask

  task automatic read_frame();
    int number;
    int length;
    int cycles;
    logic [RING_ADDR_BITS-1:0] start;
    bit mismatch;

    if ($isunknown({desc_start, desc_length, desc_finger_energy})) begin
      error("descriptor popped before it was written (unknown fields)");
      number = 0;
    end else begin
      number = int'(desc_finger_energy[31:0]);
    end
    length = int'(desc_length);
    start = desc_start;
    if (verbose) $display("%0t pop frame %0d, start %0d, length %0d", $time, number, start, length);
    check_pop(number, length, start);
    reset_since_pop = 1'b0;
    eth_reset_seen = 1'b0;
    next_start = start + RING_ADDR_BITS'(length);

    desc_pop = 1'b1;
    rd_busy = 1'b1;
    @(negedge eth_clk);
    desc_pop = 1'b0;
    repeat (header_cycles) begin
      if (eth_reset_seen) break;
      @(negedge eth_clk);
    end

    // an eth reset ends the datagram at once, as it resets eth_tx
    mismatch = 1'b0;
    for (int i = 0; i < length && !eth_reset_seen; i++) begin
      logic [7:0] expected;
      if (i == PART_BYTES) begin
        // second part
        repeat (header_cycles + 12) begin
          if (eth_reset_seen) break;
          @(negedge eth_clk);
        end
        if (eth_reset_seen) break;
        if (!ring_ready) begin
          if (!reset_since_pop && !droppable.exists(number))
            error($sformatf("second part of frame %0d abandoned with no reset", number));
          cut[number] = 1'b1;
          rd_busy = 1'b0;
          return;
        end
      end
      rd_en = 1'b1;
      rd_addr = start + RING_ADDR_BITS'(i);
      @(negedge eth_clk);
      rd_en = 1'b0;
      if (eth_reset_seen) break;
      expected = frame_byte(number, i);
      if (plant_pending && i == 0) begin
        expected = ~expected;
        plant_pending = 1'b0;
      end
      if (rd_data !== expected && !mismatch) begin
        error($sformatf("frame %0d byte %0d is %02x, expected %02x (ring slot overwritten or wrong)",
                        number, i, rd_data, expected));
        mismatch = 1'b1;
      end
      if (reader_stall > 0 && random_below(8) == 0) repeat (random_below(reader_stall + 1)) @(negedge eth_clk);
    end
    rd_en = 1'b0;
    rd_busy = 1'b0;

    if (eth_reset_seen) begin
      cut[number] = 1'b1;
      return;
    end
    delivered[number] = 1'b1;
    delivered_count++;
  endtask

  // lost frame check
  int idle_run = 0;

  initial begin
    forever begin
      @(negedge eth_clk);
      if (eth_rst || !reader_enable) begin
        idle_run = 0;
        continue;
      end
      if (desc_valid === 1'b1) begin
        idle_run = 0;
        read_frame();
      end else if (idle_run < 1000) begin
        idle_run++;
        if (idle_run == 32)
          foreach (pending[i])
            if (!droppable.exists(pending[i]) && eth_cycles - commit_cycle[pending[i]] > 64) begin
              error($sformatf("frame %0d committed %0d eth cycles ago and not offered to an idle eth", pending[i],
                              eth_cycles - commit_cycle[pending[i]]));
              break;
            end
      end
    end
  end

  // liveness after resets
  task automatic wait_reader_idle(input int limit);
    int cycles = 0;
    while ((rd_busy || desc_valid === 1'b1) && cycles < limit) begin
      @(negedge eth_clk);
      cycles++;
    end
  endtask

  task automatic wait_moving(input string where);
    int result;
    int number;
    longint since;
    bit done;

    while (core_rst || eth_rst) @(negedge core_clk);
    reader_enable = 1'b1;
    wait_reader_idle(40000);
    since = $time;
    done = 1'b0;
    while (!done && $time - since < 400 * longint'(core_period)) begin
      write_frame(random_range(1, 24), 1'b1, result, number);
      done = result == COMMITTED;
    end
    if (!done) begin
      error($sformatf("%s: no frame committed within 400 core cycles after the resets", where));
      return;
    end
    since = $time;
    while (!delivered.exists(number) && $time - since < 20000 * longint'(eth_period)) @(negedge eth_clk);
    if (!delivered.exists(number)) error($sformatf("%s: frame %0d committed after the resets never sent", where, number));
  endtask

  task automatic traffic(input int frames, input int max_length, input int bad_percent);
    int result;
    int number;
    for (int f = 0; f < frames; f++) begin
      write_frame(random_range(1, max_length), random_below(100) >= bad_percent, result, number);
      repeat (random_below(12)) @(negedge core_clk);
    end
  endtask

  task automatic write_waiting(input int frames, input int max_length);
    int result;
    int number;
    for (int f = 0; f < frames; f++) write_frame(random_range(1, max_length), 1'b1, result, number);
  endtask

  // core reset just after a commit
  // the reset instant sweeps five eth cycles in steps that are a multiple of
  // neither period, so the request and the pointer reach eth on different edges
  task automatic scenario_commit_pop();
    int result;
    int number;
    for (int step = 0; step < 48; step++) begin
      reader_enable = 1'b0;
      if (step % 3 != 0) write_waiting(step % 3, 40);
      write_frame(random_range(1, 40), 1'b1, result, number);
      reader_enable = 1'b1;
      #(4000 + step * 911);
      pulse_core_reset(1 + step % 3);
      wait_moving($sformatf("commit_pop step %0d", step));
    end
  endtask

  // eth reset inside a core reset handshake
  task automatic scenario_ack_lost();
    int result;
    int number;
    for (int step = 0; step < 40; step++) begin
      reader_enable = 1'b0;
      write_waiting(2, 60);
      reader_enable = 1'b1;
      pulse_core_reset(2);
      #(step * eth_period / 3 + 137);
      pulse_eth_reset(1 + step % 3);
      wait_moving($sformatf("ack_lost step %0d, after the eth reset", step));
      write_frame(random_range(300, 1500), 1'b1, result, number);
      write_frame(random_range(1, 200), 1'b1, result, number);
      repeat (random_range(5, 200)) @(negedge eth_clk);
      pulse_core_reset(2 + step % 5);
      wait_moving($sformatf("ack_lost step %0d, after the second core reset", step));
    end
  endtask

  // two core resets in quick succession
  task automatic scenario_double_reset();
    for (int step = 0; step < 48; step++) begin
      reader_enable = 1'b0;
      write_waiting(1 + step % 3, 80);
      reader_enable = 1'b1;
      pulse_core_reset(1 + step % 2);
      #(step * 1531 + 200);
      pulse_core_reset(1 + (step / 2) % 3);
      wait_moving($sformatf("double_reset step %0d", step));
      traffic(4, 120, 0);
    end
  endtask

  // core reset with eth idle, starts from the first cycle
  task automatic scenario_reset_values();
    int result;
    int number;
    bit done;
    longint since;
    for (int step = 0; step < 48; step++) begin
      wait_reader_idle(40000);
      repeat (random_below(3)) @(negedge core_clk);
      #(step * 97);
      pulse_core_reset(1 + step % 4);
      since = $time;
      done = 1'b0;
      while (!done && $time - since < 400 * longint'(core_period)) begin
        write_frame(1 + step % 4, 1'b1, result, number);
        done = result == COMMITTED;
      end
      if (!done) error($sformatf("reset_values step %0d: no frame committed after the reset", step));
      since = $time;
      while (done && !delivered.exists(number) && $time - since < 2000 * longint'(eth_period)) @(negedge eth_clk);
      if (done && !delivered.exists(number))
        error($sformatf("reset_values step %0d: frame %0d committed after the reset never sent", step, number));
    end
  endtask

  // two core resets with eth slow or stopped
  task automatic scenario_slow_eth();
    int saved;
    saved = eth_period;
    for (int step = 0; step < 32; step++) begin
      reader_enable = 1'b0;
      write_waiting(step % 3, 100);
      reader_enable = 1'b1;
      if (step % 4 == 3) begin
        @(posedge eth_clk);
        eth_stopped = 1'b1;
      end else begin
        eth_period = saved * (4 + step % 8);
      end
      pulse_core_reset(2);
      repeat (1 + step) @(posedge core_clk);
      pulse_core_reset(2);
      repeat (20 + 3 * step) @(posedge core_clk);
      eth_stopped = 1'b0;
      eth_period = saved;
      wait_moving($sformatf("slow_eth step %0d", step));
      traffic(6, 200, 0);
    end
  endtask

  // random resets, clock ratios and phases
  bit writer_enable = 1'b0;
  bit hurry = 1'b0;

  initial begin
    int result;
    int number;
    forever begin
      @(negedge core_clk);
      if (!writer_enable) continue;
      // short frames right after a reset
      if (hurry) begin
        write_frame(random_range(1, 3), 1'b1, result, number);
        if (result != REFUSED && result != LOST) hurry = 1'b0;
        continue;
      end
      case (random_below(20))
        0:       write_frame(random_range(1400, 1500), random_below(10) != 0, result, number);
        1, 2, 3: write_frame(random_range(100, 800), random_below(10) != 0, result, number);
        default: write_frame(random_range(1, 100), random_below(10) != 0, result, number);
      endcase
      for (int wait_cycles = random_below(30); wait_cycles > 0 && !hurry; wait_cycles--) @(negedge core_clk);
    end
  end

  task automatic stop_writer();
    writer_enable = 1'b0;
    while (writer_busy) @(negedge core_clk);
    @(negedge core_clk);
    clear_writer();
  endtask

  task automatic random_reset();
    int kind;
    kind = random_below(6);
    case (kind)
      0, 1: pulse_core_reset(random_range(1, 40));
      2, 3: pulse_eth_reset(random_range(1, 40));
      4: fork
           pulse_core_reset(random_range(1, 200));
           begin
             #(random_below(300000));
             pulse_eth_reset(random_range(1, 200));
           end
         join
      default: begin
        pulse_core_reset(random_range(1, 4));
        #(random_below(100000));
        pulse_core_reset(random_range(1, 4));
      end
    endcase
  endtask

  task automatic scenario_random();
    for (int epoch = 0; epoch < 24; epoch++) begin
      core_period = 2 * random_range(4800, 5200);
      eth_period = 2 * random_range(3850, 4150);
      core_jitter = random_below(150);
      eth_jitter = random_below(600);
      reader_stall = random_below(3) == 0 ? random_range(1, 40) : 0;
      byte_gap = random_below(3) == 0 ? random_range(1, 8) : 0;
      writer_enable = 1'b1;
      for (int event_index = random_range(1, 4); event_index > 0; event_index--) begin
        #(random_range(1, 40) * 1000 * 1000);
        if (random_below(4) == 0) begin
          reader_enable = 1'b0;
          #(random_range(10, 150) * 1000 * 1000);
          reader_enable = 1'b1;
        end
        #(random_below(8000));
        random_reset();
      end
      #(random_range(5, 30) * 1000 * 1000);
      stop_writer();
      wait_moving($sformatf("random epoch %0d", epoch));
    end
    core_jitter = 0;
    eth_jitter = 0;
    reader_stall = 0;
    byte_gap = 0;
  endtask

  initial begin
    int result;
    int number;

    if (!$value$plusargs("name=%s", name)) name = "ring_protocol";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (longint'(seed) * 64'hD6E8_FEB8_6659_FD93);
    core_phase = random_below(10000);
    eth_phase = random_below(8000);

    repeat (4) @(posedge core_clk);
    #50 end_core_reset();
    repeat (3) @(posedge eth_clk);
    #50 end_eth_reset();
    wait_moving("start");
    traffic(5, 64, 0);
    plant_pending = plant;

    case (scenario)
      "commit_pop":    scenario_commit_pop();
      "ack_lost":      scenario_ack_lost();
      "double_reset":  scenario_double_reset();
      "reset_values":  scenario_reset_values();
      "slow_eth":      scenario_slow_eth();
      "random":        scenario_random();
      default:         error($sformatf("unknown scenario '%s'", scenario));
    endcase

    // drain and loss check
    wait_moving("end");
    traffic(8, 300, 0);
    wait_reader_idle(40000);
    repeat (200) @(negedge eth_clk);
    if (phantom) begin
      frame_length[next_number] = 1;
      pending.push_back(next_number++);
    end
    foreach (pending[i])
      if (!droppable.exists(pending[i])) error($sformatf("frame %0d committed and never sent", pending[i]));
    foreach (droppable[number]) if (!delivered.exists(number)) dropped_count++;

    if (errors == 0)
      $display("PASS %s: %0d frames sent, %0d dropped or cut by %0d core and %0d eth resets, %0d refused",
               name, delivered_count, dropped_count + cut.size(), resets_core, resets_eth, refused_count);
    else
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #500ms;
    $display("FAIL %s: time-out in simulation", name);
    $fatal(1);
  end

endmodule
