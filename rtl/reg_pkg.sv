package reg_pkg;

  // identification
  localparam logic [31:0] ID_VALUE             = 32'h55574252;  // "UWBR"
  localparam logic [31:0] VERSION_VALUE        = 32'h00010000;

  // spi commands
  localparam logic [7:0]  SPI_NOP              = 8'h00;
  localparam logic [7:0]  SPI_WRITE            = 8'h02;
  localparam logic [7:0]  SPI_READ             = 8'h03;

  // spi status byte
  localparam logic [3:0]  STATUS_MARK          = 4'hA;          // bits 7:4
  localparam int          STATUS_ABORTED       = 3;
  localparam int          STATUS_IRQ           = 2;
  localparam int          STATUS_INVALID       = 1;
  localparam int          STATUS_FAILED        = 0;

  // domain index in RESET_STATUS, CLOCK_STATUS and the clock counts
  localparam int          DOMAINS              = 4;
  localparam int          DOMAIN_SCLK_A        = 0;
  localparam int          DOMAIN_SCLK_B        = 1;
  localparam int          DOMAIN_CORE          = 2;
  localparam int          DOMAIN_ETH           = 3;

  // general registers
  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_VERSION         = 16'h0004;
  localparam logic [15:0] ADDR_SCRATCH         = 16'h0008;
  localparam logic [15:0] ADDR_LAST_ERROR      = 16'h000C;
  localparam logic [15:0] ADDR_CONTROL         = 16'h0010;
  localparam logic [15:0] ADDR_COMMAND_STATUS  = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_STATUS      = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE      = 16'h001C;
  localparam logic [15:0] ADDR_RESET_STATUS    = 16'h0020;
  localparam logic [15:0] ADDR_CLOCK_STATUS    = 16'h0024;
  localparam logic [15:0] ADDR_CLOCK_COUNT_0   = 16'h0028;
  localparam logic [15:0] ADDR_CLOCK_COUNT_1   = 16'h002C;
  localparam logic [15:0] ADDR_MDIO_COMMAND    = 16'h0030;
  localparam logic [15:0] ADDR_MDIO_STATUS     = 16'h0034;
  localparam logic [15:0] ADDR_REACQUIRE_LOCK  = 16'h0038;
  localparam logic [15:0] ADDR_REACQUIRE_SEARCH = 16'h003C;

  // core registers
  localparam logic [15:0] ADDR_CORE_CONFIG_0   = 16'h0040;
  localparam logic [15:0] ADDR_CORE_CONFIG_1   = 16'h0044;
  localparam logic [15:0] ADDR_CORE_STATUS_0   = 16'h0050;
  localparam logic [15:0] ADDR_CORE_STATUS_1   = 16'h0054;
  localparam logic [15:0] ADDR_CORE_STATUS_2   = 16'h0058;
  localparam logic [15:0] ADDR_CORE_STATUS_3   = 16'h005C;

  // adc registers, ADC B at ADC A plus ADDR_ADC_B_OFFSET
  localparam logic [15:0] ADDR_ADC_A_TRIM      = 16'h0080;
  localparam logic [15:0] ADDR_ADC_A_DELAY_0   = 16'h0084;
  localparam logic [15:0] ADDR_ADC_A_DELAY_1   = 16'h0088;
  localparam logic [15:0] ADDR_ADC_A_DELAY_2   = 16'h008C;
  localparam logic [15:0] ADDR_ADC_A_DELAY_3   = 16'h0090;
  localparam logic [15:0] ADDR_ADC_A_SCAN      = 16'h0094;
  localparam logic [15:0] ADDR_ADC_A_SCAN_RESULT = 16'h0098;
  localparam logic [15:0] ADDR_ADC_A_STATUS    = 16'h009C;
  localparam logic [15:0] ADDR_ADC_B_OFFSET    = 16'h0020;
  localparam logic [15:0] ADDR_ADC_B_TRIM      = 16'h00A0;
  localparam logic [15:0] ADDR_ADC_B_DELAY_0   = 16'h00A4;
  localparam logic [15:0] ADDR_ADC_B_DELAY_1   = 16'h00A8;
  localparam logic [15:0] ADDR_ADC_B_DELAY_2   = 16'h00AC;
  localparam logic [15:0] ADDR_ADC_B_DELAY_3   = 16'h00B0;
  localparam logic [15:0] ADDR_ADC_B_SCAN      = 16'h00B4;
  localparam logic [15:0] ADDR_ADC_B_SCAN_RESULT = 16'h00B8;
  localparam logic [15:0] ADDR_ADC_B_STATUS    = 16'h00BC;

  // eth registers
  localparam logic [15:0] ADDR_ETH_CONTROL     = 16'h00C0;
  localparam logic [15:0] ADDR_ETH_DST_MAC_HI  = 16'h00C4;
  localparam logic [15:0] ADDR_ETH_DST_MAC_LO  = 16'h00C8;
  localparam logic [15:0] ADDR_ETH_SRC_MAC_HI  = 16'h00CC;
  localparam logic [15:0] ADDR_ETH_SRC_MAC_LO  = 16'h00D0;
  localparam logic [15:0] ADDR_ETH_SRC_IP      = 16'h00D4;
  localparam logic [15:0] ADDR_ETH_DST_IP      = 16'h00D8;
  localparam logic [15:0] ADDR_ETH_PORTS       = 16'h00DC;
  localparam logic [15:0] ADDR_ETH_CAPTURE     = 16'h00E0;
  localparam logic [15:0] ADDR_ETH_STATUS      = 16'h00F0;

  // CONTROL and COMMAND_STATUS
  localparam int          CONTROL_RESTART      = 0;
  localparam int          CONTROL_CLEAR        = 1;
  localparam int          CONTROL_TRIGGER      = 2;
  localparam int          CONTROL_PHY_RESET    = 8;
  localparam int          COMMAND_ERROR        = 8;   // error bits at 8 + command bit

  // IRQ_STATUS and IRQ_ENABLE
  localparam int          IRQ_BITS             = 6;
  localparam int          IRQ_FRAME_ERROR      = 0;
  localparam int          IRQ_CAPTURE_DONE     = 1;
  localparam int          IRQ_CLOCK_LOST       = 2;
  localparam int          IRQ_DOMAIN_READY     = 3;
  localparam int          IRQ_MDIO_DONE        = 4;
  localparam int          IRQ_ACCESS_ERROR     = 5;

  // LAST_ERROR, address in 15:0
  localparam int          ERROR_INVALID        = 16;
  localparam int          ERROR_LATE           = 17;
  localparam int          ERROR_WRITE          = 18;

  // RESET_STATUS and CLOCK_STATUS, reset sequence state and clock present in 3:0
  localparam int          RESET_READY          = 8;
  localparam int          CLOCK_CORRECT        = 8;

  // MDIO_COMMAND and MDIO_STATUS
  localparam int          MDIO_DATA            = 0;   // 16 bits
  localparam int          MDIO_REGISTER        = 16;  // 5 bits
  localparam int          MDIO_PHY             = 21;  // 5 bits
  localparam int          MDIO_READ            = 28;
  localparam int          MDIO_BUSY            = 16;

  // REACQUIRE_LOCK and REACQUIRE_SEARCH, reg cycles in 23:0
  localparam int          REACQUIRE_COUNT_BITS = 24;
  localparam int          REACQUIRE_DONE       = 31;

  // core configuration word 1 reset, half the capture buffer after the trigger
  localparam logic [15:0] CAPTURE_POST_RESET   = 16'd4608;

  // sclk status bundle, one per ADC
  localparam int          STATUS_SCLK_BITS     = 64;
  localparam int          ST_TRIM_OFFSET       = 0;   // 8 bits signed, measured offset
  localparam int          ST_TRIM_VALID        = 8;   // first estimate block done
  localparam int          ST_FIFO_OVERFLOW     = 9;   // sticky until the sample path restarts
  localparam int          ST_SCAN_RESULT       = 32;  // 32 bits, word 1, read as ADC_x_SCAN_RESULT

  // ADC_x_SCAN and ADC_x_SCAN_RESULT
  localparam int          SCAN_TAP             = 0;   // 7 bits
  localparam int          SCAN_SWEEP           = 7;
  localparam int          SCAN_LANE            = 8;   // 4 bits
  localparam int          SCAN_TAG             = 16;  // 4 bits
  localparam int          SCAN_MISMATCH        = 0;   // 16 bits, one per lane
  localparam int          SCAN_DONE            = 16;
  localparam int          SCAN_RESULT_TAG      = 20;  // 4 bits
  localparam int          SCAN_COUNT           = 24;  // 8 bits
  localparam int          LANE_PREVIOUS        = 7;   // in each lane byte of ADC_x_DELAY_k

endpackage
