`timescale 1ps / 1ps

module tb_mdio;

  // clause 22 limits
  localparam realtime PERIOD_MIN = 400ns;
  localparam realtime HIGH_MIN   = 160ns;
  localparam realtime LOW_MIN    = 160ns;
  localparam realtime SETUP_MIN  = 10ns;
  localparam realtime HOLD_MIN   = 10ns;
  localparam realtime PHY_DELAY_MAX = 300ns;

  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic read = 1'b0;
  logic [4:0] phy_address = '0;
  logic [4:0] register_address = '0;
  logic [15:0] write_data = '0;
  logic mdio_in = 1'b1;

  logic busy, done, mdc, mdio_out, mdio_oe;
  logic [15:0] read_data;

  // reg clock 50 ppm fast: 10,000 ps high and 9,999 ps low
  always begin
    #10000 clk = 1'b1;
    #9999 clk = 1'b0;
  end

  bit plant = $test$plusargs("plant");
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("error at %.3f us: %s", $realtime / 1.0e6, text);
  endtask

  // the unit as reg_file builds it, and with the divider of 20 for the planted run
  logic        fixed_busy, fixed_done, fixed_mdc, fixed_mdio_out, fixed_mdio_oe;
  logic [15:0] fixed_read_data;
  logic        old_busy, old_done, old_mdc, old_mdio_out, old_mdio_oe;
  logic [15:0] old_read_data;

  mdio_master dut (
    .clk, .rst, .start, .read, .phy_address, .register_address, .write_data,
    .busy (fixed_busy), .done (fixed_done), .read_data (fixed_read_data),
    .mdc (fixed_mdc), .mdio_out (fixed_mdio_out), .mdio_oe (fixed_mdio_oe), .mdio_in
  );

  mdio_master #(.HALF_PERIOD(10)) old_divider (
    .clk, .rst, .start, .read, .phy_address, .register_address, .write_data,
    .busy (old_busy), .done (old_done), .read_data (old_read_data),
    .mdc (old_mdc), .mdio_out (old_mdio_out), .mdio_oe (old_mdio_oe), .mdio_in
  );

  assign busy      = plant ? old_busy      : fixed_busy;
  assign done      = plant ? old_done      : fixed_done;
  assign read_data = plant ? old_read_data : fixed_read_data;
  assign mdc       = plant ? old_mdc       : fixed_mdc;
  assign mdio_out  = plant ? old_mdio_out  : fixed_mdio_out;
  assign mdio_oe   = plant ? old_mdio_oe   : fixed_mdio_oe;

  // clock timing at the ports, within a transaction
  realtime period_min = 1s;
  realtime high_min = 1s;
  realtime low_min = 1s;
  realtime setup_min = 1s;
  realtime hold_min = 1s;
  realtime last_rise = -1;
  realtime last_fall = -1;
  realtime last_change = -1;
  bit      hold_open = 1'b0;
  int      rises = 0;

  always @(posedge mdc) begin
    if (last_rise >= 0) begin
      if ($realtime - last_rise < period_min) period_min = $realtime - last_rise;
      if ($realtime - last_rise < PERIOD_MIN)
        error($sformatf("MDC period %.2f ns", ($realtime - last_rise) / 1000.0));
    end
    if (last_fall >= 0) begin
      if ($realtime - last_fall < low_min) low_min = $realtime - last_fall;
      if ($realtime - last_fall < LOW_MIN)
        error($sformatf("MDC low for %.2f ns", ($realtime - last_fall) / 1000.0));
    end
    if (mdio_oe) begin
      if ($realtime - last_change < setup_min) setup_min = $realtime - last_change;
      if ($realtime - last_change < SETUP_MIN)
        error($sformatf("mdio setup %.2f ns", ($realtime - last_change) / 1000.0));
    end
    hold_open = mdio_oe;
    last_rise = $realtime;
    rises++;
  end

  always @(negedge mdc) begin
    if (last_rise >= 0) begin
      if ($realtime - last_rise < high_min) high_min = $realtime - last_rise;
      if ($realtime - last_rise < HIGH_MIN)
        error($sformatf("MDC high for %.2f ns", ($realtime - last_rise) / 1000.0));
    end
    last_fall = $realtime;
  end

  // the driven line changes when either the value or the enable does
  always @(mdio_out or mdio_oe) begin
    if (hold_open) begin
      if ($realtime - last_rise < hold_min) hold_min = $realtime - last_rise;
      if ($realtime - last_rise < HOLD_MIN)
        error($sformatf("mdio hold %.2f ns", ($realtime - last_rise) / 1000.0));
      hold_open = 1'b0;
    end
    last_change = $realtime;
  end

  // phy at the end of the MDC trace
  logic [15:0] registers[32];
  realtime phy_delay = PHY_DELAY_MAX;

  // pin and board allowances of the read budget
  realtime mdc_to_phy = 8ns;
  realtime phy_to_flop = 6ns;
  logic mdc_phy = 1'b0;
  logic phy_drive = 1'b0;
  logic phy_value = 1'b1;
  logic line;
  int position = 0;
  logic [1:0] opcode;
  logic [4:0] phy;
  logic [4:0] register;
  logic [15:0] data;
  logic [1:0] turnaround;
  int phy_writes = 0;

  always @(mdc) mdc_phy <= #(mdc_to_phy) mdc;

  assign line = mdio_oe ? mdio_out : phy_drive ? phy_value : 1'b1;
  always @(line) mdio_in <= #(phy_to_flop) line;

  always @(posedge clk)
    if (mdio_oe && phy_drive) error("receiver and PHY both drive mdio");

  always @(posedge mdc_phy) begin
    logic sampled;
    sampled = line;
    if (position < 32) begin
      if (sampled !== 1'b1) error($sformatf("preamble bit %0d is %b", position, sampled));
    end else if (position < 34) begin
      if (sampled !== (position == 33)) error("start of frame is not 01");
    end else if (position < 36) begin
      opcode = {opcode[0], sampled};
    end else if (position < 41) begin
      phy = {phy[3:0], sampled};
    end else if (position < 46) begin
      register = {register[3:0], sampled};
    end else if (opcode == 2'b01) begin
      if (position < 48) turnaround = {turnaround[0], sampled};
      else data = {data[14:0], sampled};
      if (position == 63) begin
        if (turnaround !== 2'b10) error($sformatf("write turnaround %b", turnaround));
        if (phy == PHY_ADDRESS) registers[register] = data;
        phy_writes++;
      end
    end else if (opcode == 2'b10 && position == 46 && sampled !== 1'b1) begin
      error("receiver still drives mdio in the read turnaround");
    end

    // read answer, each bit after the rising edge of the previous one
    if (opcode == 2'b10 && phy == PHY_ADDRESS && position >= 46 && position <= 63) begin
      automatic int bit_position = position;
      automatic logic [15:0] value = registers[register];
      fork
        begin
          #(phy_delay);
          phy_drive = bit_position != 63;
          phy_value = bit_position == 63 ? 1'b1 : bit_position == 46 ? 1'b0 : value[62 - bit_position];
        end
      join_none
    end
    position++;
  end

  // one transaction
  realtime busy_time;
  int done_pulses = 0;

  always @(posedge clk)
    if (done) done_pulses++;

  task automatic transaction(input bit read_op, input logic [4:0] register_number, input logic [15:0] value,
                             output logic [15:0] result);
    realtime began;
    int rises_before = rises;
    int done_before = done_pulses;

    @(negedge clk);
    position = 0;
    opcode = 'x;
    last_rise = -1;
    last_fall = -1;
    start = 1'b1;
    read = read_op;
    phy_address = PHY_ADDRESS;
    register_address = register_number;
    write_data = value;
    @(negedge clk);
    start = 1'b0;
    began = $realtime;
    if (!busy) error("busy not set after start");

    wait (!busy);
    busy_time = $realtime - began;
    repeat (2) @(negedge clk);
    if (rises - rises_before != 64) error($sformatf("%0d MDC periods in a transaction", rises - rises_before));
    if (done_pulses - done_before != 1) error($sformatf("%0d done pulses in a transaction", done_pulses - done_before));
    if (mdc !== 1'b0 || mdio_oe !== 1'b0) error("MDC or the mdio enable not at rest after a transaction");
    result = read_data;

    // the PHY lets go of mdio at most one delay after the last rising edge
    #1us;
  endtask

  logic [15:0] result;
  realtime delay_last_good;

  initial begin
    for (int i = 0; i < 32; i++) registers[i] = 16'(i * 16'h0101);
    registers[2] = 16'hAAAA;
    registers[3] = 16'h5555;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // write, then read back
    transaction(1'b0, 5'd4, 16'h01E1, result);
    if (registers[4] !== 16'h01E1) error($sformatf("PHY register 4 holds %04x after writing 01e1", registers[4]));
    if (phy_writes != 1) error($sformatf("%0d writes seen by the PHY", phy_writes));
    $display("transaction of %.2f us with MDC period %.2f ns", busy_time / 1.0e6, period_min / 1000.0);

    phy_delay = PHY_DELAY_MAX;
    for (int i = 2; i <= 4; i++) begin
      transaction(1'b1, 5'(i), 16'h0000, result);
      if (result !== registers[i])
        error($sformatf("read of register %0d at 300 ns PHY delay gave %04x, PHY holds %04x", i, result, registers[i]));
    end

    // alternating bits make a sample of the wrong bit fail on every bit
    phy_delay = 0;
    transaction(1'b1, 5'd2, 16'h0000, result);
    if (result !== registers[2]) error($sformatf("read at 0 ns PHY delay gave %04x", result));

    // hold case, every delay at zero
    mdc_to_phy = 0;
    phy_to_flop = 0;
    transaction(1'b1, 5'd3, 16'h0000, result);
    if (result !== registers[3]) error($sformatf("read with every delay at 0 ns gave %04x", result));
    mdc_to_phy = 8ns;
    phy_to_flop = 6ns;

    // latest PHY delay that still reads correctly
    delay_last_good = -1;
    for (int delay = 300; delay <= 440; delay++) begin
      phy_delay = delay * 1ns;
      transaction(1'b1, 5'd2, 16'h0000, result);
      if (result !== registers[2]) break;
      delay_last_good = phy_delay;
    end
    if (delay_last_good < 0) error("read fails at the clause 22 PHY delay of 300 ns");
    else if (delay_last_good >= 440ns) error("read still correct at 440 ns PHY delay, no sample point found");
    else $display("read correct up to %.0f ns PHY delay, %.0f ns past the clause 22 maximum",
                  delay_last_good / 1000.0, (delay_last_good - PHY_DELAY_MAX) / 1000.0);

    $display("MDC period %.2f ns, high %.2f ns, low %.2f ns, mdio setup %.2f ns and hold %.2f ns at the ports",
             period_min / 1000.0, high_min / 1000.0, low_min / 1000.0, setup_min / 1000.0, hold_min / 1000.0);
    if (errors == 0)
      $display("PASS mdio: period %.2f ns, high %.2f ns, low %.2f ns, setup %.2f ns, hold %.2f ns, read margin %.0f ns",
               period_min / 1000.0, high_min / 1000.0, low_min / 1000.0, setup_min / 1000.0, hold_min / 1000.0,
               (delay_last_good - PHY_DELAY_MAX) / 1000.0);
    else
      $display("FAIL mdio: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
