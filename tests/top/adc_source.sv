`timescale 1ps / 1ps

module adc_source #(
    parameter int ADC = 0
) (
    output logic       clk,
    output logic [7:0] primary,
    output logic [7:0] auxiliary
);

  import "DPI-C" function int tb_adc_code(input int adc, input longint index);

  realtime start_ps = 0.0;
  real ppm = 0.0;
  bit running = 1'b1;
  longint edges = 0;
  longint stops = 0;

  // per-lane timing: a positive skew makes a lane late against the clock, and each change of a lane
  // comes at a random time within uncertainty_ps either side, so a sample taken there is either level
  real lane_skew_ps[16];
  real uncertainty_ps = 0.0;
  bit lane_timing = 1'b0;

  // test pattern: each bus alternates between a word and its complement, so every lane toggles in every bit time
  bit pattern = 1'b0;
  localparam logic [7:0] PATTERN_PRIMARY = 8'h55;
  localparam logic [7:0] PATTERN_AUXILIARY = 8'h33;

  logic [7:0] common_primary;
  logic [7:0] common_auxiliary;
  logic [15:0] lane_level;

  assign primary = lane_timing ? lane_level[7:0] : common_primary;
  assign auxiliary = lane_timing ? lane_level[15:8] : common_auxiliary;

  initial foreach (lane_skew_ps[lane]) lane_skew_ps[lane] = 0.0;

  function automatic realtime half_period();
    return 2000.0 * (1.0 + ppm * 1.0e-6);
  endfunction

  // sample index s sits at start_ps + s ns scaled by ppm; a stopped clock drops its samples
  function automatic realtime edge_time(input longint index);
    return start_ps + half_period() * real'(index);
  endfunction

  task automatic wait_until(input realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // the codes of each bit time, written three bit times ahead of their nominal change
  logic [15:0] bit_codes[8];
  bit held_pattern_word = 1'b0;

  function automatic logic [15:0] codes(input longint index);
    int even_code;
    int odd_code;
    if (pattern) begin
      held_pattern_word = !held_pattern_word;
      return held_pattern_word ? {PATTERN_AUXILIARY, PATTERN_PRIMARY} : ~{PATTERN_AUXILIARY, PATTERN_PRIMARY};
    end
    even_code = tb_adc_code(ADC, 2 * index);
    odd_code = tb_adc_code(ADC, 2 * index + 1);
    return {odd_code[7:0], even_code[7:0]};
  endfunction

  initial begin
    logic [15:0] code;
    clk = 1'b0;
    common_primary = 8'h80;
    common_auxiliary = 8'h80;
    foreach (bit_codes[slot]) bit_codes[slot] = 16'h8080;
    #1;
    wait_until(start_ps);
    forever begin
      // data is centred on each edge of the forwarded clock
      wait_until(edge_time(edges) - half_period() / 2.0);
      if (lane_timing) begin
        bit_codes[(edges + 3) % 8] = (running || clk) ? codes(edges + 3) : bit_codes[(edges + 2) % 8];
      end else if (running || clk) begin
        code = codes(edges);
        common_primary = code[7:0];
        common_auxiliary = code[15:8];
      end
      wait_until(edge_time(edges));
      if (running || clk) clk = ~clk;
      else if (edges % 2 == 0) stops++;
      edges++;
    end
  end

  // one process per lane, so that every lane changes at its own time
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    initial begin
      longint index;
      realtime change;
      lane_level[lane] = 1'b0;
      #1;
      wait (lane_timing);
      index = edges + 3;
      forever begin
        change = edge_time(index) - half_period() / 2.0 + lane_skew_ps[lane];
        wait_until(change + uncertainty_ps * (real'($urandom % 2001) / 1000.0 - 1.0));
        lane_level[lane] = bit_codes[index % 8][lane];
        index++;
      end
    end
  end

endmodule
