`timescale 1ns / 1ps
// Simulation model of the ECP5 DELAYG fixed input delay
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  // About 25 ps per tap, fixed path delay left out
  localparam real DELAY_NS = DEL_VALUE * 0.025;

  initial Z = 1'b0;

  // Each change travels in a process of its own, because Verilator gives an intra-assignment delay
  // the value at the end of the delay rather than at its start
  task automatic arrive(input logic value);
    #(DELAY_NS);
    Z = value;
  endtask

  initial forever begin
    fork arrive(A); join_none
    @(A);
  end

  initial begin
    if (DEL_MODE != "USER_DEFINED") $display("DELAYG %m: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127) $fatal(1, "DELAYG %m: DEL_VALUE %0d out of range", DEL_VALUE);
  end

endmodule
