// Crossing check case: trigger_in through the capture unit's synchronizer, or with STRAY also straight to a flop
module capture (
  input  logic clk,
  input  logic trigger_in,
  output logic trigger_out
);
  logic [1:0] pin_sync;
  logic       pin_previous;
  logic       trigger_decision;

  always_ff @(posedge clk) begin
    pin_sync     <= {pin_sync[0], trigger_in};
    pin_previous <= pin_sync[1];
`ifdef STRAY
    trigger_decision <= trigger_in && !pin_previous;
`else
    trigger_decision <= pin_sync[1] && !pin_previous;
`endif
    trigger_out <= trigger_decision;
  end
endmodule

module pins (
  input  logic osc_in,
  input  logic trigger_in,
  output logic trigger_out
);
  logic core_clk;

  DCCA core_buffer (.CLKI(osc_in), .CE(1'b1), .CLKO(core_clk));

  capture u_capture (.clk(core_clk), .trigger_in, .trigger_out);
endmodule
