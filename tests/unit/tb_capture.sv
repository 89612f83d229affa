`timescale 1ps / 1ps

module tb_capture;
  import uwb_pkg::*;
  import eth_pkg::*;

  localparam int SLOTS = 9216;
  localparam int PACKETS = 360;
  localparam int SAMPLE_BYTES = 512;
  localparam int PACKET_BYTES = 8 + 14 + 20 + 8 + 16 + SAMPLE_BYTES + 4;
  localparam int APP = 8 + 42;
  localparam logic [47:0] DESTINATION_MAC = 48'h02_11_22_33_44_55;
  localparam logic [47:0] SOURCE_MAC = 48'h02_66_77_88_99_AA;
  localparam logic [31:0] SOURCE_IP = 32'hC0A8_0A01;
  localparam logic [31:0] DESTINATION_IP = 32'hC0A8_0A02;
  localparam logic [15:0] SOURCE_PORT = 16'd5000;
  localparam logic [15:0] PAYLOAD_PORT = 16'd5001;
  localparam logic [15:0] CAPTURE_PORT = 16'd5002;

  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic core_rst = 1'b1;
  logic eth_rst = 1'b1;
  int core_period = 10000;
  int eth_period = 8000;

  always #(core_period / 2) core_clk = ~core_clk;
  initial begin
    #3100;
    forever #(eth_period / 2) eth_clk = ~eth_clk;
  end

  // core side
  logic [SYMBOL_BITS-1:0] sym = '0;
  logic sym_valid = 1'b0;
  logic det_valid = 1'b0;
  logic [15:0] cfg_post = 16'd4608;
  logic cfg_on_acq = 1'b0;
  logic trigger_start = 1'b0;
  logic trigger_done;
  logic trigger_error;
  logic capture_done;

  // between the buffer and the readout
  logic cap_valid;
  logic [15:0] cap_number;
  logic [15:0] cap_post;
  logic [13:0] cap_recorded;
  logic cap_on_acq;
  logic cap_release;
  logic cap_rd_busy;
  logic cap_rd_en;
  logic [13:0] rd_symbol;
  logic [4:0] rd_sample;
  logic [7:0] cap_rd_data;
  logic cap_request;
  logic cap_grant;

  // eth_tx and the wire
  logic [CFG_ETH_BITS-1:0] cfg_eth;
  logic desc_valid;
  logic [RING_ADDR_BITS-1:0] desc_start;
  logic [10:0] desc_length;
  logic [15:0] desc_sequence;
  logic [7:0] desc_status;
  logic desc_pop;
  logic ring_rd_en;
  logic [RING_ADDR_BITS-1:0] ring_rd_addr;
  logic [7:0] ring_rd_data;
  logic ring_rd_busy;
  logic eth_tx_en;
  logic [7:0] eth_tx_data;
  logic tx_en;
  logic [7:0] tx_data;
  logic [STATUS_ETH_BITS-1:0] status_eth;

  capture_buffer buffer (
    .core_clk, .core_rst, .eth_clk, .eth_rst,
    .sym, .sym_valid, .det_valid, .cfg_post, .cfg_on_acq, .trigger_start, .trigger_done, .trigger_error,
    .capture_done,
    .cap_valid, .cap_number, .cap_post, .cap_recorded, .cap_on_acq, .cap_release,
    .rd_busy(cap_rd_busy), .rd_en(cap_rd_en), .rd_symbol, .rd_sample, .rd_data(cap_rd_data)
  );

  capture_readout readout (
    .clk(eth_clk), .rst(eth_rst), .cfg_eth,
    .cap_valid, .cap_number, .cap_post, .cap_recorded, .cap_on_acq, .cap_release,
    .rd_busy(cap_rd_busy), .rd_en(cap_rd_en), .rd_symbol, .rd_sample, .rd_data(cap_rd_data),
    .cap_request, .cap_grant, .eth_tx_en, .eth_tx_data, .tx_en, .tx_data
  );

  eth_tx ethernet (
    .clk(eth_clk), .rst(eth_rst), .cfg_eth,
    .desc_valid, .desc_start, .desc_length, .desc_sequence, .desc_status, .desc_pop,
    .rd_en(ring_rd_en), .rd_addr(ring_rd_addr), .rd_data(ring_rd_data), .rd_busy(ring_rd_busy),
    .ring_ready(1'b1), .cap_request, .cap_grant, .tx_en(eth_tx_en), .tx_data(eth_tx_data), .status_eth
  );

  string name;
  string scenario;
  bit plant = $test$plusargs("plant");
  bit wrong_number = $test$plusargs("wrong_number");
  // +plant_gap expects the symbol before a gap as T
  bit plant_gap = $test$plusargs("plant_gap");
  bit verbose = $test$plusargs("verbose");
  int errors = 0;
  string first_error = "";

  // +stop_on_error ends a planted run at its first error
  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("error at %0t ps: %s", $time, text);
    if ($test$plusargs("stop_on_error")) begin
      $display("FAIL %s: stopped at the first error: %s", name, text);
      $fatal(1);
    end
  endtask

  task automatic note(input string text);
    if (verbose) $display("%0t %s", $time, text);
  endtask

  bit enable = 1'b1;

  always_comb begin
    cfg_eth = '0;
    cfg_eth[CFG_ETH_ENABLE] = enable;
    cfg_eth[CFG_ETH_DST_MAC+:48] = DESTINATION_MAC;
    cfg_eth[CFG_ETH_SRC_MAC+:48] = SOURCE_MAC;
    cfg_eth[CFG_ETH_SRC_IP+:32] = SOURCE_IP;
    cfg_eth[CFG_ETH_DST_IP+:32] = DESTINATION_IP;
    cfg_eth[CFG_ETH_SRC_PORT+:16] = SOURCE_PORT;
    cfg_eth[CFG_ETH_DST_PORT+:16] = PAYLOAD_PORT;
    cfg_eth[CFG_ETH_CAPTURE_PORT+:16] = CAPTURE_PORT;
  end

  function automatic logic [7:0] sample_of(input int number, input int sample);
    logic [31:0] hash;
    hash = 32'(number) * 32'h9E37_79B1 ^ 32'(sample + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 13);
    return hash[7:0];
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if ((value[0] ^ data[i]) == 1'b1) value = (value >> 1) ^ 32'hEDB8_8320;
      else value = value >> 1;
    end
    return value;
  endfunction

  // resets
  int core_resets = 0;
  int eth_resets = 0;
  longint core_cycles = 0;
  longint eth_cycles = 0;
  always @(posedge core_clk) core_cycles++;
  always @(posedge eth_clk) eth_cycles++;

  // symbol source and triggers
  int sym_count = 0;
  int bus_number = -1;
  int sym_gap = 0;
  bit want_register = 1'b0;
  bit want_detect = 1'b0;
  bit issued = 1'b0;
  int issued_number;
  int watch_number = -1;
  longint watch_cycle = -1;
  bit trigger_in_gap = 1'b0;

  always @(negedge core_clk) begin
    trigger_start = 1'b0;
    det_valid = 1'b0;
    if (core_rst) begin
      sym_valid = 1'b0;
      want_register = 1'b0;
      want_detect = 1'b0;
    end else begin
      // a TRIGGER in a cycle without a symbol takes the next symbol as T
      if (want_register && trigger_in_gap) sym_valid = 1'b0;
      else sym_valid = want_register || want_detect || sym_gap == 0 || ($urandom % (sym_gap + 1)) == 0;
      if (sym_valid) begin
        for (int s = 0; s < SAMPLES; s++) sym[8*s +: 8] = sample_of(sym_count, s);
        bus_number = sym_count;
        if (sym_count == watch_number) watch_cycle = core_cycles;
        sym_count++;
      end
      if (want_register || want_detect) begin
        trigger_start = want_register;
        det_valid = want_detect;
        want_register = 1'b0;
        want_detect = 1'b0;
        issued_number = sym_valid || plant_gap ? bus_number : sym_count;
        issued = 1'b1;
      end
    end
  end

  bit answer_seen = 1'b0;
  bit answer_error = 1'b0;
  always @(posedge core_clk)
    if (!core_rst && trigger_done === 1'b1) begin
      answer_seen = 1'b1;
      answer_error = trigger_error;
    end

  // scoreboard state
  typedef struct {
    int trigger_number;
    int post;
    int source;
    int number;
    int recorded_low;
    int recorded_high;
  } capture_t;

  capture_t pending;
  bit pending_valid = 1'b0;
  capture_t tentative;
  bit tentative_valid = 1'b0;
  bit tentative_taken = 1'b0;
  capture_t current;
  bit current_valid = 1'b0;
  bit current_optional = 1'b0;
  int next_index = 0;
  capture_t old;
  bit old_valid = 1'b0;
  int old_next_index = 0;
  longint old_deadline = -1;
  bit old_required = 1'b0;
  int capture_count = 0;
  int ident = 0;
  int arm_number = 0;
  longint armed_after = 0;
  int captures_read = 0;
  int packets_checked = 0;
  int payload_datagrams = 0;
  int refusals = 0;
  int packets_after_core_reset = 0;
  bit plant_pending = 1'b0;
  bit wrong_number_pending = 1'b0;
  longint core_release_cycle = 0;
  longint eth_release_eth_cycle = -1;

  task automatic begin_core_reset();
    core_rst = 1'b1;
    core_resets++;
    note("core reset");
    if (current_valid) begin
      old = current;
      old_valid = 1'b1;
      old_required = cap_grant === 1'b1;
      old_next_index = next_index;
      old_deadline = -1;
    end
    current_valid = 1'b0;
    pending_valid = 1'b0;
    capture_count = 0;
  endtask

  task automatic end_core_reset();
    core_rst = 1'b0;
    note("core release");
    core_release_cycle = core_cycles;
    old_deadline = eth_cycles + 64;
    arm_number = sym_count;
    armed_after = core_cycles + 400;
  endtask

  bit keep_pending = 1'b0;
  int done_in_eth_reset = 0;

  task automatic begin_eth_reset();
    eth_rst = 1'b1;
    eth_resets++;
    note("eth reset");
    current_valid = 1'b0;
    old_valid = 1'b0;
    if (pending_valid && !keep_pending) pending_valid = 1'b0;
    ident = 0;
  endtask

  task automatic end_eth_reset();
    eth_rst = 1'b0;
    note("eth release");
    eth_release_eth_cycle = eth_cycles;
    arm_number = sym_count;
    armed_after = core_cycles + 400;
  endtask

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

  task automatic pulse_both_resets(input int cycles);
    begin_eth_reset();
    begin_core_reset();
    repeat (cycles) @(posedge core_clk);
    #50;
    end_core_reset();
    @(posedge eth_clk);
    #50;
    end_eth_reset();
  endtask

  // a done during reset handling may belong to a discarded capture
  function automatic bit reset_window();
    return core_rst || eth_rst || core_cycles - core_release_cycle < 100 ||
           (eth_release_eth_cycle >= 0 && eth_cycles - eth_release_eth_cycle < 100);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst && capture_done === 1'b1 && eth_rst) done_in_eth_reset++;
    if (!core_rst && capture_done === 1'b1) begin
      if (!pending_valid && tentative_valid && !tentative_taken) begin
        pending = tentative;
        pending_valid = 1'b1;
        tentative_taken = 1'b1;
      end
      if (!pending_valid) begin
        error("capture done with no accepted trigger");
      end else begin
        if (current_valid && !current_optional) error("capture done while the previous capture was unread");
        if (pending.post > 0 && (watch_cycle < 0 || core_cycles - watch_cycle > 16))
          error($sformatf("capture done %0d cycles after its last symbol %0d", core_cycles - watch_cycle,
                          pending.trigger_number + pending.post - 1));
        if (pending.post == 0 && core_cycles - watch_cycle > 16)
          error("capture done more than 16 cycles after a trigger with P = 0");
        current = pending;
        current.number = capture_count;
        capture_count++;
        current_valid = 1'b1;
        current_optional = reset_window();
        next_index = 0;
        pending_valid = 1'b0;
        note($sformatf("capture %0d frozen, T %0d, P %0d", current.number, current.trigger_number, current.post));
      end
    end
    if (core_rst && (trigger_done === 1'b1 || capture_done === 1'b1)) error("core answers during its reset");
  end

  // TRIGGER, or a detection, in a cycle that carries a symbol
  task automatic trigger(input bit by_register, input bit by_detection, input int post, output bit accepted);
    capture_t record;
    longint since;
    bit was_pending;
    bit was_unread;
    int saved_watch_number;
    longint saved_watch_cycle;
    @(posedge core_clk);
    answer_seen = 1'b0;
    issued = 1'b0;
    want_register = by_register;
    want_detect = by_detection;
    while (!issued && !core_rst) @(posedge core_clk);
    if (!issued) begin
      accepted = 1'b0;
      return;
    end
    record.trigger_number = issued_number;
    record.post = post;
    record.source = by_register ? 1 : 2;
    record.number = 0;
    record.recorded_high = issued_number + post - arm_number;
    record.recorded_low = post;
    if (record.recorded_high > SLOTS) record.recorded_high = SLOTS;
    if (record.recorded_low > SLOTS) record.recorded_low = SLOTS;
    was_pending = pending_valid;
    was_unread = current_valid && !current_optional;
    saved_watch_number = watch_number;
    saved_watch_cycle = watch_cycle;
    if (!was_pending) begin
      watch_number = record.trigger_number + post - 1;
      watch_cycle = (watch_number < sym_count) ? core_cycles : -1;
    end
    tentative = record;
    tentative_valid = 1'b1;
    tentative_taken = 1'b0;

    if (by_register) begin
      since = core_cycles;
      while (!answer_seen && core_cycles - since < 20) @(posedge core_clk);
      if (!answer_seen) begin
        error("TRIGGER not answered within 20 cycles");
        accepted = 1'b0;
        return;
      end
      accepted = !answer_error;
    end else begin
      accepted = !was_pending && !was_unread && core_cycles > armed_after;
    end
    tentative_valid = 1'b0;

    if (accepted) begin
      if (was_pending) error("trigger accepted while a capture was being completed");
      if (was_unread) error("trigger accepted while a capture was unread");
      if (!tentative_taken) begin
        pending = record;
        pending_valid = 1'b1;
      end
    end else begin
      refusals++;
      if (!was_pending) begin
        watch_number = saved_watch_number;
        watch_cycle = saved_watch_cycle;
      end
      if (tentative_taken) error("capture done for a refused trigger");
      if (!was_pending && !was_unread && !old_valid && core_cycles > armed_after)
        error($sformatf("trigger refused %0d cycles after the buffer should have been armed",
                        core_cycles - armed_after));
    end
  endtask

  task automatic set_post(input int post);
    @(posedge core_clk);
    cfg_post = 16'(post);
    repeat (3) @(posedge core_clk);
  endtask

  // expected capture datagram
  logic [7:0] expected[PACKET_BYTES];
  bit checked[PACKET_BYTES];

  task automatic put(inout int position, input logic [7:0] value);
    expected[position] = value;
    checked[position] = 1'b1;
    position++;
  endtask

  task automatic put16(inout int position, input logic [15:0] value);
    put(position, value[15:8]);
    put(position, value[7:0]);
  endtask

  task automatic build_capture(input capture_t capture, input int index, input int recorded,
                               input int datagram_ident);
    int position;
    logic [19:0] sum;
    logic [15:0] checksum;
    logic [31:0] crc;
    bit complete;
    position = 0;
    for (int i = 0; i < 7; i++) put(position, 8'h55);
    put(position, 8'hD5);
    for (int i = 5; i >= 0; i--) put(position, DESTINATION_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) put(position, SOURCE_MAC[8*i +: 8]);
    put16(position, 16'h0800);

    sum = 20'h4500 + 20'd556 + 20'(datagram_ident) + 20'h4000 + 20'h4011 +
          20'(SOURCE_IP[31:16]) + 20'(SOURCE_IP[15:0]) + 20'(DESTINATION_IP[31:16]) + 20'(DESTINATION_IP[15:0]);
    sum = 20'(sum[15:0]) + 20'(sum[19:16]);
    sum = 20'(sum[15:0]) + 20'(sum[19:16]);
    checksum = ~sum[15:0];
    put16(position, 16'h4500);
    put16(position, 16'd556);
    put16(position, 16'(datagram_ident));
    put16(position, 16'h4000);
    put(position, 8'd64);
    put(position, 8'd17);
    put16(position, checksum);
    put16(position, SOURCE_IP[31:16]);
    put16(position, SOURCE_IP[15:0]);
    put16(position, DESTINATION_IP[31:16]);
    put16(position, DESTINATION_IP[15:0]);
    put16(position, SOURCE_PORT);
    put16(position, CAPTURE_PORT);
    put16(position, 16'd536);
    put16(position, 16'd0);

    put(position, 8'd1);
    put(position, 8'd2);
    put16(position, 16'(capture.number));
    put16(position, 16'(index));
    put16(position, 16'(PACKETS));
    put16(position, 16'(capture.post));
    put16(position, 16'(recorded));
    put(position, 8'(capture.source));
    repeat (3) put(position, 8'd0);

    // capture symbol j is bus symbol T + P - 9216 + j, and only the last R hold this capture
    complete = 1'b1;
    for (int k = 0; k < SAMPLE_BYTES; k++) begin
      int offset;
      int symbol;
      offset = SAMPLE_BYTES * index + k;
      symbol = offset / SAMPLES;
      if (symbol >= SLOTS - recorded) begin
        put(position, sample_of(capture.trigger_number + capture.post - SLOTS + symbol, offset % SAMPLES));
      end else begin
        checked[position] = 1'b0;
        position++;
        complete = 1'b0;
      end
    end

    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < position; i++) crc = crc_byte(crc, expected[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) begin
      expected[position] = crc[8*i +: 8];
      checked[position] = complete;
      position++;
    end
  endtask

  // wire monitor
  logic [7:0] wire_bytes[$];
  bit in_datagram = 1'b0;
  int gap = 1000;
  int eth_resets_at_start;
  int core_resets_at_start;
  longint desc_since = -1;
  bit desc_at_end = 1'b0;
  bit request_waiting = 1'b0;
  bit last_was_capture = 1'b0;
  bit enable_low_in_gap = 1'b0;
  int long_gaps = 0;
  int long_gaps_payload = 0;
  string long_gap_text = "";
  bit readout_open_at_end = 1'b0;
  int eth_resets_at_end = 0;
  bit last_cut = 1'b0;
  longint grant_cycle = -1;
  int payload_expected[$];
  int next_payload = 0;

  always @(posedge eth_clk) begin
    if (desc_valid !== 1'b1) desc_since = -1;
    else if (desc_since < 0) desc_since = eth_cycles;
  end

  logic grant_last = 1'b0;
  always @(posedge eth_clk) begin
    if (cap_grant === 1'b1 && !grant_last) grant_cycle = eth_cycles;
    grant_last = cap_grant === 1'b1;
  end

  function automatic logic [15:0] field16(input int position);
    return {wire_bytes[position], wire_bytes[position + 1]};
  endfunction

  task automatic check_fcs(input string what);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < wire_bytes.size() - 4; i++) crc = crc_byte(crc, wire_bytes[i]);
    crc = ~crc;
    if ({wire_bytes[wire_bytes.size() - 1], wire_bytes[wire_bytes.size() - 2], wire_bytes[wire_bytes.size() - 3],
         wire_bytes[wire_bytes.size() - 4]} !== crc)
      error($sformatf("%s: FCS wrong", what));
  endtask

  task automatic check_capture_packet(input bit under_way);
    int index;
    int recorded;
    capture_t capture;
    bit is_old;
    string what;
    int first_bad;

    index = int'(field16(APP + 4));
    what = $sformatf("capture %0d packet %0d", int'(field16(APP + 2)), index);
    if (wire_bytes.size() != PACKET_BYTES) begin
      error($sformatf("%s: %0d bytes on the wire, expected %0d", what, wire_bytes.size(), PACKET_BYTES));
      return;
    end

    // the packet must continue the capture in readout, or finish one that a core reset discarded
    is_old = 1'b0;
    if (current_valid && int'(field16(APP + 2)) == current.number && index == next_index) begin
      capture = current;
    end else if (old_valid && index == old_next_index && (old_deadline < 0 || grant_cycle <= old_deadline)) begin
      capture = old;
      is_old = 1'b1;
    end else if (current_valid) begin
      capture = current;
      index = next_index;
    end else begin
      error($sformatf("%s sent with no capture in readout", what));
      return;
    end

    recorded = capture.recorded_high;
    if (capture.recorded_low != capture.recorded_high) begin
      recorded = int'(field16(APP + 10));
      if (recorded < capture.recorded_low || recorded > capture.recorded_high)
        error($sformatf("%s: recorded symbols %0d outside %0d to %0d", what, recorded, capture.recorded_low,
                        capture.recorded_high));
      capture.recorded_low = recorded;
      capture.recorded_high = recorded;
      if (is_old) old = capture;
      else current = capture;
    end

    build_capture(capture, index, recorded, ident);
    if (wrong_number_pending && index == 0) begin
      expected[APP + 2] = ~expected[APP + 2];
      wrong_number_pending = 1'b0;
    end
    if (plant_pending && index == 1) begin
      expected[APP + 16] = ~expected[APP + 16];
      plant_pending = 1'b0;
    end
    first_bad = -1;
    for (int i = 0; i < PACKET_BYTES; i++)
      if (checked[i] && wire_bytes[i] !== expected[i] && first_bad < 0) first_bad = i;
    if (first_bad >= 0)
      error($sformatf("%s: wire byte %0d is %02x, expected %02x", what, first_bad, wire_bytes[first_bad],
                      expected[first_bad]));
    check_fcs(what);
    packets_checked++;

    // a packet that starts while eth has not yet seen the core reset reads the old capture too
    if (is_old) begin
      if (!old_required) packets_after_core_reset++;
      old_required = 1'b0;
      old_next_index = index + 1;
      note($sformatf("%s completed after a core reset", what));
    end else begin
      next_index = index + 1;
      if (next_index == PACKETS) begin
        current_valid = 1'b0;
        captures_read++;
        arm_number = sym_count - 20;
        armed_after = core_cycles + 200;
        note($sformatf("capture %0d read", capture.number));
      end
    end
  endtask

  task automatic check_payload_datagram();
    int sequence_number;
    check_fcs("payload datagram");
    sequence_number = int'(field16(APP + 2));
    if (wire_bytes[APP + 1] !== 8'd1) error("payload datagram with a type other than 1");
    if (payload_expected.size() == 0) error($sformatf("payload datagram %0d not offered", sequence_number));
    else if (sequence_number != payload_expected[0])
      error($sformatf("payload datagram %0d, expected %0d", sequence_number, payload_expected[0]));
    if (payload_expected.size() != 0 && int'(wire_bytes[APP + 8]) + 1 == int'(wire_bytes[APP + 9]))
      void'(payload_expected.pop_front());
    payload_datagrams++;
  endtask

  task automatic datagram_end();
    bit cut;
    bit capture;
    cut = eth_rst || eth_resets != eth_resets_at_start;
    last_cut = cut;
    if (cut) return;
    if (wire_bytes.size() < 64) begin
      error($sformatf("datagram of %0d bytes", wire_bytes.size()));
      return;
    end
    capture = field16(8 + 36) == CAPTURE_PORT;
    last_was_capture = capture;
    if (capture) check_capture_packet(core_resets != core_resets_at_start);
    else if (field16(8 + 36) == PAYLOAD_PORT) check_payload_datagram();
    else error($sformatf("datagram to port %0d", field16(8 + 36)));
    ident += capture ? 1 : 0;
  endtask

  always @(negedge eth_clk) begin
    if (old_valid && old_deadline >= 0 && eth_cycles > old_deadline && !in_datagram && cap_grant !== 1'b1) begin
      if (old_required) error("capture datagram under way at the core reset not completed");
      old_valid = 1'b0;
    end
    if (eth_rst && tx_en === 1'b1) error("TX_EN high during eth reset");
    if (!eth_rst && $isunknown(tx_en)) error("TX_EN unknown");
    if (eth_tx_en === 1'b1 && tx_data !== eth_tx_data) error("capture readout drives the wire during a payload datagram");
    if (tx_en === 1'b1 && !eth_rst) begin
      if (!in_datagram) begin
        in_datagram = 1'b1;
        wire_bytes.delete();
        eth_resets_at_start = eth_resets;
        core_resets_at_start = core_resets;
        if (gap < 12) error($sformatf("gap of %0d byte times before a datagram", gap));
        if (gap > 12 && !last_cut && !enable_low_in_gap && eth_resets == eth_resets_at_end &&
            (desc_at_end || request_waiting || (last_was_capture && readout_open_at_end))) begin
          if (long_gaps == 0) long_gap_text = $sformatf("gap of %0d byte times at %0t ps before a datagram that was waiting",
                                                         gap, $time);
          long_gaps++;
          if (eth_tx_en === 1'b1) long_gaps_payload++;
          note($sformatf("gap %0d, %s to %s", gap, last_was_capture ? "capture" : "payload",
                         (eth_tx_en === 1'b1) ? "payload" : "capture"));
        end
        if (eth_tx_en !== 1'b1 && desc_since >= 0 && eth_cycles - desc_since > 8)
          error($sformatf("capture datagram started with a descriptor visible for %0d cycles",
                          eth_cycles - desc_since));
      end
      wire_bytes.push_back(tx_data);
    end else begin
      if (in_datagram) begin
        in_datagram = 1'b0;
        // a descriptor, a second part or a capture request waits for the wire
        desc_at_end = desc_valid === 1'b1 || ring_rd_busy === 1'b1;
        request_waiting = cap_request === 1'b1;
        eth_resets_at_end = eth_resets;
        datagram_end();
        readout_open_at_end = current_valid && next_index < PACKETS;
        enable_low_in_gap = !enable;
        gap = 1;
      end else if (gap < 1000) begin
        gap++;
        if (cap_request !== 1'b1) request_waiting = 1'b0;
        if (!enable) enable_low_in_gap = 1'b1;
      end
    end
  end

  // payload frames offered to eth_tx, with a ring model behind the read port
  logic [7:0] ring[RING_BYTES];
  typedef struct {
    int start;
    int length;
    int sequence_number;
  } frame_t;
  frame_t frames[$];
  int ring_next = 0;
  int sequence_next = 1;

  task automatic show_descriptor();
    desc_valid = !eth_rst && frames.size() != 0;
    desc_start = frames.size() != 0 ? RING_ADDR_BITS'(frames[0].start) : '0;
    desc_length = frames.size() != 0 ? 11'(frames[0].length) : '0;
    desc_sequence = frames.size() != 0 ? 16'(frames[0].sequence_number) : '0;
    desc_status = '0;
  endtask

  always @(posedge eth_clk) begin
    if (ring_rd_en) ring_rd_data <= ring[ring_rd_addr];
    if (!eth_rst && desc_pop && frames.size() != 0) begin
      payload_expected.push_back(frames[0].sequence_number);
      void'(frames.pop_front());
    end
    #1 show_descriptor();
  end

  always @(posedge eth_rst) begin
    frames.delete();
    payload_expected.delete();
    show_descriptor();
  end

  task automatic offer_frame(input int length);
    frame_t frame;
    frame.start = ring_next;
    frame.length = length;
    frame.sequence_number = sequence_next++;
    for (int i = 0; i < length; i++) ring[(ring_next + i) % RING_BYTES] = 8'($urandom);
    ring_next = (ring_next + length) % RING_BYTES;
    @(negedge eth_clk);
    frames.push_back(frame);
    show_descriptor();
  endtask

  // waits
  task automatic wait_read(input int captures, input longint limit_us);
    longint since;
    since = $time;
    while (captures_read < captures && $time - since < limit_us * 1000 * 1000) @(posedge eth_clk);
    if (captures_read < captures) error($sformatf("capture %0d not read out within %0d us", captures, limit_us));
  endtask

  task automatic wait_packets(input int packets);
    int target;
    target = packets_checked + packets;
    while (packets_checked < target) @(posedge eth_clk);
  endtask

  task automatic wait_symbols(input int symbols);
    int target;
    target = sym_count + symbols;
    while (sym_count < target) @(posedge core_clk);
  endtask

  task automatic wait_frozen(input int limit_symbols);
    int target;
    target = sym_count + limit_symbols;
    while (pending_valid && sym_count < target) @(posedge core_clk);
    if (pending_valid) error("capture not frozen after its last symbol");
  endtask

  task automatic wait_armed();
    while (core_cycles <= armed_after || core_rst || eth_rst) @(posedge core_clk);
  endtask

  // trigger until accepted, failing if the buffer stays unarmed
  task automatic take_capture(input bit by_register, input bit by_detection, input int post);
    bit accepted;
    set_post(post);
    wait_armed();
    trigger(by_register, by_detection, post, accepted);
    if (!accepted) error($sformatf("trigger with P = %0d refused", post));
    wait_frozen(post + 100);
  endtask

  task automatic expect_refused(input string where);
    bit accepted;
    trigger(1'b1, 1'b0, int'(cfg_post), accepted);
    if (accepted) error($sformatf("TRIGGER accepted %s", where));
  endtask

  // scenarios
  task automatic scenario_register();
    bit accepted;

    // reset post-trigger count, refusals while completed and read
    wait_symbols(SLOTS + 200);
    set_post(4608);
    trigger(1'b1, 1'b0, 4608, accepted);
    if (!accepted) error("first TRIGGER refused");
    wait_symbols(100);
    expect_refused("while the capture is being completed");
    wait_frozen(4700);
    expect_refused("while the capture is frozen");
    wait_packets(100);
    expect_refused("during the readout");
    wait_read(1, 2500);

    // P = 0 ends with the symbol before T, P above the buffer holds symbols after T only
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 0);
    wait_read(2, 2500);
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 9300);
    wait_read(3, 2500);

    // soon after arming, so that only part of the buffer holds this capture
    wait_symbols(3000);
    take_capture(1'b1, 1'b0, 1);
    wait_read(4, 2500);
  endtask

  task automatic scenario_detection();
    bit accepted;

    // detection with capture on acquisition clear
    wait_symbols(SLOTS + 100);
    cfg_on_acq = 1'b0;
    set_post(300);
    trigger(1'b0, 1'b1, 300, accepted);
    pending_valid = 1'b0;
    wait_symbols(2000);
    if (current_valid) error("detection taken with capture on acquisition clear");

    cfg_on_acq = 1'b1;
    take_capture(1'b0, 1'b1, 300);

    // detection while frozen
    wait_packets(20);
    @(posedge core_clk);
    want_detect = 1'b1;
    wait_symbols(2000);
    wait_read(1, 2500);

    // TRIGGER and detection in one cycle
    wait_symbols(SLOTS);
    set_post(5000);
    wait_armed();
    trigger(1'b1, 1'b1, 5000, accepted);
    if (!accepted) error("TRIGGER with a detection refused");
    wait_frozen(5100);
    wait_read(2, 2500);
  endtask

  task automatic scenario_priority();
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 4608);
    fork
      begin
        while (captures_read < 1 && errors == 0) begin
          repeat ($urandom % 3000) @(negedge eth_clk);
          case ($urandom % 4)
            0: offer_frame(1 + $urandom % 1500);
            1: repeat (1 + $urandom % 4) offer_frame(1 + $urandom % 100);
            2: begin
              // enable cleared between datagrams
              enable = 1'b0;
              repeat (2000 + $urandom % 3000) @(negedge eth_clk);
              enable = 1'b1;
            end
            default: offer_frame(1 + $urandom % 400);
          endcase
        end
      end
      wait_read(1, 8000);
    join
    repeat (4000) @(negedge eth_clk);
    if (payload_expected.size() != 0 || frames.size() != 0) error("payload frames not sent after the capture");
  endtask

  task automatic scenario_eth_reset();
    // inside a packet, then between two packets
    for (int round = 0; round < 4; round++) begin
      wait_symbols(SLOTS);
      take_capture(1'b1, 1'b0, 2000 + 1000 * round);
      wait_packets(3 + round);
      if (round % 2 == 0) repeat (100 + 37 * round) @(posedge eth_clk);
      else while (tx_en === 1'b1) @(posedge eth_clk);
      pulse_eth_reset(2 + round);
    end
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 4608);
    wait_packets(12);
    if (current.number != 4) error($sformatf("capture number %0d after four eth resets, expected 4", current.number));
  endtask

  task automatic scenario_core_reset();
    for (int round = 0; round < 4; round++) begin
      wait_symbols(SLOTS);
      take_capture(1'b1, 1'b0, 4608);
      wait_packets(2 + round);
      repeat (150 + 53 * round) @(posedge eth_clk);
      pulse_core_reset((round % 2 == 0) ? 3 : 300);
      repeat (2000) @(posedge eth_clk);
    end
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 4608);
    wait_packets(12);
    if (current.number != 0) error("capture numbers did not start again after a core reset");
  endtask

  task automatic scenario_both_reset();
    for (int round = 0; round < 3; round++) begin
      wait_symbols(SLOTS);
      take_capture(1'b1, 1'b0, 4608);
      wait_packets(2 + round);
      repeat (90 + 41 * round) @(posedge eth_clk);
      pulse_both_resets(2 + round);
    end
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 4608);
    wait_packets(12);
    if (current.number != 0) error("capture numbers did not start again after core and eth reset");
  endtask

  // eth reset inside a core reset handshake, then a core reset with a capture
  // frozen and eth idle, and triggers in the first cycles after it
  task automatic scenario_handshake();
    bit accepted;
    for (int step = 0; step < 16; step++) begin
      pulse_core_reset(2);
      #(step * eth_period / 2 + 211);
      pulse_eth_reset(1 + step % 3);
      wait_symbols(SLOTS);
      take_capture(1'b1, 1'b0, 100 + step);
      wait_packets(1);

      // readout held, so eth is idle with the capture frozen
      enable = 1'b0;
      while (tx_en === 1'b1 || in_datagram) @(posedge eth_clk);
      repeat (50) @(posedge eth_clk);
      pulse_core_reset(1 + step % 4);
      @(negedge core_clk);
      trigger(1'b1, 1'b0, int'(cfg_post), accepted);
      trigger(1'b1, 1'b0, int'(cfg_post), accepted);
      repeat (500) @(posedge eth_clk);
      enable = 1'b1;
      repeat (3000) @(posedge eth_clk);
    end
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 4608);
    wait_packets(12);
  endtask

  // TRIGGER in a cycle without a symbol, with P = 0, 1 and 700, among random symbol gaps
  task automatic scenario_no_symbol();
    int posts[3] = '{0, 1, 700};
    trigger_in_gap = 1'b1;
    foreach (posts[i]) begin
      wait_symbols(SLOTS);
      take_capture(1'b1, 1'b0, posts[i]);
      wait_read(i + 1, 2500);
    end
    trigger_in_gap = 1'b0;
  endtask

  // eth reset after the trigger and before the freeze: a short one discards the capture before it
  // freezes, a long one lets it freeze during the reset and discards it at the handshake
  task automatic scenario_eth_reset_completing();
    bit accepted;
    int number_before;

    wait_symbols(SLOTS);
    set_post(3000);
    wait_armed();
    trigger(1'b1, 1'b0, 3000, accepted);
    if (!accepted) error("TRIGGER before the short eth reset refused");
    wait_symbols(500);
    pulse_eth_reset(2);
    wait_symbols(3000);
    if (done_in_eth_reset != 0 || current_valid) error("capture cut by a short eth reset was frozen");
    take_capture(1'b1, 1'b0, 4608);
    wait_packets(5);
    if (current.number != 0) error($sformatf("capture number %0d after a capture discarded before freezing, expected 0",
                                             current.number));
    wait_read(1, 2500);

    wait_symbols(SLOTS);
    set_post(300);
    wait_armed();
    number_before = capture_count;
    trigger(1'b1, 1'b0, 300, accepted);
    if (!accepted) error("TRIGGER before the long eth reset refused");
    wait_symbols(100);
    keep_pending = 1'b1;
    begin_eth_reset();
    repeat (1000) @(posedge eth_clk);
    #50;
    if (done_in_eth_reset != 1) error($sformatf("%0d captures frozen during the long eth reset, expected 1",
                                                done_in_eth_reset));
    current_valid = 1'b0;
    keep_pending = 1'b0;
    end_eth_reset();
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 4608);
    wait_packets(5);
    if (current.number != number_before + 1)
      error($sformatf("capture number %0d after a capture frozen during an eth reset, expected %0d", current.number,
                      number_before + 1));
  endtask

  // datagrams that wait behind one another, the first after an eth reset included
  task automatic scenario_gaps();
    // a payload datagram behind the first capture packet since the eth reset, then behind a later packet
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 0);
    for (int packet = 0; packet < 3; packet += 2) begin
      while (!(in_datagram && cap_grant === 1'b1)) @(negedge eth_clk);
      repeat (100) @(negedge eth_clk);
      offer_frame(10);
      wait_packets(2);
    end

    // a capture packet behind a two-part frame and a short frame, the first datagrams after an eth reset
    while (in_datagram) @(negedge eth_clk);
    pulse_eth_reset(2);
    enable = 1'b0;
    wait_symbols(SLOTS);
    take_capture(1'b1, 1'b0, 100);
    while (cap_request !== 1'b1) @(negedge eth_clk);
    offer_frame(1500);
    offer_frame(10);
    enable = 1'b1;
    wait_packets(2);
    while (!(in_datagram && cap_grant === 1'b1)) @(negedge eth_clk);
    repeat (100) @(negedge eth_clk);
    repeat (2) offer_frame(20);
    wait_read(1, 2500);
    if (payload_expected.size() != 0 || frames.size() != 0) error("payload frames not sent");
  endtask

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "capture";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    void'($value$plusargs("sym_gap=%d", sym_gap));
    plant_pending = plant;
    wrong_number_pending = wrong_number;

    repeat (4) @(posedge core_clk);
    #50;
    core_rst = 1'b0;
    core_release_cycle = core_cycles;
    repeat (3) @(posedge eth_clk);
    #50;
    eth_rst = 1'b0;
    armed_after = core_cycles + 400;

    case (scenario)
      "register":   scenario_register();
      "detection":  scenario_detection();
      "priority":   scenario_priority();
      "eth_reset":  scenario_eth_reset();
      "core_reset": scenario_core_reset();
      "both_reset": scenario_both_reset();
      "handshake":  scenario_handshake();
      "no_symbol":  scenario_no_symbol();
      "eth_reset_completing": scenario_eth_reset_completing();
      "gaps":       scenario_gaps();
      default:      error($sformatf("unknown scenario '%s'", scenario));
    endcase

    // the readout stops between two datagrams when enable is cleared
    enable = 1'b0;
    repeat (2000) @(posedge eth_clk);
    if (in_datagram) error("wire still busy 2000 cycles after enable was cleared");
    if (long_gaps != 0)
      error($sformatf("%0d gaps longer than 12 byte times (%0d before a payload datagram), first: %s", long_gaps,
                      long_gaps_payload, long_gap_text));

    if (errors == 0)
      $display("PASS %s: %0d captures read, %0d capture packets checked, %0d payload datagrams, %0d triggers refused, %0d packets started after a core reset",
               name, captures_read, packets_checked, payload_datagrams, refusals, packets_after_core_reset);
    else
      $display("FAIL %s: %0d errors, first: %s (%0d captures read, %0d capture packets checked, %0d payload datagrams, %0d packets started after a core reset)",
               name, errors, first_error, captures_read, packets_checked, payload_datagrams, packets_after_core_reset);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL %s: time-out in simulation", name);
    $fatal(1);
  end

endmodule
