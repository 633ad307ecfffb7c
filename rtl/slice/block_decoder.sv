// Back half of a decoder slice: 80b/81b blocks, frames, CRC-32 and the OAM block.
// We shift the corrected data beats into a window and cut out one 81-bit block after
// beats 2, 4, 6 and 8 of every group of nine, so blocks are at least two cycles apart.
// Block 0 of a codeword goes out as OAM fields, the others drive the frame assembler,
// which feeds frame bytes through the packer into 64-bit words and the CRC checker.
module block_decoder
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [35:0] in_data,
  input  logic        in_fail,
  input  logic [63:0] in_stamp,
  input  logic        stream_break,

  output logic        frame_valid,
  output logic [7:0]  frame_codeword,
  output logic [10:0] frame_length,
  output logic [5:0]  frame_status,
  output logic [5:0]  frame_block,
  output logic [63:0] frame_stamp,

  output logic        capture_valid,
  output logic [63:0] capture_data,
  output logic [3:0]  capture_bytes,
  output logic        capture_first,
  output logic        capture_last,

  output logic        codeword_valid,
  output logic [7:0]  codeword_number,
  output logic        codeword_fail,
  output logic [5:0]  codeword_spoiled,
  output logic        codeword_open_frame,

  output logic        oversize_valid,
  output logic [7:0]  oversize_codeword,
  output logic [5:0]  oversize_block,
  output logic        oversize_spoiled,
  output logic [63:0] oversize_stamp,

  output logic        oam_valid,
  output logic        oam_next,
  output logic        oam_failed,
  output logic [7:0]  oam_indicator,
  output logic        oam_fragment_valid,
  output logic        oam_fragment_first,
  output logic        oam_fragment_last,
  output logic [3:0]  oam_sequence,
  output logic [47:0] oam_payload,
  output logic [16:0] oam_stamp
);

  localparam int GROUP_BEATS     = 9;
  localparam int WINDOW_BITS     = BLOCK_BITS + 27;
  localparam int BLOCK_DECISIONS = BLOCK_BITS / 3 * 2;

  // Beat position
  logic [3:0] beat_count;
  logic [3:0] group_count;
  logic       in_codeword;
  logic [3:0] beat_index;
  logic [3:0] group_index;
  logic       block_done;

  assign beat_index  = in_first ? 4'd0 : beat_count;
  assign group_index = in_first ? 4'd0 : group_count;
  assign block_done  = in_valid && beat_index != 4'd0 && !beat_index[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count  <= '0;
      group_count <= '0;
      in_codeword <= 1'b0;
    end else if (in_valid) begin
      in_codeword <= !in_last;
      if (beat_index == 4'(GROUP_BEATS - 1)) begin
        beat_count  <= '0;
        group_count <= group_index + 4'd1;
      end else begin
        beat_count  <= beat_index + 4'd1;
        group_count <= group_index;
      end
    end
  end

  // Beat window
  // The block sits 27, 18, 9 or 0 bits up the window. We take the 18-bit step while
  // the completing beat goes in and the 9-bit step a cycle later, which halves the
  // width of the select.
  logic [WINDOW_BITS-37:0] window;
  logic [WINDOW_BITS-1:0]  shifted;
  logic [BLOCK_BITS+8:0]   stepped;
  logic                    cut_valid;
  logic                    cut_fine;
  logic [5:0]              cut_index;

  assign shifted = {window, in_data};

  always_ff @(posedge clk) begin
    if (in_valid) window <= shifted[WINDOW_BITS-37:0];
    if (block_done) stepped <= beat_index[3] || beat_index == 4'd6 ? shifted[0 +: BLOCK_BITS + 9]
                                                                  : shifted[18 +: BLOCK_BITS + 9];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= block_done;
    end
    cut_fine  <= beat_index == 4'd4 || beat_index == 4'd8;
    cut_index <= {group_index, 2'(beat_index[3:1] - 3'd1)};
  end

  // Block events
  logic        event_valid;
  logic        event_block;
  logic        event_break;
  logic [5:0]  event_index;
  logic        event_frame;
  logic        event_fail;
  logic [7:0]  event_codeword;
  logic [80:0] event_bits;
  logic        event_data;
  logic        event_start;
  logic        event_terminate;
  logic        event_error;
  logic [63:0] event_stamp;

  // Codeword context
  // Stamps are in decisions, and block b starts 54 b decisions into the codeword.
  logic        codeword_failed;
  logic [7:0]  codeword_count;
  logic [7:0]  codeword_current;
  logic [63:0] block_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      codeword_count <= '0;
    end else if (in_valid && in_first) begin
      codeword_count <= codeword_count + 8'd1;
    end

    if (in_valid && in_first) begin
      codeword_current <= codeword_count;
      codeword_failed  <= in_fail;
      block_stamp      <= in_stamp;
    end else if (cut_valid) begin
      block_stamp <= block_stamp + 64'(BLOCK_DECISIONS);
    end
  end

  // Stream breaks
  // A break that arrives between codewords goes out on its own, and one that
  // arrives later rides on block 0 of the next codeword, which carries no frame bytes.
  logic break_pending;
  logic break_now;
  logic break_alone;

  assign break_now   = break_pending || stream_break;
  assign break_alone = break_now && !in_codeword && !in_valid && !cut_valid && !event_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      break_pending <= 1'b0;
    end else if (break_alone || (cut_valid && cut_index == 6'd0)) begin
      break_pending <= 1'b0;
    end else if (stream_break) begin
      break_pending <= 1'b1;
    end
  end

  // Block cut
  logic [80:0] cut_bits;

  assign cut_bits = cut_fine ? stepped[0 +: BLOCK_BITS] : stepped[9 +: BLOCK_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= cut_valid || break_alone;
    end
    event_block    <= cut_valid;
    event_frame    <= cut_valid && cut_index != 6'(OAM_BLOCK);
    event_break    <= break_alone || (cut_valid && cut_index == 6'd0 && break_now);
    event_index    <= cut_index;
    event_codeword <= codeword_current;
    event_bits     <= cut_bits;
    event_stamp    <= block_stamp;

    event_data      <= cut_bits[80] == HEADER_DATA;
    event_start     <= cut_bits[80] == HEADER_CONTROL && cut_bits[79:72] == CTL_START;
    event_error     <= cut_bits[80] == HEADER_CONTROL && cut_bits[79:72] == CTL_ERROR;
    event_terminate <= cut_bits[80] == HEADER_CONTROL && cut_bits[79:76] == CTL_TERMINATE[7:4] &&
                       cut_bits[75:72] <= 4'(CTL_TERMINATE_MAX);
  end

  // The log takes the same fail flag through two stages of its own, kept apart from these
  (* keep *) always_ff @(posedge clk) event_fail <= codeword_failed;
  (* keep *) always_ff @(posedge clk) oam_failed <= event_fail;

  // OAM block fields, bit 0 of the block is event_bits[80]
  // The stamp is held until the next OAM block, and oam_next tells a cycle ahead that
  // oam_valid comes.
  assign oam_next = event_valid && event_block && event_index == 6'(OAM_BLOCK);

  always_ff @(posedge clk) begin
    if (rst) begin
      oam_valid <= 1'b0;
    end else begin
      oam_valid <= oam_next;
    end
    if (oam_next) oam_stamp <= event_stamp[16:0];
    oam_indicator      <= event_bits[80 - OAM_INDICATOR_FIRST -: OAM_INDICATOR_BITS];
    oam_fragment_valid <= event_bits[80 - OAM_VALID_BIT];
    oam_fragment_first <= event_bits[80 - OAM_FIRST_BIT];
    oam_fragment_last  <= event_bits[80 - OAM_LAST_BIT];
    oam_sequence       <= event_bits[80 - OAM_SEQUENCE_FIRST -: OAM_SEQUENCE_BITS];
    oam_payload        <= event_bits[80 - OAM_PAYLOAD_FIRST -: 8 * OAM_PAYLOAD_BYTES];
  end

  // Frames
  logic        chunk_valid;
  logic        chunk_open;
  logic        chunk_close_before;
  logic        chunk_close_after;
  logic [39:0] chunk_data;
  logic [2:0]  chunk_count;
  logic [91:0] chunk_meta;
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_first;
  logic        word_last;
  logic [91:0] word_meta;

  frame_assembler u_assembler (
    .clk                (clk),
    .rst                (rst),
    .event_valid        (event_valid),
    .event_block        (event_block),
    .event_frame        (event_frame),
    .event_break        (event_break),
    .event_index        (event_index),
    .event_codeword     (event_codeword),
    .event_fail         (event_fail),
    .event_bits         (event_bits),
    .event_data         (event_data),
    .event_start        (event_start),
    .event_terminate    (event_terminate),
    .event_error        (event_error),
    .event_stamp        (event_stamp),
    .chunk_valid        (chunk_valid),
    .chunk_open         (chunk_open),
    .chunk_close_before (chunk_close_before),
    .chunk_close_after  (chunk_close_after),
    .chunk_data         (chunk_data),
    .chunk_count        (chunk_count),
    .chunk_meta         (chunk_meta),
    .codeword_valid     (codeword_valid),
    .codeword_number    (codeword_number),
    .codeword_fail      (codeword_fail),
    .codeword_spoiled   (codeword_spoiled),
    .codeword_open_frame(codeword_open_frame),
    .oversize_valid     (oversize_valid),
    .oversize_codeword  (oversize_codeword),
    .oversize_block     (oversize_block),
    .oversize_spoiled   (oversize_spoiled),
    .oversize_stamp     (oversize_stamp)
  );

  frame_packer u_packer (
    .clk               (clk),
    .rst               (rst),
    .chunk_valid       (chunk_valid),
    .chunk_open        (chunk_open),
    .chunk_close_before(chunk_close_before),
    .chunk_close_after (chunk_close_after),
    .chunk_data        (chunk_data),
    .chunk_count       (chunk_count),
    .chunk_meta        (chunk_meta),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_bytes        (word_bytes),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_meta         (word_meta)
  );

  crc32_check u_crc (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_meta     (word_meta),
    .frame_valid   (frame_valid),
    .frame_codeword(frame_codeword),
    .frame_length  (frame_length),
    .frame_status  (frame_status),
    .frame_block   (frame_block),
    .frame_stamp   (frame_stamp),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .capture_bytes (capture_bytes),
    .capture_first (capture_first),
    .capture_last  (capture_last)
  );

endmodule
