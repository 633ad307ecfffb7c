// OAM messages from the per-codeword fragments, and the link-quality indicator.
// The message buffer is a block RAM of two pages. Each taken fragment is written into the
// open message's page as three halfwords, and when a message closes, with any status, its
// page is shown and the next message goes into the other one. A bit-serial CRC-16 runs over
// each taken fragment in the 48 cycles after it, since fragments come at most once a codeword.
module oam_reassembly
  import pcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_power_on,

  input  logic         oam_valid,
  input  logic         oam_failed,
  input  logic [7:0]   oam_indicator,
  input  logic         oam_fragment_valid,
  input  logic         oam_fragment_first,
  input  logic         oam_fragment_last,
  input  logic [3:0]   oam_sequence,
  input  logic [47:0]  oam_payload,
  input  logic         stream_break,
  input  logic         snapshot,

  output logic         message_valid,
  output logic [7:0]   message_type,
  output logic [7:0]   message_length,
  output logic [1:0]   message_status,
  input  logic [3:0]   body_index,
  output logic [31:0]  body_word,

  output logic         indicator_sample,
  output logic [7:0]   indicator_last,
  output logic [7:0]   indicator_min,
  output logic [7:0]   indicator_max,
  output logic         indicator_seen
);

  localparam int FRAGMENT_BYTES = OAM_PAYLOAD_BYTES;
  localparam int FRAGMENT_BITS  = 8 * FRAGMENT_BYTES;
  localparam int SLOTS          = (OAM_MAX_BODY + 4 + FRAGMENT_BYTES - 1) / FRAGMENT_BYTES;
  localparam int PAGE_WORDS     = 16;

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_CRC      = 2'd1;
  localparam logic [1:0] STATUS_SEQUENCE = 2'd2;

  // Message state
  logic       active;
  logic [3:0] fragment_count;
  logic [3:0] next_sequence;
  logic [7:0] held_type;
  logic [7:0] held_length;
  logic       break_pending;
  logic       write_early;

  // Fragment decode
  logic       fragment;
  logic       take_break;
  logic [7:0] length;
  logic [3:0] index;
  logic [3:0] needed;
  logic       accept;
  logic       abort;
  logic       complete;

  assign fragment   = oam_valid && !oam_failed && oam_fragment_valid;
  assign take_break = (stream_break || break_pending) && !oam_valid && !write_early;
  assign length     = oam_fragment_first ? oam_payload[39:32] : held_length;
  assign index      = oam_fragment_first ? 4'd0 : fragment_count;
  assign accept     = fragment && (oam_fragment_first || active && oam_sequence == next_sequence);
  assign abort      = active && (fragment && !accept || fragment && oam_fragment_first || take_break);

  // Fragments that type, length, body and CRC take, by length
  function automatic logic [4*64-1:0] needed_table();
    logic [4*64-1:0] table_bits;
    for (int l = 0; l < 64; l++) table_bits[4*l +: 4] = 4'((l + 4 + FRAGMENT_BYTES - 1) / FRAGMENT_BYTES);
    return table_bits;
  endfunction

  localparam logic [4*64-1:0] NEEDED = needed_table();

  always_comb begin
    needed   = NEEDED[4*length[5:0] +: 4];
    complete = length <= 8'(OAM_MAX_BODY) && index == needed - 4'd1;
  end

  // Byte mask: the CRC sees bytes up to the CRC field
  function automatic logic [5:0] keep_mask(input logic [9:0] keep);
    logic [5:0] mask;
    if (keep[9]) mask = '0;
    else if (keep[8:3] != '0 || keep[2:1] == 2'b11) mask = '1;
    else mask = 6'(6'h3f << (3'd6 - keep[2:0]));
    return mask;
  endfunction

  logic [9:0] crc_keep;
  logic [9:0] bytes_left;
  logic [5:0] crc_mask;

  assign crc_keep = oam_fragment_first ? 10'(oam_payload[39:32]) + 10'd4 : bytes_left;
  assign crc_mask = keep_mask(crc_keep);

  // Break
  // A break that meets an OAM block waits until the fragment is taken, and then while its
  // first two halfwords are written. The last one is written at the edge that swaps the
  // pages, so the closed page is complete when it is shown.
  always_ff @(posedge clk) begin
    if (rst) begin
      break_pending <= 1'b0;
    end else begin
      break_pending <= (stream_break || break_pending) && (oam_valid || write_early);
    end
  end

  // Message sequencing
  logic       ending;
  logic       ending_good;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= !oam_fragment_last;
    end else if (abort) begin
      active <= 1'b0;
    end

    if (accept) begin
      bytes_left     <= crc_keep[9] ? crc_keep : crc_keep - 10'(FRAGMENT_BYTES);
      fragment_count <= (index == 4'hf) ? index : index + 4'd1;
      next_sequence  <= oam_sequence + 4'd1;
      ending         <= oam_fragment_last;
      ending_good    <= complete;
    end
    if (accept && oam_fragment_first) begin
      held_type   <= oam_payload[47:40];
      held_length <= length;
    end
  end

  // Message buffer
  // Body halfword h (body bytes 2h and 2h + 1) is kept in word h / 2 of a page, the even one in
  // the upper half, so a word reads as an OAM_BODY word. Fragment s carries halfwords 3s - 1 to
  // 3s + 1. Type and length (halfword -1) and the bytes after a 60-byte body land in word 15,
  // which is never shown.
  (* ram_style = "block" *) logic [31:0] body_memory [2 * PAGE_WORDS];

  function automatic logic [16*5-1:0] first_half_table();
    logic [16*5-1:0] table_bits;
    for (int s = 0; s < 16; s++) table_bits[5*s +: 5] = 5'(3 * s - 1);
    return table_bits;
  endfunction

  function automatic logic [16*7-1:0] fragment_end_table();
    logic [16*7-1:0] table_bits;
    for (int s = 0; s < 16; s++) table_bits[7*s +: 7] = 7'(FRAGMENT_BYTES * s + 4);
    return table_bits;
  endfunction

  localparam logic [16*5-1:0] FIRST_HALF   = first_half_table();
  localparam logic [16*7-1:0] FRAGMENT_END = fragment_end_table();

  logic        write_page;
  logic [2:0]  write_step;
  logic        write_busy;
  logic [4:0]  write_half;
  logic [47:0] write_data;
  logic [6:0]  write_end;
  logic [5:0]  body_limit;
  logic [5:0]  write_bytes;
  logic [5:0]  shown_bytes;

  assign write_busy  = write_step != '0;
  assign write_early = write_step[0] || write_step[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_step <= '0;
    end else begin
      write_step <= {write_step[1:0], accept && index < 4'(SLOTS)};
    end

    // Fragment taken into the shift register, one halfword written a cycle
    if (write_busy) begin
      write_half <= write_half + 5'd1;
      write_data <= {write_data[31:0], 16'd0};
    end else begin
      write_half <= FIRST_HALF[5*index +: 5];
      write_data <= oam_payload;
    end

    if (write_busy) begin
      if (write_half[0]) body_memory[{write_page, write_half[4:1]}][15:0] <= write_data[47:32];
      else body_memory[{write_page, write_half[4:1]}][31:16] <= write_data[47:32];
    end
  end

  // Body bytes held, up to the length and up to the end of the last fragment written
  always_ff @(posedge clk) begin
    if (accept && oam_fragment_first) begin
      body_limit <= (oam_payload[39:32] > 8'(OAM_MAX_BODY)) ? 6'(OAM_MAX_BODY) : oam_payload[37:32];
    end
    if (!write_busy) write_end <= FRAGMENT_END[7*index +: 7];
    if (write_step[0]) write_bytes <= (write_end < 7'(body_limit)) ? 6'(write_end) : body_limit;
  end

  // CRC-16, one bit a cycle
  logic        crc_busy;
  logic        crc_done;
  logic [5:0]  crc_bits_left;
  logic [47:0] crc_shift;
  logic [5:0]  crc_shift_mask;
  logic        crc_bit;
  logic [15:0] crc;

  assign crc_bit = crc_shift[47] && crc_shift_mask[3'((crc_bits_left - 6'd1) >> 3)];

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_busy <= 1'b0;
      crc_done <= 1'b0;
    end else begin
      crc_done <= crc_busy && crc_bits_left == 6'd1 && ending;
      if (accept) begin
        crc_busy <= 1'b1;
      end else if (crc_bits_left == 6'd1) begin
        crc_busy <= 1'b0;
      end
    end

    if (accept) begin
      crc_shift      <= oam_payload;
      crc_shift_mask <= crc_mask;
      crc_bits_left  <= 6'(FRAGMENT_BITS);
      if (oam_fragment_first) crc <= OAM_CRC_INIT;
    end else if (crc_busy) begin
      crc_shift     <= {crc_shift[46:0], 1'b0};
      crc_bits_left <= crc_bits_left - 6'd1;
      crc           <= {crc[14:0], 1'b0} ^ ((crc[15] ^ crc_bit) ? OAM_CRC_POLY : 16'd0);
    end
  end

  // Records
  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= abort || crc_done;
    end

    if (abort || crc_done) begin
      message_type   <= held_type;
      message_length <= held_length;
    end
    if (abort) begin
      message_status <= STATUS_SEQUENCE;
    end else if (crc_done) begin
      message_status <= (ending_good && crc == 16'd0) ? STATUS_OK : STATUS_CRC;
    end
  end

  // Page swap as a message closes. The shown page is left alone by rst, so a slice reset
  // on its own cannot change what the core block shows.
  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      write_page  <= 1'b0;
      shown_bytes <= '0;
    end else if (!rst && (abort || crc_done)) begin
      write_page  <= !write_page;
      shown_bytes <= write_bytes;
    end
  end

  // Body reads from the shown page
  logic [31:0] read_word;
  logic [3:0]  read_index;
  logic [5:0]  read_bytes;
  logic [3:0]  read_visible;

  always_ff @(posedge clk) begin
    read_word  <= body_memory[{!write_page, body_index}];
    read_index <= body_index;
    read_bytes <= shown_bytes;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      read_visible[n] = read_index < read_bytes[5:2] || read_index == read_bytes[5:2] && 2'(n) < read_bytes[1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!read_visible[n]) body_word[31 - 8*n -: 8] <= 8'h00;
      else body_word[31 - 8*n -: 8] <= read_word[31 - 8*n -: 8];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && accept && write_busy) $error("oam_reassembly: fragment taken while the last one is written");
    if (!rst && (abort || crc_done) && write_early) $error("oam_reassembly: page swapped in mid-write");
  end
`endif

  // Indicator, kept from the codewords that did not fail
  // A snapshot restarts minimum and maximum, and a sample in the same cycle opens the
  // new interval.
  assign indicator_sample = oam_valid && !oam_failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      indicator_seen <= 1'b0;
      indicator_last <= '0;
      indicator_min  <= '0;
      indicator_max  <= '0;
    end else begin
      if (snapshot) indicator_seen <= indicator_sample;
      else if (indicator_sample) indicator_seen <= 1'b1;

      if (indicator_sample) begin
        indicator_last <= oam_indicator;
        if (!indicator_seen || snapshot || oam_indicator < indicator_min) indicator_min <= oam_indicator;
        if (!indicator_seen || snapshot || oam_indicator > indicator_max) indicator_max <= oam_indicator;
      end
    end
  end

endmodule
