// Capture FIFO from the core clock to the sram clock, 1,024 x 72 in block RAM with its output
// register. The writer keeps to the registered space flag, which leaves MARGIN words for the
// records it has in flight.
module capture_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 10,
  parameter int MARGIN = 16
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_space,
  output logic             write_active,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic write_clear;
  logic read_clear;
  logic read_active;

  fifo_reset_handshake u_reset (
    .write_clk, .write_rst, .write_clear, .write_active,
    .read_clk, .read_rst, .read_clear, .read_active
  );

  /* verilator lint_off PINCONNECTEMPTY */
  dual_clock_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .MARGIN(MARGIN)) u_fifo (
    .write_clk,
    .write_clear,
    .write_enable      (write_active),
    .write_valid,
    .write_data,
    .write_ready       (),
    .write_used        (),
    .write_space,
    .write_commit      (1'b0),
    .write_discard     (1'b0),
    .write_patch       (1'b0),
    .write_patch_offset('0),
    .read_clk,
    .read_clear,
    .read_enable       (read_active),
    .read_valid,
    .read_ready,
    .read_data
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
