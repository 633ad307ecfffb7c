`timescale 1ns / 1ps
// Simulation model of the ECP5 primary clock buffer with clock enable
// Lint waiver: the enable latch starts from its configuration value.
/* verilator lint_off PROCASSINIT */
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  // Enable taken while the clock is low, so the output never gets a runt pulse
  reg enable_latched = 1'b1;

  always_latch begin
    if (!CLKI) enable_latched = CE;
  end

  assign CLKO = CLKI & enable_latched;

endmodule
/* verilator lint_on PROCASSINIT */
