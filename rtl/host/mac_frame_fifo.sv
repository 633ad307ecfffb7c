// Receive frame FIFO from the PHY clock to the host clock, 4,096 bytes of block RAM in commit mode.
// The receive MAC appends each frame behind its two-byte length and commits it when it is good, so
// the host side reads whole frames only. A reset on either side clears the FIFO as a whole, but a
// frame that the host side has started is read to its end first, so a packet handed out is never cut
// short. The bytes leave through a two-entry output stage, so byte_ready from the parser only loads
// flops.
module mac_frame_fifo #(
  parameter int ADDRESS_BITS = 12
) (
  input  logic        write_clk,
  input  logic        write_rst,
  output logic        write_clear,
  output logic        write_active,
  input  logic        write_valid,
  input  logic [7:0]  write_data,
  output logic        write_ready,
  input  logic        write_commit,
  input  logic        write_discard,
  input  logic        write_patch,
  input  logic        write_patch_offset,
  input  logic [3:0]  frames_seen,
  input  logic [3:0]  frames_refused,

  input  logic        read_clk,
  input  logic        read_rst,
  output logic        frame_open,
  output logic [10:0] frame_length,
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic [3:0]  seen_increment,
  output logic [3:0]  refused_increment
);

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

  // Storage. The read side takes no new published pointer once a clear is requested, and still
  // fetches the frame it has started.
  logic       read_active;
  logic       fifo_valid;
  logic       fifo_ready;
  logic [7:0] fifo_data;

  assign read_active = read_up && write_side_up;

  /* verilator lint_off PINCONNECTEMPTY */
  dual_clock_fifo #(.WIDTH(8), .DEPTH_LOG2(ADDRESS_BITS), .COMMIT(1'b1)) u_fifo (
    .write_clk,
    .write_clear,
    .write_enable      (write_active),
    .write_valid,
    .write_data,
    .write_ready,
    .write_used        (),
    .write_space       (),
    .write_commit,
    .write_discard,
    .write_patch,
    .write_patch_offset(ADDRESS_BITS'(write_patch_offset)),
    .read_clk,
    .read_clear,
    .read_enable       (read_active),
    .read_valid        (fifo_valid),
    .read_ready        (fifo_ready),
    .read_data         (fifo_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read side. Two header bytes give the length, then the frame's bytes follow.
  typedef enum logic [1:0] {IDLE, LENGTH_HIGH, LENGTH_LOW, FRAME} phase_t;

  phase_t      phase;
  logic [10:0] remaining;
  logic        output_valid;
  logic        spare_valid;
  logic [7:0]  spare_data;
  logic        output_load;
  logic        stage_empty;
  logic        pass;

  // The parser sees the frame open until the output stage has handed on its last byte, and the
  // next frame waits in IDLE for an empty stage, so the parser always sees the frame close.
  assign stage_empty = !output_valid && !spare_valid;
  assign frame_open = phase == FRAME || !stage_empty;
  assign frame_busy = phase != IDLE || !stage_empty;
  assign byte_valid = output_valid;
  assign fifo_ready = fifo_valid && (phase == LENGTH_HIGH || phase == LENGTH_LOW || phase == FRAME && !spare_valid);
  assign pass = fifo_valid && phase == FRAME && !spare_valid;

  // Output stage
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
    if (output_load) byte_data <= spare_valid ? spare_data : fifo_data;
    if (!output_load && !spare_valid) spare_data <= fifo_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      phase <= IDLE;
      remaining <= '0;
      frame_length <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (read_active && !clear_request && !clear_pending && fifo_valid && stage_empty) phase <= LENGTH_HIGH;
        end
        LENGTH_HIGH: begin
          if (fifo_ready) begin
            frame_length[10:8] <= fifo_data[2:0];
            phase <= LENGTH_LOW;
          end
        end
        LENGTH_LOW: begin
          if (fifo_ready) begin
            frame_length[7:0] <= fifo_data;
            remaining <= {frame_length[10:8], fifo_data};
            if ({frame_length[10:8], fifo_data} == '0) phase <= IDLE;
            else phase <= FRAME;
          end
        end
        default: begin
          if (fifo_ready) begin
            remaining <= remaining - 1'b1;
            if (remaining == 11'd1) phase <= IDLE;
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
