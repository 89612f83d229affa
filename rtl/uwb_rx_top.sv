module uwb_rx_top
  import uwb_pkg::*;
  import eth_pkg::*;
  import reg_pkg::*;
(
  input  logic       osc_25m,

  input  logic       adc_a_clk_p,
  input  logic [7:0] adc_a_primary_p,
  input  logic [7:0] adc_a_auxiliary_p,
  input  logic       adc_b_clk_p,
  input  logic [7:0] adc_b_primary_p,
  input  logic [7:0] adc_b_auxiliary_p,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  // receive pins are assigned on the board but not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       mdc,
  inout  wire        mdio,

  input  logic       spi_sck,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       spi_cs_n,
  output logic       irq,
  output logic       phy_rst_n
);

  // clocks
  logic eth_clk;
  logic eth_clk90;
  logic reg_clk;
  logic osc_lock;
  logic core_clk;
  logic core_lock;
  logic core_pll_rst;
  logic sclk_a;
  logic sclk_b;

  clock_gen clocks (
    .osc          (osc_25m),
    .eth_clk      (eth_clk),
    .eth_clk90    (eth_clk90),
    .reg_clk      (reg_clk),
    .osc_lock     (osc_lock),
    .adc_a_clk    (adc_a_clk_p),
    .core_pll_rst (core_pll_rst),
    .core_clk     (core_clk),
    .core_lock    (core_lock)
  );

  // resets
  logic                    reg_rst;
  logic                    eth_rst;
  logic                    sclk_a_rst;
  logic                    sclk_b_rst;
  logic                    core_rst;
  logic                    sclk_a_ready_rst, adc_a_sclk_rst, registers_sclk_a_rst;
  logic                    sclk_b_ready_rst, adc_b_sclk_rst, registers_sclk_b_rst;
  logic                    core_ready_rst, core_branch_rst, core_front_rst, core_back_rst;
  logic                    framer_rst, ring_rst, capture_rst;
  logic                    adc_a_core_rst, adc_b_core_rst, registers_core_rst;
  logic                    core_ready;
  logic                    a_taps_ready;
  logic                    b_taps_ready;
  logic                    eclk_stop;
  logic                    div_rst;
  logic                    ddr_rst;
  logic                    path_error;
  logic                    restart;
  logic [DOMAINS-1:0]      ready_unused;
  logic [2:0]              reset_sequence;
  logic                    window_done;
  logic [DOMAINS-1:0][15:0] clock_count;
  logic [DOMAINS-1:0]      clock_present;
  logic [DOMAINS-1:0]      clock_correct;
  logic                    lock_taken;

  reset_ctrl resets (
    .clk               (reg_clk),
    .osc_lock          (osc_lock),
    .reg_rst           (reg_rst),
    .eth_clk           (eth_clk),
    .eth_rst           (eth_rst),
    .sclk_a            (sclk_a),
    .sclk_a_rst        (sclk_a_rst),
    .sclk_a_leaf_rst   (sclk_a_ready_rst),
    .sclk_a_taps_ready (a_taps_ready),
    .sclk_b            (sclk_b),
    .sclk_b_rst        (sclk_b_rst),
    .sclk_b_leaf_rst   (sclk_b_ready_rst),
    .sclk_b_taps_ready (b_taps_ready),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_leaf_rst     (core_ready_rst),
    .core_ready        (core_ready),
    .window_done       (window_done),
    .clock_correct     (clock_correct),
    .core_lock         (core_lock),
    .core_pll_rst      (core_pll_rst),
    .lock_taken        (lock_taken),
    .eclk_stop         (eclk_stop),
    .div_rst           (div_rst),
    .ddr_rst           (ddr_rst),
    .path_error        (path_error),
    .restart           (restart),
    .ready             (ready_unused),
    .state             (reset_sequence)
  );

  // reset trees
  // Each domain reset is released through registered stages of equal depth
  // to every unit, so that all units of a domain leave reset in the same
  // cycle and no hop crosses the die. Assertion passes down every stage at
  // once. The core tree is three stages deep, and rx_front holds the last
  // stage for each of its units.
  localparam int SCLK_RESET_STAGES = 2;
  localparam int CORE_RESET_STAGES = 3;

  reset_stage #(.STAGES(SCLK_RESET_STAGES)) sclk_a_ready_reset     (.clk(sclk_a), .rst_in(sclk_a_rst), .rst_out(sclk_a_ready_rst));
  reset_stage #(.STAGES(SCLK_RESET_STAGES)) adc_a_sclk_reset       (.clk(sclk_a), .rst_in(sclk_a_rst), .rst_out(adc_a_sclk_rst));
  reset_stage #(.STAGES(SCLK_RESET_STAGES)) registers_sclk_a_reset (.clk(sclk_a), .rst_in(sclk_a_rst), .rst_out(registers_sclk_a_rst));

  reset_stage #(.STAGES(SCLK_RESET_STAGES)) sclk_b_ready_reset     (.clk(sclk_b), .rst_in(sclk_b_rst), .rst_out(sclk_b_ready_rst));
  reset_stage #(.STAGES(SCLK_RESET_STAGES)) adc_b_sclk_reset       (.clk(sclk_b), .rst_in(sclk_b_rst), .rst_out(adc_b_sclk_rst));
  reset_stage #(.STAGES(SCLK_RESET_STAGES)) registers_sclk_b_reset (.clk(sclk_b), .rst_in(sclk_b_rst), .rst_out(registers_sclk_b_rst));

  reset_stage #(.STAGES(CORE_RESET_STAGES)) core_branch_reset      (.clk(core_clk), .rst_in(core_rst), .rst_out(core_branch_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES-1)) core_front_reset     (.clk(core_clk), .rst_in(core_rst), .rst_out(core_front_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) core_back_reset        (.clk(core_clk), .rst_in(core_rst), .rst_out(core_back_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) core_ready_reset       (.clk(core_clk), .rst_in(core_rst), .rst_out(core_ready_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) framer_reset           (.clk(core_clk), .rst_in(core_rst), .rst_out(framer_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) ring_reset             (.clk(core_clk), .rst_in(core_rst), .rst_out(ring_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) capture_reset          (.clk(core_clk), .rst_in(core_rst), .rst_out(capture_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) adc_a_core_reset       (.clk(core_clk), .rst_in(core_rst), .rst_out(adc_a_core_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) adc_b_core_reset       (.clk(core_clk), .rst_in(core_rst), .rst_out(adc_b_core_rst));
  reset_stage #(.STAGES(CORE_RESET_STAGES)) registers_core_reset   (.clk(core_clk), .rst_in(core_rst), .rst_out(registers_core_rst));

  clock_monitor monitor (
    .clk          (reg_clk),
    .rst          (reg_rst),
    .measured_clk ({eth_clk, core_clk, sclk_b, sclk_a}),
    .window_done  (window_done),
    .count        (clock_count),
    .present      (clock_present),
    .correct      (clock_correct)
  );

  // sample capture
  logic [CFG_SCLK_BITS-1:0]    sclk_a_config;
  logic [CFG_SCLK_BITS-1:0]    sclk_b_config;
  logic [STATUS_SCLK_BITS-1:0] sclk_a_status;
  logic [STATUS_SCLK_BITS-1:0] sclk_b_status;
  logic signed [7:0]           a_offset;
  logic signed [7:0]           b_offset;
  logic                        a_offset_valid;
  logic                        b_offset_valid;
  logic                        a_overflow;
  logic                        b_overflow;
  logic [31:0]                 a_scan_result;
  logic [31:0]                 b_scan_result;
  logic                        a_rd;
  logic                        b_rd;
  logic [79:0]                 a_word;
  logic [79:0]                 b_word;
  logic [4:0]                  a_level;
  logic [4:0]                  b_level;
  logic                        a_error;
  logic                        b_error;

  adc_capture adc_a (
    .clk_pin       (adc_a_clk_p),
    .primary_pin   (adc_a_primary_p),
    .auxiliary_pin (adc_a_auxiliary_p),
    .eclk_stop     (eclk_stop),
    .div_rst       (div_rst),
    .ddr_rst       (ddr_rst),
    .sclk          (sclk_a),
    .sclk_rst      (adc_a_sclk_rst),
    .cfg           (sclk_a_config),
    .core_ready    (core_ready),
    .taps_ready    (a_taps_ready),
    .offset        (a_offset),
    .offset_valid  (a_offset_valid),
    .overflow      (a_overflow),
    .scan_result   (a_scan_result),
    .core_clk      (core_clk),
    .core_rst      (adc_a_core_rst),
    .rd            (a_rd),
    .word          (a_word),
    .level         (a_level),
    .error         (a_error)
  );

  adc_capture adc_b (
    .clk_pin       (adc_b_clk_p),
    .primary_pin   (adc_b_primary_p),
    .auxiliary_pin (adc_b_auxiliary_p),
    .eclk_stop     (eclk_stop),
    .div_rst       (div_rst),
    .ddr_rst       (ddr_rst),
    .sclk          (sclk_b),
    .sclk_rst      (adc_b_sclk_rst),
    .cfg           (sclk_b_config),
    .core_ready    (core_ready),
    .taps_ready    (b_taps_ready),
    .offset        (b_offset),
    .offset_valid  (b_offset_valid),
    .overflow      (b_overflow),
    .scan_result   (b_scan_result),
    .core_clk      (core_clk),
    .core_rst      (adc_b_core_rst),
    .rd            (b_rd),
    .word          (b_word),
    .level         (b_level),
    .error         (b_error)
  );

  always_comb begin
    sclk_a_status = '0;
    sclk_a_status[ST_TRIM_OFFSET +: 8] = a_offset;
    sclk_a_status[ST_TRIM_VALID]       = a_offset_valid;
    sclk_a_status[ST_FIFO_OVERFLOW]    = a_overflow;
    sclk_a_status[ST_SCAN_RESULT +: 32] = a_scan_result;
    sclk_b_status = '0;
    sclk_b_status[ST_TRIM_OFFSET +: 8] = b_offset;
    sclk_b_status[ST_TRIM_VALID]       = b_offset_valid;
    sclk_b_status[ST_FIFO_OVERFLOW]    = b_overflow;
    sclk_b_status[ST_SCAN_RESULT +: 32] = b_scan_result;
  end

  // receiver core
  logic [CFG_CORE_BITS-1:0]    core_config;
  logic [STATUS_CORE_BITS-1:0] core_status;
  logic                        dec_valid;
  logic                        dec_bit;
  logic                        dec_start;
  logic                        dec_abort;
  logic                        df_sfd;
  logic                        df_end;
  logic [16*FINGERS-1:0]       finger_energy;
  logic [8*FINGERS-1:0]        finger_offset;
  logic [2:0]                  receiver_state;
  logic                        aligned;
  logic [5:0]                  b_delay;
  logic [15:0]                 detections;
  logic                        counter_clear;

  // the testbench reads the trace hierarchically, and synthesis drops it
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        trace_valid;
  logic [31:0]                 trace_symbol;
  logic [29:0]                 trace_z;
  logic                        trace_bit;
  logic [6*FINGERS-1:0]        trace_tap;
  logic [10*FINGERS-1:0]       trace_weight;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [SYMBOL_BITS-1:0]      sym;
  logic                        sym_valid;
  logic                        det_valid;

  rx_core core (
    .clk           (core_clk),
    .rst           (core_branch_rst),
    .front_rst     (core_front_rst),
    .back_rst      (core_back_rst),
    .a_rd          (a_rd),
    .b_rd          (b_rd),
    .a_word        (a_word),
    .b_word        (b_word),
    .a_level       (a_level),
    .b_level       (b_level),
    .a_error       (a_error),
    .b_error       (b_error),
    .cfg_core      (core_config),
    .counter_clear (counter_clear),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_start     (dec_start),
    .dec_abort     (dec_abort),
    .df_sfd        (df_sfd),
    .df_end        (df_end),
    .finger_energy (finger_energy),
    .finger_offset (finger_offset),
    .sym           (sym),
    .sym_valid     (sym_valid),
    .det_valid     (det_valid),
    .trace_valid   (trace_valid),
    .trace_symbol  (trace_symbol),
    .trace_z       (trace_z),
    .trace_bit     (trace_bit),
    .trace_tap     (trace_tap),
    .trace_weight  (trace_weight),
    .state         (receiver_state),
    .aligned       (aligned),
    .b_delay       (b_delay),
    .path_error    (path_error),
    .detections    (detections)
  );

  // deframer and frame ring
  logic [15:0] frames_good;
  logic [15:0] header_errors;
  logic [15:0] crc_errors;
  logic [15:0] frames_dropped;
  logic [15:0] pattern_bits;
  logic [15:0] pattern_frames;
  logic        wr_start;
  logic [10:0] wr_length;
  logic        wr_accept;
  logic        wr_valid;
  logic [7:0]  wr_data;
  logic        wr_commit;
  logic [15:0] wr_sequence;
  logic [7:0]  wr_status;
  logic        wr_committed;
  logic        wr_rewind;

  deframer framer (
    .clk                (core_clk),
    .rst                (framer_rst),
    .dec_valid          (dec_valid),
    .dec_bit            (dec_bit),
    .dec_start          (dec_start),
    .dec_abort          (dec_abort),
    .df_sfd             (df_sfd),
    .df_end             (df_end),
    .cfg_pattern_enable (core_config[CFG_PATTERN_ENABLE]),
    .counter_clear      (counter_clear),
    .frames_good        (frames_good),
    .header_errors      (header_errors),
    .crc_errors         (crc_errors),
    .frames_dropped     (frames_dropped),
    .pattern_bits       (pattern_bits),
    .pattern_frames     (pattern_frames),
    .wr_start           (wr_start),
    .wr_length          (wr_length),
    .wr_accept          (wr_accept),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_commit          (wr_commit),
    .wr_sequence        (wr_sequence),
    .wr_status          (wr_status),
    .wr_committed       (wr_committed),
    .wr_rewind          (wr_rewind)
  );

  always_comb begin
    core_status = '0;
    core_status[ST_STATE +: 3]           = receiver_state;
    core_status[ST_ALIGNED]              = aligned;
    core_status[ST_B_DELAY +: 6]         = b_delay;
    core_status[ST_PATH_ERROR]           = path_error;
    core_status[ST_DETECTIONS +: 16]     = detections;
    core_status[ST_FRAMES_GOOD +: 16]    = frames_good;
    core_status[ST_HEADER_ERRORS +: 16]  = header_errors;
    core_status[ST_CRC_ERRORS +: 16]     = crc_errors;
    core_status[ST_FRAMES_DROPPED +: 16] = frames_dropped;
    core_status[ST_PATTERN_BITS +: 16]   = pattern_bits;
    core_status[ST_PATTERN_FRAMES +: 16] = pattern_frames;
  end

  // a frame error is any step of the header or CRC error counters
  logic [15:0] header_previous;
  logic [15:0] crc_previous;
  logic        frame_error;

  always_ff @(posedge core_clk or posedge framer_rst)
    if (framer_rst) begin
      header_previous <= '0;
      crc_previous    <= '0;
      frame_error     <= 1'b0;
    end else begin
      header_previous <= header_errors;
      crc_previous    <= crc_errors;
      frame_error     <= 17'(header_errors) == 17'(header_previous) + 17'd1 ||
                         17'(crc_errors) == 17'(crc_previous) + 17'd1;
    end

  logic                        desc_valid;
  logic [RING_ADDR_BITS-1:0]   desc_start;
  logic [10:0]                 desc_length;
  logic [15:0]                 desc_sequence;
  logic [7:0]                  desc_status;
  logic                        desc_pop;
  logic                        ring_rd_en;
  logic [RING_ADDR_BITS-1:0]   ring_rd_addr;
  logic [7:0]                  ring_rd_data;
  logic                        ring_rd_busy;
  logic                        ring_ready;

  logic [FINGERS*16-1:0]       desc_finger_energy;
  logic [FINGERS*8-1:0]        desc_finger_offset;

  frame_ring ring (
    .core_clk           (core_clk),
    .core_rst           (ring_rst),
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .wr_start           (wr_start),
    .wr_length          (wr_length),
    .wr_accept          (wr_accept),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_commit          (wr_commit),
    .wr_sequence        (wr_sequence),
    .wr_status          (wr_status),
    .wr_finger_energy   (finger_energy),
    .wr_finger_offset   (finger_offset),
    .wr_committed       (wr_committed),
    .wr_rewind          (wr_rewind),
    .desc_valid         (desc_valid),
    .desc_start         (desc_start),
    .desc_length        (desc_length),
    .desc_sequence      (desc_sequence),
    .desc_status        (desc_status),
    .desc_finger_energy (desc_finger_energy),
    .desc_finger_offset (desc_finger_offset),
    .desc_pop           (desc_pop),
    .rd_en              (ring_rd_en),
    .rd_addr            (ring_rd_addr),
    .rd_data            (ring_rd_data),
    .rd_busy            (ring_rd_busy),
    .ring_ready         (ring_ready)
  );

  // ethernet
  logic [CFG_ETH_BITS-1:0]    eth_config;
  logic [STATUS_ETH_BITS-1:0] eth_status;
  logic                       tx_en;
  logic [7:0]                 tx_data;
  logic                       eth_tx_en;
  logic [7:0]                 eth_tx_data;
  logic                       capture_request;
  logic                       capture_grant;

  eth_tx ethernet (
    .clk           (eth_clk),
    .rst           (eth_rst),
    .cfg_eth       (eth_config),
    .desc_valid    (desc_valid),
    .desc_start    (desc_start),
    .desc_length   (desc_length),
    .desc_sequence (desc_sequence),
    .desc_status   (desc_status),
    .desc_finger_energy (desc_finger_energy),
    .desc_finger_offset (desc_finger_offset),
    .desc_pop      (desc_pop),
    .rd_en         (ring_rd_en),
    .rd_addr       (ring_rd_addr),
    .rd_data       (ring_rd_data),
    .rd_busy       (ring_rd_busy),
    .ring_ready    (ring_ready),
    .cap_request   (capture_request),
    .cap_grant     (capture_grant),
    .tx_en         (eth_tx_en),
    .tx_data       (eth_tx_data),
    .status_eth    (eth_status)
  );

  rgmii_tx rgmii (
    .clk          (eth_clk),
    .clk90        (eth_clk90),
    .rst          (eth_rst),
    .tx_en        (tx_en),
    .tx_data      (tx_data),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txc    (rgmii_txc)
  );

  // register bus
  logic        spi_miso_out;
  logic        spi_miso_oe;
  logic        bus_read;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_failed;
  logic        bus_invalid;
  logic [31:0] bus_read_data;
  logic        mdio_out;
  logic        mdio_oe;
  logic        capture_trigger;
  logic [3:0]  loads_unused;

  spi_slave spi (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .spi_sck        (spi_sck),
    .spi_mosi       (spi_mosi),
    .spi_cs_n       (spi_cs_n),
    .spi_miso       (spi_miso_out),
    .spi_miso_oe    (spi_miso_oe),
    .irq            (irq),
    .bus_read       (bus_read),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .bus_done       (bus_done),
    .bus_failed     (bus_failed),
    .bus_invalid    (bus_invalid),
    .bus_read_data  (bus_read_data)
  );

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
  assign mdio     = mdio_oe ? mdio_out : 1'bz;

  // raw-sample capture and its readout
  logic        capture_trigger_done;
  logic        capture_trigger_error;
  logic        capture_done;
  logic        cap_valid;
  logic [15:0] cap_number;
  logic [15:0] cap_post;
  logic [13:0] cap_recorded;
  logic        cap_on_acq;
  logic        cap_release;
  logic        cap_rd_busy;
  logic        cap_rd_en;
  logic [13:0] cap_rd_symbol;
  logic [4:0]  cap_rd_sample;
  logic [7:0]  cap_rd_data;

  capture_buffer capture (
    .core_clk      (core_clk),
    .core_rst      (capture_rst),
    .eth_clk       (eth_clk),
    .eth_rst       (eth_rst),
    .sym           (sym),
    .sym_valid     (sym_valid),
    .det_valid     (det_valid),
    .cfg_post      (core_config[CFG_CAPTURE_POST +: 16]),
    .cfg_on_acq    (core_config[CFG_CAPTURE_ON_ACQ]),
    .trigger_start (capture_trigger),
    .trigger_done  (capture_trigger_done),
    .trigger_error (capture_trigger_error),
    .capture_done  (capture_done),
    .cap_valid     (cap_valid),
    .cap_number    (cap_number),
    .cap_post      (cap_post),
    .cap_recorded  (cap_recorded),
    .cap_on_acq    (cap_on_acq),
    .cap_release   (cap_release),
    .rd_busy       (cap_rd_busy),
    .rd_en         (cap_rd_en),
    .rd_symbol     (cap_rd_symbol),
    .rd_sample     (cap_rd_sample),
    .rd_data       (cap_rd_data)
  );

  capture_readout readout (
    .clk          (eth_clk),
    .rst          (eth_rst),
    .cfg_eth      (eth_config),
    .cap_valid    (cap_valid),
    .cap_number   (cap_number),
    .cap_post     (cap_post),
    .cap_recorded (cap_recorded),
    .cap_on_acq   (cap_on_acq),
    .cap_release  (cap_release),
    .rd_busy      (cap_rd_busy),
    .rd_en        (cap_rd_en),
    .rd_symbol    (cap_rd_symbol),
    .rd_sample    (cap_rd_sample),
    .rd_data      (cap_rd_data),
    .cap_request  (capture_request),
    .cap_grant    (capture_grant),
    .eth_tx_en    (eth_tx_en),
    .eth_tx_data  (eth_tx_data),
    .tx_en        (tx_en),
    .tx_data      (tx_data)
  );

  // clock return to the new LOCK and to the first search
  logic [31:0] reacquire_lock;
  logic [31:0] reacquire_search;

  reacquire_timer reacquire (
    .clk            (reg_clk),
    .rst            (reg_rst),
    .sclk_a_present (clock_present[DOMAIN_SCLK_A]),
    .lock_taken     (lock_taken),
    .core_clk       (core_clk),
    .core_rst       (registers_core_rst),
    .receiver_state (receiver_state),
    .lock_word      (reacquire_lock),
    .search_word    (reacquire_search)
  );

  reg_file registers (
    .clk                        (reg_clk),
    .rst                        (reg_rst),
    .bus_read                   (bus_read),
    .bus_write                  (bus_write),
    .bus_address                (bus_address),
    .bus_write_data             (bus_write_data),
    .bus_done                   (bus_done),
    .bus_failed                 (bus_failed),
    .bus_invalid                (bus_invalid),
    .bus_read_data              (bus_read_data),
    .reset_sequence             (reset_sequence),
    .clock_present              (clock_present),
    .clock_correct              (clock_correct),
    .clock_count                (clock_count),
    .reacquire_lock             (reacquire_lock),
    .reacquire_search           (reacquire_search),
    .sample_path_restart        (restart),
    .irq                        (irq),
    .phy_reset_n                (phy_rst_n),
    .mdc                        (mdc),
    .mdio_out                   (mdio_out),
    .mdio_oe                    (mdio_oe),
    .mdio_in                    (mdio),
    .sclk_a_clk                 (sclk_a),
    .sclk_a_rst                 (registers_sclk_a_rst),
    .sclk_a_config              (sclk_a_config),
    .sclk_a_config_load         (loads_unused[0]),
    .sclk_a_status              (sclk_a_status),
    .sclk_b_clk                 (sclk_b),
    .sclk_b_rst                 (registers_sclk_b_rst),
    .sclk_b_config              (sclk_b_config),
    .sclk_b_config_load         (loads_unused[1]),
    .sclk_b_status              (sclk_b_status),
    .core_clk                   (core_clk),
    .core_rst                   (registers_core_rst),
    .core_config                (core_config),
    .core_config_load           (loads_unused[2]),
    .core_status                (core_status),
    .core_counter_clear         (counter_clear),
    .core_counter_clear_done    (counter_clear),
    .core_counter_clear_error   (1'b0),
    .core_capture_trigger       (capture_trigger),
    .core_capture_trigger_done  (capture_trigger_done),
    .core_capture_trigger_error (capture_trigger_error),
    .core_frame_error           (frame_error),
    .core_capture_done          (capture_done),
    .eth_clk                    (eth_clk),
    .eth_rst                    (eth_rst),
    .eth_config                 (eth_config),
    .eth_config_load            (loads_unused[3]),
    .eth_status                 (eth_status)
  );

endmodule
