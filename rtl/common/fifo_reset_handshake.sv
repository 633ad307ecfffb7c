// Whole-FIFO reset of a dual-clock FIFO: either side's reset clears both sides, and each side is
// active only while it is out of clear and sees the other side up.
module fifo_reset_handshake (
  input  logic write_clk,
  input  logic write_rst,
  output logic write_clear,
  output logic write_active,

  input  logic read_clk,
  input  logic read_rst,
  output logic read_clear,
  output logic read_active
);

  logic read_side_up;
  logic write_side_up;

  reset_synchronizer write_reset_sync (
    .clk      (write_clk),
    .reset_in (write_rst || read_rst),
    .reset_out(write_clear)
  );

  reset_synchronizer read_reset_sync (
    .clk      (read_clk),
    .reset_in (read_rst || write_rst),
    .reset_out(read_clear)
  );

  synchronizer read_up_sync (
    .clk     (write_clk),
    .rst     (write_clear),
    .data_in (!read_clear),
    .data_out(read_side_up)
  );

  synchronizer write_up_sync (
    .clk     (read_clk),
    .rst     (read_clear),
    .data_in (!write_clear),
    .data_out(write_side_up)
  );

  assign write_active = !write_clear && read_side_up;
  assign read_active  = !read_clear && write_side_up;

endmodule
