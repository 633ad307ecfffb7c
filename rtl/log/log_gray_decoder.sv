// Gray code to binary in three LUT levels
module log_gray_decoder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  // The binary bit is the XOR of all Gray bits from it upwards. Synthesis likes to
  // build that as one long chain, so we keep the sums of four and sixteen bits as
  // nets of their own.
  (* keep *) logic [WIDTH-1:0] four;
  (* keep *) logic [WIDTH-1:0] sixteen;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      four[i]    = ^(gray >> i & WIDTH'(4'hf));
      sixteen[i] = 1'b0;
      for (int j = i; j < i + 16 && j < WIDTH; j += 4) sixteen[i] = sixteen[i] ^ four[j];
      binary[i] = sixteen[i];
      for (int j = i + 16; j < WIDTH; j += 16) binary[i] = binary[i] ^ sixteen[j];
    end
  end

endmodule
