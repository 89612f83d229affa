module mdio_master #(
  // 11 cycles each way (440 ns) keep the 400 ns minimum of clause 22 with a fast oscillator
  parameter int HALF_PERIOD = 11
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int                  FRAME_BITS = 64;
  localparam logic [5:0]          LAST_BIT   = 6'd63;
  localparam logic [5:0]          TURNAROUND = 6'd46;
  localparam logic [5:0]          DATA_FIRST = 6'd48;
  localparam logic [$clog2(HALF_PERIOD)-1:0] PHASE_LAST = $clog2(HALF_PERIOD)'(HALF_PERIOD - 1);

  logic [$clog2(HALF_PERIOD)-1:0] phase_count;
  logic [5:0]                     bit_count;
  logic                           high_phase;
  logic                           reading;
  logic [FRAME_BITS-1:0]          frame;
  logic                           mdio_sync;

  cdc_sync mdio_synchronizer (
    .clk (clk),
    .rst (rst),
    .d   (mdio_in),
    .q   (mdio_sync)
  );

  // each bit is HALF_PERIOD cycles of MDC low then HALF_PERIOD cycles high,
  // with MDIO changed at the falling edge and read data taken at the rising edge
  // from the synchroniser, whose first flop saw the pin two cycles earlier
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      reading     <= 1'b0;
      read_data   <= '0;
      phase_count <= '0;
      bit_count   <= '0;
      high_phase  <= 1'b0;
      frame       <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_oe     <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy        <= 1'b1;
          reading     <= read;
          phase_count <= '0;
          bit_count   <= '0;
          high_phase  <= 1'b0;
          frame       <= {32'hFFFFFFFF, 2'b01, read ? 2'b10 : 2'b01,
                          phy_address, register_address, 2'b10, write_data};
          mdio_out    <= 1'b1;
          mdio_oe     <= 1'b1;
        end
      end else if (phase_count != PHASE_LAST) begin
        phase_count <= phase_count + 1'b1;
      end else begin
        phase_count <= '0;
        high_phase  <= !high_phase;

        // rising edge
        if (!high_phase) begin
          mdc <= 1'b1;
          if (reading && bit_count >= DATA_FIRST)
            read_data <= {read_data[14:0], mdio_sync};

        // falling edge, next bit
        end else if (bit_count == LAST_BIT) begin
          mdc      <= 1'b0;
          busy     <= 1'b0;
          done     <= 1'b1;
          mdio_out <= 1'b1;
          mdio_oe  <= 1'b0;
        end else begin
          mdc       <= 1'b0;
          bit_count <= bit_count + 1'b1;
          frame     <= {frame[FRAME_BITS-2:0], 1'b0};
          mdio_out  <= frame[FRAME_BITS-2];
          if (reading && bit_count + 1'b1 == TURNAROUND)
            mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
