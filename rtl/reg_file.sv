module reg_file
  import uwb_pkg::*;
  import eth_pkg::*;
  import reg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // register bus from spi_slave
  input  logic                        bus_read,
  input  logic                        bus_write,
  input  logic [15:0]                 bus_address,
  input  logic [31:0]                 bus_write_data,
  output logic                        bus_done,
  output logic                        bus_failed,
  output logic                        bus_invalid,
  output logic [31:0]                 bus_read_data,

  // reset control and clock monitor
  input  logic [2:0]                  reset_sequence,
  input  logic [DOMAINS-1:0]          clock_present,
  input  logic [DOMAINS-1:0]          clock_correct,
  input  logic [DOMAINS-1:0][15:0]    clock_count,
  input  logic [31:0]                 reacquire_lock,
  input  logic [31:0]                 reacquire_search,
  output logic                        sample_path_restart,

  // board
  output logic                        irq,
  output logic                        phy_reset_n,
  output logic                        mdc,
  output logic                        mdio_out,
  output logic                        mdio_oe,
  input  logic                        mdio_in,

  // sclk_a
  input  logic                        sclk_a_clk,
  input  logic                        sclk_a_rst,
  output logic [CFG_SCLK_BITS-1:0]    sclk_a_config,
  output logic                        sclk_a_config_load,
  input  logic [STATUS_SCLK_BITS-1:0] sclk_a_status,

  // sclk_b
  input  logic                        sclk_b_clk,
  input  logic                        sclk_b_rst,
  output logic [CFG_SCLK_BITS-1:0]    sclk_b_config,
  output logic                        sclk_b_config_load,
  input  logic [STATUS_SCLK_BITS-1:0] sclk_b_status,

  // core
  input  logic                        core_clk,
  input  logic                        core_rst,
  output logic [CFG_CORE_BITS-1:0]    core_config,
  output logic                        core_config_load,
  input  logic [STATUS_CORE_BITS-1:0] core_status,
  output logic                        core_counter_clear,
  input  logic                        core_counter_clear_done,
  input  logic                        core_counter_clear_error,
  output logic                        core_capture_trigger,
  input  logic                        core_capture_trigger_done,
  input  logic                        core_capture_trigger_error,
  input  logic                        core_frame_error,
  input  logic                        core_capture_done,

  // eth
  input  logic                        eth_clk,
  input  logic                        eth_rst,
  output logic [CFG_ETH_BITS-1:0]     eth_config,
  output logic                        eth_config_load,
  input  logic [STATUS_ETH_BITS-1:0]  eth_status
);

  function automatic logic [CFG_SCLK_BITS-1:0] adc_reset_value();
    adc_reset_value = '0;
    for (int lane = 0; lane < 16; lane++)
      adc_reset_value[CFG_LANE_DELAY + 7*lane +: 7] = LANE_DELAY_RESET;
  endfunction

  localparam logic [CFG_CORE_BITS-1:0] CORE_RESET =
    (CFG_CORE_BITS'(ACQ_FACTOR_RESET)   << CFG_ACQ_FACTOR)   |
    (CFG_CORE_BITS'(EL_THRESHOLD_RESET) << CFG_EL_THRESHOLD) |
    (CFG_CORE_BITS'(CAPTURE_POST_RESET) << CFG_CAPTURE_POST);
  localparam logic [CFG_SCLK_BITS-1:0] ADC_RESET = adc_reset_value();
  localparam logic [CFG_ETH_BITS-1:0]  ETH_RESET = CFG_ETH_BITS'(ETH_ENABLE_RESET) << CFG_ETH_ENABLE;

  // listed bits of the registers held as whole words
  localparam logic [31:0] CORE_CONFIG_1_BITS = 32'((64'(1) << (CFG_PATTERN_ENABLE - 31)) - 1);
  localparam logic [31:0] MDIO_COMMAND_BITS  = 32'((64'(1) << (MDIO_PHY + 5)) - 1) | (32'(1) << MDIO_READ);

  // read source kinds
  localparam logic [1:0] READ_LOCAL   = 2'd0;
  localparam logic [1:0] READ_REMOTE  = 2'd1;
  localparam logic [1:0] READ_INVALID = 2'd2;

  // held values
  logic [31:0]                       scratch;
  logic [CFG_CORE_BITS-1:0]          core_value;
  logic [CFG_SCLK_BITS-1:0]          adc_a_value;
  logic [CFG_SCLK_BITS-1:0]          adc_b_value;
  logic [CFG_SCLK_BITS-1:0]          read_adc_value;
  logic [CFG_ETH_BITS-1:0]           eth_value;
  logic                              core_update;
  logic [1:0]                        adc_update;
  logic                              eth_update;
  logic                              phy_reset;
  logic [IRQ_BITS-1:0]               irq_status;
  logic [IRQ_BITS-1:0]               irq_enable;
  logic [18:0]                       last_error;
  logic [31:0]                       mdio_command;
  logic                              mdio_start;
  logic [2:0]                        command_error;

  // crossings
  logic [DOMAINS-1:0]                ready;
  logic [DOMAINS-1:0]                ready_last;
  logic [DOMAINS-1:0]                clock_present_last;
  logic [DOMAINS-1:0]                snapshot_request;
  logic [DOMAINS-1:0]                snapshot_busy;
  logic [DOMAINS-1:0]                snapshot_done;
  logic [DOMAINS-1:0]                snapshot_error;
  logic [127:0]                      snapshot_data;
  logic [STATUS_SCLK_BITS-1:0]       sclk_a_snapshot;
  logic [STATUS_SCLK_BITS-1:0]       sclk_b_snapshot;
  logic [STATUS_ETH_BITS-1:0]        eth_snapshot;
  logic [STATUS_CORE_BITS-1:0]       core_snapshot;

  logic                              clear_start;
  logic                              clear_busy;
  logic                              clear_done;
  logic                              clear_error;
  logic                              clear_ready;
  logic                              trigger_start;
  logic                              trigger_busy;
  logic                              trigger_done;
  logic                              trigger_error;
  logic                              trigger_ready;
  logic                              frame_error_event;
  logic                              capture_done_event;

  logic                              mdio_busy;
  logic                              mdio_done;
  logic [15:0]                       mdio_read_data;

  // bus decode
  logic                              read_active;
  logic                              read_decoded;
  logic                              read_issued;
  logic [15:0]                       read_address;
  logic [1:0]                        decode_kind;
  logic [31:0]                       decode_data;
  logic [1:0]                        decode_domain;
  logic [1:0]                        decode_word;
  logic [1:0]                        read_kind;
  logic [31:0]                       read_local_data;
  logic [1:0]                        read_domain;
  logic [1:0]                        read_word;
  logic                              read_finish;
  logic                              read_finish_failed;
  logic [31:0]                       read_finish_data;
  logic                              write_invalid;
  logic                              write_failed;
  logic                              late_error;
  logic [IRQ_BITS-1:0]               irq_set;
  logic [IRQ_BITS-1:0]               irq_clear;

  // adc register helpers
  logic                              read_adc;
  logic                              read_adc_select;
  logic [15:0]                       read_adc_address;
  logic                              write_adc;
  logic                              write_adc_select;
  logic [15:0]                       write_adc_address;
  logic                              address_invalid;

  // write selects, one per register
  logic                              select_scratch;
  logic                              select_irq_status;
  logic                              select_irq_enable;
  logic                              select_control;
  logic                              select_mdio;
  logic [1:0]                        select_core;
  logic                              select_eth_control;
  logic                              select_dst_mac_high;
  logic                              select_dst_mac_low;
  logic                              select_src_mac_high;
  logic                              select_src_mac_low;
  logic                              select_src_ip;
  logic                              select_dst_ip;
  logic                              select_ports;
  logic                              select_capture_port;
  logic [1:0]                        select_trim;
  logic [7:0]                        select_delay;
  logic [1:0]                        select_scan;

  function automatic logic [31:0] lane_word(input logic [CFG_SCLK_BITS-1:0] value, input int group);
    lane_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[8*lane +: 7]            = value[CFG_LANE_DELAY + 7*(4*group + lane) +: 7];
      lane_word[8*lane + LANE_PREVIOUS] = value[CFG_LANE_PREVIOUS + 4*group + lane];
    end
  endfunction

  function automatic logic [31:0] scan_word(input logic [CFG_SCLK_BITS-1:0] value);
    scan_word = '0;
    scan_word[SCAN_TAP +: 7]  = value[CFG_SCAN_TAP +: 7];
    scan_word[SCAN_SWEEP]     = value[CFG_SCAN_SWEEP];
    scan_word[SCAN_LANE +: 4] = value[CFG_SCAN_LANE +: 4];
    scan_word[SCAN_TAG +: 4]  = value[CFG_SCAN_TAG +: 4];
  endfunction

  function automatic logic [CFG_SCLK_BITS-1:0] adc_written(input logic [CFG_SCLK_BITS-1:0] value,
                                                           input logic trim,
                                                           input logic [3:0] delay,
                                                           input logic scan,
                                                           input logic [31:0] data);
    adc_written = value;
    if (trim) begin
      adc_written[CFG_TRIM_MANUAL]      = data[CFG_TRIM_MANUAL];
      adc_written[CFG_TRIM_OFFSET +: 8] = data[CFG_TRIM_OFFSET +: 8];
    end
    for (int lane = 0; lane < 16; lane++)
      if (delay[lane / 4]) begin
        adc_written[CFG_LANE_DELAY + 7*lane +: 7] = data[8*(lane % 4) +: 7];
        adc_written[CFG_LANE_PREVIOUS + lane]     = data[8*(lane % 4) + LANE_PREVIOUS];
      end
    if (scan) begin
      adc_written[CFG_SCAN_TAP +: 7]  = data[SCAN_TAP +: 7];
      adc_written[CFG_SCAN_SWEEP]     = data[SCAN_SWEEP];
      adc_written[CFG_SCAN_LANE +: 4] = data[SCAN_LANE +: 4];
      adc_written[CFG_SCAN_TAG +: 4]  = data[SCAN_TAG +: 4];
    end
  endfunction

  // configuration crossings

  cdc_config #(.WIDTH(CFG_SCLK_BITS), .RESET_VALUE(ADC_RESET)) sclk_a_config_crossing (
    .src_clk    (clk),
    .src_rst    (rst),
    .src_data   (adc_a_value),
    .src_update (adc_update[0]),
    .src_ready  (ready[DOMAIN_SCLK_A]),
    .dst_clk    (sclk_a_clk),
    .dst_rst    (sclk_a_rst),
    .dst_data   (sclk_a_config),
    .dst_load   (sclk_a_config_load)
  );

  cdc_config #(.WIDTH(CFG_SCLK_BITS), .RESET_VALUE(ADC_RESET)) sclk_b_config_crossing (
    .src_clk    (clk),
    .src_rst    (rst),
    .src_data   (adc_b_value),
    .src_update (adc_update[1]),
    .src_ready  (ready[DOMAIN_SCLK_B]),
    .dst_clk    (sclk_b_clk),
    .dst_rst    (sclk_b_rst),
    .dst_data   (sclk_b_config),
    .dst_load   (sclk_b_config_load)
  );

  cdc_config #(.WIDTH(CFG_CORE_BITS), .RESET_VALUE(CORE_RESET)) core_config_crossing (
    .src_clk    (clk),
    .src_rst    (rst),
    .src_data   (core_value),
    .src_update (core_update),
    .src_ready  (ready[DOMAIN_CORE]),
    .dst_clk    (core_clk),
    .dst_rst    (core_rst),
    .dst_data   (core_config),
    .dst_load   (core_config_load)
  );

  cdc_config #(.WIDTH(CFG_ETH_BITS), .RESET_VALUE(ETH_RESET)) eth_config_crossing (
    .src_clk    (clk),
    .src_rst    (rst),
    .src_data   (eth_value),
    .src_update (eth_update),
    .src_ready  (ready[DOMAIN_ETH]),
    .dst_clk    (eth_clk),
    .dst_rst    (eth_rst),
    .dst_data   (eth_config),
    .dst_load   (eth_config_load)
  );

  // status crossings

  cdc_status #(.WIDTH(STATUS_SCLK_BITS)) sclk_a_status_crossing (
    .src_clk     (sclk_a_clk),
    .src_rst     (sclk_a_rst),
    .src_data    (sclk_a_status),
    .dst_clk     (clk),
    .dst_rst     (rst),
    .dst_request (snapshot_request[DOMAIN_SCLK_A]),
    .dst_busy    (snapshot_busy[DOMAIN_SCLK_A]),
    .dst_done    (snapshot_done[DOMAIN_SCLK_A]),
    .dst_error   (snapshot_error[DOMAIN_SCLK_A]),
    .dst_data    (sclk_a_snapshot)
  );

  cdc_status #(.WIDTH(STATUS_SCLK_BITS)) sclk_b_status_crossing (
    .src_clk     (sclk_b_clk),
    .src_rst     (sclk_b_rst),
    .src_data    (sclk_b_status),
    .dst_clk     (clk),
    .dst_rst     (rst),
    .dst_request (snapshot_request[DOMAIN_SCLK_B]),
    .dst_busy    (snapshot_busy[DOMAIN_SCLK_B]),
    .dst_done    (snapshot_done[DOMAIN_SCLK_B]),
    .dst_error   (snapshot_error[DOMAIN_SCLK_B]),
    .dst_data    (sclk_b_snapshot)
  );

  cdc_status #(.WIDTH(STATUS_CORE_BITS)) core_status_crossing (
    .src_clk     (core_clk),
    .src_rst     (core_rst),
    .src_data    (core_status),
    .dst_clk     (clk),
    .dst_rst     (rst),
    .dst_request (snapshot_request[DOMAIN_CORE]),
    .dst_busy    (snapshot_busy[DOMAIN_CORE]),
    .dst_done    (snapshot_done[DOMAIN_CORE]),
    .dst_error   (snapshot_error[DOMAIN_CORE]),
    .dst_data    (core_snapshot)
  );

  cdc_status #(.WIDTH(STATUS_ETH_BITS)) eth_status_crossing (
    .src_clk     (eth_clk),
    .src_rst     (eth_rst),
    .src_data    (eth_status),
    .dst_clk     (clk),
    .dst_rst     (rst),
    .dst_request (snapshot_request[DOMAIN_ETH]),
    .dst_busy    (snapshot_busy[DOMAIN_ETH]),
    .dst_done    (snapshot_done[DOMAIN_ETH]),
    .dst_error   (snapshot_error[DOMAIN_ETH]),
    .dst_data    (eth_snapshot)
  );

  always_comb begin
    case (read_domain)
      2'(DOMAIN_SCLK_A): snapshot_data = 128'(sclk_a_snapshot);
      2'(DOMAIN_SCLK_B): snapshot_data = 128'(sclk_b_snapshot);
      2'(DOMAIN_CORE):   snapshot_data = 128'(core_snapshot);
      default:           snapshot_data = 128'(eth_snapshot);
    endcase
  end

  // command and event crossings

  cdc_command clear_crossing (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_start (clear_start),
    .src_busy  (clear_busy),
    .src_done  (clear_done),
    .src_error (clear_error),
    .src_ready (clear_ready),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_start (core_counter_clear),
    .dst_done  (core_counter_clear_done),
    .dst_error (core_counter_clear_error)
  );

  cdc_command trigger_crossing (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_start (trigger_start),
    .src_busy  (trigger_busy),
    .src_done  (trigger_done),
    .src_error (trigger_error),
    .src_ready (trigger_ready),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_start (core_capture_trigger),
    .dst_done  (core_capture_trigger_done),
    .dst_error (core_capture_trigger_error)
  );

  cdc_event frame_error_crossing (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_event (core_frame_error),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_event (frame_error_event)
  );

  cdc_event capture_done_crossing (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_event (core_capture_done),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_event (capture_done_event)
  );

  // mdio

  mdio_master mdio (
    .clk              (clk),
    .rst              (rst),
    .start            (mdio_start),
    .read             (mdio_command[MDIO_READ]),
    .phy_address      (mdio_command[MDIO_PHY +: 5]),
    .register_address (mdio_command[MDIO_REGISTER +: 5]),
    .write_data       (mdio_command[MDIO_DATA +: 16]),
    .busy             (mdio_busy),
    .done             (mdio_done),
    .read_data        (mdio_read_data),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  // read decode

  assign read_adc          = read_address[15:6] == 10'h002;
  assign read_adc_select   = read_address[5];
  assign read_adc_address  = read_address & ~ADDR_ADC_B_OFFSET;
  assign read_adc_value    = read_adc_select ? adc_b_value : adc_a_value;

  always_comb begin
    decode_kind   = READ_LOCAL;
    decode_data   = '0;
    decode_domain = 2'(DOMAIN_CORE);
    decode_word   = read_address[3:2];

    if (read_adc) begin
      case (read_adc_address)
        ADDR_ADC_A_TRIM:    decode_data = 32'(read_adc_value[15:0]);
        ADDR_ADC_A_DELAY_0: decode_data = lane_word(read_adc_value, 0);
        ADDR_ADC_A_DELAY_1: decode_data = lane_word(read_adc_value, 1);
        ADDR_ADC_A_DELAY_2: decode_data = lane_word(read_adc_value, 2);
        ADDR_ADC_A_DELAY_3: decode_data = lane_word(read_adc_value, 3);
        ADDR_ADC_A_SCAN:    decode_data = scan_word(read_adc_value);
        ADDR_ADC_A_STATUS: begin
          decode_kind   = READ_REMOTE;
          decode_domain = read_adc_select ? 2'(DOMAIN_SCLK_B) : 2'(DOMAIN_SCLK_A);
          decode_word   = 2'd0;
        end
        ADDR_ADC_A_SCAN_RESULT: begin
          decode_kind   = READ_REMOTE;
          decode_domain = read_adc_select ? 2'(DOMAIN_SCLK_B) : 2'(DOMAIN_SCLK_A);
          decode_word   = 2'd1;
        end
        default:            decode_kind = READ_INVALID;
      endcase
    end else begin
      case (read_address)
        ADDR_ID:             decode_data = ID_VALUE;
        ADDR_VERSION:        decode_data = VERSION_VALUE;
        ADDR_SCRATCH:        decode_data = scratch;
        ADDR_LAST_ERROR:     decode_data = 32'(last_error);
        ADDR_CONTROL:        decode_data = 32'(phy_reset) << CONTROL_PHY_RESET;
        ADDR_COMMAND_STATUS: begin
          decode_data[CONTROL_CLEAR]   = clear_start || clear_busy;
          decode_data[CONTROL_TRIGGER] = trigger_start || trigger_busy;
          decode_data[COMMAND_ERROR +: 3] = command_error;
        end
        ADDR_IRQ_STATUS:     decode_data = 32'(irq_status);
        ADDR_IRQ_ENABLE:     decode_data = 32'(irq_enable);
        ADDR_RESET_STATUS:   decode_data = (32'(ready) << RESET_READY) | 32'(reset_sequence);
        ADDR_CLOCK_STATUS:   decode_data = (32'(clock_correct) << CLOCK_CORRECT) | 32'(clock_present);
        ADDR_CLOCK_COUNT_0:  decode_data = {clock_count[DOMAIN_SCLK_B], clock_count[DOMAIN_SCLK_A]};
        ADDR_CLOCK_COUNT_1:  decode_data = {clock_count[DOMAIN_ETH], clock_count[DOMAIN_CORE]};
        ADDR_MDIO_COMMAND:   decode_data = mdio_command;
        ADDR_MDIO_STATUS:    decode_data = {15'd0, mdio_start || mdio_busy, mdio_read_data};
        ADDR_REACQUIRE_LOCK:   decode_data = reacquire_lock;
        ADDR_REACQUIRE_SEARCH: decode_data = reacquire_search;
        ADDR_CORE_CONFIG_0:  decode_data = core_value[31:0];
        ADDR_CORE_CONFIG_1:  decode_data = core_value[63:32];
        ADDR_ETH_CONTROL:    decode_data = 32'(eth_value[CFG_ETH_ENABLE]);
        ADDR_ETH_DST_MAC_HI: decode_data = 32'(eth_value[CFG_ETH_DST_MAC + 32 +: 16]);
        ADDR_ETH_DST_MAC_LO: decode_data = eth_value[CFG_ETH_DST_MAC +: 32];
        ADDR_ETH_SRC_MAC_HI: decode_data = 32'(eth_value[CFG_ETH_SRC_MAC + 32 +: 16]);
        ADDR_ETH_SRC_MAC_LO: decode_data = eth_value[CFG_ETH_SRC_MAC +: 32];
        ADDR_ETH_SRC_IP:     decode_data = eth_value[CFG_ETH_SRC_IP +: 32];
        ADDR_ETH_DST_IP:     decode_data = eth_value[CFG_ETH_DST_IP +: 32];
        ADDR_ETH_PORTS:      decode_data = {eth_value[CFG_ETH_DST_PORT +: 16], eth_value[CFG_ETH_SRC_PORT +: 16]};
        ADDR_ETH_CAPTURE:    decode_data = 32'(eth_value[CFG_ETH_CAPTURE_PORT +: 16]);
        ADDR_CORE_STATUS_0, ADDR_CORE_STATUS_1, ADDR_CORE_STATUS_2, ADDR_CORE_STATUS_3: begin
          decode_kind   = READ_REMOTE;
          decode_domain = 2'(DOMAIN_CORE);
        end
        ADDR_ETH_STATUS: begin
          decode_kind   = READ_REMOTE;
          decode_domain = 2'(DOMAIN_ETH);
          decode_word   = 2'd0;
        end
        default:             decode_kind = READ_INVALID;
      endcase
    end
  end

  // The decode is registered one cycle before the finish logic uses it, to
  // take the address compare and the 32-bit multiplexer off the bus_done path.
  // A read has eight dummy SCK cycles, so the extra cycle costs nothing.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_kind       <= READ_LOCAL;
      read_local_data <= '0;
      read_domain     <= 2'(DOMAIN_CORE);
      read_word       <= '0;
    end else if (read_active && !read_decoded) begin
      read_kind       <= decode_kind;
      read_local_data <= decode_data;
      read_domain     <= decode_domain;
      read_word       <= decode_word;
    end

  // a snapshot still open from an abandoned read is allowed to finish and
  // its answer is dropped, because read_issued is only set for the new one.
  always_comb begin
    snapshot_request   = '0;
    read_finish        = 1'b0;
    read_finish_failed = 1'b0;
    read_finish_data   = read_local_data;

    if (read_active && read_decoded && !bus_read && !bus_write) begin
      if (read_kind != READ_REMOTE) begin
        read_finish        = 1'b1;
        read_finish_failed = read_kind == READ_INVALID;
      end else if (read_issued && snapshot_done[read_domain]) begin
        read_finish        = 1'b1;
        read_finish_failed = snapshot_error[read_domain];
        read_finish_data   = snapshot_data[32*read_word +: 32];
      end else if (!read_issued && !snapshot_busy[read_domain]) begin
        snapshot_request[read_domain] = 1'b1;
      end
    end
  end

  // write decode

  assign write_adc         = bus_address[15:6] == 10'h002;
  assign write_adc_select  = bus_address[5];
  assign write_adc_address = bus_address & ~ADDR_ADC_B_OFFSET;

  always_comb begin
    address_invalid = 1'b0;

    if (write_adc) begin
      case (write_adc_address)
        ADDR_ADC_A_TRIM, ADDR_ADC_A_DELAY_0, ADDR_ADC_A_DELAY_1,
        ADDR_ADC_A_DELAY_2, ADDR_ADC_A_DELAY_3, ADDR_ADC_A_SCAN: ;
        default: address_invalid = 1'b1;
      endcase
    end else begin
      case (bus_address)
        ADDR_SCRATCH, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE,
        ADDR_CORE_CONFIG_0, ADDR_CORE_CONFIG_1,
        ADDR_ETH_CONTROL, ADDR_ETH_DST_MAC_HI, ADDR_ETH_DST_MAC_LO,
        ADDR_ETH_SRC_MAC_HI, ADDR_ETH_SRC_MAC_LO, ADDR_ETH_SRC_IP,
        ADDR_ETH_DST_IP, ADDR_ETH_PORTS, ADDR_ETH_CAPTURE,
        ADDR_CONTROL, ADDR_MDIO_COMMAND: ;
        default: address_invalid = 1'b1;
      endcase
    end
  end

  // The address is held from the 24th SCK rising edge of a transfer and the
  // write comes at the 56th, at least 90 reg cycles later. The selects are
  // therefore registered, load every cycle and need no reset, and the shared
  // address decode ends on them instead of on every load enable.
  always_ff @(posedge clk) begin
    write_invalid       <= address_invalid;
    select_scratch      <= bus_address == ADDR_SCRATCH;
    select_irq_status   <= bus_address == ADDR_IRQ_STATUS;
    select_irq_enable   <= bus_address == ADDR_IRQ_ENABLE;
    select_control      <= bus_address == ADDR_CONTROL;
    select_mdio         <= bus_address == ADDR_MDIO_COMMAND;
    select_core[0]      <= bus_address == ADDR_CORE_CONFIG_0;
    select_core[1]      <= bus_address == ADDR_CORE_CONFIG_1;
    select_eth_control  <= bus_address == ADDR_ETH_CONTROL;
    select_dst_mac_high <= bus_address == ADDR_ETH_DST_MAC_HI;
    select_dst_mac_low  <= bus_address == ADDR_ETH_DST_MAC_LO;
    select_src_mac_high <= bus_address == ADDR_ETH_SRC_MAC_HI;
    select_src_mac_low  <= bus_address == ADDR_ETH_SRC_MAC_LO;
    select_src_ip       <= bus_address == ADDR_ETH_SRC_IP;
    select_dst_ip       <= bus_address == ADDR_ETH_DST_IP;
    select_ports        <= bus_address == ADDR_ETH_PORTS;
    select_capture_port <= bus_address == ADDR_ETH_CAPTURE;
    select_trim  <= '0;
    select_delay <= '0;
    select_scan  <= '0;
    if (write_adc) begin
      select_trim[write_adc_select]          <= write_adc_address == ADDR_ADC_A_TRIM;
      select_scan[write_adc_select]          <= write_adc_address == ADDR_ADC_A_SCAN;
      select_delay[4*write_adc_select +: 4] <= {write_adc_address == ADDR_ADC_A_DELAY_3,
                                                write_adc_address == ADDR_ADC_A_DELAY_2,
                                                write_adc_address == ADDR_ADC_A_DELAY_1,
                                                write_adc_address == ADDR_ADC_A_DELAY_0};
    end
  end

  always_comb begin
    write_failed = 1'b0;
    if (select_control)
      write_failed = (bus_write_data[CONTROL_CLEAR]   && (clear_start   || clear_busy   || !clear_ready)) ||
                     (bus_write_data[CONTROL_TRIGGER] && (trigger_start || trigger_busy || !trigger_ready));
    else if (select_mdio)
      write_failed = mdio_start || mdio_busy;
  end

  // registers

  assign late_error = (clear_done && clear_error) || (trigger_done && trigger_error);
  assign irq_clear  = bus_write && select_irq_status ? bus_write_data[IRQ_BITS-1:0] : '0;

  always_comb begin
    irq_set                   = '0;
    irq_set[IRQ_FRAME_ERROR]  = frame_error_event;
    irq_set[IRQ_CAPTURE_DONE] = capture_done_event;
    irq_set[IRQ_CLOCK_LOST]   = |(clock_present_last & ~clock_present);
    irq_set[IRQ_DOMAIN_READY] = |(ready & ~ready_last);
    irq_set[IRQ_MDIO_DONE]    = mdio_done;
    irq_set[IRQ_ACCESS_ERROR] = late_error ||
                                (bus_write && (write_invalid || write_failed)) ||
                                (read_finish && read_finish_failed);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_done            <= 1'b0;
      bus_failed          <= 1'b0;
      bus_invalid         <= 1'b0;
      bus_read_data       <= '0;
      read_active         <= 1'b0;
      read_decoded        <= 1'b0;
      read_issued         <= 1'b0;
      read_address        <= '0;
      scratch             <= '0;
      core_value          <= CORE_RESET;
      adc_a_value         <= ADC_RESET;
      adc_b_value         <= ADC_RESET;
      eth_value           <= ETH_RESET;
      core_update         <= 1'b0;
      adc_update          <= '0;
      eth_update          <= 1'b0;
      phy_reset           <= 1'b0;
      phy_reset_n         <= 1'b1;
      irq_status          <= '0;
      irq_enable          <= '0;
      irq                 <= 1'b0;
      last_error          <= '0;
      mdio_command        <= '0;
      mdio_start          <= 1'b0;
      clear_start         <= 1'b0;
      trigger_start       <= 1'b0;
      sample_path_restart <= 1'b0;
      command_error       <= '0;
      ready_last          <= '0;
      clock_present_last  <= '0;
    end else begin
      bus_done            <= 1'b0;
      core_update         <= 1'b0;
      adc_update          <= '0;
      eth_update          <= 1'b0;
      mdio_start          <= 1'b0;
      clear_start         <= 1'b0;
      trigger_start       <= 1'b0;
      sample_path_restart <= 1'b0;
      ready_last          <= ready;
      clock_present_last  <= clock_present;

      // reads
      if (bus_read) begin
        read_active  <= 1'b1;
        read_decoded <= 1'b0;
        read_issued  <= 1'b0;
        read_address <= bus_address;
      end else if (bus_write || read_finish) begin
        read_active  <= 1'b0;
        read_decoded <= 1'b0;
        read_issued  <= 1'b0;
      end else if (read_active && !read_decoded) begin
        read_decoded <= 1'b1;
      end else if (|snapshot_request) begin
        read_issued  <= 1'b1;
      end

      if (read_finish) begin
        bus_done      <= 1'b1;
        bus_failed    <= read_finish_failed && read_kind != READ_INVALID;
        bus_invalid   <= read_kind == READ_INVALID;
        bus_read_data <= read_finish_failed ? '0 : read_finish_data;
        if (read_finish_failed)
          last_error  <= {1'b0, 1'b0, read_kind == READ_INVALID, read_address};
      end

      // writes
      if (bus_write) begin
        bus_done      <= 1'b1;
        bus_failed    <= write_failed;
        bus_invalid   <= write_invalid;
        bus_read_data <= '0;
        if (write_failed || write_invalid)
          last_error  <= {1'b1, 1'b0, write_invalid, bus_address};
      end

      // held values, each loaded through its own select
      if (bus_write && (select_trim[0] || |select_delay[3:0] || select_scan[0])) begin
        adc_a_value   <= adc_written(adc_a_value, select_trim[0], select_delay[3:0], select_scan[0], bus_write_data);
        adc_update[0] <= 1'b1;
      end
      if (bus_write && (select_trim[1] || |select_delay[7:4] || select_scan[1])) begin
        adc_b_value   <= adc_written(adc_b_value, select_trim[1], select_delay[7:4], select_scan[1], bus_write_data);
        adc_update[1] <= 1'b1;
      end

      if (bus_write && select_scratch)
        scratch <= bus_write_data;
      if (bus_write && select_irq_enable)
        irq_enable <= bus_write_data[IRQ_BITS-1:0];

      if (bus_write && select_control && !write_failed) begin
        phy_reset           <= bus_write_data[CONTROL_PHY_RESET];
        sample_path_restart <= bus_write_data[CONTROL_RESTART];
        clear_start         <= bus_write_data[CONTROL_CLEAR];
        trigger_start       <= bus_write_data[CONTROL_TRIGGER];
        if (bus_write_data[CONTROL_CLEAR])
          command_error[CONTROL_CLEAR] <= 1'b0;
        if (bus_write_data[CONTROL_TRIGGER])
          command_error[CONTROL_TRIGGER] <= 1'b0;
      end

      if (bus_write && select_mdio && !write_failed) begin
        mdio_command <= bus_write_data & MDIO_COMMAND_BITS;
        mdio_start   <= 1'b1;
      end

      if (bus_write && select_core[0])
        core_value[31:0] <= bus_write_data;
      if (bus_write && select_core[1])
        core_value[63:32] <= bus_write_data & CORE_CONFIG_1_BITS;
      if (bus_write && |select_core)
        core_update <= 1'b1;

      if (bus_write && select_eth_control)
        eth_value[CFG_ETH_ENABLE] <= bus_write_data[0];
      if (bus_write && select_dst_mac_high)
        eth_value[CFG_ETH_DST_MAC + 32 +: 16] <= bus_write_data[15:0];
      if (bus_write && select_dst_mac_low)
        eth_value[CFG_ETH_DST_MAC +: 32] <= bus_write_data;
      if (bus_write && select_src_mac_high)
        eth_value[CFG_ETH_SRC_MAC + 32 +: 16] <= bus_write_data[15:0];
      if (bus_write && select_src_mac_low)
        eth_value[CFG_ETH_SRC_MAC +: 32] <= bus_write_data;
      if (bus_write && select_src_ip)
        eth_value[CFG_ETH_SRC_IP +: 32] <= bus_write_data;
      if (bus_write && select_dst_ip)
        eth_value[CFG_ETH_DST_IP +: 32] <= bus_write_data;
      if (bus_write && select_ports) begin
        eth_value[CFG_ETH_SRC_PORT +: 16] <= bus_write_data[15:0];
        eth_value[CFG_ETH_DST_PORT +: 16] <= bus_write_data[31:16];
      end
      if (bus_write && select_capture_port)
        eth_value[CFG_ETH_CAPTURE_PORT +: 16] <= bus_write_data[15:0];
      if (bus_write && (select_eth_control || select_dst_mac_high || select_dst_mac_low ||
                        select_src_mac_high || select_src_mac_low || select_src_ip ||
                        select_dst_ip || select_ports || select_capture_port))
        eth_update <= 1'b1;

      // a refused command reports at once, one that fails later reports here
      if (bus_write && select_control && write_failed) begin
        if (bus_write_data[CONTROL_CLEAR])
          command_error[CONTROL_CLEAR] <= 1'b1;
        if (bus_write_data[CONTROL_TRIGGER])
          command_error[CONTROL_TRIGGER] <= 1'b1;
      end
      if (clear_done)
        command_error[CONTROL_CLEAR] <= clear_error;
      if (trigger_done)
        command_error[CONTROL_TRIGGER] <= trigger_error;
      if (late_error && !(bus_write && (write_failed || write_invalid)) && !(read_finish && read_finish_failed))
        last_error <= {1'b1, 1'b1, 1'b0, ADDR_CONTROL};

      // interrupts, a hardware event wins over a clear in the same cycle
      irq_status  <= (irq_status & ~irq_clear) | irq_set;
      irq         <= |(irq_status & irq_enable);
      phy_reset_n <= !phy_reset;
    end
  end

`ifndef SYNTHESIS
  // the write selects hold the decode of the address one cycle old
  logic [15:0] address_last;

  always @(posedge clk) begin
    if (bus_write)
      assert (bus_address == address_last)
        else $error("bus_write in the cycle after bus_address changed, the write selects are stale");
    address_last <= bus_address;
  end
`endif

endmodule
