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

  // Each finger has its own banks and its own copy of the bank select, so
  // the select does not fan out over the whole die. The copies are kept, or
  // synthesis merges them into one.
  for (genvar i = 0; i < FINGERS; i++) begin : g_record
    logic [RECORD_BITS-1:0] bank_0, bank_1;
    logic                   active;
    logic [RECORD_BITS-1:0] init_record, update_record;

    assign init_record   = {init_weight[WEIGHT_BITS*i +: WEIGHT_BITS], init_template[TEMPLATE_BITS*i +: TEMPLATE_BITS], init_tap[6*i +: 6]};
    assign update_record = {update_weight[WEIGHT_BITS*i +: WEIGHT_BITS], update_template[TEMPLATE_BITS*i +: TEMPLATE_BITS], update_tap[6*i +: 6]};

    // chan_est loads both banks, an update loads the shadow bank and swaps
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        bank_0 <= '0;
        bank_1 <= '0;
        active <= 1'b0;
      end else if (init_valid) begin
        bank_0 <= init_record;
        bank_1 <= init_record;
      end else if (update_valid) begin
        if (active)
          bank_0 <= update_record;
        else
          bank_1 <= update_record;
        active <= ~active;
      end

    assign {weight[WEIGHT_BITS*i +: WEIGHT_BITS], template_segment[TEMPLATE_BITS*i +: TEMPLATE_BITS], tap[6*i +: 6]} = active ? bank_1 : bank_0;
  end

endmodule
