// Dual-clock readout FIFO in block RAM with Gray-coded pointers and a registered output. It works
// like async_fifo, and in addition tells the writer how many entries it may count as used, so the
// SRAM reads in flight can be given space before they are made. Either reset clears the whole FIFO.
module sram_readout_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                write_clk,
  input  logic                write_rst,
  input  logic                write_valid,
  input  logic [WIDTH-1:0]    write_data,
  output logic                write_active,
  output logic [DEPTH_LOG2:0] write_used,

  input  logic                read_clk,
  input  logic                read_rst,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_active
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

  assign write_active = !write_clear && read_side_up;
  assign read_active = !read_clear && write_side_up;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;

  // Write side. The writer never offers more than the space it has counted, so there is no full flag.
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_next_gray;
  logic [POINTER_BITS-1:0] read_pointer_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_synced;
  logic                    write;

  assign write = write_valid && write_active;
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

  gray_decoder #(.WIDTH(POINTER_BITS)) read_pointer_decoder (
    .gray  (read_pointer_gray_synced),
    .binary(read_pointer_synced)
  );

  always_ff @(posedge write_clk) begin
    if (write) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      write_used <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next_gray;
      end
      write_used <= write_pointer + POINTER_BITS'(write) - read_pointer_synced;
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

  // The block RAM output is slow, so a plain register follows it and the FIFO reads ahead into both
  logic available;
  logic memory_load;
  logic memory_valid;
  logic output_load;
  logic output_valid;
  logic [WIDTH-1:0] memory_data;

  assign available = read_active && (write_pointer_gray_synced != read_pointer_gray);
  assign output_load = memory_valid && (!output_valid || read_ready);
  assign memory_load = available && (!memory_valid || output_load);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      memory_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (memory_load) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next_gray;
      end
      if (memory_load) memory_valid <= 1'b1;
      else if (output_load) memory_valid <= 1'b0;
      if (output_load) output_valid <= 1'b1;
      else if (read_ready) output_valid <= 1'b0;
    end
  end

  assign read_valid = output_valid && !read_clear;

  always_ff @(posedge read_clk) begin
    if (memory_load) memory_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
    if (output_load) read_data <= memory_data;
  end

endmodule
