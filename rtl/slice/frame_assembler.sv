// Frame state from 80b/81b blocks, sent on as two chunks of at most five bytes per block.
// Chunk A goes out the cycle after the block and may close the previous frame, chunk B
// follows a cycle later and may end the frame with a terminate. The closing frame's
// record fields go out in chunk_meta, which changes only with a closing chunk.
module frame_assembler
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        event_valid,
  input  logic        event_block,
  input  logic        event_frame,
  input  logic        event_break,
  input  logic [5:0]  event_index,
  input  logic [7:0]  event_codeword,
  input  logic        event_fail,
  input  logic [80:0] event_bits,
  input  logic        event_data,
  input  logic        event_start,
  input  logic        event_terminate,
  input  logic        event_error,
  input  logic [63:0] event_stamp,

  output logic        chunk_valid,
  output logic        chunk_open,
  output logic        chunk_close_before,
  output logic        chunk_close_after,
  output logic [39:0] chunk_data,
  output logic [2:0]  chunk_count,
  output logic [91:0] chunk_meta,

  output logic        codeword_valid,
  output logic [7:0]  codeword_number,
  output logic        codeword_fail,
  output logic [5:0]  codeword_spoiled,
  output logic        codeword_open_frame,

  output logic        oversize_valid,
  output logic [7:0]  oversize_codeword,
  output logic [5:0]  oversize_block,
  output logic        oversize_spoiled,
  output logic [63:0] oversize_stamp
);

  localparam logic [10:0] LENGTH_LIMIT = 11'h7ff;

  // Block type, decoded a stage earlier
  logic       frame_block;
  logic [3:0] terminate_bytes;

  assign frame_block     = event_valid && event_frame;
  assign terminate_bytes = event_bits[75:72];

  // Open frame
  logic        open;
  logic [10:0] length;
  logic        spoiled;
  logic        counted;
  logic        oversize;
  logic [63:0] stamp;
  logic [5:0]  start_index;
  logic [7:0]  start_codeword;
  logic [5:0]  spoiled_count;

  // Decisions for this block
  // Only a start opens a frame. Inside one, an error block aborts it, and an idle,
  // start or unknown control block or a break in the stream ends it out of sequence.
  logic        close_before;
  logic        close_aborted;
  logic        open_new;
  logic        append;
  logic        close_after;
  logic [3:0]  byte_count;
  logic [79:0] frame_bytes;
  logic [1:0]  touched;

  always_comb begin
    close_before  = 1'b0;
    close_aborted = 1'b0;
    open_new      = 1'b0;
    append        = 1'b0;
    close_after   = 1'b0;
    byte_count    = 4'd0;
    frame_bytes   = '0;

    if (event_valid && event_break) close_before = open;

    if (frame_block) begin
      if (event_start) begin
        byte_count   = 4'd9;
        frame_bytes  = {event_bits[71:0], 8'h00};
        close_before = open;
        open_new     = 1'b1;
      end else if (open) begin
        if (event_data) begin
          byte_count  = 4'd10;
          frame_bytes = event_bits[79:0];
          append      = 1'b1;
        end else if (event_terminate) begin
          byte_count = terminate_bytes;
          for (int i = 0; i < CTL_TERMINATE_MAX; i++) begin
            if (i < int'(terminate_bytes)) frame_bytes[79 - 8*i -: 8] = event_bits[71 - 8*i -: 8];
          end
          append      = 1'b1;
          close_after = 1'b1;
        end else begin
          close_before  = 1'b1;
          close_aborted = event_error;
        end
      end
    end

    touched = '0;
    if (frame_block && event_fail) touched = 2'(open && !counted) + 2'(open_new);
  end

  // Frame registers
  // The size check looks at the length register in the cycle after an append, which
  // keeps the add out of it. Blocks are two cycles apart, so the frame is still the same.
  logic [10:0] length_sum;
  logic        appended;
  logic        new_oversize;

  assign length_sum   = length + 11'(byte_count);
  assign new_oversize = appended && !oversize && length > 11'(ETH_MAX_FRAME);

  always_ff @(posedge clk) begin
    if (rst) begin
      appended <= 1'b0;
    end else begin
      appended <= append;
    end

    if (rst) begin
      open <= 1'b0;
    end else if (open_new) begin
      open <= 1'b1;
    end else if (close_before || close_after) begin
      open <= 1'b0;
    end

    if (new_oversize) oversize <= 1'b1;

    if (open_new) begin
      length         <= 11'(byte_count);
      spoiled        <= event_fail;
      counted        <= event_fail;
      oversize       <= 1'b0;
      stamp          <= event_stamp;
      start_index    <= event_index;
      start_codeword <= event_codeword;
    end else if (append) begin
      length  <= (length_sum < length) ? LENGTH_LIMIT : length_sum;
      spoiled <= spoiled || event_fail;
      counted <= counted || event_fail;
    end else if (event_valid && event_block && event_index == 6'(OAM_BLOCK)) begin
      counted <= 1'b0;
    end
  end

  // Oversize notice, once a frame passes the largest size
  always_ff @(posedge clk) begin
    if (rst) begin
      oversize_valid <= 1'b0;
    end else begin
      oversize_valid <= new_oversize;
    end
    oversize_codeword <= start_codeword;
    oversize_block    <= start_index;
    oversize_spoiled  <= spoiled;
    oversize_stamp    <= stamp;
  end

  // Frames spoiled per codeword
  always_ff @(posedge clk) begin
    if (rst) begin
      spoiled_count  <= '0;
      codeword_valid <= 1'b0;
    end else begin
      codeword_valid <= frame_block && event_index == 6'(BLOCKS - 1);
      if (event_valid && event_block && event_index == 6'(OAM_BLOCK)) begin
        spoiled_count <= '0;
      end else if (frame_block) begin
        spoiled_count <= spoiled_count + 6'(touched);
      end
    end
    codeword_number     <= event_codeword;
    codeword_fail       <= event_fail;
    codeword_spoiled    <= spoiled_count + 6'(touched);
    codeword_open_frame <= (open_new || open && !close_before && !close_after) &&
                           (open_new ? event_codeword : start_codeword) == event_codeword;
  end

  // Chunks
  logic        second_valid;
  logic [39:0] second_data;
  logic [2:0]  second_count;
  logic        second_close;
  logic [3:0]  first_count;

  assign first_count = (byte_count > 4'd5) ? 4'd5 : byte_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      chunk_valid  <= second_valid || close_before || open_new || append;
      second_valid <= open_new || append;
    end

    if (second_valid) begin
      chunk_open         <= 1'b0;
      chunk_close_before <= 1'b0;
      chunk_close_after  <= second_close;
      chunk_data         <= second_data;
      chunk_count        <= second_count;
      if (second_close) chunk_meta <= {start_codeword, length, 2'b00, spoiled, start_index, stamp};
    end else begin
      chunk_open         <= open_new;
      chunk_close_before <= close_before;
      chunk_close_after  <= 1'b0;
      chunk_data         <= frame_bytes[79:40];
      chunk_count        <= first_count[2:0];
      if (close_before) begin
        chunk_meta <= {start_codeword, length, !close_aborted, close_aborted,
                       spoiled || (frame_block && event_fail), start_index, stamp};
      end
    end

    second_data  <= frame_bytes[39:0];
    second_count <= 3'(byte_count - first_count);
    second_close <= close_after;
  end

endmodule
