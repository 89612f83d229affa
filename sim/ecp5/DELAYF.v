`timescale 1ps/1ps

// the ports and parameters follow the vendor cell, so some go unused here and
// some checks compare strings of other widths
/* verilator lint_off ZERODLY */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter TAP_PS    = 25
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // TAP_PS is an assumed step, not a data sheet figure
  localparam integer TAP_MAX = 127;

  integer tap = DEL_VALUE;
  reg     delayed = 1'b0;

  initial
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: only DEL_MODE \"USER_DEFINED\" is modelled");

  always @(negedge LOADN or posedge MOVE)
    if (LOADN !== 1'b1)
      tap <= DEL_VALUE;
    else if (DIRECTION === 1'b0 && tap < TAP_MAX)
      tap <= tap + 1;
    else if (DIRECTION === 1'b1 && tap > 0)
      tap <= tap - 1;

  // Each change of A is queued with its due time, so the delay is a transport
  // delay. An intra-assignment delay holds up the process under Verilator and
  // drops any change that comes within the delay of the previous one.
  realtime due[$];
  reg      level[$];
  event    queued;

  always @(A) begin
    due.push_back($realtime + tap * TAP_PS);
    level.push_back(A);
    -> queued;
  end

  initial
    forever begin
      if (due.size() == 0) @(queued);
      if (due[0] > $realtime) #(due[0] - $realtime);
      delayed = level.pop_front();
      void'(due.pop_front());
    end

  assign Z     = delayed;
  assign CFLAG = (DIRECTION === 1'b0) ? (tap == TAP_MAX) : (tap == 0);

endmodule
