// Dual-clock FIFO in distributed RAM with Gray-coded pointers and a
// first-word-fall-through registered output. A reset on either side clears
// both pointer sets and their synchronizers, which keeps a one-sided reset
// from exposing stale entries. Each port stays not ready until both sides
// are out of reset.
module async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_active,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_active
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  if (DEPTH_LOG2 < 2) begin : depth_check
    $error("async_fifo needs at least four entries");
  end

  // Whole-FIFO reset
  logic write_clear;
  logic read_clear;

  fifo_reset_handshake u_reset (
    .write_clk, .write_rst, .write_clear, .write_active,
    .read_clk, .read_rst, .read_clear, .read_active
  );

  // Storage and pointers
  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;

  // Write side
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_next_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_synced;

  assign write_pointer_next = write_pointer + 1'b1;

  gray_encoder #(.WIDTH(POINTER_BITS)) write_encoder (
    .binary(write_pointer_next),
    .gray  (write_pointer_next_gray)
  );

  synchronizer #(.WIDTH(POINTER_BITS)) read_pointer_sync (
    .clk     (write_clk),
    .rst     (write_clear),
    .data_in (read_pointer_gray),
    .data_out(read_pointer_gray_synced)
  );

  // Full compares in Gray code too. The writer is a whole lap ahead when the
  // two top bits differ and all others match.
  logic full;

  assign full = write_pointer_gray == {~read_pointer_gray_synced[POINTER_BITS-1 -: 2],
                                       read_pointer_gray_synced[POINTER_BITS-3:0]};
  assign write_ready = write_active && !full;

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next_gray;
    end
  end

  // Read side
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next_gray;
  logic [POINTER_BITS-1:0] write_pointer_gray_synced;

  assign read_pointer_next = read_pointer + 1'b1;

  gray_encoder #(.WIDTH(POINTER_BITS)) read_encoder (
    .binary(read_pointer_next),
    .gray  (read_pointer_next_gray)
  );

  synchronizer #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk     (read_clk),
    .rst     (read_clear),
    .data_in (write_pointer_gray),
    .data_out(write_pointer_gray_synced)
  );

  // Compare in Gray code to keep the decoder off the load path
  logic available;
  logic load;
  logic holding;

  assign available = read_active && (write_pointer_gray_synced != read_pointer_gray);
  assign load = available && (!holding || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      holding <= 1'b0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next_gray;
      holding <= 1'b1;
    end else if (read_ready) begin
      holding <= 1'b0;
    end
  end

  // The clear is asserted at once by either reset, so this drops valid in the
  // first reset cycle rather than one cycle later
  assign read_valid = holding && !read_clear;

  always_ff @(posedge read_clk) begin
    if (load) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
