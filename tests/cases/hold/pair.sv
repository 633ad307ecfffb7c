// Two flops on one clock, for the hold check end to end
module pair (
    input  logic clk,
    input  logic d,
    output logic q
);
  logic launch;
  logic capture;

  always_ff @(posedge clk) begin
    launch  <= d;
    capture <= launch;
  end

  assign q = capture;
endmodule
