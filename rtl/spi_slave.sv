module spi_slave
  import reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_mosi,
  input  logic        spi_cs_n,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  input  logic        irq,

  output logic        bus_read,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_failed,
  input  logic        bus_invalid,
  input  logic [31:0] bus_read_data
);

  localparam int COMMAND_END = 8;
  localparam int ADDRESS_END = 24;
  localparam int WRITE_END   = 56;
  localparam int READ_END    = 64;

  logic       sck_sync;
  logic       mosi_sync;
  logic       cs_n_sync;
  logic       running;
  logic       armed;
  logic       sck_last;
  logic       selected_last;
  logic       selected;
  logic       rise;
  logic       begin_transfer;
  logic       end_transfer;

  logic [6:0] rise_count;
  logic [6:0] next_count;
  logic [30:0] shift_in;
  logic [31:0] received;
  logic [7:0] command;
  logic       reading;
  logic       writing;

  logic       awaiting;
  logic       response_seen;
  logic       response_failed;
  logic       response_invalid;
  logic [31:0] response_data;
  logic       read_failed;
  logic       read_invalid;
  logic       read_irq;
  logic [7:0] read_status;
  logic [1:0] read_result;

  logic [7:0] status;
  logic [7:0] status_out;
  logic [31:0] data_out;
  logic       next_miso;

  cdc_sync #(.WIDTH(2)) pin_sync (
    .clk (clk),
    .rst (rst),
    .d   ({spi_mosi, spi_sck}),
    .q   ({mosi_sync, sck_sync})
  );

  // the spi_cs_n synchronizer also samples in reset, and a transfer is taken
  // only once spi_cs_n has been seen high from the edge that releases reset.
  // a transfer whose spi_cs_n fell before that edge began in reset and is
  // ignored, one that falls after it is served
  cdc_sync select_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (spi_cs_n),
    .q   (cs_n_sync)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      armed   <= 1'b0;
    end else begin
      running <= 1'b1;
      armed   <= armed || (cs_n_sync && running);
    end

  // edge detection
  assign selected       = !cs_n_sync && armed;
  assign rise           = selected && sck_sync && !sck_last;
  assign begin_transfer = selected && !selected_last;
  assign end_transfer   = !selected && selected_last;
  assign next_count     = rise_count + 7'(rise_count != 7'h7F);
  assign received       = {shift_in[30:0], mosi_sync};
  assign reading        = command == SPI_READ;
  assign writing        = command == SPI_WRITE;

  // next MISO bit, chosen by the number of rising edges seen so far
  always_comb begin
    next_miso = 1'b0;
    if (next_count < 7'(COMMAND_END))
      next_miso = status_out[7 - next_count[2:0]];
    else if (reading && next_count >= 7'(ADDRESS_END) && next_count < 7'(ADDRESS_END + 8))
      next_miso = read_status[7 - next_count[2:0]];
    else if (reading && next_count >= 7'(ADDRESS_END + 8) && next_count < 7'(READ_END))
      next_miso = data_out[31];
  end

  // a read is decided at the last dummy bit. data that arrives later is
  // dropped and the read reports failed, which keeps MISO in step with SCK
  always_comb begin
    read_invalid = response_seen && response_invalid;
    read_failed  = !response_seen || response_failed || response_invalid;
    read_status  = {STATUS_MARK, 1'b0, read_irq, read_invalid, read_failed};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sck_last         <= 1'b0;
      selected_last    <= 1'b0;
      rise_count       <= '0;
      shift_in         <= '0;
      command          <= SPI_NOP;
      bus_read         <= 1'b0;
      bus_write        <= 1'b0;
      bus_address      <= '0;
      bus_write_data   <= '0;
      awaiting         <= 1'b0;
      response_seen    <= 1'b0;
      response_failed  <= 1'b0;
      response_invalid <= 1'b0;
      response_data    <= '0;
      status           <= {STATUS_MARK, 4'b0000};
      status_out       <= '0;
      read_irq         <= 1'b0;
      read_result      <= '0;
      data_out         <= '0;
      spi_miso         <= 1'b0;
      spi_miso_oe      <= 1'b0;
    end else begin
      sck_last      <= sck_sync;
      selected_last <= selected;
      spi_miso_oe   <= !cs_n_sync;
      bus_read      <= 1'b0;
      bus_write     <= 1'b0;

      // responses from the register file
      if (awaiting && bus_done && !(rise && next_count == 7'(ADDRESS_END + 7))) begin
        awaiting         <= 1'b0;
        response_seen    <= 1'b1;
        response_failed  <= bus_failed;
        response_invalid <= bus_invalid;
        response_data    <= bus_read_data;
        if (writing)
          status[3:0] <= {2'b00, bus_invalid, bus_failed || bus_invalid};
      end

      // transfer start, status byte of the previous transfer
      if (begin_transfer) begin
        rise_count       <= '0;
        command          <= SPI_NOP;
        awaiting         <= 1'b0;
        response_seen    <= 1'b0;
        status_out       <= status | (8'(irq) << STATUS_IRQ);
        spi_miso         <= status[7];
      end

      if (rise) begin
        rise_count <= next_count;
        shift_in   <= received[30:0];
        spi_miso   <= next_miso;

        if (next_count == 7'(COMMAND_END))
          command <= received[7:0];

        if (next_count == 7'(ADDRESS_END)) begin
          bus_address <= received[15:0];
          read_irq    <= irq;
          if (reading) begin
            bus_read <= 1'b1;
            awaiting <= 1'b1;
          end
        end

        if (writing && next_count == 7'(WRITE_END)) begin
          bus_write_data <= received;
          bus_write      <= 1'b1;
          awaiting       <= 1'b1;
        end

        if (reading && next_count == 7'(ADDRESS_END + 7)) begin
          awaiting    <= 1'b0;
          read_result <= {read_invalid, read_failed};
          data_out    <= read_failed ? '0 : response_data;
        end else if (reading && next_count >= 7'(ADDRESS_END + 8)) begin
          data_out <= {data_out[30:0], 1'b0};
        end
      end

      // transfer end, record the outcome for the next status byte
      if (end_transfer) begin
        spi_miso    <= 1'b0;
        if (rise_count >= 7'(COMMAND_END) && command != SPI_NOP) begin
          if (!reading && !writing)
            status[3:0] <= 4'b0011;
          else if (writing && rise_count < 7'(WRITE_END))
            status[3:0] <= 4'b1001;
          else if (reading && rise_count < 7'(READ_END))
            status[3:0] <= 4'b1001;
          else if (reading)
            status[3:0] <= {2'b00, read_result};
        end
      end
    end
  end

endmodule
