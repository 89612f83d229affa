`timescale 1ps / 1ps

module tb_reg_spi;
  import uwb_pkg::*;
  import eth_pkg::*;
  import reg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic sclk_a_clk = 1'b0, sclk_b_clk = 1'b0, core_clk = 1'b0, eth_clk = 1'b0;
  logic sclk_a_rst = 1'b1, sclk_b_rst = 1'b1, core_rst = 1'b1, eth_rst = 1'b1;

  // the board oscillator can stop, which holds clk low
  bit oscillator_stopped = 1'b0;
  always #10000 clk = oscillator_stopped ? 1'b0 : ~clk;
  always #4000 sclk_a_clk = ~sclk_a_clk;
  always #4001 sclk_b_clk = ~sclk_b_clk;
  always #5000 core_clk = ~core_clk;
  always #3999 eth_clk = ~eth_clk;

  logic spi_sck, spi_mosi, spi_cs_n, spi_miso, spi_miso_oe;
  wire miso_pin = spi_miso_oe ? spi_miso : 1'bz;
  pulldown (miso_pin);

  logic bus_read, bus_write, bus_done, bus_failed, bus_invalid;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic irq, phy_reset_n, mdc, mdio_out, mdio_oe;
  logic sample_path_restart;
  logic [CFG_SCLK_BITS-1:0] sclk_a_config, sclk_b_config;
  logic sclk_a_config_load, sclk_b_config_load;
  logic [CFG_CORE_BITS-1:0] core_config;
  logic core_config_load, core_counter_clear, core_capture_trigger;
  logic [CFG_ETH_BITS-1:0] eth_config;
  logic eth_config_load;
  logic [STATUS_CORE_BITS-1:0] core_status;

  assign core_status = {96'h0, 16'h1234, 16'h0};

  localparam logic [31:0] REACQUIRE_LOCK_VALUE = 32'h8000_C350;
  localparam logic [31:0] REACQUIRE_SEARCH_VALUE = 32'h0001_2345;

  spi_master #(.SETUP_NS(5.0)) master (.sck(spi_sck), .mosi(spi_mosi), .cs_n(spi_cs_n), .miso(miso_pin));

  spi_slave slave (.clk, .rst, .spi_sck, .spi_mosi, .spi_cs_n, .spi_miso, .spi_miso_oe, .irq, .bus_read, .bus_write,
                   .bus_address, .bus_write_data, .bus_done, .bus_failed, .bus_invalid, .bus_read_data);

  reg_file registers (
      .clk, .rst, .bus_read, .bus_write, .bus_address, .bus_write_data, .bus_done, .bus_failed, .bus_invalid,
      .bus_read_data, .reset_sequence(3'd0), .clock_present(4'hF), .clock_correct(4'hF), .clock_count('0), .sample_path_restart, .irq, .phy_reset_n,
      .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1), .sclk_a_clk, .sclk_a_rst, .sclk_a_config, .sclk_a_config_load,
      .sclk_a_status('0), .sclk_b_clk, .sclk_b_rst, .sclk_b_config, .sclk_b_config_load, .sclk_b_status('0),
      .core_clk, .core_rst, .core_config, .core_config_load, .core_status, .core_counter_clear,
      .core_counter_clear_done(core_counter_clear), .core_counter_clear_error(1'b0), .core_capture_trigger,
      .core_capture_trigger_done(core_capture_trigger), .core_capture_trigger_error(1'b0),
      .core_frame_error(1'b0), .core_capture_done(1'b0), .eth_clk, .eth_rst, .eth_config, .eth_config_load,
      .eth_status('0),
      .reacquire_lock(REACQUIRE_LOCK_VALUE), .reacquire_search(REACQUIRE_SEARCH_VALUE));

  bit plant = $test$plusargs("plant");
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("error at %0t: %s", $time, text);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    master.read(address, value);
    if (plant && address == ADDR_ID) want ^= 32'h1;
    if (value !== want) error($sformatf("%s reads %08x, expected %08x", name, value, want));
  endtask

  task automatic expect_outcome(input bit failed, input string name);
    logic [7:0] status;
    master.last_outcome(status);
    if (status[7:4] != STATUS_MARK || status[STATUS_FAILED] != failed)
      error($sformatf("%s: status byte %02x, failed expected %0d", name, status, failed));
  endtask

  int bus_accesses = 0;
  always @(posedge clk) if (bus_read || bus_write) bus_accesses++;

  // from the first clk edge after the release of rst until spi_cs_n rises, MISO is driven and 0
  int quiet_faults;
  realtime first_fault;

  task automatic watch_quiet();
    quiet_faults = 0;
    @(posedge clk);
    #(1ns);
    while (spi_cs_n === 1'b0) begin
      if (spi_miso_oe !== 1'b1 || spi_miso !== 1'b0) begin
        if (quiet_faults == 0) first_fault = $realtime;
        quiet_faults++;
      end
      #(1ns);
    end
  endtask

  // read of ID held after SCK cycle cut while the oscillator stops for 2 us, which costs the oscillator PLL
  // its lock and resets reg and eth; the bus answers about 62 us after the oscillator returns, and the host
  // finishes the read 150 us after it
  task automatic split_by_oscillator_stop(input int cut);
    string what = $sformatf("read of ID split by a reg reset after SCK cycle %0d", cut);
    realtime returned;
    int accesses_before;
    int address_bits_before = master.address_cycle_bits;
    logic [31:0] data;
    logic [7:0] status;
    master.hold_after = cut;
    fork
      master.transfer(SPI_READ, ADDR_ID, 32'h0, 1000, data);
      begin
        wait (master.held);
        #(1us);
        oscillator_stopped = 1'b1;
        rst = 1'b1;
        eth_rst = 1'b1;
        #(2us);
        oscillator_stopped = 1'b0;
        returned = $realtime;
        #(62us);
        @(posedge clk);
        #(1ns);
        rst = 1'b0;
        eth_rst = 1'b0;
        accesses_before = bus_accesses;
        fork
          watch_quiet();
          begin
            #(returned + 150us - $realtime);
            master.hold_after = 0;
          end
        join
      end
    join

    for (int cycle = cut + 1; cycle <= 64; cycle++)
      if (master.miso_bits[64-cycle] !== 1'b0) begin
        error($sformatf("%s: MISO %b in SCK cycle %0d, bits after the cut %016x", what, master.miso_bits[64-cycle],
                        cycle, master.miso_bits & ((64'(1) << (64 - cut)) - 1)));
        break;
      end
    if (master.address_cycle_bits != address_bits_before)
      error($sformatf("%s: MISO not 0 in %0d of SCK cycles 9 to 24", what,
                      master.address_cycle_bits - address_bits_before));
    if (quiet_faults != 0)
      error($sformatf("%s: MISO not driven 0 for %0d ns after the reset, first at %0t", what, quiet_faults,
                      first_fault));

    // nothing of the cut read is reported or reaches the register file
    master.last_outcome(status);
    if ((status & ~(8'(1) << STATUS_IRQ)) !== {STATUS_MARK, 4'b0000})
      error($sformatf("%s: next status byte %02x, expected a0", what, status));
    if (bus_accesses != accesses_before)
      error($sformatf("%s: %0d bus accesses after the reset", what, bus_accesses - accesses_before));

    expect_read(ADDR_ID, ID_VALUE, $sformatf("ID after a %s", what));
    if ((master.status_byte & ~(8'(1) << STATUS_IRQ)) !== {STATUS_MARK, 4'b0000} ||
        (master.miso_bits[39:32] & ~(8'(1) << STATUS_IRQ)) !== {STATUS_MARK, 4'b0000})
      error($sformatf("ID after a %s: status bytes %02x and %02x, expected a0", what, master.status_byte,
                      master.miso_bits[39:32]));
    expect_read(ADDR_SCRATCH, 32'h0, $sformatf("SCRATCH after a %s", what));
    if (bus_accesses != accesses_before + 2)
      error($sformatf("%s: %0d bus accesses for two reads", what, bus_accesses - accesses_before));
  endtask

  logic [31:0] value;

  localparam int HELD = 20;
  localparam logic [15:0] HELD_ADDRESS [HELD] = '{
      ADDR_CORE_CONFIG_0, ADDR_CORE_CONFIG_1, ADDR_ETH_DST_MAC_HI, ADDR_ETH_DST_MAC_LO, ADDR_ETH_SRC_MAC_HI,
      ADDR_ETH_SRC_MAC_LO, ADDR_ETH_SRC_IP, ADDR_ETH_DST_IP, ADDR_ETH_PORTS, ADDR_ETH_CAPTURE,
      ADDR_ADC_A_TRIM, ADDR_ADC_A_DELAY_0, ADDR_ADC_A_DELAY_1, ADDR_ADC_A_DELAY_2, ADDR_ADC_A_DELAY_3,
      ADDR_ADC_B_TRIM, ADDR_ADC_B_DELAY_0, ADDR_ADC_B_DELAY_3, ADDR_ADC_A_SCAN, ADDR_ADC_B_SCAN};
  localparam logic [31:0] HELD_MASK [HELD] = '{
      32'hFFFF_FFFF, 32'h0003_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
      32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
      32'h0000_FF01, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
      32'h0000_FF01, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h000F_0FFF, 32'h000F_0FFF};

  // listed bits of the registers that are read only here, and of each vector
  localparam logic [15:0] READ_ONLY_ADDRESS [9] = '{
      ADDR_LAST_ERROR, ADDR_COMMAND_STATUS, ADDR_IRQ_STATUS, ADDR_RESET_STATUS, ADDR_CLOCK_STATUS,
      ADDR_MDIO_STATUS, ADDR_REACQUIRE_LOCK, ADDR_REACQUIRE_SEARCH, ADDR_CONTROL};
  localparam logic [31:0] READ_ONLY_MASK [9] = '{
      32'h0007_FFFF, 32'h0000_0606, 32'h0000_003F, 32'h0000_0F07, 32'h0000_0F0F,
      32'h0001_FFFF, 32'h80FF_FFFF, 32'h80FF_FFFF, 32'h0000_0100};
  localparam logic [CFG_CORE_BITS-1:0] CORE_ONES = {14'h0, 18'h3_FFFF, 32'hFFFF_FFFF};

  function automatic logic [CFG_ETH_BITS-1:0] eth_ones();
    eth_ones = '0;
    eth_ones[CFG_ETH_ENABLE] = 1'b1;
    eth_ones[CFG_ETH_DST_MAC +: 48] = '1;
    eth_ones[CFG_ETH_SRC_MAC +: 48] = '1;
    eth_ones[CFG_ETH_SRC_IP +: 32] = '1;
    eth_ones[CFG_ETH_DST_IP +: 32] = '1;
    eth_ones[CFG_ETH_SRC_PORT +: 16] = '1;
    eth_ones[CFG_ETH_DST_PORT +: 16] = '1;
    eth_ones[CFG_ETH_CAPTURE_PORT +: 16] = '1;
  endfunction

  function automatic logic [CFG_SCLK_BITS-1:0] sclk_ones();
    sclk_ones = '0;
    sclk_ones[CFG_TRIM_MANUAL] = 1'b1;
    sclk_ones[CFG_TRIM_OFFSET +: 8] = '1;
    sclk_ones[CFG_LANE_DELAY +: 7 * 16] = '1;
    sclk_ones[CFG_LANE_PREVIOUS +: 16] = '1;
    sclk_ones[CFG_SCAN_TAP +: 7] = '1;
    sclk_ones[CFG_SCAN_SWEEP] = 1'b1;
    sclk_ones[CFG_SCAN_LANE +: 4] = '1;
    sclk_ones[CFG_SCAN_TAG +: 4] = '1;
  endfunction

  initial begin
    #(200ns);
    rst = 1'b0;
    #(1us);
    {sclk_a_rst, sclk_b_rst, eth_rst} = '0;

    // reset values and read-write
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_VERSION, VERSION_VALUE, "VERSION");
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    master.write(ADDR_SCRATCH, 32'hA5C3_0F96);
    expect_outcome(1'b0, "scratch write");
    expect_read(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    master.write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_REACQUIRE_LOCK, REACQUIRE_LOCK_VALUE, "REACQUIRE_LOCK");
    master.write(ADDR_REACQUIRE_SEARCH, 32'h0);
    expect_outcome(1'b1, "write to REACQUIRE_SEARCH");
    expect_read(ADDR_REACQUIRE_SEARCH, REACQUIRE_SEARCH_VALUE, "REACQUIRE_SEARCH after a write");

    // core status while the core is in reset fails, and reads once it is out
    master.read(ADDR_CORE_STATUS_0, value);
    expect_outcome(1'b1, "core status read with the core in reset");
    core_rst = 1'b0;
    #(2us);
    expect_read(ADDR_CORE_STATUS_0, 32'h1234_0000, "CORE_STATUS_0");
    expect_outcome(1'b0, "core status read");

    // command into a domain in reset fails
    core_rst = 1'b1;
    #(1us);
    master.write(ADDR_CONTROL, 32'(1) << CONTROL_CLEAR);
    #(2us);
    master.read(ADDR_COMMAND_STATUS, value);
    if (value[COMMAND_ERROR+CONTROL_CLEAR] !== 1'b1) error($sformatf("clear during core reset: command status %08x", value));

    // an aborted transfer leaves the register alone
    master.transfer(SPI_WRITE, ADDR_SCRATCH, 32'h1111_2222, 40, value);
    expect_read(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH after an aborted write");

    // every held register loads from its own address only
    for (int i = 0; i < HELD; i++)
      master.write(HELD_ADDRESS[i], 32'h9E37_79B9 * 32'(i + 1));
    master.write(ADDR_ADC_A_STATUS, 32'hFFFF_FFFF);
    master.write(ADDR_ADC_B_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < HELD; i++)
      expect_read(HELD_ADDRESS[i], (32'h9E37_79B9 * 32'(i + 1)) & HELD_MASK[i], $sformatf("held register %04x", HELD_ADDRESS[i]));

    // bits not listed read as 0, ignore writes and stay out of the vectors sent to other domains
    core_rst = 1'b0;
    for (int i = 0; i < HELD; i++)
      master.write(HELD_ADDRESS[i], 32'hFFFF_FFFF);
    master.write(ADDR_ADC_B_DELAY_1, 32'hFFFF_FFFF);
    master.write(ADDR_ADC_B_DELAY_2, 32'hFFFF_FFFF);
    master.write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    master.write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    master.write(ADDR_ETH_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDR_ETH_CONTROL, 32'h0000_0001, "ETH_CONTROL written with ones");
    master.write(ADDR_CONTROL, 32'hFFFF_FEF8);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL with every unlisted bit written");
    master.write(ADDR_CONTROL, 32'hFFFF_FFF8);
    expect_read(ADDR_CONTROL, 32'h0000_0100, "CONTROL with PHY_RESET and every unlisted bit written");
    master.write(ADDR_CONTROL, 32'h0);
    for (int i = 0; i < HELD; i++)
      expect_read(HELD_ADDRESS[i], HELD_MASK[i], $sformatf("held register %04x written with ones", HELD_ADDRESS[i]));
    expect_read(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH written with ones");
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE written with ones");
    master.write(ADDR_IRQ_ENABLE, 32'h0);
    master.write(ADDR_CORE_CONFIG_1, 32'hFFFC_1200);
    expect_read(ADDR_CORE_CONFIG_1, 32'h0000_1200, "CORE_CONFIG_1 written with unlisted bits");
    master.write(ADDR_CORE_CONFIG_1, 32'hFFFF_FFFF);
    master.write(ADDR_MDIO_COMMAND, 32'hEC00_0000);
    expect_read(ADDR_MDIO_COMMAND, 32'h0, "MDIO_COMMAND written with unlisted bits");
    for (int poll = 0; poll < 10; poll++) begin
      master.read(ADDR_MDIO_STATUS, value);
      if (value[MDIO_BUSY] !== 1'b1) break;
      #(5us);
    end
    if (value[MDIO_BUSY] !== 1'b0) error("MDIO busy 60 us after a command");
    master.write(ADDR_MDIO_COMMAND, 32'hFFFF_FFFF);
    expect_read(ADDR_MDIO_COMMAND, 32'h13FF_FFFF, "MDIO_COMMAND written with ones");
    foreach (READ_ONLY_ADDRESS[i]) begin
      master.read(READ_ONLY_ADDRESS[i], value);
      if ((value & ~READ_ONLY_MASK[i]) !== 32'h0)
        error($sformatf("register %04x reads %08x, unlisted bits set", READ_ONLY_ADDRESS[i], value));
    end
    #(2us);
    if (core_config !== CORE_ONES) error($sformatf("core vector %016x after writes of ones, expected %016x", core_config, CORE_ONES));
    if (eth_config !== eth_ones()) error($sformatf("eth vector %064x after writes of ones, expected %064x", eth_config, eth_ones()));
    if (sclk_a_config !== sclk_ones()) error($sformatf("sclk_a vector %040x after writes of ones, expected %040x", sclk_a_config, sclk_ones()));
    if (sclk_b_config !== sclk_ones()) error($sformatf("sclk_b vector %040x after writes of ones, expected %040x", sclk_b_config, sclk_ones()));

    // reg reset while the host holds a read, as a stop of the board oscillator gives it
    master.write(ADDR_SCRATCH, 32'h0F1E_2D3C);
    split_by_oscillator_stop(8);
    master.write(ADDR_SCRATCH, 32'h0F1E_2D3C);
    split_by_oscillator_stop(4);

    if (master.setup_violations != 0) error($sformatf("MISO changed inside the setup time %0d times", master.setup_violations));
    if (master.unknown_bits != 0) error($sformatf("MISO unknown at %0d sampling edges", master.unknown_bits));

    if (errors == 0) $display("PASS reg_spi");
    else $display("FAIL reg_spi: %0d errors, first: %s", errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL reg_spi: timeout");
    $fatal(1);
  end

endmodule
