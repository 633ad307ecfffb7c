// Test case for flow/stranded_cells.py: a shift chain whose flops take their data straight from
// the flop before them, so that each uses the flop's M input and may be moved alone
module chain (
  input  logic       clk,
  input  logic       din,
  output logic       dout
);
  logic [15:0] stage;

  always_ff @(posedge clk) stage <= {stage[14:0], din};

  assign dout = ^stage;
endmodule
