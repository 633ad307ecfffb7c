`timescale 1ns / 1ps
// Simulation model of the TRELLIS_IO pad cell that synthesis makes of BB, IB and OB
// The yosys model compares T with z, which Verilator takes for a tristate
// input, so netlist simulation uses this one. An unconnected T enables the
// output, as it does in the device.
// Lint waivers: an input pad leaves I and T unused, and DIR is compared with
// literals of other lengths.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  generate
    if (DIR == "INPUT") begin : gen_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : gen_output
      assign B = T === 1'b1 ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : gen_bidir
      assign B = T === 1'b1 ? 1'bz : I;
      assign O = B;
    end else begin : gen_unknown
      initial $fatal(1, "TRELLIS_IO %m: direction %s not modelled", DIR);
    end
  endgenerate

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
