module async_fifo #(
  parameter int WIDTH      = 80,
  parameter int DEPTH_BITS = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_full,
  output logic                wr_overflow,

  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic [DEPTH_BITS:0] rd_level,
  output logic                rd_error
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] result;
    result[DEPTH_BITS] = value[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic                wr_reset;
  logic                rd_reset;
  logic                writer_in_reset;
  logic [DEPTH_BITS:0] wr_pointer;
  logic [DEPTH_BITS:0] wr_gray;
  logic [DEPTH_BITS:0] rd_gray_sync;
  logic [DEPTH_BITS:0] rd_pointer_seen;
  logic                overflow;
  logic [DEPTH_BITS:0] rd_pointer;
  logic [DEPTH_BITS:0] rd_gray;
  logic [DEPTH_BITS:0] wr_gray_sync;
  logic [DEPTH_BITS:0] wr_pointer_seen;
  logic                overflow_sync;
  logic                underflow;
  logic                restarted;
  logic                empty;

  // either reset clears both sides, so the two pointers never disagree after
  // a reset of one side alone, and a writer reset that reaches a running
  // reader is reported as an error because the words in flight are lost
  cdc_sync #(.RESET_VALUE(1'b1)) write_reset_sync (
    .clk (wr_clk),
    .rst (wr_rst || rd_rst),
    .d   (1'b0),
    .q   (wr_reset)
  );

  cdc_sync #(.RESET_VALUE(1'b1)) writer_reset_sync (
    .clk (rd_clk),
    .rst (wr_rst),
    .d   (1'b0),
    .q   (writer_in_reset)
  );

  assign rd_reset = rd_rst || writer_in_reset;

  // storage, in LUT RAM
  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  cdc_sync #(.WIDTH(DEPTH_BITS + 1)) read_pointer_sync (
    .clk (wr_clk),
    .rst (wr_reset),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // the pointer from the other side is decoded into a register, which keeps
  // the decode out of the enable path and only makes full and empty late
  always_ff @(posedge wr_clk or posedge wr_reset)
    if (wr_reset)
      rd_pointer_seen <= '0;
    else
      rd_pointer_seen <= from_gray(rd_gray_sync);

  assign wr_overflow = overflow;
  assign wr_full     = (wr_pointer - rd_pointer_seen) == (DEPTH_BITS + 1)'(DEPTH);

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_full)
      memory[wr_pointer[DEPTH_BITS-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_reset)
    if (wr_reset) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
      overflow   <= 1'b0;
    end else if (wr_en) begin
      if (wr_full)
        overflow <= 1'b1;
      else begin
        wr_pointer <= wr_pointer + 1'b1;
        wr_gray    <= to_gray(wr_pointer + 1'b1);
      end
    end

  // read side
  cdc_sync #(.WIDTH(DEPTH_BITS + 1)) write_pointer_sync (
    .clk (rd_clk),
    .rst (rd_reset),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  cdc_sync overflow_sync_flops (
    .clk (rd_clk),
    .rst (rd_reset),
    .d   (overflow),
    .q   (overflow_sync)
  );

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset)
      wr_pointer_seen <= '0;
    else
      wr_pointer_seen <= from_gray(wr_gray_sync);

  // The reader on the far side of the die gets the level registered, so
  // that its logic never enters this side's read enable.
  logic [DEPTH_BITS:0] level;

  assign level = wr_pointer_seen - rd_pointer;
  assign empty = level == '0;

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset)
      rd_level <= '0;
    else
      rd_level <= level;

  always_ff @(posedge rd_clk or posedge rd_reset)
    if (rd_reset) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
      rd_data    <= '0;
      underflow  <= 1'b0;
    end else if (rd_en) begin
      if (empty)
        underflow <= 1'b1;
      else begin
        rd_data    <= memory[rd_pointer[DEPTH_BITS-1:0]];
        rd_pointer <= rd_pointer + 1'b1;
        rd_gray    <= to_gray(rd_pointer + 1'b1);
      end
    end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)
      restarted <= 1'b0;
    else if (writer_in_reset)
      restarted <= 1'b1;

  assign rd_error = underflow || overflow_sync || restarted;

endmodule
