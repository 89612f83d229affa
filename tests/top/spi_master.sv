`timescale 1ps / 1ps

module spi_master #(
    parameter real SCK_MHZ = 10.0,
    parameter real SETUP_NS = 5.0,
    parameter logic [7:0] WRITE_COMMAND = 8'h02,
    parameter logic [7:0] READ_COMMAND = 8'h03,
    parameter int DUMMY_CYCLES = 8
) (
    output logic sck,
    output logic mosi,
    output logic cs_n,
    input  logic miso
);

  realtime half_period = 1.0e6 / SCK_MHZ / 2.0;
  realtime miso_changed = 0;
  int setup_violations = 0;
  int unknown_bits = 0;
  // MISO bits other than 0 in SCK cycles 9 to 24, the address cycles
  int address_cycle_bits = 0;
  logic [63:0] miso_bits;
  logic [7:0] status_byte;
  int transfers = 0;
  // a transfer stops with SCK low after SCK cycle hold_after, until the testbench sets hold_after to 0
  int hold_after = 0;
  bit held = 1'b0;

  initial begin
    sck = 1'b0;
    mosi = 1'b0;
    cs_n = 1'b1;
  end

  always @(miso) miso_changed = $realtime;

  // mode 0: the master changes MOSI while SCK is low and samples MISO on the rising edge
  task automatic shift_bit(input logic out_bit, output logic in_bit);
    mosi = out_bit;
    #(half_period);
    sck = 1'b1;
    if ($realtime - miso_changed < SETUP_NS * 1000.0) setup_violations++;
    if ($isunknown(miso)) unknown_bits++;
    in_bit = miso;
    #(half_period);
    sck = 1'b0;
  endtask

  // whole transfer; bits is the number of SCK cycles before CS_N rises, so a short count aborts
  task automatic transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                          input int bits, output logic [31:0] read_data);
    logic [63:0] out_bits;
    logic in_bit;
    int length;
    int shifted = 0;
    length = (command == READ_COMMAND) ? 24 + DUMMY_CYCLES + 32 : 56;
    if (command == READ_COMMAND) out_bits = {command, address, 32'h0, 8'h0};
    else out_bits = {command, address, data, 8'h0};
    miso_bits = '0;
    cs_n = 1'b0;
    #(half_period);
    for (int i = 0; i < length && i < bits; i++) begin
      shift_bit(out_bits[63-i], in_bit);
      if (i >= 8 && i < 24 && in_bit !== 1'b0) address_cycle_bits++;
      miso_bits = {miso_bits[62:0], in_bit};
      shifted++;
      if (shifted == hold_after) begin
        held = 1'b1;
        wait (hold_after == 0);
        held = 1'b0;
      end
    end
    // the first byte on MISO reports the outcome of the previous transfer
    status_byte = (shifted >= 8) ? 8'(miso_bits >> (shifted - 8)) : 8'hxx;
    #(half_period);
    mosi = 1'b0;
    cs_n = 1'b1;
    #(2 * half_period);
    read_data = miso_bits[31:0];
    transfers++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(WRITE_COMMAND, address, data, 1000, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    transfer(READ_COMMAND, address, 32'h0, 1000, data);
  endtask

  // outcome of the last transfer, from the status byte of a short transfer that follows it
  task automatic last_outcome(output logic [7:0] status);
    logic [31:0] unused;
    transfer(8'h00, 16'h0, 32'h0, 8, unused);
    status = status_byte;
  endtask

  // time of one transfer from CS_N low to the end of its last SCK cycle
  function automatic realtime transfer_time(input logic [7:0] command);
    int length = (command == READ_COMMAND) ? 24 + DUMMY_CYCLES + 32 : 56;
    return half_period * (1 + 2 * length);
  endfunction

endmodule
