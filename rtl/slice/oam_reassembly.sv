// OAM messages from the per-codeword fragments, the link-quality indicator and the two trigger
// sources on them. The message buffer is a block RAM of two pages, and each taken fragment is written
// into the open message's page as three halfwords. When a message closes, with any status, its page
// is shown and the next message goes into the other one. A bit-serial CRC-16 runs over each taken
// fragment in the 48 cycles after it, and meanwhile the head bytes are compared a byte at a time with
// the active trigger settings, which spare words of the same RAM hold.
module oam_reassembly
  import pcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_power_on,

  input  logic         oam_valid,
  input  logic         oam_next,
  input  logic         oam_failed,
  input  logic [7:0]   oam_indicator,
  input  logic         oam_fragment_valid,
  input  logic         oam_fragment_first,
  input  logic         oam_fragment_last,
  input  logic [3:0]   oam_sequence,
  input  logic [47:0]  oam_payload,
  input  logic [16:0]  oam_stamp,
  input  logic         stream_break,
  input  logic         snapshot,

  output logic         message_valid,
  output logic [7:0]   message_type,
  output logic [7:0]   message_length,
  output logic [1:0]   message_status,
  input  logic [5:0]   body_index,
  output logic [31:0]  body_word,

  input  logic         settings_write,
  input  logic [3:0]   settings_word,
  input  logic [17:0]  settings_data,
  input  logic         settings_load,
  output logic         settings_busy,

  output logic         match_fire,
  output logic         threshold_fire,
  output logic [16:0]  fire_stamp,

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
  // which is never shown. The trigger settings take words 32 to 44 (staged) and 48 to 60
  // (active), each in the low 18 bits. A read of the word being written is left undefined
  // (no_rw_check), so yosys adds no bypass: no access reads a settings word while it is written,
  // and the two pages are never read and written at one address.
  (* ram_style = "block", no_rw_check *) logic [33:0] body_memory [4 * PAGE_WORDS];

  // Zero, as the block RAM is configured, so the active settings match any message at power-on
  initial begin
    for (int i = 0; i < 4 * PAGE_WORDS; i++) body_memory[i] = '0;
  end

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
  logic [1:0]  write_extra;
  logic [6:0]  write_end;
  logic [5:0]  body_limit;
  logic [5:0]  write_bytes;
  logic [5:0]  shown_bytes;
  logic        accept_held;

  // Settings words enter the write register from below, in cycles when it holds no fragment:
  // a staged word from settings_data at bits [31:16], an active word copied from the staged
  // one at bits [47:32]. Both registers are zero outside their one cycle, so the fragment path
  // needs no select.
  logic [15:0] staged_fill;
  logic [15:0] copy_fill;
  logic [1:0]  staged_extra;
  logic [1:0]  copy_extra;
  logic [1:0]  staged_extra_held;
  logic        staged_written;
  logic        copy_written;
  logic [3:0]  staged_word;
  logic [3:0]  copy_word;
  logic        loading;

  logic        settings_written;
  logic [5:0]  write_address;

  assign write_busy       = write_step != '0;
  assign write_early      = write_step[0] || write_step[1];
  assign settings_written = staged_written && !accept_held || copy_written;
  assign write_address    = write_busy ? {1'b0, write_page, write_half[4:1]} : {1'b1, copy_written, staged_word | copy_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_step <= '0;
    end else begin
      write_step <= {write_step[1:0], accept && index < 4'(SLOTS)};
    end
    accept_held <= accept;

    // Fragment taken into the shift register, one halfword written a cycle
    if (write_busy) begin
      write_half <= write_half + 5'd1;
    end else begin
      write_half <= FIRST_HALF[5*index +: 5];
    end
    if (accept) begin
      write_data <= oam_payload;
    end else begin
      write_data <= {write_data[31:16] | copy_fill, write_data[15:0] | staged_fill, 16'd0};
    end
    staged_extra_held <= staged_extra;
    write_extra       <= staged_extra_held | copy_extra;

    if (write_busy && !write_half[0]) body_memory[write_address][33:18] <= write_data[47:32];
    else if (write_busy || settings_written) body_memory[write_address][17:0] <= {write_extra, write_data[47:32]};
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
  // The shift register turns round, so after 8 (j + 1) bits byte j of the fragment sits in
  // bits [7:0] for the compare.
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
      crc_shift     <= {crc_shift[46:0], crc_shift[47]};
      crc_bits_left <= crc_bits_left - 6'd1;
      crc           <= {crc[14:0], 1'b0} ^ ((crc[15] ^ crc_bit) ? OAM_CRC_POLY : 16'd0);
    end
  end

  // Records
  logic        closing;
  logic        closed_second;
  logic [16:0] accept_stamp;
  logic [16:0] message_stamp;

  assign closing = abort || crc_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= closing;
    end

    if (accept) accept_stamp <= oam_stamp;
    if (closing) begin
      message_type   <= held_type;
      message_length <= held_length;
      message_stamp  <= accept_stamp;
      closed_second  <= fragment_count > 4'd1;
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
    end else if (!rst && closing) begin
      write_page  <= !write_page;
      shown_bytes <= write_bytes;
    end
  end

  // Read port
  // The register path owns the read port, and the compare and the load borrow it for a cycle
  // when body_index has not changed since the cycle before. The register path then keeps its
  // last word, which was read at the same index, so a register read never sees a word from
  // another address.
  logic [5:0]  index_held;
  logic        index_steady;
  logic        compare_request;
  logic        load_request;
  logic        borrow;
  logic        borrowed;
  logic [3:0]  sequence_word;
  logic [5:0]  read_address;
  logic [33:0] read_word;
  logic [3:0]  read_index;
  logic [5:0]  read_bytes;
  logic        read_settings;
  logic [3:0]  read_visible;

  assign index_steady = body_index == index_held;
  assign borrow       = (loading ? load_request : compare_request) && index_steady;

  always_comb begin
    if (borrow) read_address = {1'b1, !loading, sequence_word};
    else if (body_index[5:4] == 2'd0) read_address = {1'b0, !write_page, body_index[3:0]};
    else read_address = {1'b1, body_index[5], body_index[3:0]};
  end

  always_ff @(posedge clk) begin
    index_held <= body_index;
    borrowed   <= borrow;
    read_word  <= body_memory[read_address];
    if (!borrow) begin
      read_index    <= body_index[3:0];
      read_bytes    <= shown_bytes;
      read_settings <= body_index[5:4] != 2'd0;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      read_visible[n] = read_index < read_bytes[5:2] || read_index == read_bytes[5:2] && 2'(n) < read_bytes[1:0];
    end
  end

  // A settings word reads as its 18 bits, zero-extended
  always_ff @(posedge clk) begin
    if (!read_visible[0] || read_settings) body_word[31:24] <= 8'h00;
    else if (!borrowed) body_word[31:24] <= read_word[33:26];
    if (!read_visible[1] || read_settings) body_word[23:18] <= 6'h00;
    else if (!borrowed) body_word[23:18] <= read_word[25:20];
    if (!borrowed) begin
      if (read_settings) body_word[17:16] <= read_word[17:16];
      else body_word[17:16] <= read_visible[1] ? read_word[19:18] : 2'b00;
    end
    if (!read_visible[2] && !read_settings) body_word[15:8] <= 8'h00;
    else if (!borrowed) body_word[15:8] <= read_word[15:8];
    if (!read_visible[3] && !read_settings) body_word[7:0] <= 8'h00;
    else if (!borrowed) body_word[7:0] <= read_word[7:0];
  end

  // Settings writes
  // A staged word waits for a cycle with no fragment block now or next, enters the write
  // register and is written two cycles later. A fragment block taken in between pushes it out,
  // and it is sent again.
  logic        staged_pending;
  logic [17:0] staged_value;
  logic        staged_go;
  logic [1:0]  staged_flight;

  assign staged_go = staged_pending && !oam_next && !accept && staged_flight == '0 && !staged_written;

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      staged_pending <= 1'b0;
      staged_flight  <= '0;
      staged_written <= 1'b0;
      staged_fill    <= '0;
      staged_extra   <= '0;
      staged_word    <= '0;
    end else begin
      if (settings_write) staged_pending <= 1'b1;
      else if (staged_written && !accept_held) staged_pending <= 1'b0;
      staged_flight  <= {staged_flight[0], staged_go};
      staged_written <= staged_flight[1];
      staged_fill    <= staged_go ? staged_value[15:0] : 16'd0;
      staged_extra   <= staged_go ? staged_value[17:16] : 2'd0;
      if (settings_write) staged_word <= settings_word;
      else if (staged_written && !accept_held) staged_word <= '0;
    end
    if (settings_write) staged_value <= settings_data;
  end

  // Load
  // The staged words are copied to the active ones in order 0 to 12, one every two cycles:
  // read from the staged word, then into the write register at bits [47:32] unless a fragment
  // block comes in that cycle, the one before or the next, when the word is read again. Word 12
  // also goes to the threshold registers.
  logic        load_second;
  logic        load_fill;
  logic        load_last;
  logic        load_ok;
  logic [3:0]  previous_word;
  logic [3:0]  length_least;
  logic        needs_second;
  logic [7:0]  threshold_level;
  logic [7:0]  threshold_count;
  logic        threshold_sense;
  logic        match_any_status;

  assign load_request = !borrowed && !load_last && !staged_pending;
  assign load_ok      = load_second && !oam_next && !accept && !accept_held;

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      loading      <= 1'b0;
      load_second  <= 1'b0;
      load_last    <= 1'b0;
      load_fill    <= 1'b0;
      copy_written <= 1'b0;
      copy_fill    <= '0;
      copy_extra   <= '0;
      copy_word    <= '0;
    end else begin
      if (settings_load) loading <= 1'b1;
      else if (copy_written && load_last) loading <= 1'b0;
      load_second  <= loading && borrow;
      load_fill    <= load_ok;
      copy_written <= load_fill;
      copy_fill    <= load_ok ? read_word[15:0] : 16'd0;
      copy_extra   <= load_ok ? read_word[17:16] : 2'd0;
      if (settings_load) load_last <= 1'b0;
      else if (load_ok && sequence_word == 4'd12) load_last <= 1'b1;
      if (load_ok) copy_word <= sequence_word;
      else if (!loading) copy_word <= '0;
    end
  end

  // Active settings that act outside the compare, zero from power-on like the block RAM
  // length_least is the shortest length byte that reaches every masked head byte, the index of the
  // word written before the highest masked one, and needs_second tells that a mask reaches fragment 1.
  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      previous_word    <= '0;
      length_least     <= '0;
      needs_second     <= 1'b0;
      threshold_level  <= '0;
      threshold_count  <= '0;
      threshold_sense  <= 1'b0;
      match_any_status <= 1'b0;
    end else begin
      if (settings_load) begin
        previous_word <= '0;
        length_least  <= '0;
        needs_second  <= 1'b0;
      end else if (copy_written && !load_last) begin
        previous_word <= copy_word;
        if (write_data[47:40] != 8'd0) begin
          length_least <= previous_word;
          needs_second <= copy_word > 4'd5;
        end
      end
      if (copy_written && load_last) begin
        {match_any_status, threshold_sense, threshold_count, threshold_level} <= {write_extra, write_data[47:32]};
      end
    end
  end

  assign settings_busy = loading || staged_pending;

  // Head compare
  // Fragments 0 and 1 are compared, byte j when it reaches bits [7:0], after the settings word
  // of head byte 6 s + j has been read into compare_word.
  logic        compare_active;
  logic        compare_now;
  logic        compare_last;
  logic        compare_start;
  logic [15:0] compare_word;
  logic        differs;
  logic        mismatch;
  logic        voided;
  logic        message_start;

  assign compare_start = accept && index < 4'd2 && !loading;
  assign compare_now   = compare_active && crc_bits_left[2:0] == 3'd0 && crc_bits_left[5:4] != 2'b11;
  assign compare_last  = crc_bits_left[5:3] == 3'd0;
  assign differs       = ((crc_shift[7:0] ^ compare_word[7:0]) & compare_word[15:8]) != 8'd0;

  always_ff @(posedge clk) begin
    if (rst || settings_load || loading) begin
      compare_active  <= 1'b0;
      compare_request <= 1'b0;
    end else begin
      if (compare_start) compare_active <= 1'b1;
      else if (compare_now && compare_last) compare_active <= 1'b0;
      if (compare_start || compare_now && !compare_last) compare_request <= 1'b1;
      else if (borrow) compare_request <= 1'b0;
    end

    if (settings_load) sequence_word <= '0;
    else if (compare_start) sequence_word <= index[0] ? 4'd6 : 4'd0;
    else if (compare_now || load_ok) sequence_word <= sequence_word + 4'd1;

    if (borrowed) compare_word <= read_word[15:0];

    message_start <= !rst && accept && oam_fragment_first;
    if (rst || message_start) mismatch <= 1'b0;
    else if (compare_now) mismatch <= mismatch || differs || compare_request;
    if (rst) voided <= 1'b0;
    else voided <= loading || voided && !message_start;
  end

  // Match, decided as the closed message is reported
  logic match_next;
  logic match_length;
  logic match_taken;

  // Length byte at least length_least, written as logic because yosys puts a compare in carry
  // cells that cost more here
  always_comb begin
    match_length = 1'b1;
    for (int b = 0; b < 4; b++) begin
      match_length = message_length[b] && !length_least[b] || !(message_length[b] ^ length_least[b]) && match_length;
    end
    match_length = match_length || message_length[7:4] != 4'd0;
  end

  assign match_taken = !needs_second || closed_second;
  assign match_next  = message_valid && !mismatch && !voided && match_length && match_taken
                       && (message_status == STATUS_OK || match_any_status);

  always_ff @(posedge clk) begin
    if (rst) match_fire <= 1'b0;
    else match_fire <= match_next;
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

  // Threshold
  // The run counts samples beyond the level and stops at 256, so it passes N once per
  // excursion and never reaches N = 0.
  logic       beyond;
  logic       run_restart;
  logic       run_counted;
  logic [8:0] run;
  logic       threshold_now;
  logic       threshold_waiting;

  assign beyond        = threshold_sense ? oam_indicator > threshold_level : oam_indicator < threshold_level;
  assign run_restart   = rst || loading || stream_break || indicator_sample && !beyond;
  assign threshold_now = run_counted && run == {1'b0, threshold_count};

  always_ff @(posedge clk) begin
    if (run_restart) begin
      run         <= '0;
      run_counted <= 1'b0;
    end else begin
      if (indicator_sample && !run[8]) run <= run + 9'd1;
      run_counted <= indicator_sample;
    end

    if (rst) begin
      threshold_fire    <= 1'b0;
      threshold_waiting <= 1'b0;
    end else begin
      threshold_fire    <= threshold_now && !match_next || threshold_waiting;
      threshold_waiting <= threshold_now && match_next;
    end
  end

  // A threshold fire meeting a match fire follows a cycle later with the stamp still held
  assign fire_stamp = match_fire ? message_stamp : oam_stamp;

`ifndef SYNTHESIS
  int load_cycles;

  always_ff @(posedge clk) begin
    if (rst_power_on || !loading) load_cycles <= 0;
    else load_cycles <= load_cycles + 1;
    if (!rst_power_on) begin
      if (match_fire && threshold_fire) $error("oam_reassembly: match and threshold fire in one cycle");
      if (write_busy && settings_written) $error("oam_reassembly: fragment and settings written in one cycle");
      if (load_cycles > 42) $error("oam_reassembly: load takes more than 42 cycles");
      if (settings_write && (loading || staged_pending)) $error("oam_reassembly: settings written while busy");
    end
  end
`endif

endmodule
