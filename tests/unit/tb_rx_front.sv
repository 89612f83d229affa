`timescale 1ps / 1ps

module tb_rx_front;

  import "DPI-C" function int tb_front_open(input string channel_path, input real ebn0, input real ppm,
                                            input int b_offset, input int seed, input int mode, input int plant);
  import "DPI-C" function int tb_front_preamble_symbol(input int frame);
  import "DPI-C" function int tb_front_words(output bit [79:0] a_word, output bit [79:0] b_word);
  import "DPI-C" function void tb_front_symbol(input bit [159:0] symbol, input int c31, input int det_valid,
                                               input int det_q, input int det_p, input int det_peak,
                                               input int aligned, input int b_delay);
  import "DPI-C" function longint tb_front_alignment_block();
  import "DPI-C" function longint tb_front_rtl_alignment_block();
  import "DPI-C" function int tb_front_rtl_b_delay();
  import "DPI-C" function int tb_front_model_b_delay();
  import "DPI-C" function int tb_front_model_detections();
  import "DPI-C" function int tb_front_compared();
  import "DPI-C" function int tb_front_failures();
  import "DPI-C" function int tb_front_silent_detections();
  import "DPI-C" function int tb_front_silent_aligned();
  import "DPI-C" function int tb_front_silent_words();
  import "DPI-C" function void tb_front_search_start();

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5000 clk = ~clk;

  logic a_rd, b_rd;
  bit [79:0] a_next, b_next;
  logic [79:0] a_word = '0, b_word = '0;
  logic [4:0] a_level = '0, b_level = '0;
  logic [7:0] cfg_acq_factor = 8'd32;
  logic [159:0] sym;
  logic sym_valid;
  logic [4:0] sym_c31, det_q, det_p;
  logic det_valid, aligned, path_error;
  logic [14:0] det_peak;
  logic [5:0] b_delay;
  logic search_start = 1'b0;

  rx_front dut (.clk, .rst, .a_rd, .b_rd, .a_word, .b_word, .a_level, .b_level, .a_error(1'b0), .b_error(1'b0),
                .cfg_acq_factor, .search_start, .sym, .sym_valid, .sym_c31, .det_valid, .det_q, .det_p,
                .det_peak, .aligned, .b_delay, .path_error);

  string name = "rx_front";
  string root = ".";
  string channel = "ch05.txt";
  real ebn0 = 20.0;
  real ppm = 0.0;
  int b_offset = 0;
  int seed = 1;
  int mode = 0;
  int cycles = 45000;
  int restart = 0;
  bit offset_free = 0;
  int errors = 0;
  string first_error = "";

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("error: %s", text);
  endtask

  // search_start follows every reported detection after restart bus symbols, as rx_back gives it after a
  // frame end, and the model takes it with the symbol that it names
  int since_detection = -1;
  int restarts = 0;

  // the FIFOs never run dry here, and their words arrive the cycle after the read
  always @(posedge clk) begin
    search_start <= 1'b0;
    if (!rst) begin
      if (a_rd != b_rd) error("A and B read apart");
      if (a_rd) begin
        void'(tb_front_words(a_next, b_next));
        a_word <= a_next;
        b_word <= b_next;
      end
      if (sym_valid)
        tb_front_symbol(sym, int'(sym_c31), int'(det_valid), int'(det_q), int'(det_p), int'(det_peak), int'(aligned),
                        int'(b_delay));
      if (sym_valid && restart != 0) begin
        if (det_valid) since_detection = 0;
        else if (since_detection >= 0) since_detection++;
        if (since_detection == restart) begin
          search_start <= 1'b1;
          tb_front_search_start();
          restarts++;
          since_detection = -1;
        end
      end
      if (path_error) error("path error with full FIFOs");
    end
  end

  // the correlator's own detections, alignment blocks included, while the silent words pass
  int bus_symbols = 0;
  int silent_correlator = 0;
  always @(posedge clk)
    if (!rst) begin
      if (dut.corr_det && bus_symbols < tb_front_silent_words() + 30) silent_correlator++;
      if (sym_valid) bus_symbols++;
    end

  // alignment engine time, from its start to done
  // rx_front loads the new delay 20,458 cycles after the detection that starts the engine, because its
  // schedule counts from the correlator answer (21 symbols after the block) and loads 3 symbols early.
  localparam int ALIGN_LIMIT = uwb_pkg::ALIGN_APPLY - 23;
  int align_begin = -1;
  int align_cycles = -1;
  int core_cycle = 0;
  always @(posedge clk)
    if (!rst) begin
      core_cycle++;
      if (dut.u_align.start && align_begin < 0) align_begin = core_cycle;
      if (dut.u_align.done && align_begin >= 0 && align_cycles < 0) align_cycles = core_cycle - align_begin;
    end

  longint model_block;
  longint rtl_block;
  int preamble;
  int mismatches;

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("root=%s", root));
    void'($value$plusargs("channel=%s", channel));
    void'($value$plusargs("ebn0=%f", ebn0));
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("b_offset=%d", b_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("restart=%d", restart));
    offset_free = $test$plusargs("offset_free");
    if (tb_front_open({root, "/tests/cases/channels/", channel}, ebn0, ppm, b_offset, seed, mode,
                      $test$plusargs("plant_silent") ? 2 : int'($test$plusargs("plant"))) == 0) begin
      void'(tb_front_failures());
      $display("FAIL %s: stimulus not built", name);
      $fatal(1);
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    a_level <= 5'd10;
    b_level <= 5'd10;
    repeat (cycles) @(posedge clk);

    // alignment: true offset, from a block inside the alignment preamble and never from the zero payload
    model_block = tb_front_alignment_block();
    rtl_block = tb_front_rtl_alignment_block();
    preamble = tb_front_preamble_symbol(mode == 1 ? 1 : 0);
    if (tb_front_silent_detections() != 0 || tb_front_silent_aligned() != 0 || silent_correlator != 0)
      error($sformatf("%0d correlator detections, %0d reported detections and %0d aligned symbols in the %0d silent symbols",
                      silent_correlator, tb_front_silent_detections(), tb_front_silent_aligned(),
                      tb_front_silent_words()));
    if (model_block < 0) error("the model never aligned");
    if (rtl_block < 0) error("rx_front never reported aligned");
    if (tb_front_rtl_b_delay() != tb_front_model_b_delay())
      error($sformatf("B delay %0d after alignment, the model's %0d", tb_front_rtl_b_delay(), tb_front_model_b_delay()));
    if (!offset_free && tb_front_rtl_b_delay() != 32 - b_offset)
      error($sformatf("B delay %0d after alignment, the true offset %0d needs %0d", tb_front_rtl_b_delay(), b_offset,
                      32 - b_offset));
    if (align_cycles < 0) error("the alignment engine never finished");
    else if (align_cycles > ALIGN_LIMIT)
      error($sformatf("the alignment engine took %0d cycles, %0d are available", align_cycles, ALIGN_LIMIT));
    if (rtl_block >= 0 && (rtl_block < preamble || rtl_block > preamble + 33 * 31))
      error($sformatf("alignment block ended at symbol %0d, the alignment preamble spans symbols %0d to %0d",
                      rtl_block, preamble, preamble + 32 * 31));
    if (tb_front_model_detections() == 0) error("no search detection after alignment");
    if (tb_front_compared() < cycles / 2) error($sformatf("only %0d symbols compared", tb_front_compared()));
    if (restart != 0 && restarts < 2) error($sformatf("only %0d search starts", restarts));

    mismatches = tb_front_failures();
    if (mismatches != 0) error($sformatf("%0d symbols differ from the model", mismatches));
    if (errors == 0)
      $display("PASS %s: %0d symbols, alignment block ends at %0d (preamble from %0d), B delay %0d (model %0d), alignment engine %0d cycles, %0d search starts",
               name, tb_front_compared(), rtl_block, preamble, tb_front_rtl_b_delay(), tb_front_model_b_delay(),
               align_cycles, restarts);
    else $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    if (errors != 0) $fatal(1);
    $finish;
  end

endmodule
