// Dual-clock capture FIFO in block RAM, with Gray pointers and a registered first-word-fall-through
// read. The writer gets a registered space flag instead of a full flag, so that it can keep a
// pipeline of words in flight behind the flag. Either side's reset clears both sides as a whole,
// and neither port moves a word until both sides are out of reset.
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

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  // Whole-FIFO reset
  logic write_clear;
  logic read_clear;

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

  logic read_side_up;
  logic write_side_up;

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

  logic read_active;

  assign write_active = !write_clear && read_side_up;
  assign read_active  = !read_clear && write_side_up;

  // Storage
  // The reader never reaches a word that is being written, so the block RAM needs no
  // collision logic.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;

  // Write side
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_next_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] used;

  // The full check only guards the pointers, the writer keeps to write_space
  logic full;

  assign full = write_pointer_gray == {~read_pointer_gray_synced[POINTER_BITS-1 -: 2],
                                       read_pointer_gray_synced[POINTER_BITS-3:0]};

  assign write_accept       = write_valid && write_active && !full;
  assign write_pointer_next = write_pointer + 1'b1;
  assign used               = write_pointer - read_pointer_seen;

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

  gray_decoder #(.WIDTH(POINTER_BITS)) read_pointer_decoder (
    .gray  (read_pointer_gray_synced),
    .binary(read_pointer_synced)
  );

  always_ff @(posedge write_clk) begin
    if (write_accept) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  // Space is registered, so it trails the pointers by a cycle. MARGIN covers that cycle
  // and the words that the writer has in flight.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      read_pointer_seen  <= '0;
      write_space        <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next_gray;
      end
      read_pointer_seen <= read_pointer_synced;
      write_space       <= read_side_up && used <= POINTER_BITS'(DEPTH - MARGIN);
    end
  end

  // Read side
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next_gray;
  logic [POINTER_BITS-1:0] write_pointer_gray_synced;
  logic                    available;
  logic                    load;
  logic                    holding;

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

  assign available = read_active && write_pointer_gray_synced != read_pointer_gray;
  assign load      = available && (!holding || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      holding           <= 1'b0;
    end else if (load) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next_gray;
      holding           <= 1'b1;
    end else if (read_ready) begin
      holding <= 1'b0;
    end
  end

  // Valid drops in the first cycle of a reset, ahead of the synchronized clear
  assign read_valid = holding && !read_clear;

  always_ff @(posedge read_clk) begin
    if (load) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
