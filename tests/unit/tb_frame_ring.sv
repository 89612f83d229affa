`timescale 1ps / 1ps

module tb_frame_ring;
  import uwb_pkg::*;
  import eth_pkg::*;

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

  always #5000 core_clk = ~core_clk;
  always #4000 eth_clk = ~eth_clk;

  // +plant flips one expected byte to show that the checker fails
  bit plant = $test$plusargs("plant");
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("error at %0t: %s", $time, text);
  endtask

  // frames are identified by number; bytes are a function of number and position
  function automatic logic [7:0] frame_byte(input int number, input int position);
    return 8'(number * 37 + position * 11 + (position >> 8));
  endfunction

  int committed[$];
  int committed_length[int];
  int delivered[int];
  int delivered_order[$];
  int excused[int];
  int refused_accept = 0;
  int refused_commit = 0;

  // core side writer
  task automatic write_frame(input int number, input int length, input bit good, output bit accepted,
                             output bit committed_ok);
    @(negedge core_clk);
    wr_start = 1'b1;
    wr_length = 11'(length);
    #1;
    accepted = wr_accept;
    @(negedge core_clk);
    wr_start = 1'b0;
    committed_ok = 1'b0;
    if (!accepted) begin
      refused_accept++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      wr_valid = 1'b1;
      wr_data = frame_byte(number, i);
      @(negedge core_clk);
    end
    wr_valid = 1'b0;
    if (good) begin
      wr_commit = 1'b1;
      wr_sequence = 16'(number);
      wr_status = 8'(number ^ 8'h5A);
      wr_finger_energy = {8{16'(number * 3)}};
      wr_finger_offset = {8{8'(number)}};
      #1;
      committed_ok = wr_committed;
      @(negedge core_clk);
      wr_commit = 1'b0;
      if (committed_ok) begin
        committed.push_back(number);
        committed_length[number] = length;
      end else refused_commit++;
    end else begin
      wr_rewind = 1'b1;
      @(negedge core_clk);
      wr_rewind = 1'b0;
    end
  endtask

  // eth side reader, pops the descriptor when it takes it
  bit reader_enable = 1'b1;
  int reader_stall = 0;

  task automatic read_datagram();
    int number;
    int length;
    logic [RING_ADDR_BITS-1:0] start;
    logic [7:0] bytes[$];
    number = int'(desc_sequence);
    length = int'(desc_length);
    start = desc_start;
    if (desc_status != 8'(number ^ 8'h5A)) error($sformatf("status of frame %0d wrong", number));
    if (desc_finger_energy != {8{16'(number * 3)}} || desc_finger_offset != {8{8'(number)}})
      error($sformatf("finger fields of frame %0d wrong", number));
    rd_busy = 1'b1;
    desc_pop = 1'b1;
    @(negedge eth_clk);
    desc_pop = 1'b0;
    for (int i = 0; i < length; i++) begin
      rd_en = 1'b1;
      rd_addr = start + RING_ADDR_BITS'(i);
      @(posedge eth_clk);
      #1;
      bytes.push_back(rd_data);
      @(negedge eth_clk);
      if (eth_rst) begin
        rd_en = 1'b0;
        rd_busy = 1'b0;
        return;
      end
    end
    rd_en = 1'b0;
    rd_busy = 1'b0;
    if (delivered.exists(number)) error($sformatf("frame %0d delivered again", number));
    delivered[number] = 1;
    delivered_order.push_back(number);
    if (!committed_length.exists(number)) begin
      error($sformatf("frame %0d delivered but never committed", number));
      return;
    end
    if (length != committed_length[number])
      error($sformatf("frame %0d length %0d, committed %0d", number, length, committed_length[number]));
    foreach (bytes[i]) begin
      logic [7:0] expected = frame_byte(number, i) ^ 8'(plant && number == 5 && i == 0);
      if (bytes[i] !== expected) begin
        error($sformatf("frame %0d byte %0d is %02x, expected %02x", number, i, bytes[i], expected));
        break;
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge eth_clk);
      if (eth_rst) continue;
      if (desc_valid === 1'bx) error("desc_valid unknown");
      if (reader_enable && desc_valid && reader_stall == 0) read_datagram();
      else if (reader_stall > 0) reader_stall--;
    end
  end

  // no transfer while the logic behind a port is in reset
  always @(posedge core_clk) if (core_rst && wr_start && wr_accept) error("frame accepted during core reset");
  always @(posedge eth_clk) if (eth_rst && desc_valid) error("descriptor offered during eth reset");

  // frames lost to a reset are excused only if they were waiting when it came
  task automatic excuse_waiting();
    foreach (committed[i])
      if (!delivered.exists(committed[i])) excused[committed[i]] = 1;
  endtask

  task automatic wait_ready();
    int cycles = 0;
    while (!ring_ready && cycles < 200) begin
      @(posedge eth_clk);
      cycles++;
    end
    if (!ring_ready) error("ring not ready 200 cycles after reset");
    repeat (10) @(posedge core_clk);
  endtask

  task automatic wait_drained(input int limit_cycles);
    int cycles = 0;
    while (cycles < limit_cycles && (desc_valid || rd_busy)) begin
      @(posedge eth_clk);
      cycles++;
    end
    repeat (20) @(posedge eth_clk);
  endtask

  int next_sequence = 1;
  bit accepted;
  bit committed_ok;

  // after a handshake clear of either side, fill the descriptor fifo before the first pop
  task automatic fill_after_clear(input string side);
    int first;
    int popped;
    reader_enable = 1'b0;
    accepted = 1'b0;
    if (side == "core") begin
      core_rst = 1'b1;
      repeat (3) @(negedge core_clk);
      core_rst = 1'b0;
    end else begin
      eth_rst = 1'b1;
      repeat (3) @(negedge eth_clk);
      eth_rst = 1'b0;
    end
    wait_ready();

    // probe with a frame that is rewound, because a start is refused until the core side has finished its handshake
    for (int i = 0; i < 200 && !accepted; i++) write_frame(0, 1, 1'b0, accepted, committed_ok);
    if (!accepted) error($sformatf("no start accepted 200 frames after a reset of %s", side));

    first = next_sequence;
    for (int f = 0; f < DESC_DEPTH; f++) begin
      write_frame(next_sequence++, 20 + 7 * f, 1'b1, accepted, committed_ok);
      if (!accepted || !committed_ok)
        error($sformatf("commit %0d of %0d after a reset of %s refused before the first pop", f + 1, DESC_DEPTH, side));
    end
    write_frame(next_sequence++, 8, 1'b1, accepted, committed_ok);
    if (committed_ok) error($sformatf("commit accepted with the descriptor fifo full after a reset of %s", side));

    popped = delivered_order.size();
    reader_enable = 1'b1;
    wait_drained(100000);
    if (delivered_order.size() - popped != DESC_DEPTH)
      error($sformatf("%0d of %0d frames popped after a reset of %s", delivered_order.size() - popped, DESC_DEPTH, side));
    for (int i = popped; i < delivered_order.size(); i++)
      if (delivered_order[i] != first + i - popped)
        error($sformatf("frame %0d popped in place %0d after a reset of %s", delivered_order[i], i - popped + 1, side));
  endtask

  task automatic traffic(input int frames, input int max_length, input int bad_percent);
    for (int f = 0; f < frames; f++) begin
      int length = 1 + ($urandom % max_length);
      bit good = ($urandom % 100) >= bad_percent;
      write_frame(next_sequence++, length, good, accepted, committed_ok);
      if (good && !accepted) excused[next_sequence - 1] = 1;
      repeat ($urandom % 20) @(negedge core_clk);
    end
  endtask

  initial begin
    int expected_order;

    repeat (5) @(posedge core_clk);
    core_rst = 1'b0;
    eth_rst = 1'b0;
    wait_ready();

    // commit, rewind and read under random stalls
    traffic(60, 200, 20);
    traffic(6, 1500, 0);
    wait_drained(100000);
    if (refused_accept != 0 || refused_commit != 0) error("frame refused with room in the ring");

    // descriptor fifo full
    reader_enable = 1'b0;
    for (int f = 0; f < DESC_DEPTH; f++) begin
      write_frame(next_sequence++, 8, 1'b1, accepted, committed_ok);
      if (!committed_ok) error($sformatf("commit %0d of %0d refused", f + 1, DESC_DEPTH));
    end
    write_frame(next_sequence++, 8, 1'b1, accepted, committed_ok);
    if (committed_ok) error("commit accepted with the descriptor fifo full");
    reader_enable = 1'b1;
    wait_drained(100000);
    write_frame(next_sequence++, 8, 1'b1, accepted, committed_ok);
    if (!committed_ok) error("commit refused after the descriptor fifo drained");
    wait_drained(100000);

    // ring full, with the last frame filling it exactly
    reader_enable = 1'b0;
    for (int f = 0; f < 5; f++) begin
      write_frame(next_sequence++, 1500, 1'b1, accepted, committed_ok);
      if (!accepted || !committed_ok) error("1,500-byte frame refused with room in the ring");
    end
    write_frame(next_sequence++, 1500, 1'b1, accepted, committed_ok);
    if (accepted) error("1,500-byte frame accepted into a full ring");
    write_frame(next_sequence++, RING_BYTES - 7500, 1'b1, accepted, committed_ok);
    if (!accepted || !committed_ok) error("frame that fills the ring exactly refused");
    write_frame(next_sequence++, 1, 1'b1, accepted, committed_ok);
    if (accepted) error("1-byte frame accepted into a full ring");
    reader_enable = 1'b1;
    wait_drained(100000);

    // core reset alone while eth reads a datagram and the core writes the next
    reader_stall = 0;
    write_frame(next_sequence++, 1200, 1'b1, accepted, committed_ok);
    fork
      write_frame(next_sequence++, 1000, 1'b1, accepted, committed_ok);
      begin
        repeat (300) @(negedge core_clk);
        excuse_waiting();
        excused[next_sequence - 1] = 1;
        core_rst = 1'b1;
        repeat (3) @(negedge core_clk);
        core_rst = 1'b0;
      end
    join
    excused[next_sequence - 1] = 1;
    // a start in the first cycle out of reset is refused or carried through, never lost
    write_frame(next_sequence++, 16, 1'b1, accepted, committed_ok);
    if (accepted && !committed_ok) excused[next_sequence - 1] = 1;
    wait_ready();
    traffic(20, 300, 10);
    wait_drained(100000);

    // eth reset alone in mid-read
    write_frame(next_sequence++, 1400, 1'b1, accepted, committed_ok);
    write_frame(next_sequence++, 40, 1'b1, accepted, committed_ok);
    repeat (200) @(negedge eth_clk);
    excuse_waiting();
    eth_rst = 1'b1;
    repeat (2) @(negedge eth_clk);
    write_frame(next_sequence++, 16, 1'b1, accepted, committed_ok);
    if (accepted) excused[next_sequence - 1] = 1;
    eth_rst = 1'b0;
    wait_ready();
    traffic(20, 300, 10);
    wait_drained(100000);

    fill_after_clear("eth");
    fill_after_clear("core");

    // every committed frame delivered once, in order, unless a reset excused it
    foreach (committed[i]) begin
      if (!delivered.exists(committed[i]) && !excused.exists(committed[i]))
        error($sformatf("frame %0d committed and lost", committed[i]));
    end
    expected_order = 0;
    foreach (delivered_order[i]) begin
      if (delivered_order[i] < expected_order) error($sformatf("frame %0d out of order", delivered_order[i]));
      expected_order = delivered_order[i];
    end

    if (errors == 0) $display("PASS frame_ring: %0d frames delivered, %0d excused by resets or refusals",
                              delivered_order.size(), excused.size());
    else $display("FAIL frame_ring: %0d errors, first: %s", errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL frame_ring: timeout");
    $fatal(1);
  end

endmodule
