`timescale 1ps / 1ps
`include "tb_paths.svh"

module tb_top;
  import uwb_pkg::*;
  import reg_pkg::*;
  import eth_pkg::*;

  import "DPI-C" function int tb_open(input string directory, input string scenario);
  import "DPI-C" function void tb_set_ethernet(input longint destination_mac, input longint source_mac,
                                               input int source_ip, input int destination_ip,
                                               input int source_port, input int destination_port);
  import "DPI-C" function void tb_set_timebase(input real start_ps, input real ppm);
  import "DPI-C" function void tb_excuse(input real from_ps, input real to_ps, input string reason);
  import "DPI-C" function void tb_fail(input string reason);
  import "DPI-C" function void tb_note(input string text);
  import "DPI-C" function void tb_configure_model(input int factor, input int threshold);
  import "DPI-C" function void tb_core_reset(input int asserted, input real time_ps);
  import "DPI-C" function void tb_fifo_words(input bit [79:0] a_word, input bit [79:0] b_word);
  import "DPI-C" function void tb_symbol(input bit [159:0] symbol, input int c31, input int det_valid,
                                         input int det_q, input int det_p, input int det_peak, input int aligned,
                                         input int b_delay, input real time_ps);
  import "DPI-C" function void tb_trace(input int symbol_number, input int z, input int bit_value,
                                        input bit [47:0] taps, input bit [79:0] weights, input int window,
                                        input bit [223:0] sums, input bit [239:0] limits,
                                        input bit [911:0] running);
  import "DPI-C" function int tb_b_delay_expected();
  import "DPI-C" function int tb_tap_moves();
  import "DPI-C" function real tb_first_good_after(input real time_ps);
  import "DPI-C" function int tb_model_count(input int kind);
  import "DPI-C" function int tb_split_frames();
  import "DPI-C" function int tb_finish(input real end_ps, input int need_trace);
  import "DPI-C" function void tb_plant();
  import "DPI-C" function void tb_set_capture_port(input int port);
  import "DPI-C" function void tb_capture_symbol(input bit [159:0] symbol);
  import "DPI-C" function void tb_capture_event(input int kind, input int post);
  import "DPI-C" function int tb_capture_packets(input int number);
  import "DPI-C" function int tb_capture_triggers();
  import "DPI-C" function void tb_plant_capture();

  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  // board
  logic osc_25m = 1'b0;
  logic adc_a_clk;
  logic adc_b_clk;
  logic [7:0] adc_a_primary, adc_a_auxiliary;
  logic [7:0] adc_b_primary, adc_b_auxiliary;
  logic rgmii_txc;
  logic rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic mdc;
  wire mdio;
  logic spi_sck, spi_mosi, spi_cs_n;
  logic spi_miso;
  logic irq;
  logic phy_rst_n;

  // board oscillator, 25 MHz scaled by osc_ppm from osc_start_ps; osc_stopped holds it low
  real osc_ppm = 0.0;
  realtime osc_start_ps = 0.0;
  bit osc_stopped = 1'b0;

  initial begin
    longint osc_edges = 0;
    realtime next_edge;
    #1;
    forever begin
      osc_edges++;
      next_edge = osc_start_ps + 20000.0 * (1.0 + osc_ppm * 1.0e-6) * real'(osc_edges);
      if (next_edge > $realtime) #(next_edge - $realtime);
      if (osc_stopped && !osc_25m) begin
        wait (!osc_stopped);
        osc_start_ps = $realtime;
        osc_edges = 0;
      end
      osc_25m = ~osc_25m;
    end
  end
  pullup (mdio);

  adc_source #(.ADC(0)) adc_a (.clk(adc_a_clk), .primary(adc_a_primary), .auxiliary(adc_a_auxiliary));
  adc_source #(.ADC(1)) adc_b (.clk(adc_b_clk), .primary(adc_b_primary), .auxiliary(adc_b_auxiliary));

  spi_master #(.SETUP_NS(5.0)) spi (.sck(spi_sck), .mosi(spi_mosi), .cs_n(spi_cs_n), .miso(spi_miso));

  rgmii_monitor phy (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));

  logic phy_drive;
  logic phy_value;
  mdio_phy #(.ADDRESS(PHY_ADDRESS)) management (.mdc(mdc), .mdio(mdio), .drive(phy_drive), .value(phy_value));
  assign mdio = phy_drive ? phy_value : 1'bz;

  uwb_rx_top dut (
      .osc_25m          (osc_25m),
      .adc_a_clk_p      (adc_a_clk),
      .adc_a_primary_p  (adc_a_primary),
      .adc_a_auxiliary_p(adc_a_auxiliary),
      .adc_b_clk_p      (adc_b_clk),
      .adc_b_primary_p  (adc_b_primary),
      .adc_b_auxiliary_p(adc_b_auxiliary),
      .rgmii_txc        (rgmii_txc),
      .rgmii_tx_ctl     (rgmii_tx_ctl),
      .rgmii_txd        (rgmii_txd),
      .rgmii_rxc        (1'b0),
      .rgmii_rx_ctl     (1'b0),
      .rgmii_rxd        (4'h0),
      .mdc              (mdc),
      .mdio             (mdio),
      .spi_sck          (spi_sck),
      .spi_mosi         (spi_mosi),
      .spi_miso         (spi_miso),
      .spi_cs_n         (spi_cs_n),
      .irq              (irq),
      .phy_rst_n        (phy_rst_n)
  );

  // core taps for the model
  logic fifo_read;

  always @(`TB_CORE_CLK) tb_core_reset(int'(`TB_CORE.rst), $realtime);

  always @(posedge `TB_CORE_CLK) begin
    if (!`TB_CORE.rst) begin
      if (fifo_read) tb_fifo_words(`TB_CORE.a_word, `TB_CORE.b_word);
      if (`TB_FRONT.sym_valid)
        tb_symbol(`TB_FRONT.sym, int'(`TB_FRONT.sym_c31), int'(`TB_FRONT.det_valid), int'(`TB_FRONT.det_q),
                  int'(`TB_FRONT.det_p), int'(`TB_FRONT.det_peak), int'(`TB_FRONT.aligned),
                  int'(`TB_FRONT.b_delay), $realtime);
      if (`TB_CORE.trace_valid)
        tb_trace(int'(`TB_CORE.trace_symbol), int'($signed(`TB_CORE.trace_z)), int'(`TB_CORE.trace_bit),
                 `TB_CORE.trace_tap, `TB_CORE.trace_weight, int'(`TB_CORE.u_back.trace_window),
                 `TB_CORE.u_back.trace_sum, `TB_CORE.u_back.trace_limit, `TB_CORE.u_back.trace_running);
      if (`TB_CORE.a_rd != `TB_CORE.b_rd) tb_fail("FIFOs of A and B read apart");
    end
    fifo_read <= !`TB_CORE.rst && `TB_CORE.a_rd;
  end

  // lane taps after a start
  // From every sclk reset of an ADC until each of its lane taps has reached the register value, no sample may
  // enter its FIFO, so that alignment never sees a lane on its way through the eye.
  logic [1:0][15:0] lane_at_setting;
  bit [1:0] taps_walking = '0;
  realtime sclk_release[2] = '{0.0, 0.0};
  int early_words[2] = '{0, 0};

  for (genvar lane = 0; lane < 16; lane++) begin : lane_taps
    assign lane_at_setting[0][lane] = `TB_ADC_A.lanes[lane].delay.tap ==
                                      int'(`TB_REGISTERS.adc_a_value[CFG_LANE_DELAY + 7 * lane +: 7]);
    assign lane_at_setting[1][lane] = `TB_ADC_B.lanes[lane].delay.tap ==
                                      int'(`TB_REGISTERS.adc_b_value[CFG_LANE_DELAY + 7 * lane +: 7]);
  end

  task automatic watch_taps(input int adc, input logic rst, input logic write, input logic sweep);
    if (rst) begin
      taps_walking[adc] = 1'b1;
      sclk_release[adc] = $realtime;
    end else if (taps_walking[adc] && !sweep) begin
      if (write) begin
        if (early_words[adc] == 0)
          tb_fail($sformatf("ADC %0d: FIFO written %.3f us after its sclk release with lane taps %04x still moving",
                            adc, ($realtime - sclk_release[adc]) / 1.0e6, ~lane_at_setting[adc]));
        early_words[adc]++;
      end
      if (&lane_at_setting[adc]) begin
        taps_walking[adc] = 1'b0;
        if ($realtime - sclk_release[adc] > 100ns)
          tb_note($sformatf("ADC %0d: lane taps at their settings %.3f us after the sclk release at %.3f us, %0d FIFO words before",
                            adc, ($realtime - sclk_release[adc]) / 1.0e6, sclk_release[adc] / 1.0e6, early_words[adc]));
        early_words[adc] = 0;
      end
    end
  endtask

  always @(posedge dut.sclk_a)
    watch_taps(0, `TB_RST_SCLK_A, `TB_ADC_A.trimmed_valid, `TB_REGISTERS.adc_a_value[CFG_SCAN_SWEEP]);
  always @(posedge dut.sclk_b)
    watch_taps(1, `TB_RST_SCLK_B, `TB_ADC_B.trimmed_valid, `TB_REGISTERS.adc_b_value[CFG_SCAN_SWEEP]);

  // symbol bus and trigger as the capture buffer sees them
  int capture_post = int'(CAPTURE_POST_RESET);
  logic capture_armed_last = 1'b0;
  logic capture_in_reset = 1'b0;
  realtime trigger_time = 0;

  always @(posedge `TB_CORE_CLK) begin
    if (`TB_CORE.rst) begin
      if (!capture_in_reset) tb_capture_event(3, 0);
    end else begin
      if (`TB_CAPTURE.armed && !capture_armed_last) tb_capture_event(0, 0);
      if (`TB_CAPTURE.trigger) begin
        tb_capture_event(`TB_CAPTURE.trigger_start ? 1 : 2, capture_post);
        trigger_time = $realtime;
      end
      if (`TB_CAPTURE.sym_valid) tb_capture_symbol(`TB_CAPTURE.sym);
    end
    capture_in_reset <= `TB_CORE.rst;
    capture_armed_last <= !`TB_CORE.rst && `TB_CAPTURE.armed;
  end

  // scenario settings
  string scenario = "unnamed";
  string vectors = "";
  real clock_ppm = 0.0;
  real b_phase_ps = 0.0;
  real run_us = 400.0;
  real event_us = 0.0;
  real hold_us = 2.0;
  real recovery_us = 0.0;
  int need_trace = 1;
  int need_tap_move = 0;
  int need_split = 0;
  int header_errors_sent = -1;
  int crc_errors_sent = -1;
  real link_limit_us = 2000.0;
  realtime event_end = 0;

  localparam logic [47:0] DESTINATION_MAC = 48'h02_00_00_00_00_02;
  localparam logic [47:0] SOURCE_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] SOURCE_IP = 32'hC0A8_0A01;
  localparam logic [31:0] DESTINATION_IP = 32'hC0A8_0A02;
  localparam logic [15:0] SOURCE_PORT = 16'd5000;
  localparam logic [15:0] PAYLOAD_PORT = 16'd5001;
  localparam logic [15:0] CAPTURE_PORT = 16'd5002;
  localparam int CAPTURE_PACKETS = 360;

  task automatic check(input bit condition, input string reason);
    if (!condition) tb_fail(reason);
  endtask

  task automatic expect_status_ok(input string what);
    logic [7:0] status;
    spi.last_outcome(status);
    check(status[7:4] == STATUS_MARK && status[STATUS_FAILED] == 1'b0 && status[STATUS_INVALID] == 1'b0,
          $sformatf("%s: SPI status %02x", what, status));
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] readback;
    spi.write(address, value);
    spi.read(address, readback);
    check((readback & mask) == (value & mask),
          $sformatf("register %04x reads %08x after writing %08x", address, readback, value));
  endtask

  // the reg domain is up once the identification register reads back
  task automatic wait_for_registers();
    logic [31:0] id;
    for (int i = 0; i < 200; i++) begin
      spi.read(ADDR_ID, id);
      if (id == ID_VALUE) return;
      #(10us);
    end
    tb_fail($sformatf("identification register never read %08x", ID_VALUE));
  endtask

  task automatic configure_ethernet();
    write_checked(ADDR_ETH_DST_MAC_HI, 32'(DESTINATION_MAC[47:32]), 32'h0000_FFFF);
    write_checked(ADDR_ETH_DST_MAC_LO, DESTINATION_MAC[31:0], '1);
    write_checked(ADDR_ETH_SRC_MAC_HI, 32'(SOURCE_MAC[47:32]), 32'h0000_FFFF);
    write_checked(ADDR_ETH_SRC_MAC_LO, SOURCE_MAC[31:0], '1);
    write_checked(ADDR_ETH_SRC_IP, SOURCE_IP, '1);
    write_checked(ADDR_ETH_DST_IP, DESTINATION_IP, '1);
    write_checked(ADDR_ETH_PORTS, {PAYLOAD_PORT, SOURCE_PORT}, '1);
    write_checked(ADDR_ETH_CONTROL, 32'h1, 32'h1);
    tb_set_ethernet(longint'(DESTINATION_MAC), longint'(SOURCE_MAC), int'(SOURCE_IP), int'(DESTINATION_IP),
                    int'(SOURCE_PORT), int'(PAYLOAD_PORT));
  endtask

  // status from the core domain, read at 10 MHz SCK while traffic runs
  task automatic read_core_status(output logic [15:0] good, output logic [15:0] header, output logic [15:0] crc);
    logic [15:0] dropped;
    read_core_counters(good, header, crc, dropped);
  endtask

  task automatic read_core_counters(output logic [15:0] good, output logic [15:0] header, output logic [15:0] crc,
                                    output logic [15:0] dropped);
    logic [31:0] word1;
    logic [31:0] word2;
    spi.read(ADDR_CORE_STATUS_1, word1);
    spi.read(ADDR_CORE_STATUS_2, word2);
    good = word1[ST_FRAMES_GOOD-32+:16];
    header = word1[ST_HEADER_ERRORS-32+:16];
    crc = word2[ST_CRC_ERRORS-64+:16];
    dropped = word2[ST_FRAMES_DROPPED-64+:16];
  endtask

  task automatic poll_status_during(input realtime deadline);
    logic [15:0] good, header, crc, last_good;
    last_good = 0;
    while ($realtime < deadline) begin
      read_core_status(good, header, crc);
      check(!$isunknown({good, header, crc}), "core status read has unknown bits");
      check(good >= last_good || `TB_CORE.rst, $sformatf("good frame count went back from %0d to %0d", last_good, good));
      last_good = good;
      #(20us);
    end
  endtask

  // a domain reset forced in the testbench, with a register access timed to land as it ends
  task automatic force_reset(input string domain, input realtime length);
    tb_note($sformatf("%s reset forced at %.1f us for %.1f us", domain, $realtime / 1.0e6, length / 1.0e6));
    case (domain)
      "core": force `TB_RST_CORE = 1'b1;
      "eth": force `TB_RST_ETH = 1'b1;
      "reg": force `TB_RST_REG = 1'b1;
      "sclk_a": force `TB_RST_SCLK_A = 1'b1;
      "sclk_b": force `TB_RST_SCLK_B = 1'b1;
      default: tb_fail({"unknown reset domain ", domain});
    endcase
    #(length);
    event_end = $realtime;
    case (domain)
      "core": release `TB_RST_CORE;
      "eth": release `TB_RST_ETH;
      "reg": release `TB_RST_REG;
      "sclk_a": release `TB_RST_SCLK_A;
      "sclk_b": release `TB_RST_SCLK_B;
      default: ;
    endcase
  endtask

  // the write ends in the first reg cycles after the reset; it must be in use or fail, never be lost
  task automatic reset_with_access(input string domain);
    realtime length = hold_us * 1.0e6;
    realtime transfer = spi.transfer_time(SPI_WRITE);
    logic [31:0] config0 = {EL_THRESHOLD_RESET + 24'd1, ACQ_FACTOR_RESET};
    if (domain != "eth" && domain != "reg") tb_configure_model(int'(ACQ_FACTOR_RESET), int'(EL_THRESHOLD_RESET + 24'd1));

    // SPI is in the reg domain itself, so its access starts as the reset ends; the others end then
    fork
      force_reset(domain, length);
      begin
        if (domain == "reg") #(length + 20ns);
        else if (length > transfer) #(length - transfer);
        if (domain == "eth") spi.write(ADDR_ETH_SRC_IP, SOURCE_IP);
        else if (domain == "reg") spi.write(ADDR_SCRATCH, 32'h5A5A_0001);
        else spi.write(ADDR_CORE_CONFIG_0, config0);
      end
    join
    if (domain == "reg") begin
      logic [31:0] value;
      spi.read(ADDR_SCRATCH, value);
      check(value == 32'h5A5A_0001, $sformatf("scratch reads %08x after a write as reg left reset", value));
      spi.read(ADDR_ETH_CONTROL, value);
      check(value == 32'h0, $sformatf("ETH_CONTROL reads %08x after a reg reset", value));
      spi.read(ADDR_ETH_DST_IP, value);
      check(value == 32'h0, $sformatf("ETH_DST_IP reads %08x after a reg reset", value));
      spi.read(ADDR_CORE_CONFIG_0, value);
      check(value == {EL_THRESHOLD_RESET, ACQ_FACTOR_RESET},
            $sformatf("CORE_CONFIG_0 reads %08x after a reg reset", value));

      // eth is not reset here, so it must take the reset values from reg as any destination does
      check(`TB_ETH_CONFIG[CFG_ETH_ENABLE] == ETH_ENABLE_RESET &&
                `TB_ETH_CONFIG[CFG_ETH_DST_IP+:32] == 32'h0,
            $sformatf("eth still uses enable %0d and destination IP %08x %.1f us after the reg reset",
                      `TB_ETH_CONFIG[CFG_ETH_ENABLE], `TB_ETH_CONFIG[CFG_ETH_DST_IP+:32],
                      ($realtime - event_end) / 1.0e6));
      check(core_reset_after_event, "the sample path did not restart after the reg reset");
      configure_ethernet();
    end else if (domain != "eth") begin
      expect_status_ok($sformatf("write as %s left reset", domain));
      #(1us);
      wait (`TB_CORE.rst == 1'b0);
      @(posedge `TB_CORE_CLK);
      @(posedge `TB_CORE_CLK);
      #1;
      check(`TB_CORE.cfg_core[31:0] == config0,
            $sformatf("core uses configuration %08x after %s reset, last written %08x", `TB_CORE.cfg_core[31:0],
                      domain, config0));
    end
  endtask

  // The host holds a read of ID after SCK cycle 8 while the board oscillator stops. The oscillator PLL's LOCK is
  // registered by the oscillator, so it falls only when the oscillator returns, and reg and eth stay in reset
  // until the PLL locks again. The host finishes the read 150 us after the return.
  int spi_bus_accesses = 0;
  always @(posedge `TB_REG_CLK) if (`TB_SPI.bus_read || `TB_SPI.bus_write) spi_bus_accesses++;

  task automatic spi_split();
    localparam int CUT = 8;
    realtime returned;
    realtime released = 0;
    int quiet_faults = 0;
    realtime first_fault = 0;
    int accesses_before = 0;
    int address_bits_before = spi.address_cycle_bits;
    logic [31:0] value;
    logic [7:0] status;
    spi.hold_after = CUT;
    fork
      spi.read(ADDR_ID, value);
      begin
        wait (spi.held);
        #(1us);
        osc_stopped = 1'b1;
        tb_note($sformatf("oscillator stopped at %.1f us with an SPI read held after SCK cycle %0d", $realtime / 1.0e6,
                          CUT));
        #(hold_us * 1.0e6);
        osc_stopped = 1'b0;
        returned = $realtime;
        event_end = $realtime;
        fork
          begin
            wait (`TB_RST_REG == 1'b1);
            wait (`TB_RST_REG == 1'b0);
            released = $realtime;
            accesses_before = spi_bus_accesses;

            // MISO driven 0 from the first reg edge after the reset until spi_cs_n rises
            @(posedge `TB_REG_CLK);
            #1ns;
            while (spi_cs_n === 1'b0) begin
              if (spi_miso !== 1'b0) begin
                if (quiet_faults == 0) first_fault = $realtime;
                quiet_faults++;
              end
              #1ns;
            end
          end
          begin
            #(150us);
            spi.hold_after = 0;
          end
        join
      end
    join
    tb_note($sformatf("reg left reset %.1f us after the oscillator returned", (released - returned) / 1.0e6));
    check(released > returned && released < returned + 150us,
          $sformatf("reg was not reset and released within 150 us of the oscillator's return (%.1f us)",
                    (released - returned) / 1.0e6));

    for (int cycle = CUT + 1; cycle <= 64; cycle++)
      if (spi.miso_bits[64-cycle] !== 1'b0) begin
        tb_fail($sformatf("split read: MISO %b in SCK cycle %0d, bits after the cut %016x", spi.miso_bits[64-cycle],
                          cycle, spi.miso_bits & ((64'(1) << (64 - CUT)) - 1)));
        break;
      end
    check(spi.address_cycle_bits == address_bits_before,
          $sformatf("split read: MISO not 0 in %0d of SCK cycles 9 to 24", spi.address_cycle_bits - address_bits_before));
    check(quiet_faults == 0, $sformatf("split read: MISO not driven 0 for %0d ns after the reset, first at %.3f us",
                                       quiet_faults, first_fault / 1.0e6));

    // neither the status byte nor the register file sees the split read
    spi.last_outcome(status);
    check((status & ~(8'(1) << STATUS_IRQ)) == {STATUS_MARK, 4'b0000},
          $sformatf("status byte %02x after the split read, expected a0", status));
    check(spi_bus_accesses == accesses_before,
          $sformatf("split read: %0d register bus accesses after the reset", spi_bus_accesses - accesses_before));
    spi.read(ADDR_ID, value);
    check(value == ID_VALUE && (spi.status_byte & ~(8'(1) << STATUS_IRQ)) == {STATUS_MARK, 4'b0000} &&
              (spi.miso_bits[39:32] & ~(8'(1) << STATUS_IRQ)) == {STATUS_MARK, 4'b0000},
          $sformatf("ID reads %08x with status bytes %02x and %02x after the split read", value, spi.status_byte,
                    spi.miso_bits[39:32]));
    check(spi_bus_accesses == accesses_before + 1,
          $sformatf("%0d register bus accesses for one read after the split read", spi_bus_accesses - accesses_before));

    check(core_reset_after_event, "the sample path did not restart after the reg reset");
    configure_ethernet();
  endtask

  // R1 and R7: both ADC clocks stop mid-frame, two settings changed by an even number of writes, a command fails
  realtime clock_return = 0;
  // late_eye keeps the reset settings, because its stop can come in a frame, where the model would still track
  // with the old threshold
  task automatic clock_stop(input bit change_settings);
    logic [31:0] config0 = change_settings ? {24'h030000, 8'd22} : {EL_THRESHOLD_RESET, ACQ_FACTOR_RESET};
    logic [31:0] command_status;
    logic [31:0] lock_value;
    logic [31:0] search_value;
    logic [7:0] status;
    if (change_settings) begin
      spi.write(ADDR_CORE_CONFIG_0, {24'h020000, 8'd20});
      spi.write(ADDR_CORE_CONFIG_0, config0);
      tb_configure_model(22, 32'h030000);
    end
    adc_a.running = 1'b0;
    adc_b.running = 1'b0;
    tb_note($sformatf("ADC clocks stopped at %.1f us", $realtime / 1.0e6));
    #(20us);
    spi.write(ADDR_CONTROL, 32'(1) << CONTROL_CLEAR);
    #(2us);
    spi.read(ADDR_COMMAND_STATUS, command_status);
    check(command_status[COMMAND_ERROR+CONTROL_CLEAR] == 1'b1,
          $sformatf("counter clear during core reset did not fail, command status %08x", command_status));
    #(hold_us * 1.0e6 - 22us);
    adc_a.running = 1'b1;
    adc_b.running = 1'b1;
    clock_return = $realtime;
    event_end = $realtime;
    tb_note($sformatf("ADC clocks back at %.1f us", $realtime / 1.0e6));
    wait (`TB_CORE.rst == 1'b0);
    @(posedge `TB_CORE_CLK);
    #1;
    check(`TB_CORE.cfg_core[31:0] == config0,
          $sformatf("core leaves reset with configuration %08x, last written %08x", `TB_CORE.cfg_core[31:0], config0));

    // the lock count is frozen by now, and the search count still runs
    spi.read(ADDR_REACQUIRE_LOCK, lock_value);
    spi.read(ADDR_REACQUIRE_SEARCH, search_value);
    check(lock_value[REACQUIRE_DONE] == 1'b1 && search_value[REACQUIRE_DONE] == 1'b0 &&
          search_value[REACQUIRE_COUNT_BITS-1:0] > lock_value[REACQUIRE_COUNT_BITS-1:0],
          $sformatf("REACQUIRE_LOCK reads %08x and REACQUIRE_SEARCH %08x as the core leaves reset", lock_value,
                    search_value));
  endtask

  // ADC A alone stops; the core PLL's LOCK, registered by its reference, stays high meanwhile
  realtime lock_rise = 0;
  bit stale_lock_checked = 0;
  task automatic stale_lock();
    adc_a.running = 1'b0;
    tb_note($sformatf("ADC A clock stopped at %.1f us", $realtime / 1.0e6));
    #(hold_us * 1.0e6);
    check(`TB_PLL_LOCK == 1'b1, "core PLL LOCK was not stale high while ADC A was stopped, so nothing is tested");
    adc_a.running = 1'b1;
    clock_return = $realtime;
    event_end = $realtime;
    tb_note($sformatf("ADC A clock back at %.1f us", $realtime / 1.0e6));
    wait (`TB_CORE.rst == 1'b1);

    // +plant_stale_lock releases the core early, as a reset control that trusted the stale LOCK would
    if ($test$plusargs("plant_stale_lock")) begin
      #(5us);
      force `TB_RST_CORE = 1'b0;
    end
    wait (`TB_CORE.rst == 1'b0);
    stale_lock_checked = 1;
    check(lock_rise > clock_return,
          $sformatf("core reset released at %.1f us without a LOCK rise after the clock returned at %.1f us",
                    $realtime / 1.0e6, clock_return / 1.0e6));
    check(`TB_PLL_LOCKED == 1'b1, "core reset released while the core PLL runs off frequency");
    tb_note($sformatf("LOCK rose %.1f us and core reset was released %.1f us after the clock returned",
                      (lock_rise - clock_return) / 1.0e6, ($realtime - clock_return) / 1.0e6));
    if ($test$plusargs("plant_stale_lock")) release `TB_RST_CORE;
  endtask

  always @(posedge `TB_PLL_LOCK) lock_rise = $realtime;

  // reacquisition registers against the PLL model and the testbench's own times
  // The count starts at the monitor window that first sees sclk_a again, 0 to 10 us after the clock's
  // return, and stops a few reg cycles after its event. From that window to the PLL reset release are
  // one or two windows, so REACQUIRE_LOCK is the lock time plus 10 to 20 us.
  localparam realtime REACQUIRE_EARLY = 10.2us;
  localparam realtime REACQUIRE_LATE = 0.2us;
  realtime search_entry = 0;
  logic [2:0] receiver_state_last = ST_ALIGN;

  always @(posedge `TB_CORE_CLK) begin
    if (clock_return > 0 && search_entry < clock_return && receiver_state_last == ST_ALIGN &&
        `TB_CORE.state != ST_ALIGN)
      search_entry = $realtime;
    receiver_state_last <= `TB_CORE.state;
  end

  task automatic check_reacquire_count(input string name, input logic [31:0] value, input realtime measured);
    realtime counted = real'(value[REACQUIRE_COUNT_BITS-1:0]) * 20ns;
    check(value[REACQUIRE_DONE] == 1'b1, $sformatf("%s reads %08x after the link is back, not done", name, value));
    check(counted >= measured - REACQUIRE_EARLY && counted <= measured + REACQUIRE_LATE,
          $sformatf("%s counts %.3f us, the testbench measured %.3f us from the clock's return", name,
                    counted / 1.0e6, measured / 1.0e6));
  endtask

  task automatic check_reacquire();
    logic [31:0] lock_value;
    logic [31:0] search_value;
    realtime lock_time = real'(`TB_PLL_LOCK_TIME) * 1ns;
    realtime counted;
    spi.read(ADDR_REACQUIRE_LOCK, lock_value);
    spi.read(ADDR_REACQUIRE_SEARCH, search_value);
    // +wrong_reacquire adds 25 us to both readings
    if ($test$plusargs("wrong_reacquire")) begin
      lock_value += 32'd1250;
      search_value += 32'd1250;
    end
    check(lock_rise > clock_return && search_entry > clock_return,
          "no LOCK rise or no search after the clock's return, so the registers cannot be checked");
    check_reacquire_count("REACQUIRE_LOCK", lock_value, lock_rise - clock_return);
    check_reacquire_count("REACQUIRE_SEARCH", search_value, search_entry - clock_return);
    counted = real'(lock_value[REACQUIRE_COUNT_BITS-1:0]) * 20ns;
    check(counted >= lock_time + 10us && counted <= lock_time + 20us + REACQUIRE_LATE,
          $sformatf("REACQUIRE_LOCK counts %.3f us, the PLL model locks in %.3f us plus 10 to 20 us", counted / 1.0e6,
                    lock_time / 1.0e6));
    tb_note($sformatf("REACQUIRE_LOCK %08x (%.3f us), REACQUIRE_SEARCH %08x (%.3f us); LOCK rose %.3f us and the receiver searched %.3f us after the clock returned",
                      lock_value, counted / 1.0e6, search_value,
                      real'(search_value[REACQUIRE_COUNT_BITS-1:0]) * 20ns / 1.0e6, (lock_rise - clock_return) / 1.0e6,
                      (search_entry - clock_return) / 1.0e6));
  endtask

  // core PLL LOCK forced low in RUN, then in PLL_WAIT, EDGE_START, RELEASE_SCLK and RELEASE_CORE of the restarts that follow
  realtime pll_reset_rise = 0;
  always @(posedge `TB_PLL_RST) pll_reset_rise = $realtime;

  bit lock_loss_active = 1'b0;
  realtime last_loss = 0;

  // a core release needs a LOCK rise after the PLL reset that followed the last loss; a release
  // already under way when LOCK fell in RELEASE_CORE is let through
  always @(negedge `TB_CORE.rst)
    if (lock_loss_active && $realtime - last_loss > 100ns) begin
      check(lock_rise > pll_reset_rise && pll_reset_rise > last_loss,
            $sformatf("core released at %.3f us without a LOCK rise after the PLL reset that followed %.3f us",
                      $realtime / 1.0e6, last_loss / 1.0e6));
      check(`TB_PLL_LOCKED == 1'b1, "core released while the core PLL runs off frequency");
    end

  logic [2:0] reset_state_last = 3'd0;
  always @(posedge `TB_REG_CLK) begin
    if (lock_loss_active && `TB_RESET_STATE == 3'd0 && reset_state_last != 3'd0)
      tb_note($sformatf("reset sequence went from state %0d to HOLD at %.3f us", reset_state_last, $realtime / 1.0e6));
    reset_state_last <= `TB_RESET_STATE;
  end

  task automatic lock_loss();
    logic [2:0] targets[5] = '{3'd5, 3'd1, 3'd2, 3'd3, 3'd4};
    lock_loss_active = 1'b1;
    for (int k = 0; k < 5; k++) begin
      // each later state is met in the restart that the previous loss caused: PLL_WAIT once the new
      // LOCK is up, EDGE_START at its last step so that the synchronised LOCK falls just before the
      // sclk release, and RELEASE_SCLK and RELEASE_CORE as soon as they start
      case (k)
        1: begin
          wait (`TB_RESET_STATE == 3'd1 && `TB_PLL_LOCK == 1'b1);
          repeat (20) @(posedge `TB_REG_CLK);
        end
        2: begin
          wait (`TB_RESET_STATE == 3'd2);
          repeat (6) @(posedge `TB_REG_CLK);
        end
        3: wait (`TB_RESET_STATE == 3'd3);
        4: wait (`TB_RESET_STATE == 3'd4);
        default: ;
      endcase
      force `TB_PLL_LOCK = 1'b0;
      last_loss = $realtime;
      tb_note($sformatf("core PLL LOCK forced low at %.3f us, reset sequence state %0d", last_loss / 1.0e6,
                        `TB_RESET_STATE));
      #(1us);
      release `TB_PLL_LOCK;
      check(`TB_RESET_STATE == 3'd0, $sformatf("reset sequence in state %0d 1 us after LOCK fell in state %0d",
                                               `TB_RESET_STATE, targets[k]));
      check(pll_reset_rise > last_loss, $sformatf("core PLL not reset after LOCK fell in state %0d", targets[k]));
      check(`TB_RST_SCLK_A && `TB_RST_SCLK_B && `TB_CORE.rst,
            $sformatf("sample path out of reset 1 us after LOCK fell in state %0d", targets[k]));

      // +plant_lock_release lets the core out of reset before the PLL has locked again
      if ($test$plusargs("plant_lock_release") && k == 0) begin
        force `TB_RST_CORE = 1'b0;
        #(2us);
        release `TB_RST_CORE;
      end
    end
    event_end = $realtime;
  endtask

  // lane delays at random taps inside the data eye, written while frames arrive; no frame is excused
  task automatic write_lane_delays();
    logic [31:0] value;
    for (int adc = 0; adc < 2; adc++)
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < 4; lane++) value[8*lane +: 8] = 8'(next_below(EYE_TAPS + 1));
        write_checked((adc == 0 ? ADDR_ADC_A_DELAY_0 : ADDR_ADC_B_DELAY_0) + 16'(4 * k), value, 32'h7F7F_7F7F);
      end
    tb_note($sformatf("lane delays written at %.1f us", $realtime / 1.0e6));
  endtask

  `include "deskew.svh"

  bit core_reset_after_event = 0;
  always @(posedge `TB_CORE.rst) if (event_us > 0.0 && $realtime >= event_us * 1.0e6) core_reset_after_event = 1;

  // counter clear, bounded by the model counts around it
  int clear_low[3] = '{0, 0, 0};
  int clear_high[3] = '{0, 0, 0};

  task automatic wait_command(input int command, input string what, input bit expect_error);
    logic [31:0] value;
    for (int i = 0; i < 50; i++) begin
      spi.read(ADDR_COMMAND_STATUS, value);
      if (!value[command]) break;
      #(1us);
    end
    check(!value[command], $sformatf("%s still busy, command status %08x", what, value));
    check(value[COMMAND_ERROR+command] == expect_error,
          $sformatf("%s %s, command status %08x", what, expect_error ? "did not fail" : "failed", value));
  endtask

  // detections on the symbol bus, which CORE_STATUS_0 counts
  int detection_events = 0;
  always @(posedge `TB_CORE_CLK) if (!`TB_CORE.rst && `TB_CORE.sym_valid && `TB_CORE.det_valid) detection_events++;

  // the count is forced three below its limit and must stop there
  task automatic detection_limit();
    logic [31:0] value;
    int events;
    realtime start;
    @(posedge `TB_CORE_CLK);
    force `TB_CORE.detections = 16'hFFFC;
    @(posedge `TB_CORE_CLK);
    release `TB_CORE.detections;
    events = detection_events;
    start = $realtime;
    while (detection_events < events + 5 && $realtime - start < 500us) #(1us);
    check(detection_events >= events + 5, "fewer than 5 detections within 500 us");
    spi.read(ADDR_CORE_STATUS_0, value);
    check(value[ST_DETECTIONS+:16] == 16'hFFFF,
          $sformatf("detection count reads %0d after %0d detections from 65,532", value[ST_DETECTIONS+:16],
                    detection_events - events));
    tb_note($sformatf("detection count reads %0d after %0d detections from 65,532", value[ST_DETECTIONS+:16],
                      detection_events - events));
  endtask

  task automatic clear_counters();
    logic [15:0] good, header, crc, dropped;
    logic [31:0] status;
    int detections_at_done;
    int detections_at_write;
    int detections_at_read;
    for (int k = 0; k < 3; k++) clear_low[k] = tb_model_count(k);
    detections_at_write = detection_events;
    spi.write(ADDR_CONTROL, 32'(1) << CONTROL_CLEAR);
    expect_status_ok("counter clear");
    wait_command(CONTROL_CLEAR, "counter clear", 1'b0);
    for (int k = 0; k < 3; k++) clear_high[k] = tb_model_count(k);
    detections_at_done = detection_events;
    read_core_counters(good, header, crc, dropped);
    check(int'(good) + int'(dropped) <= tb_model_count(0) - clear_low[0],
          $sformatf("%0d good and %0d dropped frames counted after the clear, the model decoded %0d since", good,
                    dropped, tb_model_count(0) - clear_low[0]));

    // the detection count restarts from 0 between the write and the end of the command
    detections_at_read = detection_events;
    spi.read(ADDR_CORE_STATUS_0, status);
    check(int'(status[ST_DETECTIONS+:16]) <= detection_events - detections_at_write &&
          int'(status[ST_DETECTIONS+:16]) >= detections_at_read - detections_at_done,
          $sformatf("detection count reads %0d after CLEAR, with %0d detections on the bus since the write",
                    status[ST_DETECTIONS+:16], detection_events - detections_at_write));
    tb_note($sformatf("counters cleared at %.1f us with %0d good frames decoded, detection count %0d after it",
                      $realtime / 1.0e6, clear_low[0], status[ST_DETECTIONS+:16]));
  endtask

  // MDIO through the registers
  localparam logic [15:0] PHY_ID_1 = 16'h0022;
  localparam logic [15:0] PHY_ADVERTISE = 16'h01E1;

  function automatic logic [31:0] mdio_command(input bit read, input logic [4:0] register, input logic [15:0] data);
    return (32'(read) << MDIO_READ) | (32'(PHY_ADDRESS) << MDIO_PHY) | (32'(register) << MDIO_REGISTER) | 32'(data);
  endfunction

  task automatic mdio_wait(input realtime start, output logic [15:0] data);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      spi.read(ADDR_MDIO_STATUS, status);
      if (!status[MDIO_BUSY]) break;
      #(2us);
    end
    check(!status[MDIO_BUSY], "MDIO still busy 80 us after its command");
    check($realtime - start >= 28us, $sformatf("MDIO busy cleared %.1f us after the command",
                                                    ($realtime - start) / 1.0e6));
    data = status[15:0];
  endtask

  task automatic mdio_check();
    logic [31:0] value;
    logic [15:0] data;
    logic [7:0] status;
    realtime start;
    logic [15:0] expected_id = $test$plusargs("wrong_phy_id") ? PHY_ID_1 ^ 16'h0001 : PHY_ID_1;
    spi.write(ADDR_IRQ_STATUS, '1);
    write_checked(ADDR_IRQ_ENABLE, 32'(1) << IRQ_MDIO_DONE, '1);

    spi.write(ADDR_MDIO_COMMAND, mdio_command(1'b0, 5'd4, PHY_ADVERTISE));
    start = $realtime;
    expect_status_ok("MDIO write command");
    spi.write(ADDR_MDIO_COMMAND, mdio_command(1'b1, 5'd2, 16'h0));
    spi.last_outcome(status);
    check(status[STATUS_FAILED] == 1'b1, $sformatf("MDIO command while busy reports status %02x", status));
    spi.read(ADDR_LAST_ERROR, value);
    check(value[15:0] == ADDR_MDIO_COMMAND && value[ERROR_WRITE] && !value[ERROR_INVALID],
          $sformatf("LAST_ERROR %08x after the refused MDIO command", value));
    mdio_wait(start, data);
    check(irq == 1'b1, "irq low after MDIO_DONE with its enable set");
    spi.read(ADDR_IRQ_STATUS, value);
    check(value[IRQ_MDIO_DONE] && value[IRQ_ACCESS_ERROR], $sformatf("IRQ_STATUS %08x after the MDIO write", value));
    spi.write(ADDR_IRQ_STATUS, 32'(1) << IRQ_MDIO_DONE);
    #(100ns);
    check(irq == 1'b0, "irq still high after MDIO_DONE was cleared");

    spi.write(ADDR_MDIO_COMMAND, mdio_command(1'b1, 5'd2, 16'h0));
    start = $realtime;
    expect_status_ok("MDIO read command");
    mdio_wait(start, data);
    check(data == expected_id, $sformatf("MDIO read of PHY register 2 returned %04x, the PHY holds %04x", data,
                                         expected_id));
    spi.write(ADDR_MDIO_COMMAND, mdio_command(1'b1, 5'd4, 16'h0));
    start = $realtime;
    mdio_wait(start, data);
    check(data == PHY_ADVERTISE, $sformatf("MDIO read of PHY register 4 returned %04x after writing %04x", data,
                                           PHY_ADVERTISE));
    check(management.writes == 1 && management.reads == 2,
          $sformatf("PHY saw %0d writes and %0d reads, expected 1 and 2", management.writes, management.reads));
    write_checked(ADDR_IRQ_ENABLE, 32'h0, '1);
    spi.write(ADDR_IRQ_STATUS, '1);
  endtask

  // register sweep
  task automatic register_sweep();
    logic [31:0] value;
    logic [7:0] status;
    spi.read(ADDR_VERSION, value);
    check(value == VERSION_VALUE, $sformatf("VERSION reads %08x", value));
    spi.read(ADDR_RESET_STATUS, value);
    check(value[2:0] == 3'd5 && value[11:8] == 4'hF, $sformatf("RESET_STATUS reads %08x while running", value));
    spi.read(ADDR_CLOCK_STATUS, value);
    check(value[3:0] == 4'hF && value[11:8] == 4'hF, $sformatf("CLOCK_STATUS reads %08x while running", value));
    spi.read(ADDR_CLOCK_COUNT_0, value);
    check(value[15:0] >= 1240 && value[15:0] <= 1260 && value[31:16] >= 1240 && value[31:16] <= 1260,
          $sformatf("CLOCK_COUNT_0 reads %08x", value));
    spi.read(ADDR_CLOCK_COUNT_1, value);
    check(value[15:0] >= 990 && value[15:0] <= 1010 && value[31:16] >= 1240 && value[31:16] <= 1260,
          $sformatf("CLOCK_COUNT_1 reads %08x", value));
    spi.read(ADDR_CORE_STATUS_0, value);
    check(value[3] == 1'b1 && value[10] == 1'b0 && value[2:0] >= ST_SEARCH && value[2:0] <= ST_PAYLOAD,
          $sformatf("CORE_STATUS_0 reads %08x while running", value));
    spi.read(ADDR_CORE_STATUS_3, value);
    check(value == 32'h0, $sformatf("CORE_STATUS_3 reads %08x with no test pattern", value));
    spi.read(ADDR_ADC_A_STATUS, value);
    check(value[8] == 1'b1 && value[9] == 1'b0, $sformatf("ADC_A_STATUS reads %08x", value));
    spi.read(ADDR_ADC_B_STATUS, value);
    check(value[8] == 1'b1 && value[9] == 1'b0, $sformatf("ADC_B_STATUS reads %08x", value));
    spi.read(ADDR_ETH_STATUS, value);
    check(value[15:0] > 0, $sformatf("ETH_STATUS reads %08x with frames sent", value));
    for (int k = 0; k < 4; k++) begin
      write_checked(ADDR_ADC_A_DELAY_0 + 16'(4 * k), 32'h0, '1);
      write_checked(ADDR_ADC_B_DELAY_0 + 16'(4 * k), 32'h0, '1);
    end
    write_checked(ADDR_ADC_A_TRIM, 32'h0, '1);
    write_checked(ADDR_ADC_B_TRIM, 32'h0, '1);

    spi.read(16'h0100, value);
    spi.last_outcome(status);
    check(status[STATUS_INVALID] && status[STATUS_FAILED], $sformatf("read of 0x0100 reports status %02x", status));
    spi.write(ADDR_ID, 32'h0);
    spi.last_outcome(status);
    check(status[STATUS_INVALID], $sformatf("write to ID reports status %02x", status));
    spi.read(ADDR_LAST_ERROR, value);
    check(value[15:0] == ADDR_ID && value[ERROR_INVALID] && value[ERROR_WRITE],
          $sformatf("LAST_ERROR reads %08x after a write to ID", value));

    write_checked(ADDR_CONTROL, 32'(1) << CONTROL_PHY_RESET, 32'(1) << CONTROL_PHY_RESET);
    #(100ns);
    check(phy_rst_n == 1'b0, "phy_rst_n high with PHY_RESET set");
    write_checked(ADDR_CONTROL, 32'h0, 32'(1) << CONTROL_PHY_RESET);
    #(100ns);
    check(phy_rst_n == 1'b1, "phy_rst_n low with PHY_RESET clear");
  endtask

  // capture readouts
  real capture_us = 300.0;

  task automatic wait_capture_done(input realtime limit, input string what);
    logic [31:0] value;
    realtime start = $realtime;
    write_checked(ADDR_IRQ_ENABLE, 32'(1) << IRQ_CAPTURE_DONE, '1);
    value = 0;
    while (!value[IRQ_CAPTURE_DONE] && $realtime - start < limit) begin
      spi.read(ADDR_IRQ_STATUS, value);
      if (!value[IRQ_CAPTURE_DONE]) #(1us);
    end
    check(value[IRQ_CAPTURE_DONE], $sformatf("no CAPTURE_DONE within %.0f us of the %s", limit / 1.0e6, what));
    check(irq == 1'b1, "irq low with CAPTURE_DONE pending and enabled");
    spi.write(ADDR_IRQ_STATUS, 32'(1) << IRQ_CAPTURE_DONE);
  endtask

  task automatic wait_readout(input int number);
    realtime start = $realtime;
    logic [15:0] good, header, crc;
    while (tb_capture_packets(number) < CAPTURE_PACKETS && $realtime - start < 2.5ms) begin
      read_core_status(good, header, crc);
      #(20us);
    end
    check(tb_capture_packets(number) == CAPTURE_PACKETS,
          $sformatf("capture %0d: %0d packets within 2.5 ms", number, tb_capture_packets(number)));
    tb_note($sformatf("capture %0d read out by %.1f us", number, $realtime / 1.0e6));
  endtask

  // trigger through CONTROL
  task automatic trigger_command(input string what);
    realtime written = $realtime;
    spi.write(ADDR_CONTROL, 32'(1) << CONTROL_TRIGGER);
    expect_status_ok(what);
    wait_command(CONTROL_TRIGGER, what, 1'b0);
    check(trigger_time > written && trigger_time < $realtime,
          $sformatf("%s written at %.3f us, capture trigger taken at %.3f us", what, written / 1.0e6,
                    trigger_time / 1.0e6));
  endtask

  task automatic capture_scenario();
    write_checked(ADDR_ETH_CAPTURE, 32'(CAPTURE_PORT), '1);
    tb_set_capture_port(int'(CAPTURE_PORT));
    poll_status_during(capture_us * 1.0e6);

    capture_post = 100;
    write_checked(ADDR_CORE_CONFIG_1, 32'(capture_post), '1);
    #(2us);
    trigger_command("first TRIGGER");
    wait_capture_done(50us, "first TRIGGER");

    spi.write(ADDR_CONTROL, 32'(1) << CONTROL_TRIGGER);
    expect_status_ok("TRIGGER during the readout");
    wait_command(CONTROL_TRIGGER, "TRIGGER during the readout", 1'b1);

    register_sweep();
    mdio_check();
    detection_limit();
    clear_counters();
    wait_readout(0);

    // accepted after the readout, with symbols after T only
    #(5us);
    capture_post = 9300;
    write_checked(ADDR_CORE_CONFIG_1, 32'(capture_post), '1);
    #(2us);
    trigger_command("TRIGGER after the readout");
    wait_capture_done(150us, "TRIGGER after the readout");
    wait_readout(1);

    // P = 0 ends the capture with the symbol before the detection
    #(5us);
    capture_post = 0;
    write_checked(ADDR_CORE_CONFIG_1, 32'(1) << 16, '1);
    wait_capture_done(300us, "capture on acquisition");
    capture_post = int'(CAPTURE_POST_RESET);
    write_checked(ADDR_CORE_CONFIG_1, 32'(CAPTURE_POST_RESET), '1);
    wait_readout(2);
    check(tb_capture_triggers() == 3, $sformatf("%0d captures triggered, expected 3", tb_capture_triggers()));
  endtask

  // a register-triggered capture read out while a train of maximum frames runs
  real train_capture_us = 0.0;

  task automatic train_capture();
    write_checked(ADDR_ETH_CAPTURE, 32'(CAPTURE_PORT), '1);
    tb_set_capture_port(int'(CAPTURE_PORT));
    poll_status_during(train_capture_us * 1.0e6);
    trigger_command("TRIGGER during the train");
    wait_capture_done(100us, "TRIGGER during the train");
    wait_readout(0);
    check(tb_capture_triggers() == 1,
          $sformatf("%0d captures triggered during the train, expected 1", tb_capture_triggers()));
  endtask

  // CLEAR issued with RESTART either completes before the core reset or fails after its write
  task automatic restart_with_clear();
    logic [31:0] value;
    spi.write(ADDR_CONTROL, (32'(1) << CONTROL_RESTART) | (32'(1) << CONTROL_CLEAR));
    event_end = $realtime;
    expect_status_ok("RESTART with CLEAR");
    #(5us);
    spi.read(ADDR_COMMAND_STATUS, value);
    check(!value[CONTROL_CLEAR], $sformatf("CLEAR still busy 5 us after RESTART, command status %08x", value));
    if (value[COMMAND_ERROR+CONTROL_CLEAR]) begin
      spi.read(ADDR_LAST_ERROR, value);
      check(value[15:0] == ADDR_CONTROL && value[ERROR_LATE],
            $sformatf("LAST_ERROR reads %08x after CLEAR failed at the restart", value));
      spi.read(ADDR_IRQ_STATUS, value);
      check(value[IRQ_ACCESS_ERROR], $sformatf("IRQ_STATUS reads %08x after CLEAR failed at the restart", value));
      tb_note("CLEAR pending at the restart failed");
    end else begin
      tb_note("CLEAR completed before the core reset");
    end
  endtask

  // seeded clock phases and frequencies; +seed on the command line overrides the case's tb.clock_seed
  localparam real ADC_PPM_LIMIT = 20.0;
  localparam real OSC_PPM_LIMIT = 50.0;
  // data is centred on each forwarded clock edge with 1 ns either side, 40 taps of 25 ps
  localparam int EYE_TAPS = 35;
  longint clock_seed = -1;
  longint unsigned random_state = 0;
  real delay_us = 0.0;
  realtime adc_start_ps = 1000.0;

  function automatic real next_uniform();
    longint unsigned z;
    random_state += 64'h9E37_79B9_7F4A_7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return real'(z >> 11) / 9007199254740992.0;
  endfunction

  function automatic int next_below(input int limit);
    return int'(next_uniform() * real'(limit)) % limit;
  endfunction

  task automatic randomize_clocks();
    random_state = longint'(clock_seed);
    clock_ppm = ADC_PPM_LIMIT * (2.0 * next_uniform() - 1.0);
    adc_start_ps = 1000.0 + 4000.0 * next_uniform();
    b_phase_ps = 2000.0 * (2.0 * next_uniform() - 1.0);
    osc_ppm = OSC_PPM_LIMIT * (2.0 * next_uniform() - 1.0);
    osc_start_ps = 40000.0 * next_uniform();
    tb_note($sformatf("clock seed %0d: ADC clocks %.3f ppm, ADC A from %.0f ps, ADC B phase %.0f ps, oscillator %.3f ppm from %.0f ps",
                      clock_seed, clock_ppm, adc_start_ps, b_phase_ps, osc_ppm, osc_start_ps));
  endtask

  realtime end_time;
  int b_delay_expected;
  logic [15:0] good, header, crc, dropped;
  int model_before[3];
  int model_after[3];
  real first_good;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    void'($value$plusargs("clock_ppm=%f", clock_ppm));
    void'($value$plusargs("b_phase_ps=%f", b_phase_ps));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("event_us=%f", event_us));
    void'($value$plusargs("hold_us=%f", hold_us));
    void'($value$plusargs("recovery_us=%f", recovery_us));
    void'($value$plusargs("need_trace=%d", need_trace));
    void'($value$plusargs("need_tap_move=%d", need_tap_move));
    void'($value$plusargs("need_split=%d", need_split));
    void'($value$plusargs("header_errors=%d", header_errors_sent));
    void'($value$plusargs("crc_errors=%d", crc_errors_sent));
    void'($value$plusargs("link_limit_us=%f", link_limit_us));
    void'($value$plusargs("capture_us=%f", capture_us));
    void'($value$plusargs("delay_us=%f", delay_us));
    void'($value$plusargs("train_capture_us=%f", train_capture_us));
    if (!$value$plusargs("seed=%d", clock_seed)) void'($value$plusargs("clock_seed=%d", clock_seed));
    // +stop_us ends a planted run early; the case's tb.run_us comes first on the command line
    void'($value$plusargs("stop_us=%f", run_us));
    end_time = run_us * 1.0e6;
    // the plusarg test matches by prefix, so the stale lock plant must not also corrupt a frame
    if ($test$plusargs("plant") && !$test$plusargs("plant_stale_lock")) tb_plant();
    if ($test$plusargs("wrong_capture_byte")) tb_plant_capture();

    if (tb_open(vectors, scenario) == 0) begin
      void'(tb_finish(0.0, 0));
      $fatal(1);
    end
    tb_configure_model(int'(ACQ_FACTOR_RESET), int'(EL_THRESHOLD_RESET));
    if (clock_seed >= 0) randomize_clocks();
    adc_a.ppm = clock_ppm;
    adc_b.ppm = clock_ppm;
    adc_a.start_ps = adc_start_ps;
    adc_b.start_ps = adc_start_ps + 500.0 * (1.0 + clock_ppm * 1.0e-6) + b_phase_ps;
    tb_set_timebase(adc_start_ps, clock_ppm);
    configure_lanes();

    wait_for_registers();
    configure_ethernet();
    if (fixed_taps) write_fixed_taps();

    if (event_us > 0.0) begin
      tb_excuse(event_us * 1.0e6 - 10.0e6, (event_us + hold_us + recovery_us) * 1.0e6, scenario);
      fork
        poll_status_during(event_us * 1.0e6 - 10us);
      join
      case (scenario)
        "reset_core": reset_with_access("core");
        "reset_eth": reset_with_access("eth");
        "reset_reg": reset_with_access("reg");
        "reset_sclk_a": reset_with_access("sclk_a");
        "reset_sclk_b": reset_with_access("sclk_b");
        "clock_stop": clock_stop(1'b1);
        "late_eye": clock_stop(1'b0);
        "stale_lock": stale_lock();
        "restart_register": restart_with_clear();
        "lock_loss": lock_loss();
        "spi_split": spi_split();
        default: tb_fail({"no event defined for scenario ", scenario});
      endcase
    end
    if (deskew) deskew_lanes();
    if (scenario == "capture") capture_scenario();
    if (train_capture_us > 0.0) train_capture();
    if (delay_us > 0.0) begin
      poll_status_during(delay_us * 1.0e6);
      write_lane_delays();
    end
    poll_status_during(end_time - 30us);

    // counters against the model's frames, once traffic has drained
    #(20us);
    for (int k = 0; k < 3; k++) model_before[k] = tb_model_count(k);
    read_core_counters(good, header, crc, dropped);
    for (int k = 0; k < 3; k++) model_after[k] = tb_model_count(k);
    tb_note($sformatf("core status: %0d good, %0d dropped, %0d header errors, %0d CRC errors", good, dropped, header,
                      crc));
    for (int k = 0; k < 3; k++) begin
      model_before[k] -= clear_high[k];
      model_after[k] -= clear_low[k];
    end
    check(int'(good) + int'(dropped) >= model_before[0] && int'(good) + int'(dropped) <= model_after[0],
          $sformatf("good and dropped frames read %0d + %0d, the model decoded %0d good", good, dropped,
                    model_after[0]));
    check(int'(header) >= model_before[1] && int'(header) <= model_after[1],
          $sformatf("header errors read %0d, the model saw %0d", header, model_after[1]));
    check(int'(crc) >= model_before[2] && int'(crc) <= model_after[2],
          $sformatf("CRC errors read %0d, the model saw %0d", crc, model_after[2]));
    check(management.errors == 0, {"MDIO: ", management.first_error});
    if (header_errors_sent >= 0)
      check(int'(header) == header_errors_sent,
            $sformatf("header errors read %0d, %0d frames were sent with a bad header", header, header_errors_sent));
    if (crc_errors_sent >= 0)
      check(int'(crc) == crc_errors_sent,
            $sformatf("CRC errors read %0d, %0d frames were sent with a bad frame check", crc, crc_errors_sent));
    check(spi.setup_violations == 0, $sformatf("MISO changed within the setup time %0d times", spi.setup_violations));
    check(spi.unknown_bits == 0, $sformatf("MISO unknown at %0d sampling edges", spi.unknown_bits));
    check(spi.address_cycle_bits == 0, $sformatf("MISO not 0 in %0d address cycles", spi.address_cycle_bits));

    b_delay_expected = tb_b_delay_expected();
    check(b_delay_expected >= 0, "model never finished interleave alignment");
    check(b_delay_expected < 0 || !`TB_FRONT.aligned || int'(`TB_FRONT.b_delay) == b_delay_expected,
          $sformatf("B delay %0d, model %0d", `TB_FRONT.b_delay, b_delay_expected));
    if (need_tap_move) check(tb_tap_moves() > 0, "no tap move seen, so R9 was not exercised");
    if (need_split) check(tb_split_frames() > 0, "no frame was delivered in two parts");
    if (scenario == "stale_lock") check(stale_lock_checked, "core reset was never released after the clock returned");
    if (scenario == "clock_stop" || scenario == "stale_lock" || scenario == "late_eye") check_reacquire();

    // time to link, from the end of the disturbance to the first frame received after it
    if (event_end > 0) begin
      first_good = tb_first_good_after(event_end);
      check(first_good > 0, "no good frame after the disturbance");
      if (first_good > 0) begin
        tb_note($sformatf("time to link %.1f us", (first_good - event_end) / 1.0e6));
        check(first_good - event_end <= link_limit_us * 1.0e6,
              $sformatf("time to link %.1f us exceeds %.0f us", (first_good - event_end) / 1.0e6, link_limit_us));
      end
    end

    if (tb_finish($realtime, need_trace) != 0) $fatal(1);
    $finish;
  end

  initial begin
    #1;
    #((run_us + 200.0) * 1.0e6);
    tb_fail("time-out");
    void'(tb_finish($realtime, need_trace));
    $fatal(1);
  end

endmodule
