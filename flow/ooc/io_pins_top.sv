module io_pins_top (
  input  logic       osc_25m,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       mdc,
  inout  wire        mdio,
  input  logic       spi_sck,
  input  logic       spi_mosi,
  input  logic       spi_cs_n,
  output logic       spi_miso
);

  logic eth_clk;
  logic eth_clk90;
  logic reg_clk;
  logic osc_lock;
  logic core_unused;
  logic core_lock_unused;

  clock_gen clocks (
    .osc          (osc_25m),
    .eth_clk      (eth_clk),
    .eth_clk90    (eth_clk90),
    .reg_clk      (reg_clk),
    .osc_lock     (osc_lock),
    .adc_a_clk    (1'b0),
    .core_pll_rst (1'b1),
    .core_clk     (core_unused),
    .core_lock    (core_lock_unused)
  );

  logic eth_rst;
  logic reg_rst;

  reset_stage #(.STAGES(2)) eth_reset (.clk(eth_clk), .rst_in(!osc_lock), .rst_out(eth_rst));
  reset_stage #(.STAGES(2)) reg_reset (.clk(reg_clk), .rst_in(!osc_lock), .rst_out(reg_rst));

  // transmit a counting pattern
  logic [8:0] count;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst)
      count <= '0;
    else
      count <= count + 1'b1;

  rgmii_tx rgmii (
    .clk          (eth_clk),
    .clk90        (eth_clk90),
    .rst          (eth_rst),
    .tx_en        (count[8]),
    .tx_data      (count[7:0]),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txc    (rgmii_txc)
  );

  // spi port with a one-register bus, whose writes start mdio transactions
  logic        bus_read;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] held;
  logic        miso_out;
  logic        miso_oe;
  logic        mdio_out;
  logic        mdio_oe;
  logic        mdio_busy;
  logic        mdio_done;
  logic [15:0] mdio_data;

  spi_slave spi (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .spi_sck        (spi_sck),
    .spi_mosi       (spi_mosi),
    .spi_cs_n       (spi_cs_n),
    .spi_miso       (miso_out),
    .spi_miso_oe    (miso_oe),
    .irq            (mdio_busy),
    .bus_read       (bus_read),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_done       (bus_done),
    .bus_failed     (1'b0),
    .bus_invalid    (1'b0),
    .bus_read_data  (held ^ {16'(bus_address), mdio_data})
  );

  always_ff @(posedge reg_clk or posedge reg_rst)
    if (reg_rst) begin
      bus_done <= 1'b0;
      held     <= '0;
    end else begin
      bus_done <= bus_read || bus_write;
      if (bus_write)
        held <= bus_write_data;
    end

  mdio_master management (
    .clk              (reg_clk),
    .rst              (reg_rst),
    .start            (bus_write && !mdio_busy),
    .read             (bus_write_data[28]),
    .phy_address      (bus_write_data[25:21]),
    .register_address (bus_write_data[20:16]),
    .write_data       (bus_write_data[15:0]),
    .busy             (mdio_busy),
    .done             (mdio_done),
    .read_data        (mdio_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio)
  );

  assign spi_miso = miso_oe ? miso_out : 1'bz;
  assign mdio     = mdio_oe ? mdio_out : 1'bz;

endmodule
