// Ready/valid register stage with a registered ready
//
// Both directions of the handshake leave through flops, so a stage can sit at
// either end of a long route. A second entry takes the word that arrives in the
// cycle after the reader stalls. A flush empties both entries.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             load;

  assign in_ready = !spare_valid && !rst && !flush;
  assign load = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) out_data <= spare_valid ? spare_data : in_data;
    if (!load && in_ready) spare_data <= in_data;
  end

endmodule
