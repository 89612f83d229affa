module reacquire_timer
  import uwb_pkg::*;
  import reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        sclk_a_present,
  input  logic        lock_taken,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [2:0]  receiver_state,

  output logic [31:0] lock_word,
  output logic [31:0] search_word
);

  // receiver out of ALIGN, registered in core before the crossing
  logic searching;
  logic searching_sync;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) searching <= 1'b0;
    else          searching <= receiver_state != ST_ALIGN;

  cdc_sync searching_synchronizer (
    .clk (clk),
    .rst (rst),
    .d   (searching),
    .q   (searching_sync)
  );

  // rising edges
  logic present_last;
  logic lock_last;
  logic searching_last;
  logic returned;
  logic [1:0] reached;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      present_last   <= 1'b0;
      lock_last      <= 1'b0;
      searching_last <= 1'b0;
    end else begin
      present_last   <= sclk_a_present;
      lock_last      <= lock_taken;
      searching_last <= searching_sync;
    end

  assign returned = sclk_a_present && !present_last;
  assign reached  = {searching_sync && !searching_last, lock_taken && !lock_last};

  // one saturating count per event, restarted by every return
  logic [1:0][31:0] words;

  for (genvar index = 0; index < 2; index++) begin : counters
    logic [REACQUIRE_COUNT_BITS-1:0] count;
    logic                            running;
    logic                            done;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        count   <= '0;
        running <= 1'b0;
        done    <= 1'b0;
      end else if (returned) begin
        count   <= '0;
        running <= 1'b1;
        done    <= 1'b0;
      end else if (running) begin
        if (count != '1)
          count <= count + 1'b1;
        if (reached[index]) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end

    assign words[index] = (32'(done) << REACQUIRE_DONE) | 32'(count);
  end

  assign lock_word   = words[0];
  assign search_word = words[1];

endmodule
