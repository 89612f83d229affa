// hierarchical taps into uwb_rx_top
`define TB_CORE       dut.core
`define TB_FRONT      dut.core.u_front
`define TB_CORE_CLK   dut.core_clk
`define TB_RST_CORE   dut.core_rst
`define TB_RST_ETH    dut.eth_rst
`define TB_RST_REG    dut.reg_rst
`define TB_RST_SCLK_A dut.sclk_a_rst
`define TB_RST_SCLK_B dut.sclk_b_rst
`define TB_ETH_CONFIG dut.eth_config
`define TB_PLL_LOCK   dut.clocks.core_pll.LOCK
`define TB_PLL_LOCKED dut.clocks.core_pll.locked
`define TB_PLL_LOCK_TIME dut.clocks.core_pll.lock_time_ns
`define TB_CAPTURE    dut.capture
`define TB_PLL_RST    dut.core_pll_rst
`define TB_REG_CLK    dut.reg_clk
`define TB_RESET_STATE dut.resets.state
