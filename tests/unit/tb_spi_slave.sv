`timescale 1ps / 1ps

module tb_spi_slave;
  import reg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10000 clk = ~clk;

  logic spi_sck, spi_mosi, spi_cs_n, spi_miso, spi_miso_oe;
  logic irq = 1'b0;
  wire miso_pin = spi_miso_oe ? spi_miso : 1'bz;

  logic bus_read, bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic bus_done = 1'b0;
  logic bus_failed = 1'b0;
  logic bus_invalid = 1'b0;
  logic [31:0] bus_read_data = '0;

  // the master samples MISO on the rising edge and wants it stable 10 ns before
  spi_master #(.SETUP_NS(10.0)) master (.sck(spi_sck), .mosi(spi_mosi), .cs_n(spi_cs_n), .miso(miso_pin));

  spi_slave dut (.clk, .rst, .spi_sck, .spi_mosi, .spi_cs_n, .spi_miso, .spi_miso_oe, .irq, .bus_read, .bus_write,
                 .bus_address, .bus_write_data, .bus_done, .bus_failed, .bus_invalid, .bus_read_data);

  bit plant = $test$plusargs("plant");
  bit wrong_ignored_status = $test$plusargs("wrong_ignored_status");
  int errors = 0;
  string first_error = "";

  // each group of cases reports its own check line, so a known miss can name one check
  localparam int CHECKS = 7;
  localparam string CHECK_NAME [CHECKS] = '{"transfers", "reset_cut", "split", "split_drive", "release_edge",
                                             "edge_drive", "reset_timing"};
  string check = "transfers";
  int check_errors [string];
  string check_first [string];

  task automatic error(input string text, input string name = "");
    if (name == "") name = check;
    errors++;
    if (first_error == "") first_error = text;
    if (!check_errors.exists(name)) begin
      check_errors[name] = 0;
      check_first[name] = text;
    end
    check_errors[name]++;
    $display("error at %0t: %s", $time, text);
  endtask

  // register bus stub with a programmable answer
  int answer_cycles = 2;
  bit answer_failed = 0;
  bit answer_invalid = 0;
  bit answer_ones = 0;
  int reads = 0;
  int writes = 0;
  logic [15:0] last_address;
  logic [31:0] last_data;
  bit last_write;

  function automatic logic [31:0] read_value(input logic [15:0] address);
    if (answer_ones) return 32'hFFFF_FFFF;
    return {address, ~address} ^ 32'h5A00_00A5;
  endfunction

  always @(posedge clk) begin
    if (bus_read || bus_write) begin
      automatic logic read = bus_read;
      automatic logic [15:0] address = bus_address;
      if (bus_read && bus_write) error("read and write in one cycle");
      if (bus_read) reads++;
      else begin
        writes++;
        last_data = bus_write_data;
      end
      last_address = address;
      last_write = !read;
      fork
        begin
          repeat (answer_cycles) @(posedge clk);
          bus_done <= 1'b1;
          bus_failed <= answer_failed;
          bus_invalid <= answer_invalid;
          bus_read_data <= read ? read_value(address) : 32'h0;
          @(posedge clk);
          bus_done <= 1'b0;
          bus_failed <= 1'b0;
          bus_invalid <= 1'b0;
        end
      join_none
    end
  end

  // status byte that the next transfer reports for the previous one
  task automatic expect_status(input logic [7:0] want, input string what);
    logic [7:0] status;
    master.last_outcome(status);
    if (plant && what == "write") want ^= 8'h01;
    if (status !== want) error($sformatf("%s: status byte %02x, expected %02x", what, status, want));
  endtask

  task automatic expect_read(input logic [15:0] address, input bit fails, input string what);
    logic [31:0] value;
    logic [7:0] read_status;
    master.read(address, value);
    read_status = master.miso_bits[39:32];
    if (fails) begin
      if (read_status[STATUS_FAILED] !== 1'b1 || value !== 32'h0)
        error($sformatf("%s: read status %02x data %08x, expected a failed read with zero data", what, read_status,
                        value));
    end else if ((read_status & ~(8'(1) << STATUS_IRQ)) !== {STATUS_MARK, 4'b0000} || value !== read_value(address)) begin
      error($sformatf("%s: read status %02x data %08x, expected a0 and %08x", what, read_status, value,
                      read_value(address)));
    end
  endtask

  // MISO must be 0 in the address cycles of every transfer
  int address_bits_before = 0;

  task automatic expect_quiet_address(input string what);
    if (master.address_cycle_bits != address_bits_before)
      error($sformatf("%s: MISO not 0 in %0d of SCK cycles 9 to 24", what,
                      master.address_cycle_bits - address_bits_before));
    address_bits_before = master.address_cycle_bits;
  endtask

  // from the release of rst until spi_cs_n rises, MISO of an ignored transfer is never 1 and is 0 whenever it
  // is driven, and it must be driven from the later of the first clk edge after the release plus 1 ns and
  // 60 ns after spi_cs_n fell
  realtime cs_fell = 0;
  always @(negedge spi_cs_n) cs_fell = $realtime;

  bit watching = 0;
  bit drive_due = 0;
  int quiet_faults;
  string first_fault;

  function automatic void check_quiet();
    string fault = "";
    if (!watching || spi_cs_n !== 1'b0) return;
    if (spi_miso === 1'b1) fault = $sformatf("spi_miso 1 with spi_miso_oe %b", spi_miso_oe);
    else if (spi_miso_oe === 1'b1 && spi_miso !== 1'b0) fault = $sformatf("spi_miso %b while driven", spi_miso);
    else if (drive_due && spi_miso_oe !== 1'b1) fault = $sformatf("spi_miso_oe %b", spi_miso_oe);
    if (fault == "") return;
    if (quiet_faults == 0) first_fault = $sformatf("%s at %0t", fault, $time);
    quiet_faults++;
  endfunction

  // the check waits 1 ps after each change so that it sees the flops of one clk edge together
  always @(spi_miso, spi_miso_oe, spi_cs_n) begin
    #(1ps);
    check_quiet();
  end

  task automatic watch_quiet();
    realtime due;
    quiet_faults = 0;
    drive_due = 0;
    watching = 1;
    check_quiet();
    @(posedge clk);
    due = $realtime + 1ns;
    if (spi_cs_n === 1'b0 && cs_fell + 60ns > due) due = cs_fell + 60ns;
    #(due - $realtime);
    drive_due = 1;
    check_quiet();
    wait (spi_cs_n !== 1'b0);
    watching = 0;
    drive_due = 0;
  endtask

  task automatic expect_quiet(input string what, input string name);
    if (quiet_faults != 0)
      error($sformatf("%s: MISO not held at 0 after the reset, %0d faults, first %s", what, quiet_faults,
                      first_fault), name);
  endtask

  // an ignored transfer issues no bus access, and the next status byte is the reset value
  task automatic expect_ignored(input int accesses_before, input string what, input string drive);
    logic [7:0] status;
    logic [7:0] want = wrong_ignored_status ? {STATUS_MARK, 4'b0001} : {STATUS_MARK, 4'b0000};
    expect_quiet(what, drive);
    master.last_outcome(status);
    if (status !== want) error($sformatf("%s: next status byte %02x, expected %02x", what, status, want));
    if (reads + writes != accesses_before)
      error($sformatf("%s: %0d bus accesses after the reset", what, reads + writes - accesses_before));
  endtask

  // the reg reset leaves its synchronizer just after a rising edge of clk
  task automatic release_reset();
    @(posedge clk);
    #(1ns);
    rst = 1'b0;
  endtask

  // transfer held with SCK low after SCK cycle cut, reset, then finished
  task automatic split_by_reset(input logic [7:0] command, input int cut);
    string kind = command == SPI_READ ? "read" : "write";
    string what = $sformatf("%s split by a reset after SCK cycle %0d", kind, cut);
    int length = command == SPI_READ ? 64 : 56;
    int accesses_before;
    logic [31:0] unused;
    master.hold_after = cut;
    fork
      master.transfer(command, 16'h0800, 32'hFFFF_FFFF, 1000, unused);
      begin
        wait (master.held);
        #(100ns);
        rst = 1'b1;
        #(200ns);
        release_reset();
        accesses_before = reads + writes;
        fork
          watch_quiet();
          begin
            #(300ns);
            master.hold_after = 0;
          end
        join
      end
    join
    for (int cycle = cut + 1; cycle <= length; cycle++)
      if (master.miso_bits[length-cycle] !== 1'b0) begin
        error($sformatf("%s: MISO %b in SCK cycle %0d", what, master.miso_bits[length-cycle], cycle));
        break;
      end
    expect_quiet_address(what);
    expect_ignored(accesses_before, what, "split_drive");
    expect_read(16'h0804, 1'b0, $sformatf("read after a %s", what));
    expect_quiet_address($sformatf("read after a %s", what));
  endtask

  // transfer whose spi_cs_n falls at offset from the release edge of a reset
  task automatic start_near_release(input logic [7:0] command, input realtime offset, output int accesses_before);
    logic [31:0] unused;
    @(posedge clk);
    fork
      begin
        #(1ns);
        rst = 1'b1;
        #(400ns);
        rst = 1'b0;
        accesses_before = reads + writes;
        watch_quiet();
      end
      begin
        #(400ns + offset);
        master.transfer(command, 16'h0900, 32'h3C5A_0FF0, 1000, unused);
      end
    join
  endtask

  task automatic expect_served(input logic [7:0] command, input int accesses_before, input string what);
    logic [7:0] status;
    if (master.status_byte !== {STATUS_MARK, 4'b0000})
      error($sformatf("%s: status byte %02x, expected the reset value a0", what, master.status_byte));
    if (reads + writes != accesses_before + 1 || last_address != 16'h0900 || last_write != (command == SPI_WRITE))
      error($sformatf("%s: %0d bus accesses, last to %04x with write %0d", what, reads + writes - accesses_before,
                      last_address, last_write));
    if (command == SPI_READ) begin
      if (master.miso_bits[39:32] !== {STATUS_MARK, 4'b0000} || master.miso_bits[31:0] !== read_value(16'h0900))
        error($sformatf("%s: read status %02x data %08x", what, master.miso_bits[39:32], master.miso_bits[31:0]));
    end else if (last_data != 32'h3C5A_0FF0) begin
      error($sformatf("%s: write data %08x", what, last_data));
    end
    master.last_outcome(status);
    if (status !== {STATUS_MARK, 4'b0000}) error($sformatf("%s: next status byte %02x", what, status));
  endtask

  localparam int EDGE_PS [15] = '{-70000, -50000, -30000, -21000, -20100, -20001, -20000, -19999, -19900, -19000,
                                  -10000, 10000, 30000, 50000, 70000};
  localparam int WINDOW_PS [5] = '{-100, -1, 0, 1, 100};

  logic [31:0] unused;
  int writes_before;
  int unknown_before;
  int reads_before;
  int accesses_before;
  int setup_before;
  logic [7:0] status;
  bit served;

  initial begin
    #(200ns);
    rst = 1'b0;
    #(200ns);

    // miso released while deselected
    if (miso_pin !== 1'bz) error("spi_miso driven while spi_cs_n is high");

    // write, then its outcome in the first byte of the next transfer
    master.write(16'h0108, 32'hDEAD_BEEF);
    if (writes != 1 || last_address != 16'h0108 || last_data != 32'hDEAD_BEEF)
      error($sformatf("write: %0d writes, address %04x data %08x", writes, last_address, last_data));
    expect_status({STATUS_MARK, 4'b0000}, "write");
    if (miso_pin !== 1'bz) error("spi_miso driven after a transfer");

    // reads answered within the dummy cycles, at every answer time that fits
    for (int cycles = 1; cycles <= 30; cycles += 3) begin
      answer_cycles = cycles;
      expect_read(16'(16'h0200 + 4 * cycles), 1'b0, $sformatf("read answered after %0d cycles", cycles));
      expect_status({STATUS_MARK, 4'b0000}, "read answered in time");
    end

    // an answer after the 31st rising edge is too late and the read fails with zero data
    answer_cycles = 45;
    expect_read(16'h0300, 1'b1, "late answer");
    expect_status({STATUS_MARK, 4'b0001}, "late answer");
    answer_cycles = 2;

    // failed and invalid answers from the register file
    answer_failed = 1;
    expect_read(16'h0304, 1'b1, "failed read");
    expect_status({STATUS_MARK, 4'b0001}, "failed read");
    master.write(16'h0304, 32'h1);
    expect_status({STATUS_MARK, 4'b0001}, "failed write");
    answer_failed = 0;
    answer_invalid = 1;
    expect_read(16'h0308, 1'b1, "invalid read");
    expect_status({STATUS_MARK, 4'b0011}, "invalid read");
    master.write(16'h0308, 32'h1);
    expect_status({STATUS_MARK, 4'b0011}, "invalid write");
    answer_invalid = 0;

    // unknown command: no bus access, invalid and failed
    writes_before = writes;
    reads_before = reads;
    master.transfer(8'h55, 16'h0010, 32'h1234_5678, 56, unused);
    expect_status({STATUS_MARK, 4'b0011}, "unknown command");
    if (writes != writes_before || reads != reads_before) error("unknown command reached the register bus");

    // CS_N rising before the last bit aborts a write at any point, and a read after the address
    for (int bits = 8; bits < 56; bits += 5) begin
      writes_before = writes;
      master.transfer(SPI_WRITE, 16'h0400, 32'hFFFF_0000, bits, unused);
      expect_status({STATUS_MARK, 4'b1001}, $sformatf("write aborted after %0d bits", bits));
      if (writes != writes_before) error($sformatf("write aborted after %0d bits reached the register bus", bits));
    end
    for (int bits = 30; bits < 64; bits += 7) begin
      master.transfer(SPI_READ, 16'h0404, 32'h0, bits, unused);
      expect_status({STATUS_MARK, 4'b1001}, $sformatf("read aborted after %0d bits", bits));
    end

    // reads and writes cut at every SCK cycle after the command, with every data bit 1, then a status byte or
    // none before a whole read
    expect_quiet_address("transfers before the cut reads");
    answer_ones = 1;
    for (int bits = 9; bits < 64; bits++) begin
      master.transfer(SPI_READ, 16'h0700, 32'h0, bits, unused);
      expect_quiet_address($sformatf("read cut after %0d cycles", bits));
      expect_status({STATUS_MARK, 4'b1001}, $sformatf("read cut after %0d cycles", bits));
      expect_read(16'h0704, 1'b0, $sformatf("read after a read cut after %0d cycles and a status byte", bits));
      expect_quiet_address($sformatf("read after a read cut after %0d cycles and a status byte", bits));
      master.transfer(SPI_READ, 16'h0700, 32'h0, bits, unused);
      expect_read(16'h0708, 1'b0, $sformatf("read right after a read cut after %0d cycles", bits));
      expect_quiet_address($sformatf("read right after a read cut after %0d cycles", bits));
    end
    for (int bits = 9; bits < 56; bits++) begin
      master.transfer(SPI_WRITE, 16'h0710, 32'hFFFF_FFFF, bits, unused);
      expect_quiet_address($sformatf("write cut after %0d cycles", bits));
      expect_read(16'h0714, 1'b0, $sformatf("read right after a write cut after %0d cycles", bits));
      expect_quiet_address($sformatf("read right after a write cut after %0d cycles", bits));
    end
    answer_ones = 0;

    // fewer than 8 SCK cycles change nothing, so the earlier outcome is still reported
    master.write(16'h0408, 32'h0000_0001);
    master.transfer(SPI_WRITE, 16'h0408, 32'h0, 5, unused);
    expect_status({STATUS_MARK, 4'b0000}, "transfer of 5 bits after a good write");

    // the write takes effect at bit 56 even if SCK runs on
    writes_before = writes;
    master.transfer(SPI_WRITE, 16'h040C, 32'h0BAD_F00D, 64, unused);
    if (writes != writes_before + 1 || last_data != 32'h0BAD_F00D) error("write with extra SCK cycles not taken once");
    if (unused !== 32'h0) error($sformatf("MISO not held at 0 after the last bit: %08x", unused));
    expect_status({STATUS_MARK, 4'b0000}, "write with extra SCK cycles");

    // the irq bit follows the pin when each status byte starts
    irq = 1'b1;
    #(100ns);
    expect_status({STATUS_MARK, 4'b0100}, "status with irq high");
    expect_read(16'h0500, 1'b0, "read with irq high");
    if (master.miso_bits[39:32] !== {STATUS_MARK, 4'b0100})
      error($sformatf("read status with irq high %02x", master.miso_bits[39:32]));
    irq = 1'b0;
    #(100ns);

    if (master.setup_violations != 0)
      error($sformatf("MISO changed inside the 10 ns setup time %0d times", master.setup_violations));
    if (master.unknown_bits != 0) error($sformatf("MISO unknown at %0d sampling edges", master.unknown_bits));
    expect_quiet_address("transfers after the cut reads");

    check = "reset_cut";

    // reset in the middle of a transfer leaves the slave ready for the next one, and the rest of the cut
    // transfer is ignored
    writes_before = writes;
    fork
      master.transfer(SPI_WRITE, 16'h0600, 32'h1, 56, unused);
      begin
        #(2us);
        rst = 1'b1;
        #(100ns);
        rst = 1'b0;
        accesses_before = reads + writes;
        watch_quiet();
      end
    join
    #(200ns);
    address_bits_before = master.address_cycle_bits;
    expect_ignored(accesses_before, "write cut by a reset", "reset_cut");
    if (writes != writes_before) error("write cut by a reset reached the register bus");
    expect_read(16'h0604, 1'b0, "read after a reset in mid-transfer");
    expect_quiet_address("read after a reset in mid-transfer");

    // the SCK cycles that follow are at 10 MHz, sampled with setup, and never unknown
    setup_before = master.setup_violations;
    unknown_before = master.unknown_bits;

    // reads and writes held after every SCK cycle while a reset comes and goes
    check = "split";
    for (int cut = 1; cut < 64; cut++) split_by_reset(SPI_READ, cut);
    for (int cut = 1; cut < 56; cut++) split_by_reset(SPI_WRITE, cut);

    // spi_cs_n falling before the release edge is ignored, after it is served
    check = "release_edge";
    foreach (EDGE_PS[i]) begin
      for (int kind = 0; kind < 2; kind++) begin
        automatic logic [7:0] command = kind == 0 ? SPI_READ : SPI_WRITE;
        automatic string name = kind == 0 ? "read" : "write";
        automatic string what = $sformatf("%s with spi_cs_n falling %0d ps from the release edge", name, EDGE_PS[i]);
        start_near_release(command, 1ps * EDGE_PS[i], accesses_before);
        if (EDGE_PS[i] < 0) begin
          if (master.miso_bits !== 64'h0) error($sformatf("%s: MISO %016x", what, master.miso_bits));
          expect_ignored(accesses_before, what, "edge_drive");
        end else begin
          expect_served(command, accesses_before, what);
        end
        expect_read(16'h0904, 1'b0, $sformatf("read after a %s", what));
        expect_quiet_address(what);
      end
    end

    // within 0.1 ns of the release edge either outcome is allowed, but never a part of a transfer
    foreach (WINDOW_PS[i]) begin
      automatic string what = $sformatf("read with spi_cs_n falling %0d ps from the release edge", WINDOW_PS[i]);
      start_near_release(SPI_READ, 1ps * WINDOW_PS[i], accesses_before);
      served = reads + writes != accesses_before || master.status_byte === {STATUS_MARK, 4'b0000};
      if (served) begin
        $display("%s: served", what);
        expect_served(SPI_READ, accesses_before, what);
      end else begin
        $display("%s: ignored", what);
        if (master.miso_bits !== 64'h0) error($sformatf("%s: MISO %016x", what, master.miso_bits));
        expect_ignored(accesses_before, what, "edge_drive");
      end
      expect_read(16'h0904, 1'b0, $sformatf("read after a %s", what));
      expect_quiet_address(what);
    end

    check = "reset_timing";
    if (master.setup_violations != setup_before)
      error($sformatf("MISO changed inside the 10 ns setup time %0d times around resets",
                      master.setup_violations - setup_before));
    if (master.unknown_bits != unknown_before)
      error($sformatf("MISO unknown at %0d sampling edges around resets", master.unknown_bits - unknown_before));

    foreach (CHECK_NAME[i])
      if (check_errors.exists(CHECK_NAME[i]))
        $display("FAIL spi_slave/%s: %0d errors, first: %s", CHECK_NAME[i], check_errors[CHECK_NAME[i]],
                 check_first[CHECK_NAME[i]]);
      else $display("PASS spi_slave/%s", CHECK_NAME[i]);
    if (errors == 0) $display("PASS spi_slave: %0d transfers at 10 MHz", master.transfers);
    else $display("FAIL spi_slave: %0d errors, first: %s", errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL spi_slave: timeout");
    $fatal(1);
  end

endmodule
