module rgmii_tx (
  input  logic       clk,
  input  logic       clk90,
  input  logic       rst,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  // data and control, low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F data_ddr (
      .SCLK (clk),
      .RST  (rst),
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  // both halves of TX_CTL carry TX_EN, so TX_ER shows only where a reset cuts a cycle
  ODDRX1F ctl_ddr (
    .SCLK (clk),
    .RST  (rst),
    .D0   (tx_en),
    .D1   (tx_en),
    .Q    (rgmii_tx_ctl)
  );

  // forwarded clock, a quarter period after the data
  ODDRX1F clock_ddr (
    .SCLK (clk90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
