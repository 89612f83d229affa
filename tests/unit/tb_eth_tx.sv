`timescale 1ps / 1ps

module tb_eth_tx;
  import eth_pkg::*;

  import "DPI-C" function void tb_eth_open(input longint destination_mac, input longint source_mac,
                                           input int source_ip, input int destination_ip, input int source_port,
                                           input int destination_port);
  import "DPI-C" function void tb_eth_byte(input int enable, input int data, input real time_ps);
  import "DPI-C" function int tb_eth_frames();
  import "DPI-C" function int tb_eth_datagrams();
  import "DPI-C" function int tb_eth_frame_length(input int i);
  import "DPI-C" function int tb_eth_frame_sequence(input int i);
  import "DPI-C" function int tb_eth_frame_status(input int i);
  import "DPI-C" function int tb_eth_frame_parts(input int i);
  import "DPI-C" function int tb_eth_frame_byte(input int i, input int k);
  import "DPI-C" function int tb_eth_frame_energy(input int i, input int finger);
  import "DPI-C" function int tb_eth_frame_offset(input int i, input int finger);
  import "DPI-C" function int tb_eth_errors();
  import "DPI-C" function void tb_eth_print_errors();

  localparam logic [47:0] DESTINATION_MAC = 48'h02_11_22_33_44_55;
  localparam logic [47:0] SOURCE_MAC = 48'h02_66_77_88_99_AA;
  localparam logic [31:0] SOURCE_IP = 32'h0A00_0001;
  localparam logic [31:0] DESTINATION_IP = 32'h0A00_0002;
  localparam logic [15:0] SOURCE_PORT = 16'd40000;
  localparam logic [15:0] PAYLOAD_PORT = 16'd40001;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [CFG_ETH_BITS-1:0] cfg_eth;
  logic desc_valid;
  logic [RING_ADDR_BITS-1:0] desc_start;
  logic [10:0] desc_length;
  logic [15:0] desc_sequence;
  logic [7:0] desc_status;
  logic [uwb_pkg::FINGERS*16-1:0] desc_finger_energy;
  logic [uwb_pkg::FINGERS*8-1:0] desc_finger_offset;
  logic desc_pop;
  logic rd_en;
  logic [RING_ADDR_BITS-1:0] rd_addr;
  logic [7:0] rd_data;
  logic rd_busy;
  logic ring_ready = 1'b1;
  logic cap_request = 1'b0;
  logic cap_grant;
  logic tx_en;
  logic [7:0] tx_data;
  logic [STATUS_ETH_BITS-1:0] status_eth;

  eth_tx dut (.*);

  always #4000 clk = ~clk;

  bit plant = $test$plusargs("plant");
  // +plant_wire flips one bit on the wire to show that the link checks fail
  bit plant_wire = $test$plusargs("plant_wire");
  int wire_bytes = 0;
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("error at %0t: %s", $time, text);
  endtask

  initial begin
    cfg_eth = '0;
    cfg_eth[CFG_ETH_ENABLE] = 1'b1;
    cfg_eth[CFG_ETH_DST_MAC+:48] = DESTINATION_MAC;
    cfg_eth[CFG_ETH_SRC_MAC+:48] = SOURCE_MAC;
    cfg_eth[CFG_ETH_SRC_IP+:32] = SOURCE_IP;
    cfg_eth[CFG_ETH_DST_IP+:32] = DESTINATION_IP;
    cfg_eth[CFG_ETH_SRC_PORT+:16] = SOURCE_PORT;
    cfg_eth[CFG_ETH_DST_PORT+:16] = PAYLOAD_PORT;
    cfg_eth[CFG_ETH_CAPTURE_PORT+:16] = 16'd40002;
    tb_eth_open(longint'(DESTINATION_MAC), longint'(SOURCE_MAC), int'(SOURCE_IP), int'(DESTINATION_IP),
                int'(SOURCE_PORT), int'(PAYLOAD_PORT));
  end

  // ring and descriptor fifo
  logic [7:0] ring[RING_BYTES];
  int queue_start[$];
  int queue_length[$];
  int queue_sequence[$];
  logic [RING_ADDR_BITS-1:0] next_read;
  int bytes_read = 0;

  assign desc_valid = queue_start.size() > 0;
  assign desc_start = desc_valid ? RING_ADDR_BITS'(queue_start[0]) : '0;
  assign desc_length = desc_valid ? 11'(queue_length[0]) : '0;
  assign desc_sequence = desc_valid ? 16'(queue_sequence[0]) : '0;
  assign desc_status = desc_valid ? 8'(queue_sequence[0] * 7) : '0;

  // finger fields from the sequence number, over the whole range of both
  function automatic logic [15:0] energy_of(input int number, input int finger);
    return 16'(number * 1009 + finger * 8311);
  endfunction

  function automatic logic [7:0] offset_of(input int number, input int finger);
    return 8'(number * 5 - finger * 37);
  endfunction

  always_comb
    for (int i = 0; i < uwb_pkg::FINGERS; i++) begin
      desc_finger_energy[16*i +: 16] = desc_valid ? energy_of(queue_sequence[0], i) : '0;
      desc_finger_offset[8*i +: 8]   = desc_valid ? offset_of(queue_sequence[0], i) : '0;
    end

  always @(posedge clk) begin
    if (!rst) begin
      if (rd_en) begin
        rd_data <= ring[rd_addr];
        if (rd_addr !== next_read) error($sformatf("ring read at %0d, expected %0d", rd_addr, next_read));
        next_read <= rd_addr + 1'b1;
        bytes_read++;
      end
      if (desc_pop && desc_valid) begin
        void'(queue_start.pop_front());
        void'(queue_length.pop_front());
        void'(queue_sequence.pop_front());
      end
      wire_bytes += int'(tx_en);
      tb_eth_byte(int'(tx_en), int'(tx_data) ^ int'(plant_wire && wire_bytes == 200), $realtime);
    end
  end

  int written = 0;
  int lengths[$];
  int sequences[$];
  realtime posted[$];

  // the ring is written only where eth has read, as the core does
  task automatic post(input int length, input int number);
    int start;
    while (written + length - bytes_read > RING_BYTES) @(negedge clk);
    start = written % RING_BYTES;
    for (int i = 0; i < length; i++) ring[(start + i) % RING_BYTES] = 8'(number * 13 + i * 7 + (i >> 8));
    written += length;
    queue_start.push_back(start);
    queue_length.push_back(length);
    queue_sequence.push_back(number);
    lengths.push_back(length);
    sequences.push_back(number);
    posted.push_back($realtime);
  endtask

  int sizes[$] = '{1, 8, 17, 18, 46, 64, PART_MAX - 1, PART_MAX, PART_MAX + 1, 1500, 700, 2, 1500};
  int parts_expected = 0;

  initial begin
    next_read = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    foreach (sizes[i]) begin
      post(sizes[i], 100 + i);
      parts_expected += (sizes[i] > PART_MAX) ? 2 : 1;
      repeat ($urandom % 400) @(negedge clk);
    end
    for (int i = 0; i < 30; i++) begin
      int length;
      length = 1 + $urandom % 1500;
      post(length, 200 + i);
      parts_expected += (length > PART_MAX) ? 2 : 1;
      if (i % 3 == 0) repeat ($urandom % 2000) @(negedge clk);
    end
    wait (queue_start.size() == 0);
    repeat (3000) @(negedge clk);

    if (tb_eth_errors() != 0) begin
      tb_eth_print_errors();
      error($sformatf("%0d datagrams failed the link checks", tb_eth_errors()));
    end
    if (tb_eth_datagrams() != parts_expected)
      error($sformatf("%0d datagrams, expected %0d", tb_eth_datagrams(), parts_expected));
    if (tb_eth_frames() != lengths.size()) error($sformatf("%0d frames reassembled of %0d", tb_eth_frames(), lengths.size()));
    for (int f = 0; f < tb_eth_frames() && f < lengths.size(); f++) begin
      if (tb_eth_frame_sequence(f) != sequences[f] || tb_eth_frame_length(f) != lengths[f]) begin
        error($sformatf("frame %0d: sequence %0d length %0d, expected %0d and %0d", f, tb_eth_frame_sequence(f),
                        tb_eth_frame_length(f), sequences[f], lengths[f]));
        continue;
      end
      // whole datagrams only: a frame above the part size leaves as parts 0 and 1 of one sequence number
      if (tb_eth_frame_parts(f) != ((lengths[f] > PART_MAX) ? 2 : 1))
        error($sformatf("frame %0d of %0d bytes left in %0d parts", f, lengths[f], tb_eth_frame_parts(f)));
      if (tb_eth_frame_status(f) != ((sequences[f] * 7) & 255))
        error($sformatf("frame %0d status %02x", f, tb_eth_frame_status(f)));
      for (int i = 0; i < uwb_pkg::FINGERS; i++)
        if (tb_eth_frame_energy(f, i) != int'(energy_of(sequences[f], i)) ||
            tb_eth_frame_offset(f, i) != int'($signed(offset_of(sequences[f], i))))
          error($sformatf("frame %0d finger %0d energy %0d offset %0d, expected %0d and %0d", f, i,
                          tb_eth_frame_energy(f, i), tb_eth_frame_offset(f, i), energy_of(sequences[f], i),
                          $signed(offset_of(sequences[f], i))));
      for (int k = 0; k < lengths[f]; k++) begin
        int want;
        want = (sequences[f] * 13 + k * 7 + (k >> 8)) & 255;
        if (plant && f == 3 && k == 0) want ^= 1;
        if (tb_eth_frame_byte(f, k) != want) begin
          error($sformatf("frame %0d byte %0d is %02x, expected %02x", f, k, tb_eth_frame_byte(f, k), want));
          break;
        end
      end
    end

    if (errors == 0) $display("PASS eth_tx: %0d frames in %0d datagrams", tb_eth_frames(), tb_eth_datagrams());
    else $display("FAIL eth_tx: %0d errors, first: %s", errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL eth_tx: timeout");
    $fatal(1);
  end

endmodule
