`timescale 1ns / 1ps
// Capture, ECC and counter checks through the host port and the stored SRAM words
module capture_checker
  import tb_pkg::*;
#(
  parameter bit HOST_BUILT = 0,
  parameter bit CAPTURE_BUILT = 0
) (
  input  logic        clk,
  input  logic [63:0] timebase,
  input  logic        finish,
  output int          checks_passed,
  output int          checks_failed
);

  /* verilator no_inline_module */

  localparam int RING_WORDS = 1 << 21;
  localparam int STORED_BYTES = 1536;
  localparam int MAX_FRAMES = 8192;
  localparam int PAGE_WORDS = 1024;
  localparam int READ_CHUNK = 168;
  localparam logic [31:0] CORE_BASE = 32'h0001_8000;
  localparam logic [31:0] SRAM_BASE = 32'h0002_0000;
  localparam real POLL_NS = 20_000.0;

  // Descriptor kinds
  localparam int KIND_FRAME = 0;
  localparam int KIND_FULL_STAMP = 1;
  localparam int KIND_LOCK_LOSS = 2;
  localparam int KIND_CLOCK_LOSS = 3;
  localparam int KIND_TRIGGER = 4;

  string name = "capture";
  int    errors_shown;

  function automatic void complain(string text);
    if (errors_shown < 40) $display("tb_top %s: %s (at %0.1f us)", name, text, $realtime / 1000.0);
    errors_shown++;
  endfunction

  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s: %s (%s)", check, pass ? "pass" : "FAIL", detail);
    if (pass) checks_passed++;
    else checks_failed++;
  endtask

  //--------------------------------------------------------------------------------------------
  // Case settings

  bit      want_capture, want_ecc, want_counters, want_access;
  string   reset_domain [$];
  real     reset_end [$];
  int      capture_link;
  int      post_trigger_words = 32'h10_0000;
  real     arm_at [$];
  real     trigger_at [$];
  real     counters_at [$];
  string   ecc_target [$];
  int      ecc_back [$];
  int      ecc_first [$];
  int      ecc_second [$];
  real     start_ns;

  task automatic read_case();
    string path = {case_dir(), "/case.txt"};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    count, value;
    real   at;
    if (fd == 0) return;
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 2 && words[0] == "check") begin
        if (words[1] == "capture") want_capture = 1;
        if (words[1] == "ecc") want_ecc = 1;
        if (words[1] == "counters") want_counters = 1;
        if (words[1] == "access_after_reset") want_access = 1;
      end else if (count == 4 && words[0] == "reset") begin
        real from_ns, duration_ns;
        void'($sscanf(words[2], "%f", from_ns));
        void'($sscanf(words[3], "%f", duration_ns));
        reset_domain.push_back(words[1]);
        reset_end.push_back(from_ns + duration_ns);
      end else if (count == 2 && words[0] == "capture_link") begin
        void'($sscanf(words[1], "%d", capture_link));
      end else if (count == 2 && words[0] == "post_trigger_words") begin
        void'($sscanf(words[1], "%d", post_trigger_words));
      end else if (count == 2 && (words[0] == "arm" || words[0] == "trigger" || words[0] == "counters")) begin
        void'($sscanf(words[1], "%f", at));
        if (words[0] == "arm") arm_at.push_back(at);
        else if (words[0] == "trigger") trigger_at.push_back(at);
        else counters_at.push_back(at);
      end else if ((count == 4 || count == 5) && words[0] == "ecc_error") begin
        ecc_target.push_back(words[1]);
        void'($sscanf(words[2], "%d", value));
        ecc_back.push_back(value);
        void'($sscanf(words[3], "%d", value));
        ecc_first.push_back(value);
        value = -1;
        if (count == 5) void'($sscanf(words[4], "%d", value));
        ecc_second.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Frames of each direction as the model received them

  typedef struct {
    int           tx;
    int           block;
    int           length;
    logic [5:0]   status;
    longint       stamp;
    logic [7:0]   data [$];
  } model_frame_t;

  model_frame_t frames [DIRECTIONS][$];
  bit           frames_error;

  task automatic read_frames(int direction);
    string path = {case_dir(), $sformatf("/d%0d.frames", direction)};
    int    fd = $fopen(path, "r");
    string line;
    string words [12];
    int    count;
    if (fd == 0) begin
      complain($sformatf("cannot open %s", path));
      frames_error = 1;
      return;
    end
    while ($fgets(line, fd)) begin
      model_frame_t frame;
      logic [7:0] status;
      count = split(line, words);
      if (count == 0) continue;
      if (count != 7 || words[0] != "P") begin
        complain($sformatf("unparsed frame line in d%0d.frames", direction));
        frames_error = 1;
        continue;
      end
      void'($sscanf(words[1], "%d", frame.tx));
      void'($sscanf(words[2], "%d", frame.block));
      void'($sscanf(words[3], "%d", frame.length));
      void'($sscanf(words[4], "%h", status));
      frame.status = status[5:0];
      void'($sscanf(words[5], "%d", frame.stamp));
      if (words[6] != "-") begin
        for (int i = 0; i + 1 < words[6].len(); i += 2) begin
          logic [7:0] value;
          void'($sscanf(words[6].substr(i, i + 1), "%h", value));
          frame.data.push_back(value);
        end
      end
      if (frame.data.size() != frame.length) frames_error = 1;
      frames[direction].push_back(frame);
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Core-cycle times, kept as one linear map because the core clock has a fixed period

  longint reference_cycle = -1;
  real    reference_ns;

  always @(posedge clk) begin
    if (reference_cycle < 0 && timebase > 64'd16) begin
      reference_cycle = longint'(timebase);
      reference_ns = $realtime;
    end
  end

  function automatic real stamp_ns(longint stamp);
    return reference_ns + (real'(stamp) / 20.0 - real'(reference_cycle)) * CORE_PERIOD_NS;
  endfunction

  //--------------------------------------------------------------------------------------------
  // SRAM words as the two chip models hold them

  function automatic logic [71:0] stored_word(int address);
    return {tb_top.gen_sram[1].u_chip.memory[address], tb_top.gen_sram[0].u_chip.memory[address]};
  endfunction

  task automatic flip_stored_bit(int address, int bit_index);
    if (bit_index < 36) tb_top.gen_sram[0].u_chip.flip_bit(address, bit_index);
    else tb_top.gen_sram[1].u_chip.flip_bit(address, bit_index - 36);
  endtask

  //--------------------------------------------------------------------------------------------
  // Register access

  int host_errors;

  task automatic read_value(logic [31:0] address, output logic [31:0] value);
    int status;
    tb_top.u_host.read_register(address, status, value);
    if (status != 0) begin
      host_errors++;
      complain($sformatf("READ of %05h answered %0d", address, status));
    end
  endtask

  task automatic write_value(logic [31:0] address, logic [31:0] value);
    int status;
    tb_top.u_host.write_register(address, value, status);
    if (status != 0) begin
      host_errors++;
      complain($sformatf("WRITE of %08h to %05h answered %0d", value, address, status));
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Ring walk, from the freeze address back to the oldest valid word, as the PC does it

  typedef struct {
    int          address;
    logic [63:0] descriptor;
    int          words;
  } record_t;

  record_t     records [$];
  int          capture_errors;
  int          frames_compared;
  int          frames_skipped;
  int          stamps_compared;
  real         offset_low [DIRECTIONS] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real         offset_high [DIRECTIONS] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  int          ecc_seen;

  function automatic int payload_words(logic [63:0] descriptor);
    case (int'(descriptor[63:61]))
      KIND_FRAME: return (int'(descriptor[58:48]) < STORED_BYTES ? int'(descriptor[58:48]) + 7 : STORED_BYTES + 7) / 8;
      KIND_FULL_STAMP: return 1;
      KIND_LOCK_LOSS, KIND_CLOCK_LOSS, KIND_TRIGGER: return 0;
      default: return -1;
    endcase
  endfunction

  function automatic logic [63:0] ring_data(int address, output int status);
    logic [63:0] data;
    status = hsiao_decode(stored_word(address), data);
    return data;
  endfunction

  task automatic capture_error(string text);
    capture_errors++;
    complain(text);
  endtask

  // At a descriptor that cannot be read we go on from the last descriptor of the nearest older
  // page with a valid entry, as the PC does. Only pages written since the arm count.
  int          restarts;
  int          restart_from [$];
  int          restart_to [$];

  task automatic walk_ring(int freeze, longint written, bit use_table);
    int address = freeze;
    longint valid = written < RING_WORDS ? written : RING_WORDS;
    records.delete();
    restart_from.delete();
    restart_to.delete();
    while (1) begin
      record_t record;
      int status, back;
      back = (int'(written - 1) - address) & (RING_WORDS - 1);
      if (back >= valid) break;
      record.address = address;
      record.descriptor = ring_data(address, status);
      if (status == 2 && use_table) begin
        int resume = -1;
        for (int page = address / PAGE_WORDS; page >= 0; page--) begin
          logic [31:0] entry;
          int candidate;
          if (page == address / PAGE_WORDS) continue;
          read_value(SRAM_BASE + 32'h8000 + 4 * page, entry);
          candidate = page * PAGE_WORDS + int'(entry[9:0]);
          if (((int'(written - 1) - page * PAGE_WORDS) & (RING_WORDS - 1)) >= valid) break;
          if (entry[15]) begin
            resume = candidate;
            break;
          end
        end
        restarts++;
        restart_from.push_back(address);
        restart_to.push_back(resume);
        if (resume < 0) break;
        address = resume;
        continue;
      end
      if (status == 2 || (status != 0 && !use_table)) begin
        capture_error($sformatf("descriptor at %06h reads with ECC status %0d", address, status));
        break;
      end
      record.words = payload_words(record.descriptor);
      if (record.words < 0) begin
        capture_error($sformatf("descriptor %016h at %06h has a reserved kind", record.descriptor, address));
        break;
      end
      if (back + record.words >= valid) break;
      records.push_front(record);
      address = (address - 1 - record.words) & (RING_WORDS - 1);
    end
  endtask

  // Each page the walk covers in full must name its last descriptor
  int pages_compared;

  task automatic check_page_table(int freeze);
    int first_page = records.size() > 0 ? records[0].address / PAGE_WORDS + 1 : 0;
    int last_page = freeze / PAGE_WORDS;
    for (int page = first_page; page <= last_page && page < first_page + 16; page++) begin
      logic [31:0] entry;
      int last = -1;
      foreach (records[r]) if (records[r].address / PAGE_WORDS == page && (page != last_page || records[r].address <= freeze))
        last = records[r].address;
      if (page == last_page) continue;
      read_value(SRAM_BASE + 32'h8000 + 4 * page, entry);
      pages_compared++;
      if (last >= 0 && (!entry[15] || int'(entry[9:0]) != last % PAGE_WORDS))
        capture_error($sformatf("page %0d entry %08h, its last descriptor is at offset %0d", page, entry, last % PAGE_WORDS));
    end
  endtask

  // Captured frames of a direction must follow the model's frames in order from the first match
  int frame_cursor [DIRECTIONS];
  bit frame_started [DIRECTIONS];

  function automatic bit same_frame(model_frame_t want, record_t record, logic [7:0] bytes [$]);
    logic [7:0] status = {1'b0, want.length > STORED_BYTES, want.status};
    int length = want.length > 2047 ? 2047 : want.length;
    if (int'(record.descriptor[58:48]) != length || record.descriptor[47:40] != status) return 0;
    for (int i = 0; i < bytes.size(); i++) begin
      logic [7:0] expected = i < want.data.size() && i < STORED_BYTES ? want.data[i] : 8'h00;
      if (bytes[i] != expected) return 0;
    end
    return 1;
  endfunction

  task automatic check_frame(record_t record, longint full_stamp, bit stamp_known);
    int direction = int'(record.descriptor[60:59]);
    logic [7:0] bytes [$];
    int found = -1;
    for (int w = 0; w < record.words; w++) begin
      int status;
      logic [63:0] data = ring_data((record.address - record.words + w) & (RING_WORDS - 1), status);
      if (status != 0) capture_error($sformatf("frame word at %06h reads with ECC status %0d before any error was put in",
                                               record.address - record.words + w, status));
      for (int b = 0; b < 8; b++) bytes.push_back(data[63 - 8 * b -: 8]);
    end
    if (direction / 2 != capture_link) begin
      capture_error($sformatf("frame of direction %0d in a capture of link %0d", direction, capture_link));
      return;
    end
    for (int i = frame_cursor[direction]; i < frames[direction].size(); i++) begin
      if (same_frame(frames[direction][i], record, bytes)) begin
        found = i;
        break;
      end
      if (frame_started[direction] && i > frame_cursor[direction] + 64) break;
    end
    if (found < 0) begin
      capture_error($sformatf("captured frame of direction %0d, %0d bytes, status %02h, matches no model frame",
                              direction, record.descriptor[58:48], record.descriptor[47:40]));
      return;
    end
    if (frame_started[direction] && found > frame_cursor[direction]) begin
      frames_skipped += found - frame_cursor[direction];
      if (!tb_top.frame_loss_allowed(direction, frames[direction][frame_cursor[direction]].tx))
        capture_error($sformatf("%0d frames of direction %0d missing before tx %0d block %0d", found - frame_cursor[direction],
                                direction, frames[direction][found].tx, frames[direction][found].block));
    end
    frame_started[direction] = 1;
    frame_cursor[direction] = found + 1;
    frames_compared++;
    if (stamp_known) begin
      longint stamp = 20 * full_stamp + longint'($signed(record.descriptor[39:0]));
      real offset = stamp_ns(stamp) - tb_top.line_time(direction, frames[direction][found].stamp);
      stamps_compared++;
      if (offset < offset_low[direction]) offset_low[direction] = offset;
      if (offset > offset_high[direction]) offset_high[direction] = offset;
      if (offset_high[direction] - offset_low[direction] > 25.0 || !tb_top.offset_plausible(direction, offset))
        capture_error($sformatf("frame of direction %0d tx %0d stamped %0.1f ns from its start block", direction,
                                frames[direction][found].tx, offset));
    end
  endtask

  longint trigger_stamp = -1;

  task automatic check_records(int freeze, int trigger_address, logic [15:0] capture);
    longint full_stamp;
    bit     stamp_known;
    int     triggers;
    longint last_full = -1;
    foreach (records[r]) begin
      record_t record = records[r];
      int kind = int'(record.descriptor[63:61]);
      case (kind)
        KIND_FULL_STAMP: begin
          int status;
          logic [63:0] value = ring_data((record.address - 1) & (RING_WORDS - 1), status);
          if (record.descriptor[39:0] != '0) capture_error("full-stamp record with a non-zero delta");
          if (last_full >= 0 && longint'(value) - last_full > (longint'(1) << 16))
            capture_error($sformatf("full stamps %0d core cycles apart", longint'(value) - last_full));
          last_full = longint'(value);
          full_stamp = longint'(value);
          stamp_known = 1;
        end
        KIND_FRAME: check_frame(record, full_stamp, stamp_known);
        KIND_TRIGGER: begin
          triggers++;
          if (stamp_known) trigger_stamp = 20 * full_stamp + longint'($signed(record.descriptor[39:0]));
          if (record.address != trigger_address)
            capture_error($sformatf("trigger record at %06h, TRIGGER_ADDRESS gives %06h", record.address, trigger_address));
          if (record.descriptor[58:48] != 11'd1) capture_error($sformatf("trigger cause %0d, the command was 1", record.descriptor[58:48]));
        end
        default: ;
      endcase
    end
    if (triggers != 1) capture_error($sformatf("%0d trigger records in the ring", triggers));

    // The freeze is the first descriptor once P words follow the trigger record
    begin
      int after = (freeze - trigger_address) & (RING_WORDS - 1);
      if (after < post_trigger_words) capture_error($sformatf("frozen %0d words after the trigger, P is %0d", after, post_trigger_words));
      foreach (records[r]) begin
        int distance = (records[r].address - trigger_address) & (RING_WORDS - 1);
        if (records[r].address != freeze && distance >= post_trigger_words && distance < after)
          capture_error($sformatf("descriptor at %06h already lies %0d words after the trigger", records[r].address, distance));
      end
    end
  endtask

  // The readout must return what the SRAM holds, with the status the PC would decode
  task automatic check_readout(logic [15:0] capture, int freeze, int count);
    int first = (freeze - count + 1) & (RING_WORDS - 1);
    for (int offset = 0; offset < count; offset += READ_CHUNK) begin
      int status, chunk;
      logic [63:0] words [$];
      logic [1:0] statuses [$];
      chunk = count - offset < READ_CHUNK ? count - offset : READ_CHUNK;
      tb_top.u_host.capture_read(capture, 21'((first + offset) & (RING_WORDS - 1)), chunk, status, words, statuses);
      if (status != 0) begin
        capture_error($sformatf("CAPTURE_READ at %06h answered %0d", (first + offset) & (RING_WORDS - 1), status));
        return;
      end
      for (int i = 0; i < chunk; i++) begin
        int address = (first + offset + i) & (RING_WORDS - 1);
        int own;
        logic [63:0] data = ring_data(address, own);
        if (statuses[i] != 2'(own) || (own != 2 && words[i] != data))
          capture_error($sformatf("readout of %06h gave %016h status %0d, the SRAM holds %016h status %0d", address,
                                  words[i], statuses[i], data, own));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // ECC: errors put into stored words, then read back through the port

  int ecc_errors;
  int recovered = -1;
  int clean_records;

  function automatic int ecc_address(int e, int freeze);
    if (ecc_target[e] == "word") return (freeze - ecc_back[e]) & (RING_WORDS - 1);
    if (ecc_target[e] == "descriptor") return ecc_back[e] < records.size() ? records[records.size() - 1 - ecc_back[e]].address : -1;
    if (ecc_target[e] == "page_first") begin
      int page = ((freeze / PAGE_WORDS) - ecc_back[e]) & (RING_WORDS / PAGE_WORDS - 1);
      foreach (records[r]) if (records[r].address / PAGE_WORDS == page) return records[r].address;
    end
    return -1;
  endfunction

  task automatic check_ecc(logic [15:0] capture, int freeze, longint written);
    logic [31:0] corrected_before, uncorrectable_before, corrected_after, uncorrectable_after, last;
    record_t clean [$];
    int singles = 0;
    int doubles = 0;
    int last_address = -1;
    int damaged = 0;
    bit last_double;
    clean = records;
    clean_records = clean.size();
    read_value(SRAM_BASE + 32'h14, corrected_before);
    read_value(SRAM_BASE + 32'h18, uncorrectable_before);
    foreach (ecc_back[e]) begin
      int address = ecc_address(e, freeze);
      int status, own;
      logic [63:0] original, data, words [$];
      logic [1:0] statuses [$];
      if (address < 0) begin
        ecc_errors++;
        complain($sformatf("no %s %0d back from the freeze for an error", ecc_target[e], ecc_back[e]));
        continue;
      end
      original = ring_data(address, own);
      flip_stored_bit(address, ecc_first[e]);
      if (ecc_second[e] >= 0) flip_stored_bit(address, ecc_second[e]);
      data = ring_data(address, own);
      if (ecc_target[e] != "word" && own == 2) damaged++;

      // our own decoder must see what we put in, or the test itself is wrong
      if (own != (ecc_second[e] >= 0 ? 2 : 1) || (own == 1 && data != original)) begin
        ecc_errors++;
        complain($sformatf("the testbench decoder gives status %0d for the error at %06h", own, address));
      end

      tb_top.u_host.capture_read(capture, 21'(address), 1, status, words, statuses);
      if (status != 0 || words.size() != 1) begin
        ecc_errors++;
        complain($sformatf("CAPTURE_READ of %06h answered %0d", address, status));
        continue;
      end
      if (statuses[0] != 2'(own) || (own == 1 && words[0] != original)) begin
        ecc_errors++;
        complain($sformatf("word at %06h with bits %0d %0d flipped reads %016h status %0d, expected %016h status %0d",
                           address, ecc_first[e], ecc_second[e], words[0], statuses[0], original, own));
      end
      if (own == 1) singles++;
      else doubles++;
      last_address = address;
      last_double = own == 2;
    end
    read_value(SRAM_BASE + 32'h14, corrected_after);
    read_value(SRAM_BASE + 32'h18, uncorrectable_after);
    read_value(SRAM_BASE + 32'h1C, last);
    if (corrected_after - corrected_before != 32'(singles) || uncorrectable_after - uncorrectable_before != 32'(doubles)) begin
      ecc_errors++;
      complain($sformatf("ECC counters rose by %0d and %0d for %0d single and %0d double errors",
                         corrected_after - corrected_before, uncorrectable_after - uncorrectable_before, singles, doubles));
    end
    if (last_address >= 0 && (int'(last[20:0]) != last_address || last[31] != last_double || last[30] == last_double)) begin
      ecc_errors++;
      complain($sformatf("ECC_LAST is %08h, the last error was at %06h", last, last_address));
    end
    ecc_seen = singles + doubles;

    // A damaged descriptor costs its own record and the older ones of its page, nothing else
    if (damaged > 0) begin
      walk_ring(freeze, written, 1);
      if (restarts != damaged) begin
        ecc_errors++;
        complain($sformatf("the walk restarted %0d times for %0d damaged descriptors", restarts, damaged));
      end
      foreach (clean[r]) begin
        bit lost = 0;
        bit found = 0;
        foreach (restart_from[i])
          if (clean[r].address <= restart_from[i] && clean[r].address > restart_to[i]) lost = 1;
        foreach (records[k]) if (records[k].address == clean[r].address) found = 1;
        if (lost == found) begin
          ecc_errors++;
          complain($sformatf("record at %06h %s after the damaged descriptor", clean[r].address,
                             found ? "still found" : "lost"));
        end
      end
      recovered = records.size();
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Counters 4, 5, 8 and 9 at a snapshot, against the model's lock decisions

  int counter_errors;
  int counters_compared;

  task automatic check_counters(real at);
    logic [31:0] latest;
    int counters [4] = '{4, 5, 8, 9};
    real taken;
    real written;
    read_value(CORE_BASE + 32'h10, latest);
    taken = $realtime;
    write_value(CORE_BASE + 32'h10, 32'(latest[15:0] + 16'd1));
    written = $realtime;
    for (int d = 0; d < DIRECTIONS; d++) begin
      int low_bound [4], high_bound [4];
      logic [31:0] words [$];
      int status;
      // the snapshot is taken between the two responses
      tb_top.counter_bounds(d, taken - start_ns, written - start_ns, low_bound, high_bound);
      // counters 4 and 5, then 8 and 9, each as low and high words
      for (int pair = 0; pair < 2; pair++) begin
        tb_top.u_host.read_registers(32'h0001_0000 + 32'h1000 * d + 32'h100 + 8 * counters[2 * pair], 4, status, words);
        if (status != 0 || words.size() != 4) begin
          host_errors++;
          complain($sformatf("READ of direction %0d counters answered %0d", d, status));
          continue;
        end
        for (int k = 0; k < 2; k++) begin
          int c = 2 * pair + k;
          logic [63:0] value = {words[2 * k + 1], words[2 * k]};
          counters_compared++;
          if (value < 64'(low_bound[c]) || value > 64'(high_bound[c])) begin
            counter_errors++;
            complain($sformatf("direction %0d counter %0d is %0d, the model gives %0d to %0d", d, counters[c], value,
                               low_bound[c], high_bound[c]));
          end
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Register accesses across the end of each domain reset: every one is answered, DOMAIN_RESET
  // until the bridge has seen the release and OK from then on

  localparam real ACCESS_LEAD_NS = 3000.0;
  localparam int  ACCESS_TRIES = 40;

  int access_errors;
  int access_resets_checked;

  function automatic bit rx_in_reset(int direction);
    case (direction)
      0: return tb_top.dut.gen_direction[0].u_rx.fabric.rx_rst;
      1: return tb_top.dut.gen_direction[1].u_rx.fabric.rx_rst;
      2: return tb_top.dut.gen_direction[2].u_rx.fabric.rx_rst;
      default: return tb_top.dut.gen_direction[3].u_rx.fabric.rx_rst;
    endcase
  endfunction

  function automatic logic [31:0] domain_register(string domain);
    case (domain)
      "core": return CORE_BASE;
      "sram": return SRAM_BASE;
      "osc":  return 32'h0003_0000;
      "host": return 32'h0000_0000;
      "rx0":  return 32'h0004_0000;
      "rx1":  return 32'h0004_0100;
      "rx2":  return 32'h0004_0200;
      default: return 32'h0004_0300;
    endcase
  endfunction

  localparam real RESTART_WAIT_NS = 200_000.0;

  task automatic access_across(int r, string domain, real end_ns);
    int statuses [$];
    int status, first_ok;
    logic [31:0] value;
    real reset_sent;
    first_ok = -1;

    // a receive domain leaves reset only after its clock has been steady for STABLE_TIME
    if (domain.substr(0, 1) == "rx") begin
      int direction = domain.substr(2, 2).atoi();
      if (start_ns + end_ns - ACCESS_LEAD_NS > $realtime) #(start_ns + end_ns - ACCESS_LEAD_NS - $realtime);
      while (!rx_in_reset(direction) && $realtime < start_ns + end_ns + 10_000.0) #100.0;
      while (rx_in_reset(direction)) #100.0;
    end else begin
      // the reads that followed the reset request in its burst come first
      wait (tb_top.reset_finished[r]);
      reset_sent = start_ns + tb_top.reset_rise[r];
      foreach (tb_top.reset_probe_status[r][i]) begin
        statuses.push_back(tb_top.reset_probe_status[r][i]);
        if (tb_top.reset_probe_status[r][i] == 0 && first_ok < 0) begin
          first_ok = i;
          value = tb_top.reset_probe_value[r][i];
        end
      end
      if (tb_top.reset_write_status[r] != 0) begin
        access_errors++;
        complain($sformatf("RESET_REQUEST of the %s domain answered %0d", domain, tb_top.reset_write_status[r]));
      end
    end
    for (int attempt = statuses.size(); attempt < ACCESS_TRIES && first_ok < 0; attempt++) begin
      tb_top.u_host.read_register(domain_register(domain), status, value);
      statuses.push_back(status);
      if (status == 0) first_ok = attempt;
    end
    access_resets_checked++;

    // a host reset loses the requests and responses in flight with it
    foreach (statuses[i]) begin
      if (statuses[i] != 0 && statuses[i] != 5 && !(domain == "host" && (statuses[i] == 2 || statuses[i] == -1))) begin
        access_errors++;
        complain($sformatf("access %0d around the end of the %s reset answered %0d", i, domain, statuses[i]));
      end
    end
    $display("tb_top access: %s reset, answers %p", domain, statuses);
    if (first_ok < 0) begin
      access_errors++;
      complain($sformatf("no access succeeded within %0d tries after the %s reset", ACCESS_TRIES, domain));
    end else if (domain == "host" && value != 32'h5043_4D01) begin
      access_errors++;
      complain($sformatf("IDENTITY reads %08h after the host reset", value));
    end

    // A core or host reset empties the log ring, which must then open with a restart record. The
    // log follower reads the ring of each generation from index 0.
    if (first_ok >= 0 && (domain == "core" || domain == "host")) begin
      int found = -1;
      real deadline = $realtime + RESTART_WAIT_NS;
      while (found < 0 && $realtime < deadline) begin
        foreach (tb_top.u_host.log_first_at[k]) if (tb_top.u_host.log_first_at[k] > reset_sent) found = k;
        if (found < 0) #1000.0;
      end
      if (found < 0) begin
        access_errors++;
        complain($sformatf("no log word of index 0 was read after the %s reset", domain));
      end else if (tb_top.u_host.log_first_word[found][63:60] != 4'(LOG_RESTART)
                   || !tb_top.u_host.log_first_word[found][28 + (domain == "core" ? 4 : 6)]) begin
        access_errors++;
        complain($sformatf("log word 0 after the %s reset is %016h", domain, tb_top.u_host.log_first_word[found]));
      end
    end
  endtask

  initial begin : accesses
    wait (start_ns > 0.0);
    if (HOST_BUILT && want_access) foreach (reset_domain[r]) access_across(r, reset_domain[r], reset_end[r]);
  end

  //--------------------------------------------------------------------------------------------
  // Sequence

  bit   capture_done;
  bit   armed;
  bit   frozen;
  logic [15:0] capture_number;

  task automatic arm();
    logic [31:0] state;
    write_value(CORE_BASE + 32'h20, 32'(capture_link));
    write_value(CORE_BASE + 32'h24, 32'(post_trigger_words));
    read_value(CORE_BASE + 32'h34, state);
    capture_number = state[31:16] + 16'd1;
    write_value(CORE_BASE + 32'h2C, 32'(capture_number));
    armed = 1;
  endtask

  task automatic run_capture();
    logic [31:0] state, ring, freeze, trigger, written_low, written_high;
    int limit;
    if (!armed) begin
      capture_error("the case never armed the capture");
      return;
    end
    write_value(CORE_BASE + 32'h30, 32'(capture_number));
    for (limit = 0; limit < 200; limit++) begin
      read_value(CORE_BASE + 32'h34, state);
      if (state[1:0] == 2'd3) break;
      #(POLL_NS);
    end
    if (state[1:0] != 2'd3 || state[31:16] != capture_number) begin
      capture_error($sformatf("capture state %08h, never frozen", state));
      return;
    end
    frozen = 1;
    read_value(SRAM_BASE + 32'h00, ring);
    read_value(SRAM_BASE + 32'h04, written_low);
    read_value(SRAM_BASE + 32'h08, written_high);
    read_value(SRAM_BASE + 32'h0C, freeze);
    read_value(SRAM_BASE + 32'h10, trigger);
    if (!ring[0] || !ring[2] || !freeze[31] || !trigger[31]) begin
      capture_error($sformatf("ring state %08h, freeze %08h, trigger %08h", ring, freeze, trigger));
      return;
    end
    walk_ring(int'(freeze[20:0]), longint'({written_high, written_low}), 0);
    check_records(int'(freeze[20:0]), int'(trigger[20:0]), capture_number);
    begin
      int status;
      logic [31:0] times [$];
      tb_top.u_host.read_registers(CORE_BASE + 32'h38, 2, status, times);
      if (status != 0 || times.size() != 2) capture_error($sformatf("TRIGGER_TIME read answered %0d", status));
      else if (trigger_stamp < 0 || longint'({times[1], times[0]}) != trigger_stamp)
        capture_error($sformatf("trigger record stamped %0d, TRIGGER_TIME gives %0d", trigger_stamp, {times[1], times[0]}));
    end
    check_page_table(int'(freeze[20:0]));
    check_readout(capture_number, int'(freeze[20:0]), 2 * READ_CHUNK);
    if (want_ecc) check_ecc(capture_number, int'(freeze[20:0]), longint'({written_high, written_low}));
    capture_done = 1;
  endtask

  initial begin : actions
    read_case();
    for (int d = 0; d < DIRECTIONS; d++) read_frames(d);
    start_ns = line_start_ns();
    if (!HOST_BUILT) begin
      arm_at.delete();
      trigger_at.delete();
      counters_at.delete();
    end
    foreach (arm_at[i]) begin
      if (start_ns + arm_at[i] > $realtime) #(start_ns + arm_at[i] - $realtime);
      arm();
    end
    foreach (trigger_at[i]) begin
      if (start_ns + trigger_at[i] > $realtime) #(start_ns + trigger_at[i] - $realtime);
      run_capture();
    end
  end

  // Snapshots keep their own times, so a long capture walk does not push them past the line
  initial begin : counter_checks
    wait (start_ns > 0.0);
    if (HOST_BUILT) begin
      foreach (counters_at[i]) begin
        if (start_ns + counters_at[i] > $realtime) #(start_ns + counters_at[i] - $realtime);
        check_counters(counters_at[i]);
      end
    end
  end

  initial begin : closing
    checks_passed = 0;
    checks_failed = 0;
    wait (finish);
    if (want_capture || want_ecc) begin
      if (!HOST_BUILT || !CAPTURE_BUILT) report("capture", 0, "not built");
      else report("capture", capture_done && capture_errors == 0 && host_errors == 0 && frames_compared > 0 && !frames_error,
                  $sformatf("%0d records, %0d frames compared, %0d lost, %0d stamps, %0d pages, %0d errors, %0d requests at %0.1f us",
                            records.size(), frames_compared, frames_skipped, stamps_compared, pages_compared,
                            capture_errors + host_errors, tb_top.u_host.exchanges,
                            tb_top.u_host.exchange_ns / (tb_top.u_host.exchanges > 0 ? tb_top.u_host.exchanges : 1) / 1000.0));
    end
    if (want_ecc) begin
      if (!HOST_BUILT || !CAPTURE_BUILT) report("ecc", 0, "not built");
      else report("ecc", capture_done && ecc_errors == 0 && ecc_seen == ecc_back.size() && ecc_seen > 0,
                  $sformatf("%0d of %0d errors read back, %0d of %0d records found after the damage, %0d wrong", ecc_seen,
                            ecc_back.size(), recovered, clean_records, ecc_errors));
    end
    if (want_access) begin
      if (!HOST_BUILT) report("access after each reset", 0, "not built");
      else report("access after each reset", access_errors == 0 && access_resets_checked == reset_domain.size()
                                              && access_resets_checked > 0,
                  $sformatf("%0d of %0d resets, %0d errors", access_resets_checked, reset_domain.size(), access_errors));
    end
    if (want_counters) begin
      if (!HOST_BUILT) report("lock counters", 0, "not built");
      else report("lock counters", counter_errors == 0 && counters_compared > 0,
                  $sformatf("%0d compared, %0d differ", counters_compared, counter_errors));
    end
  end

endmodule
