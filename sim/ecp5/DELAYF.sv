`timescale 1ns / 1ps
// Simulation model of the ECP5 DELAYF adjustable input delay
// Lint waivers: event-driven code with blocking assignments, a tap count
// that starts from DEL_VALUE, and a zero delay at tap 0.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // Only the tap count is modelled, about 25 ps per tap. The fixed path
  // delay and the factory modes are left out.
  localparam real TAP_NS = 0.025;
  localparam integer TAP_MAX = 127;

  integer taps = DEL_VALUE;
  reg move_previous = 1'b0;

  // DIRECTION 0 adds delay and 1 removes it, sampled when MOVE falls. Only
  // a clean 1 to 0 step counts, so an unknown MOVE at power-up is no step.
  always @(LOADN or MOVE) begin
    if (LOADN === 1'b0) taps = DEL_VALUE;
    else if (move_previous === 1'b1 && MOVE === 1'b0) begin
      if (DIRECTION === 1'b0 && taps < TAP_MAX) taps = taps + 1;
      else if (DIRECTION === 1'b1 && taps > 0) taps = taps - 1;
    end
    move_previous = MOVE;
  end

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == TAP_MAX);

  initial Z = 1'b0;

  // Each change travels in a process of its own, because Verilator gives an intra-assignment delay
  // the value at the end of the delay rather than at its start
  task automatic arrive(input logic value, input real delay);
    #(delay);
    Z = value;
  endtask

  initial forever begin
    fork arrive(A, taps * TAP_NS); join_none
    @(A);
  end

  initial begin
    if (DEL_MODE != "USER_DEFINED") $display("DELAYF %m: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > TAP_MAX) $fatal(1, "DELAYF %m: DEL_VALUE %0d out of range", DEL_VALUE);
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
