module tap_store
  import uwb_pkg::*;
#(
  parameter int WEIGHT_BITS   = 10,
  parameter int TEMPLATE_BITS = 36
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           init_valid,
  input  logic [6*FINGERS-1:0]           init_tap,
  input  logic [TEMPLATE_BITS*FINGERS-1:0] init_template,
  input  logic [WEIGHT_BITS*FINGERS-1:0] init_weight,

  input  logic                           update_valid,
  input  logic [6*FINGERS-1:0]           update_tap,
  input  logic [TEMPLATE_BITS*FINGERS-1:0] update_template,
  input  logic [WEIGHT_BITS*FINGERS-1:0] update_weight,

  output logic [6*FINGERS-1:0]           tap,
  output logic [TEMPLATE_BITS*FINGERS-1:0] template_segment,
  output logic [WEIGHT_BITS*FINGERS-1:0] weight
);

  localparam int RECORD_BITS = WEIGHT_BITS + TEMPLATE_BITS + 6;

  // One record register per finger, loaded by chan_est and by every update.
  // Two banks with a swap on each update would always read the bank just
  // written, so the single register gives the same outputs with half the
  // flip-flops and no read multiplexer. It is kept, or synthesis merges the
  // records of identical fingers.
  for (genvar i = 0; i < FINGERS; i++) begin : g_record
    logic [RECORD_BITS-1:0] record;

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        record <= '0;
      else if (init_valid)
        record <= {init_weight[WEIGHT_BITS*i +: WEIGHT_BITS], init_template[TEMPLATE_BITS*i +: TEMPLATE_BITS], init_tap[6*i +: 6]};
      else if (update_valid)
        record <= {update_weight[WEIGHT_BITS*i +: WEIGHT_BITS], update_template[TEMPLATE_BITS*i +: TEMPLATE_BITS], update_tap[6*i +: 6]};

    assign {weight[WEIGHT_BITS*i +: WEIGHT_BITS], template_segment[TEMPLATE_BITS*i +: TEMPLATE_BITS], tap[6*i +: 6]} = record;
  end

endmodule
