// Receive frame FIFO from the PHY clock to the host clock, 4,096 bytes of block RAM. The receive MAC
// writes each good frame behind a two-byte length and then counts it, so the host side reads whole
// frames only. The frame count crosses in Gray code, and the byte read pointer crosses back in Gray
// code for the MAC's space check. A reset on either side clears the FIFO as a whole. A frame that
// the host side has started is read to its end first, so a packet handed out is never cut short.
// The bytes leave through a two-entry output stage, so byte_ready from the parser only loads flops
// and the RAM fetch never waits on it in the same cycle.
module mac_frame_fifo #(
  parameter int ADDRESS_BITS = 12
) (
  input  logic                    write_clk,
  input  logic                    write_rst,
  output logic                    write_clear,
  output logic                    write_active,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [7:0]              write_data,
  output logic [ADDRESS_BITS:0]   write_read_pointer,
  input  logic [7:0]              frames_written,
  input  logic [3:0]              frames_seen,
  input  logic [3:0]              frames_refused,

  input  logic                    read_clk,
  input  logic                    read_rst,
  output logic                    frame_open,
  output logic [10:0]             frame_length,
  output logic                    byte_valid,
  input  logic                    byte_ready,
  output logic [7:0]              byte_data,
  output logic [3:0]              seen_increment,
  output logic [3:0]              refused_increment
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // Whole-FIFO reset
  logic clear_request;
  logic clear_pending;
  logic read_clear;
  logic read_up;
  logic read_side_up;
  logic write_side_up;
  logic frame_busy;

  reset_synchronizer write_reset_sync (.clk(write_clk), .reset_in(write_rst || read_rst), .reset_out(write_clear));
  reset_synchronizer read_reset_sync (.clk(read_clk), .reset_in(read_rst || write_rst), .reset_out(clear_request));

  // The read side holds off its own clear until the frame in hand is finished
  always_ff @(posedge read_clk) begin
    if (clear_request) clear_pending <= 1'b1;
    else if (!frame_busy) clear_pending <= 1'b0;
  end

  // The clear is a flop, because it resets the whole read side and a decision from the output
  // stage placed it across the die. A frame cannot start while a clear waits, so the clear a cycle
  // later still finds the read side idle.
  logic clear_now;

  always_ff @(posedge read_clk) begin
    clear_now <= (clear_request || clear_pending) && !frame_busy;
  end

  assign read_clear = read_rst || clear_now;

  // Up follows the pointer clear by a cycle, so the write side never sees up with the read pointer
  // still on its way to zero
  always_ff @(posedge read_clk) begin
    read_up <= !clear_request && !clear_pending && !clear_now;
  end

  synchronizer read_up_sync (.clk(write_clk), .rst(write_clear), .data_in(read_up), .data_out(read_side_up));
  synchronizer write_up_sync (.clk(read_clk), .rst(read_clear), .data_in(!write_clear), .data_out(write_side_up));

  assign write_active = !write_clear && read_side_up;

  // Storage
  logic [7:0] memory [DEPTH];
  logic       fetch;
  logic [ADDRESS_BITS:0] read_pointer;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  logic [7:0] memory_data;

  always_ff @(posedge read_clk) begin
    if (fetch) memory_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
  end

  // Read pointer back to the write side
  logic [ADDRESS_BITS:0] read_pointer_gray;
  logic [ADDRESS_BITS:0] read_pointer_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer_binary;

  synchronizer #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clk(write_clk), .rst(write_clear), .data_in(read_pointer_gray), .data_out(read_pointer_gray_synced)
  );

  gray_decoder #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_decoder (
    .gray(read_pointer_gray_synced), .binary(read_pointer_binary)
  );

  always_ff @(posedge write_clk) begin
    if (write_clear) write_read_pointer <= '0;
    else write_read_pointer <= read_pointer_binary;
  end

  // Frame count to the read side
  logic [7:0] frames_written_gray;
  logic [7:0] frames_written_synced;
  logic [7:0] frames_read_gray;
  logic [7:0] frames_read;

  always_ff @(posedge write_clk) begin
    if (write_clear) frames_written_gray <= '0;
    else frames_written_gray <= frames_written ^ (frames_written >> 1);
  end

  synchronizer #(.WIDTH(8)) frames_written_sync (
    .clk(read_clk), .rst(read_clear), .data_in(frames_written_gray), .data_out(frames_written_synced)
  );

  // Read side. Two header bytes give the length, then the frame's bytes follow.
  typedef enum logic [1:0] {IDLE, LENGTH_HIGH, LENGTH_LOW, FRAME} phase_t;

  // The RAM output register feeds a fabric register, which keeps the RAM's clock-to-out away from
  // the parser
  phase_t      phase;
  logic        read_active;
  logic        memory_holding;
  logic        holding;
  logic [7:0]  holding_data;
  logic [10:0] fetch_remaining;
  logic        fetch_more;
  logic [10:0] consume_remaining;
  logic        consume;
  logic        advance;
  logic        output_valid;
  logic        spare_valid;
  logic [7:0]  spare_data;
  logic        output_load;
  logic        stage_empty;

  // The parser sees the frame open until the output stage has handed on its last byte, and the
  // next frame waits in IDLE for an empty stage, so the parser always sees the frame close.
  assign read_active = read_up && write_side_up;
  assign stage_empty = !output_valid && !spare_valid;
  assign frame_open = phase == FRAME || !stage_empty;
  assign frame_busy = phase != IDLE || !stage_empty;
  assign byte_valid = output_valid;
  assign consume = holding && (phase != FRAME || !spare_valid);
  assign advance = memory_holding && (!holding || consume);
  assign fetch = fetch_more && (!memory_holding || advance);

  always_ff @(posedge read_clk) begin
    if (advance) holding_data <= memory_data;
  end

  // Output stage
  logic pass;

  assign pass = holding && phase == FRAME && !spare_valid;
  assign output_load = byte_ready || !output_valid;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= spare_valid || pass;
      spare_valid <= 1'b0;
    end else if (pass) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (output_load) byte_data <= spare_valid ? spare_data : holding_data;
    if (!output_load && !spare_valid) spare_data <= holding_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      phase <= IDLE;
      read_pointer <= '0;
      read_pointer_gray <= '0;
      frames_read <= '0;
      frames_read_gray <= '0;
      memory_holding <= 1'b0;
      holding <= 1'b0;
      fetch_remaining <= '0;
      fetch_more <= 1'b0;
      consume_remaining <= '0;
      frame_length <= '0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_pointer_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (fetch) memory_holding <= 1'b1;
      else if (advance) memory_holding <= 1'b0;
      if (advance) holding <= 1'b1;
      else if (consume) holding <= 1'b0;
      if (fetch) begin
        fetch_remaining <= fetch_remaining - 1'b1;
        fetch_more <= fetch_remaining != 11'd1;
      end

      case (phase)
        IDLE: begin
          if (read_active && !clear_request && !clear_pending && frames_written_synced != frames_read_gray
              && stage_empty) begin
            phase <= LENGTH_HIGH;
            fetch_remaining <= 11'd2;
            fetch_more <= 1'b1;
          end
        end
        LENGTH_HIGH: begin
          if (consume) begin
            frame_length[10:8] <= holding_data[2:0];
            phase <= LENGTH_LOW;
          end
        end
        LENGTH_LOW: begin
          if (consume) begin
            frame_length[7:0] <= holding_data;
            consume_remaining <= {frame_length[10:8], holding_data};
            fetch_remaining <= {frame_length[10:8], holding_data};
            fetch_more <= {frame_length[10:8], holding_data} != '0;
            phase <= FRAME;
          end
        end
        default: begin
          if (consume) begin
            consume_remaining <= consume_remaining - 1'b1;
            if (consume_remaining == 11'd1) begin
              phase <= IDLE;
              frames_read <= frames_read + 1'b1;
              frames_read_gray <= (frames_read + 1'b1) ^ ((frames_read + 1'b1) >> 1);
            end
          end
        end
      endcase
    end
  end

  // Frame counts, reset with the clear request so both ends restart from zero together
  logic [3:0] seen_gray, refused_gray;
  logic [3:0] seen_synced, refused_synced;
  logic [3:0] seen_binary, refused_binary;
  logic [3:0] seen_last, refused_last;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      seen_gray <= '0;
      refused_gray <= '0;
    end else begin
      seen_gray <= frames_seen ^ (frames_seen >> 1);
      refused_gray <= frames_refused ^ (frames_refused >> 1);
    end
  end

  synchronizer #(.WIDTH(8)) count_sync (
    .clk(read_clk), .rst(clear_request), .data_in({seen_gray, refused_gray}),
    .data_out({seen_synced, refused_synced})
  );

  gray_decoder #(.WIDTH(4)) seen_decoder (.gray(seen_synced), .binary(seen_binary));
  gray_decoder #(.WIDTH(4)) refused_decoder (.gray(refused_synced), .binary(refused_binary));

  always_ff @(posedge read_clk) begin
    if (clear_request) begin
      seen_last <= '0;
      refused_last <= '0;
      seen_increment <= '0;
      refused_increment <= '0;
    end else begin
      seen_last <= seen_binary;
      refused_last <= refused_binary;
      seen_increment <= seen_binary - seen_last;
      refused_increment <= refused_binary - refused_last;
    end
  end

endmodule
