`timescale 1ns / 1ps
// Top-level testbench of the monitor against the model's expected results
module tb_top;
  import tb_pkg::*;

`ifdef VERILATOR
  import "DPI-C" function int tb_error_count();
`endif

  localparam real OSC_HALF_NS = 20.0;
`ifdef TB_TRIGGERS
  localparam bit TRIGGERS_BUILT = 1;
  localparam int COUNTERS = 29;
`else
  localparam bit TRIGGERS_BUILT = 0;
  localparam int COUNTERS = 27;
`endif
  localparam int GLOBAL_COUNTERS = 8;
  localparam real EVENT_LIMIT_NS = 100.0;
  localparam int MAX_RESETS = 8;

  string case_name;
  int    passed;
  int    failed;

  initial if (!$value$plusargs("case_name=%s", case_name)) case_name = "unnamed";

  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s: %s (%s)", check, pass ? "pass" : "FAIL", detail);
    if (pass) passed++;
    else failed++;
  endtask

  // Pins
  wire  [3:0]  rx_clock_p;
  wire  [31:0] rx_data_p;
  wire  [1:0]  sram_clock;
  wire  [20:0] sram_address;
  wire  [71:0] sram_dq;
  wire         sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_zz;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]  rgmii_rxd;
  wire         phy_mdc, phy_reset_n;
  wire         phy_mdio;
  wire         fe_spi_sck, fe_spi_mosi;
  wire  [3:0]  fe_spi_cs_n, fe_reset_n;
  wire         trigger_out;
  wire  [3:0]  led;
  logic        osc_in = 1'b0;
  logic        phy_interrupt_n = 1'b1;
  logic        fe_spi_miso = 1'b0;
  logic [3:0]  fe_alarm = 4'h0;
  logic        trigger_in = 1'b0;

  pullup (phy_mdio);

  monitor_top dut (
    .rx_clock_p, .rx_data_p,
    .sram_clock, .sram_address, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_zz,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_interrupt_n,
    .osc_in, .fe_spi_sck, .fe_spi_mosi, .fe_spi_miso, .fe_spi_cs_n, .fe_reset_n, .fe_alarm,
    .trigger_in, .trigger_out, .led
  );

  always #(OSC_HALF_NS) osc_in = !osc_in;

  // Line start and finish
  real line_start;
  real end_ns;
  bit  finish;
  bit  running;
  bit  case_read;

  // SRAM and PHY
  for (genvar chip = 0; chip < 2; chip++) begin : gen_sram
    sram_model #(.NAME($sformatf("sram chip %0d", chip))) u_chip (
      .clock(sram_clock[chip]), .address(sram_address), .dq(sram_dq[36 * chip +: 36]),
      .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld), .oe_n(sram_oe_n), .zz(sram_zz),
      .check_enable(running && !dut.sram_rst)
    );
  end

  rgmii_phy_model u_phy (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .check_enable(running && !dut.host_rst), .phy_mdc, .phy_mdio
  );

  // Directions
  int  bench_passed [DIRECTIONS];
  int  bench_failed [DIRECTIONS];
  real bench_offset_min [DIRECTIONS];
  real bench_offset_max [DIRECTIONS];
  int  bench_offset_count [DIRECTIONS];
  real bench_event_offset [DIRECTIONS][16];
  bit  [15:0] bench_event_found [DIRECTIONS];
  bit  [15:0] bench_event_hidden [DIRECTIONS];
  bit  [DIRECTIONS-1:0] rx_running;
  longint snapshot_counts [DIRECTIONS][COUNTERS];
  int     snapshots_taken [DIRECTIONS];

  // Event log ring writes, where the log is built
  logic        log_write;
  logic [63:0] log_word;
`ifdef TB_EVENT_LOG
  localparam bit LOG_BUILT = 1;
  bit log_selftest;
  assign log_write = dut.u_event_log.ring_write;
  assign log_word = dut.u_event_log.ring_write_word;
`else
  // Without the log, +log_selftest feeds the checker from a stand-in writer, and
  // +log_selftest_fault=N spoils the N-th codeword entry
  localparam bit LOG_BUILT = 0;
  bit log_selftest;
  int log_selftest_fault;

  initial begin
    log_selftest = $test$plusargs("log_selftest");
    if (!$value$plusargs("log_selftest_fault=%d", log_selftest_fault)) log_selftest_fault = -1;
  end

  log_selftest u_log_selftest (
    .clk(dut.core_clk), .rst(dut.core_rst), .timebase(dut.timebase), .enable(log_selftest),
    .fault_entry(log_selftest_fault), .ring_write(log_write), .ring_write_word(log_word)
  );
`endif

  // Restart records, for the domains reset in the case
  real        restart_at [$];
  logic [8:0] restart_mask [$];
  int         restart_words_left;

  // Global counters as the log, the capture and the trigger pin show them. Log words and
  // overflow records are counted from the ring writes, the rest from the unit outputs.
  longint global_counts [GLOBAL_COUNTERS];
  longint log_dropped_total;

  initial foreach (global_counts[i]) global_counts[i] = 0;

  always @(posedge dut.core_clk) begin
    if (dut.core_rst) begin
      restart_words_left <= 0;
    end else if (log_write) begin
      if (restart_words_left > 0) begin
        restart_words_left <= restart_words_left - 1;
      end else begin
        restart_words_left <= log_record_words(log_word[63:60]) - 1;
        if (log_word[63:60] == 4'(LOG_RESTART)) begin
          restart_at.push_back($realtime);
          restart_mask.push_back(log_word[36:28]);
        end
        if (log_word[63:60] == 4'(LOG_OVERFLOW)) global_counts[2] += 1;
      end
    end
    // A word written in an edge where the ring is being reset is lost with the ring and not counted
    global_counts[0] += longint'(log_write && !dut.u_event_log.u_ring.clear);
    global_counts[1] += longint'(dut.log_records_dropped);
    global_counts[3] += longint'(dut.trigger_accepted);
    global_counts[4] += longint'(dut.trigger_ignored);
    global_counts[5] += longint'(dut.capture_word_written);
    global_counts[6] += longint'(dut.capture_frame_lost);
    log_dropped_total += longint'(dut.log_records_dropped);
  end

`ifdef TB_EVENT_LOG
  //----------------------------------------------------------------------------------------------
  // Trigger and overflow records, each against the event it names

  // An OAM fire's stamp lies a few codewords and the latency before the accept
  localparam longint FIRE_BEFORE_ACCEPT = 37_500;

  typedef struct {
    bit          known;
    logic [61:0] word;
    logic [63:0] stamp;
    int          direction;
  } queued_record_t;

  typedef struct {
    queued_record_t records [$];
    logic [63:0]    first_decided;
    logic [63:0]    first_counted;
    bit             counted;
  } drop_batch_t;

  queued_record_t log_queued [DIRECTIONS][$];
  queued_record_t drops_uncounted [DIRECTIONS][$];
  drop_batch_t    drops_open;
  drop_batch_t    drops_reported;
  bit             drops_reported_valid;
  logic [63:0]    accepted_times [$];
  bit             accept_seen;
  int             trigger_records_checked;
  int             trigger_record_errors;
  int             overflow_records_checked;
  int             overflow_record_errors;
  logic [63:0]    record_words [6];
  int             record_filled;
  int             record_length;

  function automatic void trigger_record_error(string text);
    trigger_record_errors++;
    if (trigger_record_errors < 10) $display("tb_top log: %s (at %0.1f us)", text, $realtime / 1000.0);
  endfunction

  function automatic void overflow_record_error(string text);
    overflow_record_errors++;
    if (overflow_record_errors < 10) $display("tb_top log: %s (at %0.1f us)", text, $realtime / 1000.0);
  endfunction

  // Trigger times as the capture unit gives them, a cycle after each accept
  always @(posedge dut.core_clk) begin
    if (accept_seen) accepted_times.push_back(dut.trigger_time);
    accept_seen <= dut.trigger_accepted && !dut.core_rst;
  end

  // A dropped record goes to its direction's bench when it is counted. By then every record
  // granted before it has reached the ring, and none is granted after it until the overflow
  // record has gone.
  task automatic pass_dropped(queued_record_t entry);
    logic [63:0] first = {entry.word[61:58], 2'(entry.direction), entry.word[57:0]};
    if (!entry.known) return;
    case (entry.direction)
      0: gen_bench[0].u_bench.take_dropped_record(first, entry.stamp);
      1: gen_bench[1].u_bench.take_dropped_record(first, entry.stamp);
      2: gen_bench[2].u_bench.take_dropped_record(first, entry.stamp);
      default: gen_bench[3].u_bench.take_dropped_record(first, entry.stamp);
    endcase
  endtask

  // Direction records from the queue writes to the pops, so that every dropped record is known
  // with its stamp. A record is dropped when its pop comes from a drop decision rather than a
  // grant. The batch of an overflow record closes at its grant, which comes after the last count.
  always @(posedge dut.core_clk) begin
    if (dut.core_rst) begin
      foreach (log_queued[d]) log_queued[d].delete();
      foreach (drops_uncounted[d]) drops_uncounted[d].delete();
      drops_open.records.delete();
      drops_open.counted = 0;
      drops_reported_valid = 0;
    end else begin
      if (dut.u_event_log.queue_write) begin
        queued_record_t entry;
        entry.known = 1;
        entry.word = dut.u_event_log.queue_write_word;
        entry.stamp = extend_stamp(entry.word[57:41], dut.timebase);
        entry.direction = int'(dut.u_event_log.queue_write_address[5:4]);
        log_queued[entry.direction].push_back(entry);
      end
      for (int d = 0; d < DIRECTIONS; d++) begin
        queued_record_t entry;
        if (!dut.u_event_log.grant_taken[d] && !dut.u_event_log.drop_decided[d]) continue;
        entry.known = 0;
        entry.direction = d;
        if (log_queued[d].size() > 0) entry = log_queued[d].pop_front();
        if (dut.u_event_log.drop_decided[d]) begin
          if (drops_open.records.size() == 0) drops_open.first_decided = dut.timebase;
          drops_open.records.push_back(entry);
          drops_uncounted[d].push_back(entry);
        end
      end
      for (int d = 0; d < DIRECTIONS; d++)
        if (dut.log_record_dropped[d] && drops_uncounted[d].size() > 0) pass_dropped(drops_uncounted[d].pop_front());
      if (dut.log_records_dropped != '0 && !drops_open.counted) begin
        drops_open.first_counted = dut.timebase;
        drops_open.counted = 1;
      end
      if (dut.log_overflow_written) begin
        drops_reported = drops_open;
        drops_reported_valid = 1;
        drops_open.records.delete();
        drops_open.counted = 0;
      end
    end
  end

  // Word 1 is the timebase of the accept, so 20 times it is the trigger time, and the stamp is
  // extended against it. A later trigger replaces a waiting record, so earlier accepts are passed.
  // Without a matching accept the stamp is held against the latest one.
  task automatic check_trigger_record(logic [63:0] first, logic [63:0] time_word);
    logic [63:0] stamp = extend_stamp(first[57:41], time_word);
    logic [63:0] trigger_time;
    int found = -1;
    trigger_records_checked++;
    foreach (accepted_times[i]) if (accepted_times[i] == time_word * 20) found = i;
    if (found >= 0) begin
      trigger_time = accepted_times[found];
      for (int i = 0; i <= found; i++) void'(accepted_times.pop_front());
    end else begin
      trigger_time = accepted_times.size() > 0 ? accepted_times[accepted_times.size() - 1] : '0;
      trigger_record_error($sformatf("trigger record %016h %016h, word 1 x 20 = %0d is no trigger time the capture gave",
                                     first, time_word, time_word * 20));
    end
    if (time_word > dut.timebase)
      trigger_record_error($sformatf("trigger record written at %0d with the accept at %0d", dut.timebase, time_word));
    if (first[40:38] != 3'd3 && stamp != trigger_time)
      trigger_record_error($sformatf("trigger record stamp %05h extends to %0d against word 1, the trigger time is %0d",
                                     first[57:41], stamp, trigger_time));
    if (first[40:38] == 3'd3 && (stamp > trigger_time || trigger_time - stamp > 64'(FIRE_BEFORE_ACCEPT)))
      trigger_record_error($sformatf("OAM trigger record stamp %05h extends to %0d, %0d decisions before the trigger time %0d",
                                     first[57:41], stamp, longint'(trigger_time - stamp), trigger_time));
  endtask

  // Word 0 counts the drops and gives the first one's stamp, words 1 to 4 count them per
  // direction and type, and word 5 is the timebase when the first was counted
  task automatic check_overflow_record(logic [63:0] words [6]);
    int counts [DIRECTIONS][4];
    overflow_records_checked++;
    if (!drops_reported_valid || drops_reported.records.size() == 0) begin
      overflow_record_error($sformatf("overflow record %016h without a dropped record", words[0]));
      return;
    end
    drops_reported_valid = 0;
    foreach (counts[d, t]) counts[d][t] = 0;
    foreach (drops_reported.records[i]) begin
      logic [3:0] kind = drops_reported.records[i].word[61:58];
      if (kind >= 4'(LOG_CODEWORD) && kind <= 4'(LOG_CLOCK)) counts[drops_reported.records[i].direction][kind - 1]++;
    end
    if (words[0][31:0] != 32'(drops_reported.records.size()))
      overflow_record_error($sformatf("overflow record counts %0d dropped records, %0d were dropped", words[0][31:0],
                                      drops_reported.records.size()));
    for (int d = 0; d < DIRECTIONS; d++) begin
      for (int t = 0; t < 4; t++) begin
        if (words[1 + d][63 - 16 * t -: 16] != 16'(counts[d][t] > 16'hFFFF ? 16'hFFFF : counts[d][t]))
          overflow_record_error($sformatf("overflow record word %0d %016h, direction %0d dropped %0d of type %0d", 1 + d,
                                          words[1 + d], d, counts[d][t], t + 1));
      end
    end
    if (!drops_reported.counted || words[5] < drops_reported.first_decided || words[5] > drops_reported.first_counted)
      overflow_record_error($sformatf("overflow record word 5 is %0d, the first drop was decided at %0d and counted at %0d",
                                      words[5], drops_reported.first_decided, drops_reported.first_counted));
    if (!drops_reported.records[0].known)
      overflow_record_error("overflow record whose first dropped record never entered its queue");
    else if (extend_stamp(words[0][57:41], words[5]) != drops_reported.records[0].stamp)
      overflow_record_error($sformatf("overflow record stamp %05h extends to %0d against word 5, the first dropped record %016h has %0d",
                                      words[0][57:41], extend_stamp(words[0][57:41], words[5]),
                                      drops_reported.records[0].word, drops_reported.records[0].stamp));
  endtask

  // Records of the ring, restarted at a ring reset, which loses the words written in its edges
  always @(posedge dut.core_clk) begin
    if (dut.core_rst || dut.u_event_log.u_ring.clear) begin
      record_filled = 0;
    end else if (log_write) begin
      if (record_filled == 0) record_length = log_record_words(log_word[63:60]);
      record_words[record_filled] = log_word;
      record_filled++;
      if (record_filled == record_length) begin
        if (record_words[0][63:60] == 4'(LOG_TRIGGER)) check_trigger_record(record_words[0], record_words[1]);
        if (record_words[0][63:60] == 4'(LOG_OVERFLOW)) check_overflow_record(record_words);
        record_filled = 0;
      end
    end
  end
`endif

  function automatic int domain_code(string domain);
    case (domain)
      "core": return 4;
      "sram": return 5;
      "host": return 6;
      "osc":  return 8;
      default: return domain.substr(2, 2).atoi();
    endcase
  endfunction

  real bench_clock_loss_offset [DIRECTIONS];
  bit  bench_clock_loss_found [DIRECTIONS];

  // OAM fires and settings loads of the slices, where the slices give them
  logic [DIRECTIONS-1:0] match_fire;
  logic [DIRECTIONS-1:0] threshold_fire;
  logic [16:0]           fire_stamp [DIRECTIONS];
  logic [DIRECTIONS-1:0] settings_load;

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_fires
`ifdef TB_TRIGGERS
    assign match_fire[d] = dut.gen_direction[d].u_slice.match_fire;
    assign threshold_fire[d] = dut.gen_direction[d].u_slice.threshold_fire;
    assign fire_stamp[d] = dut.gen_direction[d].u_slice.fire_stamp;
    assign settings_load[d] = dut.gen_direction[d].u_slice.settings_load;
`else
    assign match_fire[d] = 1'b0;
    assign threshold_fire[d] = 1'b0;
    assign fire_stamp[d] = '0;
    assign settings_load[d] = 1'b0;
`endif
  end

  for (genvar d = 0; d < DIRECTIONS; d++) begin : gen_bench
    // Shadow of the slice's message buffer, kept from the writes into it, so that the netlist run
    // needs no probe inside the block RAM. The shown page is zero past the bytes it holds, as
    // OAM_BODY reads it.
    logic [31:0]  body_shadow [32];
    logic [479:0] shown_body;

    always @(posedge dut.core_clk) begin
      logic [4:0] half;
      half = dut.gen_direction[d].u_slice.u_oam.write_half;
      if (dut.gen_direction[d].u_slice.u_oam.write_busy) begin
        if (half[0]) body_shadow[{dut.gen_direction[d].u_slice.u_oam.write_page, half[4:1]}][15:0] =
          dut.gen_direction[d].u_slice.u_oam.write_data[47:32];
        else body_shadow[{dut.gen_direction[d].u_slice.u_oam.write_page, half[4:1]}][31:16] =
          dut.gen_direction[d].u_slice.u_oam.write_data[47:32];
      end
    end

    always_comb begin
      for (int b = 0; b < 60; b++) begin
        logic [31:0] word;
        word = body_shadow[{!dut.gen_direction[d].u_slice.u_oam.write_page, 4'(b / 4)}];
        shown_body[479 - 8 * b -: 8] = (b < int'(dut.gen_direction[d].u_slice.u_oam.shown_bytes))
          ? word[31 - 8 * (b % 4) -: 8] : 8'h00;
      end
    end

    direction_bench #(.DIRECTION(d)) u_bench (
      .rx_clock(rx_clock_p[d]),
      .rx_data(rx_data_p[8 * d +: 8]),
      .clk(dut.core_clk),
      .rst(dut.gen_direction[d].direction_rst),
      .timebase(dut.timebase),
      .rx_reset(dut.gen_direction[d].u_rx.fabric.rx_rst),
      .dec_valid(dut.gen_direction[d].dec_valid),
      .dec_ready(dut.gen_direction[d].dec_ready),
      .dec_restart(dut.gen_direction[d].dec_restart),
      .rs_in_valid(dut.gen_direction[d].u_slice.rs_in_valid),
      .rs_in_first(dut.gen_direction[d].u_slice.rs_in_first),
      .rs_out_valid(dut.gen_direction[d].u_slice.rs_out_valid),
      .rs_out_first(dut.gen_direction[d].u_slice.rs_out_first),
      .rs_out_last(dut.gen_direction[d].u_slice.rs_out_last),
      .rs_out_data(dut.gen_direction[d].u_slice.rs_out_data),
      .result_valid(dut.gen_direction[d].u_slice.result_valid),
      .result_fail(dut.gen_direction[d].u_slice.result_fail),
      .result_count(dut.gen_direction[d].u_slice.result_count),
      .result_first(dut.gen_direction[d].u_slice.result_first),
      .result_parts(dut.gen_direction[d].u_slice.result_parts),
      .result_marker_errors(dut.gen_direction[d].u_slice.result_marker_errors),
      .result_first_unused(dut.gen_direction[d].u_slice.result_first_unused),
      .result_coarse(dut.gen_direction[d].u_slice.result_coarse),
      .result_offset(dut.gen_direction[d].u_slice.result_offset),
      .result_stamp(dut.gen_direction[d].u_slice.result_stamp),
      .frame_valid(dut.gen_direction[d].u_slice.frame_valid),
      .frame_length(dut.gen_direction[d].u_slice.frame_length),
      .frame_status(dut.gen_direction[d].u_slice.frame_status),
      .frame_block(dut.gen_direction[d].u_slice.frame_block),
      .spoiled_valid(dut.gen_direction[d].u_slice.spoiled_valid),
      .spoiled_number(dut.gen_direction[d].u_slice.spoiled_number),
      .spoiled_fail(dut.gen_direction[d].u_slice.spoiled_fail),
      .spoiled_count(dut.gen_direction[d].u_slice.spoiled_count),
      .oversize_valid(dut.gen_direction[d].u_slice.oversize_valid),
      .oversize_codeword(dut.gen_direction[d].u_slice.oversize_codeword),
      .oversize_block(dut.gen_direction[d].u_slice.oversize_block),
      .oversize_spoiled(dut.gen_direction[d].u_slice.oversize_spoiled),
      .oversize_stamp(dut.gen_direction[d].u_slice.oversize_stamp),
      .snapshot_taken(dut.gen_direction[d].u_slice.u_counters.snapshot_taken),
      .indicator_sample(dut.gen_direction[d].u_slice.indicator_sample),
      .oam_valid(dut.gen_direction[d].u_slice.oam_valid),
      .oam_indicator(dut.gen_direction[d].u_slice.oam_indicator),
      .oam_fragment_valid(dut.gen_direction[d].u_slice.oam_fragment_valid),
      .oam_fragment_first(dut.gen_direction[d].u_slice.oam_fragment_first),
      .oam_fragment_last(dut.gen_direction[d].u_slice.oam_fragment_last),
      .oam_sequence(dut.gen_direction[d].u_slice.oam_sequence),
      .oam_payload(dut.gen_direction[d].u_slice.oam_payload),
      .message_valid(dut.gen_direction[d].u_slice.message_valid),
      .message_type(dut.gen_direction[d].u_slice.message_type),
      .message_length(dut.gen_direction[d].u_slice.message_length),
      .message_status(dut.gen_direction[d].u_slice.message_status),
      .message_body(shown_body),
      .lock_state(dut.gen_direction[d].u_slice.lock_state),
      .lock_event_early(dut.gen_direction[d].u_slice.align_lock_event),
      .lock_event(dut.gen_direction[d].u_slice.lock_event),
      .lock_lost_stamp(dut.gen_direction[d].u_slice.lock_lost_stamp),
      .lock_rules({dut.gen_direction[d].u_slice.lock_fail_limit, dut.gen_direction[d].u_slice.lock_verify_miss,
                   dut.gen_direction[d].u_slice.lock_missed, dut.gen_direction[d].u_slice.lock_dropped}),
      .triggers_built(TRIGGERS_BUILT),
      .match_fire(match_fire[d]),
      .threshold_fire(threshold_fire[d]),
      .fire_stamp(fire_stamp[d]),
`ifdef TB_EVENT_LOG
      .log_built(1'b1),
`else
      .log_built(log_selftest),
`endif
      .log_write(log_write),
      .log_word(log_word),
      .finish(finish),
      .checks_passed(bench_passed[d]),
      .checks_failed(bench_failed[d]),
      .offset_min(bench_offset_min[d]),
      .offset_max(bench_offset_max[d]),
      .offset_count(bench_offset_count[d]),
      .event_offset(bench_event_offset[d]),
      .event_found(bench_event_found[d]),
      .event_hidden(bench_event_hidden[d]),
      .clock_loss_offset(bench_clock_loss_offset[d]),
      .clock_loss_found(bench_clock_loss_found[d])
    );

    assign rx_running[d] = dut.rx_active[d] && dut.gen_direction[d].u_rx.fabric.write_active;

    // Counts as the slice counters keep them, from the checked slice outputs, latched at each
    // snapshot together with the increments of that cycle
    longint counts [COUNTERS];
    longint increment [COUNTERS];

    initial foreach (counts[i]) counts[i] = 0;

    always @(posedge dut.core_clk) begin
      bit result, fail, frame, good, message;
      result = dut.gen_direction[d].u_slice.result_valid;
      fail = dut.gen_direction[d].u_slice.result_fail;
      frame = dut.gen_direction[d].u_slice.frame_valid;
      good = frame && dut.gen_direction[d].u_slice.frame_status == 6'd0;
      message = dut.gen_direction[d].u_slice.message_valid;
      foreach (increment[i]) increment[i] = 0;
      increment[0] = result;
      increment[1] = result && !fail && dut.gen_direction[d].u_slice.result_count != 5'd0;
      increment[2] = result && fail;
      increment[3] = (result && !fail) ? longint'(dut.gen_direction[d].u_slice.result_count) : 0;
      increment[4] = dut.gen_direction[d].u_slice.lock_dropped;
      increment[5] = dut.gen_direction[d].u_slice.lock_missed;
      increment[6] = dut.gen_direction[d].u_slice.align_lock_event[1];
      increment[8] = dut.gen_direction[d].u_slice.lock_verify_miss;
      increment[9] = dut.gen_direction[d].u_slice.lock_fail_limit;
      increment[7] = dut.gen_direction[d].u_slice.align_lock_event[2];
      increment[10] = dut.clock_lost[d];
      increment[11] = good;
      increment[12] = good ? longint'(dut.gen_direction[d].u_slice.frame_length) : 0;
      increment[13] = frame && !good;
      for (int b = 0; b < 6; b++) increment[14 + b] = frame && dut.gen_direction[d].u_slice.frame_status[b];
      for (int m = 0; m < 3; m++) increment[20 + m] = message && dut.gen_direction[d].u_slice.message_status == 2'(m);
      increment[23] = dut.gen_direction[d].u_slice.indicator_sample ? longint'(dut.gen_direction[d].u_slice.oam_indicator) : 0;
      increment[24] = dut.gen_direction[d].u_slice.indicator_sample;
      increment[25] = dut.log_record_dropped[d];
      increment[26] = dut.capture_frame_written[d];
`ifdef TB_TRIGGERS
      increment[27] = match_fire[d];
      increment[28] = threshold_fire[d];
`endif
      foreach (counts[i]) counts[i] += increment[i];
      if (dut.gen_direction[d].u_slice.u_counters.snapshot_taken) begin
        snapshot_counts[d] = counts;
        snapshots_taken[d]++;
      end
    end

  end

  //----------------------------------------------------------------------------------------------
  // Lab PC through the host port, and the capture checks

`ifdef TB_HOST
  localparam bit HOST_BUILT = 1;
`else
  localparam bit HOST_BUILT = 0;
`endif
`ifdef TB_CAPTURE
  localparam bit CAPTURE_BUILT = 1;
`else
  localparam bit CAPTURE_BUILT = 0;
`endif

  int capture_passed;
  int capture_failed;

  host_client u_host ();

  capture_checker #(.HOST_BUILT(HOST_BUILT), .CAPTURE_BUILT(CAPTURE_BUILT), .TRIGGERS_BUILT(TRIGGERS_BUILT)) u_capture_check (
    .clk(dut.core_clk), .timebase(dut.timebase), .finish(finish),
    .checks_passed(capture_passed), .checks_failed(capture_failed)
  );

  int sequence_passed;
  int sequence_failed;

  host_sequences #(.HOST_BUILT(HOST_BUILT)) u_host_sequences (
    .finish(finish), .checks_passed(sequence_passed), .checks_failed(sequence_failed)
  );

  int efficiency_passed;
  int efficiency_failed;

  int  bridge_passed;
  int  bridge_failed;
  bit  bridge_done;

  client_bridge #(.HOST_BUILT(HOST_BUILT)) u_bridge (
    .finish(finish), .checks_passed(bridge_passed), .checks_failed(bridge_failed), .done(bridge_done)
  );

  sram_efficiency #(.HOST_BUILT(HOST_BUILT), .CAPTURE_BUILT(CAPTURE_BUILT)) u_sram_efficiency (
    .finish(finish), .checks_passed(efficiency_passed), .checks_failed(efficiency_failed)
  );

  // Direction functions for the capture checker, which names directions by number
  function automatic real line_time(int direction, longint decision);
    case (direction)
      0: return gen_bench[0].u_bench.line_time(decision);
      1: return gen_bench[1].u_bench.line_time(decision);
      2: return gen_bench[2].u_bench.line_time(decision);
      default: return gen_bench[3].u_bench.line_time(decision);
    endcase
  endfunction

  function automatic bit offset_plausible(int direction, real offset);
    case (direction)
      0: return gen_bench[0].u_bench.offset_plausible(offset);
      1: return gen_bench[1].u_bench.offset_plausible(offset);
      2: return gen_bench[2].u_bench.offset_plausible(offset);
      default: return gen_bench[3].u_bench.offset_plausible(offset);
    endcase
  endfunction

  function automatic bit frame_loss_allowed(int direction, int tx);
    case (direction)
      0: return gen_bench[0].u_bench.frame_loss_allowed(tx);
      1: return gen_bench[1].u_bench.frame_loss_allowed(tx);
      2: return gen_bench[2].u_bench.frame_loss_allowed(tx);
      default: return gen_bench[3].u_bench.frame_loss_allowed(tx);
    endcase
  endfunction

  function automatic void counter_bounds(int direction, real from_ns, real to_ns, output int low [4], output int high [4]);
    case (direction)
      0: gen_bench[0].u_bench.counter_range(from_ns, to_ns, low, high);
      1: gen_bench[1].u_bench.counter_range(from_ns, to_ns, low, high);
      2: gen_bench[2].u_bench.counter_range(from_ns, to_ns, low, high);
      default: gen_bench[3].u_bench.counter_range(from_ns, to_ns, low, high);
    endcase
  endfunction

  //----------------------------------------------------------------------------------------------
  // Domain resets from the case

  int resets_applied;
  int resets_missed;
  int resets_spread;

  function automatic string domain_name(int code);
    case (code)
      0: return "core";
      1: return "sram";
      2: return "host";
      3: return "osc";
      default: return $sformatf("rx%0d", code - 4);
    endcase
  endfunction

  function automatic logic [7:0] domains_in_reset();
    return {dut.gen_direction[3].u_rx.fabric.rx_rst, dut.gen_direction[2].u_rx.fabric.rx_rst,
            dut.gen_direction[1].u_rx.fabric.rx_rst, dut.gen_direction[0].u_rx.fabric.rx_rst,
            dut.osc_rst, dut.host_rst, dut.sram_rst, dut.core_rst};
  endfunction

  // Core, sram, host and osc are reset through RESET_REQUEST after a read of RESET_COUNT. Reads of
  // a register of the domain follow the request in the same burst, for the access check. The case
  // gives the reset as it lands, which the model takes as the outage, so we send the request
  // REQUEST_LATENCY_NS ahead, the time the port and the osc bridge take with the client idle. The
  // reset must reach its own domain and no other, and match the case's window within
  // RESET_LANDING_NS. Receive domains are reset by their direction's bench, which stops that clock.
  localparam real RESET_COUNT_LEAD_NS = 60_000.0;
  localparam real REQUEST_LATENCY_NS = 1550.0;
  localparam real RESET_LANDING_NS = 150.0;
  localparam int  RESET_PROBES = 8;

  int  resets_outside;
  int  reset_write_status [MAX_RESETS];
  int  reset_probe_status [MAX_RESETS][$];
  logic [31:0] reset_probe_value [MAX_RESETS][$];
  bit  reset_finished [MAX_RESETS];
  bit  reset_answered [MAX_RESETS];
  real reset_rise [MAX_RESETS];
  real reset_fall [MAX_RESETS];

  function automatic logic [31:0] probe_register(string domain);
    case (domain)
      "core": return 32'h0001_8000;
      "sram": return 32'h0002_0000;
      "osc":  return 32'h0003_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic request_reset(int r, string domain, real from_ns);
    real send_at = line_start + from_ns - REQUEST_LATENCY_NS;
    if (send_at - RESET_COUNT_LEAD_NS > $realtime) #(send_at - RESET_COUNT_LEAD_NS - $realtime);
    u_host.reset_burst(domain_code(domain), send_at, probe_register(domain), RESET_PROBES,
                       reset_write_status[r], reset_probe_status[r], reset_probe_value[r]);
    reset_answered[r] = 1;
  endtask

  task automatic apply_reset(int r, string domain, real from_ns, real duration_ns);
    logic [7:0] own = '0;
    logic [7:0] seen = '0;
    logic [7:0] now;
    bit by_register = domain == "core" || domain == "sram" || domain == "host" || domain == "osc";
    real watch_from = by_register ? from_ns - REQUEST_LATENCY_NS : from_ns;
    for (int i = 0; i < 8; i++) if (domain_name(i) == domain) own[i] = 1'b1;
    reset_rise[r] = -1.0;
    reset_fall[r] = -1.0;
    if (by_register) fork request_reset(r, domain, from_ns); join_none
    if (line_start + watch_from > $realtime) #(line_start + watch_from - $realtime);

    for (real waited = 0.0; waited < duration_ns + 20_000.0; waited += 10.0) begin
      #10.0;
      now = domains_in_reset();
      seen |= now;
      if ((now & own) != '0 && reset_rise[r] < 0.0) reset_rise[r] = $realtime - line_start;
      if ((now & own) == '0 && reset_rise[r] >= 0.0 && reset_fall[r] < 0.0) reset_fall[r] = $realtime - line_start;
      if (reset_fall[r] >= 0.0 && waited >= duration_ns + 2000.0) break;
    end

    if ((seen & own) == '0) begin
      resets_missed++;
      $display("tb_top: the %s reset at %0.0f ns never reached its domain", domain, from_ns);
    end else if ((seen & ~own) != '0) begin
      resets_spread++;
      for (int i = 0; i < 8; i++) if (seen[i] && !own[i]) $display("tb_top: the %s reset at %0.0f ns also reset %s", domain, from_ns, domain_name(i));
    end else if (by_register && (reset_fall[r] < 0.0 || reset_rise[r] < from_ns - RESET_LANDING_NS
                                 || reset_rise[r] > from_ns + RESET_LANDING_NS
                                 || reset_fall[r] < from_ns + duration_ns - RESET_LANDING_NS
                                 || reset_fall[r] > from_ns + duration_ns + RESET_LANDING_NS)) begin
      resets_outside++;
      $display("tb_top: the %s reset ran from %0.0f to %0.0f ns, the case gives %0.0f to %0.0f ns", domain,
               reset_rise[r], reset_fall[r], from_ns, from_ns + duration_ns);
    end else begin
      resets_applied++;
      if (by_register) $display("tb_top: the %s reset ran from %0.0f to %0.0f ns", domain, reset_rise[r], reset_fall[r]);
    end
    if (by_register) wait (reset_answered[r]);
    reset_finished[r] = 1;
  endtask

  bit    want_clock_spread;
  int    clock_stop_count;
  string reset_domain [$];
  real   reset_from [$];
  real   reset_duration [$];
  bit    case_error;

  for (genvar r = 0; r < MAX_RESETS; r++) begin : gen_reset
    initial begin
      wait (case_read);
      if (r < reset_domain.size()) apply_reset(r, reset_domain[r], reset_from[r], reset_duration[r]);
    end
  end

  task automatic read_case();
    string path = {case_dir(), "/case.txt"};
    int    fd = $fopen(path, "r");
    string line, base;
    string words [12];
    int    count, index;
    if (fd == 0) begin
      $display("tb_top: cannot open %s", path);
      case_error = 1;
      return;
    end
    end_ns = -1.0;
    while ($fgets(line, fd)) begin
      bit ok = 1;
      count = split(line, words);
      if (count == 0) continue;
      index = key_direction(words[0], base);
      if (base == "reset" && count == 4 && is_number(words[2]) && is_number(words[3])) begin
        real from_ns, duration_ns;
        void'($sscanf(words[2], "%f", from_ns));
        void'($sscanf(words[3], "%f", duration_ns));
        ok = 0;
        for (int i = 0; i < 8; i++) if (words[1] == domain_name(i)) ok = 1;
        reset_domain.push_back(words[1]);
        reset_from.push_back(from_ns);
        reset_duration.push_back(duration_ns);
      end else if (base == "check" && count == 2) begin
        if (words[1] == "clock_spread") want_clock_spread = 1;
        if (words[1] == "no_log_drops") want_no_drops = 1;
      end else if ((base == "capture_link" || base == "post_trigger_words" || base == "arm" || base == "trigger"
                    || base == "counters" || base == "readout" || base == "post_read" || base == "indicator")
                   && count == 2) begin
        ok = is_number(words[1]);
      end else if ((base == "host_sequence" || base == "host") && count == 2) begin
        ok = base == "host_sequence" || is_number(words[1]);
      end else if ((base == "client" || base == "client_exit") && count == 2) begin
        ok = is_number(words[1]);
      end else if (base == "client_command" && count >= 2) begin
        ok = 1;
      end else if (base == "ring_wrap" && count == 1) begin
        ok = 1;
      end else if ((base == "trigger_mask" && count == 3) || (base == "trigger_sources" && count == 2)
                   || (base == "capture" && count == 2) || (base == "commit" && count == 3)
                   || (base == "stage" && count == 6) || (base == "expect_trigger" && count == 6)
                   || (base == "settings" && count == 5) || (base == "settings_read" && count == 2)
                   || (base == "expect_ignored" && count == 2)) begin
        if (base == "expect_ignored") void'($sscanf(words[1], "%d", ignored_expected));
        ok = 1;
        for (int w = 1; w < count; w++)
          ok &= is_number(words[w]) || is_hex(words[w]) || words[w] == "ok" || words[w] == "refused"
                || words[w] == "staged" || words[w] == "active";
      end else if (base == "final_record" && count == 2) begin
        ok = words[1] == "frame" || words[1] == "full_stamp" || words[1] == "lock_loss" || words[1] == "clock_loss";
      end else if (base == "ecc_error" && (count == 4 || count == 5)) begin
        ok = (words[1] == "word" || words[1] == "descriptor" || words[1] == "page_first") && is_number(words[2])
             && is_number(words[3]) && (count == 4 || is_number(words[4]));
      end else if (base == "end_ns" && count == 2 && is_number(words[1])) begin
        void'($sscanf(words[1], "%f", end_ns));
      end else if (base == "directions" && count == 2) begin
        ok = words[1] == $sformatf("%0d", DIRECTIONS);
      end else if (base == "decisions" && count == 2) begin
        ok = is_number(words[1]);
      end else if (index >= 0 && index < DIRECTIONS && (base == "ppm" || base == "drift_ps" || base == "drift_period_us")) begin
        ok = count == 2 && is_number(words[1]);
      end else if (index >= 0 && index < DIRECTIONS && base == "lane_skew_ps") begin
        ok = count == 9;
        for (int lane = 1; lane < count; lane++) ok &= is_number(words[lane]);
      end else if (index >= 0 && index < DIRECTIONS && base == "jitter_ps") begin
        ok = count == 3 && is_number(words[1]) && is_number(words[2]);
      end else if (index >= 0 && index < DIRECTIONS && base == "symbol_error_rate") begin
        ok = count == 2 && is_number(words[1]);
      end else if (index >= 0 && index < DIRECTIONS && base == "clock_stop") begin
        ok = count == 3 && is_number(words[1]) && is_number(words[2]);
        clock_stop_count++;
      end else begin
        ok = 0;
      end
      if (!ok) begin
        $display("tb_top: unparsed case line: %s", line);
        case_error = 1;
      end
    end
    $fclose(fd);
    if (end_ns <= 0.0) begin
      $display("tb_top: case.txt gives no end_ns");
      case_error = 1;
    end
  endtask

  //----------------------------------------------------------------------------------------------
  // Timebase, cleared only at power-on

  logic [63:0] timebase_previous;
  bit          timebase_started;
  int          timebase_errors;

  always @(posedge dut.core_clk) begin
    if (timebase_started && dut.timebase < timebase_previous) begin
      timebase_errors++;
      if (timebase_errors < 5) $display("tb_top: timebase fell from %0d to %0d at %0t", timebase_previous, dut.timebase, $realtime);
    end
    timebase_previous <= dut.timebase;
    timebase_started <= 1'b1;
  end

  //----------------------------------------------------------------------------------------------
  // Frames from the monitor, which sends only responses and stream packets to the lab PC

  int stray_frames;

  function automatic bit to_host_client();
    return u_phy.frame_length >= 42 && {u_phy.frame[12], u_phy.frame[13]} == 16'h0800 && u_phy.frame[23] == 8'd17
           && {u_phy.frame[36], u_phy.frame[37]} == u_host.PC_PORT;
  endfunction

  always @(u_phy.frame_done) begin
    if (!to_host_client() && !u_host_sequences.local_reply_now()) begin
      stray_frames++;
      if (stray_frames < 5) $display("tb_top: a frame of %0d bytes not for the lab PC at %0.1f us", u_phy.frame_length,
                                     $realtime / 1000.0);
    end
  end

  //----------------------------------------------------------------------------------------------
  // Counters through the registers: a SNAPSHOT, then every counter of each direction against the
  // counts of the slice outputs at that snapshot, and the global counters against the counts seen
  // between the write and its response

  localparam logic [31:0] SNAPSHOT_REGISTER = 32'h0001_8010;
  localparam logic [31:0] GLOBAL_COUNTER_BASE = 32'h0001_8100;
  localparam real SNAPSHOT_WAIT_NS = 10_000.0;

  // Counts of the snapshot that a CLEAR took off the counters, set by the host sequence that clears
  longint counter_base [DIRECTIONS][COUNTERS];
  longint global_base [GLOBAL_COUNTERS];

  initial begin
    foreach (counter_base[d, i]) counter_base[d][i] = 0;
    foreach (global_base[i]) global_base[i] = 0;
  end

  // Triggers ignored, as the model counts the fires of enabled sources that the capture does not take
  int  ignored_expected = -1;

  int  register_counters_compared;
  int  register_counter_errors;
  int  register_counter_reads;
  bit  want_no_drops;

  function automatic void counter_error(string text);
    register_counter_errors++;
    if (register_counter_errors < 20) $display("tb_top counters: %s (at %0.1f us)", text, $realtime / 1000.0);
  endfunction

  task automatic check_counter_registers();
    int status;
    logic [31:0] latest;
    logic [31:0] words [$];
    int earlier [DIRECTIONS];
    longint low [GLOBAL_COUNTERS];
    longint high [GLOBAL_COUNTERS];
    real deadline;

    u_host.read_register(SNAPSHOT_REGISTER, status, latest);
    if (status != 0) begin
      counter_error($sformatf("READ of SNAPSHOT answered %0d", status));
      return;
    end
    earlier = snapshots_taken;
    low = global_counts;
    u_host.write_register(SNAPSHOT_REGISTER, 32'(latest[15:0] + 16'd1), status);
    high = global_counts;
    if (status != 0) begin
      counter_error($sformatf("SNAPSHOT of %0d answered %0d", latest[15:0] + 16'd1, status));
      return;
    end
    deadline = $realtime + SNAPSHOT_WAIT_NS;
    for (bit waiting = 1; waiting && $realtime < deadline; ) begin
      #100.0;
      waiting = 0;
      for (int d = 0; d < DIRECTIONS; d++) if (snapshots_taken[d] == earlier[d]) waiting = 1;
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (snapshots_taken[d] != earlier[d] + 1) begin
        counter_error($sformatf("direction %0d took %0d snapshots for one SNAPSHOT", d, snapshots_taken[d] - earlier[d]));
        continue;
      end
      u_host.read_registers(32'h0001_0100 + 32'h1000 * d, 2 * COUNTERS, status, words);
      if (status != 0 || words.size() != 2 * COUNTERS) begin
        counter_error($sformatf("READ of the direction %0d counters answered %0d", d, status));
        continue;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        logic [63:0] value = {words[2 * i + 1], words[2 * i]};
        register_counters_compared++;
        if (value != 64'(snapshot_counts[d][i] - counter_base[d][i]))
          counter_error($sformatf("direction %0d counter %0d is %0d, the slice outputs gave %0d", d, i, value,
                                  snapshot_counts[d][i] - counter_base[d][i]));
      end
      if (want_no_drops && {words[51], words[50]} != 64'd0)
        counter_error($sformatf("direction %0d dropped %0d log records", d, {words[51], words[50]}));
    end

    u_host.read_registers(GLOBAL_COUNTER_BASE, 2 * GLOBAL_COUNTERS, status, words);
    if (status != 0 || words.size() != 2 * GLOBAL_COUNTERS) begin
      counter_error($sformatf("READ of the global counters answered %0d", status));
      return;
    end
    for (int i = 0; i < GLOBAL_COUNTERS; i++) begin
      logic [63:0] value = {words[2 * i + 1], words[2 * i]};
      register_counters_compared++;
      if (value < 64'(low[i] - global_base[i]) || value > 64'(high[i] - global_base[i]))
        counter_error($sformatf("global counter %0d is %0d, %0d to %0d were seen", i, value, low[i] - global_base[i],
                                high[i] - global_base[i]));
    end
    if (want_no_drops && {words[3], words[2]} != 64'd0)
      counter_error($sformatf("%0d log records dropped", {words[3], words[2]}));
    if (ignored_expected >= 0 && {words[9], words[8]} != 64'(ignored_expected))
      counter_error($sformatf("global counter 4 is %0d, the model ignores %0d fires", {words[9], words[8]}, ignored_expected));
    register_counter_reads++;
  endtask

  //----------------------------------------------------------------------------------------------
  // Unknown outputs, only a four-state simulator can see them

`ifndef VERILATOR
  int unknown_outputs;

  always #1000.0 begin
    if (running && !dut.osc_rst && !dut.core_rst && !dut.sram_rst && !dut.host_rst
        && $isunknown({led, trigger_out, sram_clock, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_zz,
                       rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n, fe_spi_sck, fe_spi_mosi,
                       fe_spi_cs_n, fe_reset_n})) begin
      unknown_outputs++;
      if (unknown_outputs < 10) $display("tb_top: unknown output at %0t", $realtime);
    end
  end
`endif

  //----------------------------------------------------------------------------------------------
  // Run

  initial begin : run
    bit ready;
    real spread_min, spread_max;
    int  located;

    line_start = line_start_ns();
    read_case();
    if (reset_domain.size() > MAX_RESETS) begin
      $display("tb_top: more than %0d resets in the case", MAX_RESETS);
      case_error = 1;
    end
    case_read = 1;

    #(line_start);
    running = 1;
    ready = &rx_running;
    if (HOST_BUILT) u_host.log_follow = 1;
    if (!case_error) #(end_ns);
    wait (u_host_sequences.done);
    wait (bridge_done);
    if (HOST_BUILT && !case_error) u_capture_check.check_settings_at_end();
    if (HOST_BUILT && !case_error) check_counter_registers();

    finish = 1;
    #1.0;

    report("receive domains running at the line start", ready, $sformatf("%b", rx_running));
    report("case file", !case_error, $sformatf("%0d resets, end at %0.0f ns", reset_domain.size(), end_ns));
    if (reset_domain.size() > 0)
      report("each reset reached its own domain alone", resets_missed == 0 && resets_spread == 0 && resets_outside == 0,
             $sformatf("%0d of %0d, %0d missed, %0d reached other domains, %0d outside the case window", resets_applied,
                       reset_domain.size(), resets_missed, resets_spread, resets_outside));

    // Every located stamp of every direction, against the line time of its position
    spread_min = 1.0e9;
    spread_max = -1.0e9;
    located = 0;
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (bench_offset_count[d] == 0) continue;
      located += bench_offset_count[d];
      if (bench_offset_min[d] < spread_min) spread_min = bench_offset_min[d];
      if (bench_offset_max[d] > spread_max) spread_max = bench_offset_max[d];
    end
    if (located > 0)
      report("stamp offsets across directions", spread_max - spread_min <= EVENT_LIMIT_NS,
             $sformatf("%0d stamps, spread %0.1f ns", located, spread_max - spread_min));

    // One event on all four directions
    for (int slot = 0; slot < 16; slot++) begin
      int found;
      bit hidden;
      real low, high;
      string kind, note;
      found = 0;
      hidden = 0;
      low = 1.0e9;
      high = -1.0e9;
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (!bench_event_found[d][slot]) continue;
        found++;
        hidden |= bench_event_hidden[d][slot];
        if (bench_event_offset[d][slot] < low) low = bench_event_offset[d][slot];
        if (bench_event_offset[d][slot] > high) high = bench_event_offset[d][slot];
      end
      if (found == 0) continue;
      // A string chosen by ?: comes out padded to the longer one in Verilator, so we use variables
      kind = "event";
      if (slot >= 8) kind = "lock loss of event";
      note = "";
      if (hidden) note = ", placed by the parts map";
      report($sformatf("%s %0d spread", kind, slot % 8), found == DIRECTIONS && high - low <= EVENT_LIMIT_NS,
             $sformatf("%0d directions, %0.1f ns%s", found, high - low, note));
    end

    // One clock stop on all four directions, as the log stamps its loss
    begin
      int found;
      real low, high;
      found = 0;
      low = 1.0e9;
      high = -1.0e9;
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (!bench_clock_loss_found[d]) continue;
        found++;
        if (bench_clock_loss_offset[d] < low) low = bench_clock_loss_offset[d];
        if (bench_clock_loss_offset[d] > high) high = bench_clock_loss_offset[d];
      end
      if (want_clock_spread && !LOG_BUILT && !log_selftest)
        report("clock loss spread", 0, "not built");
      else if (found == DIRECTIONS || want_clock_spread)
        report("clock loss spread", found == DIRECTIONS && high - low <= EVENT_LIMIT_NS,
               $sformatf("%0d directions, %0.1f ns", found, found > 0 ? high - low : 0.0));
    end

    // Each reset of the case, and each clock stop, is followed by a restart record naming its domain
    if (LOG_BUILT && reset_domain.size() + clock_stop_count > 0) begin
      int missing;
      missing = 0;
      foreach (reset_domain[r]) begin
        bit seen;
        seen = 0;
        foreach (restart_at[k])
          if (restart_at[k] > line_start + reset_from[r] && restart_mask[k][domain_code(reset_domain[r])]) seen = 1;
        if (!seen) begin
          missing++;
          $display("tb_top: no restart record names %s after its reset at %0.0f ns", reset_domain[r], reset_from[r]);
        end
      end
      report("restart records", missing == 0, $sformatf("%0d records, %0d resets without one", restart_at.size(), missing));
    end

`ifdef TB_EVENT_LOG
    if (trigger_records_checked + trigger_record_errors > 0)
      report("log trigger records", trigger_record_errors == 0,
             $sformatf("%0d records, %0d errors", trigger_records_checked, trigger_record_errors));
    if (overflow_records_checked + overflow_record_errors > 0)
      report("log overflow records", overflow_record_errors == 0,
             $sformatf("%0d records, %0d records dropped in all, %0d errors", overflow_records_checked, log_dropped_total,
                       overflow_record_errors));
`endif
    report("timebase never falls", timebase_started && timebase_errors == 0,
           $sformatf("%0d falls, at %0d core cycles", timebase_errors, dut.timebase));
    if (!HOST_BUILT) begin
      report("rgmii frames", 0, "not built");
      report("counter registers", 0, "not built");
    end else begin
      report("rgmii frames", u_phy.frames > 0 && u_phy.fcs_errors == 0 && u_phy.framing_errors == 0
                             && u_phy.unknown_samples == 0 && u_host.malformed == 0 && stray_frames == 0,
             $sformatf("%0d frames, %0d FCS, %0d framing, %0d malformed, %0d stray, %0d stream packets, %0d time-outs",
                       u_phy.frames, u_phy.fcs_errors, u_phy.framing_errors, u_host.malformed, stray_frames,
                       u_host.stream_packets, u_host.timeouts));
      report("counter registers", register_counter_reads == 1 && register_counter_errors == 0,
             $sformatf("%0d compared, %0d differ", register_counters_compared, register_counter_errors));
      report("log read and released", u_host.log_known && u_host.log_words_lost == 0 && u_host.log_releases > 0,
             $sformatf("%0d words streamed, %0d read, %0d lost, %0d releases, %0d refused, %0d generations",
                       u_host.log_words_streamed, u_host.log_words_read, u_host.log_words_lost, u_host.log_releases,
                       u_host.log_refusals, u_host.log_generations));
    end
    if (want_no_drops)
      report("no log record dropped", log_dropped_total == 0 && register_counter_reads == 1,
             $sformatf("%0d dropped", log_dropped_total));
    report("sram bus", gen_sram[0].u_chip.errors + gen_sram[1].u_chip.errors == 0,
           $sformatf("%0d reads, %0d writes, %0d errors", gen_sram[0].u_chip.reads + gen_sram[1].u_chip.reads,
                     gen_sram[0].u_chip.writes + gen_sram[1].u_chip.writes,
                     gen_sram[0].u_chip.errors + gen_sram[1].u_chip.errors));
`ifdef VERILATOR
    report("rtl assertions", tb_error_count() == 0, $sformatf("%0d failed", tb_error_count()));
`else
    report("outputs known", unknown_outputs == 0, $sformatf("%0d samples with unknown bits", unknown_outputs));
`endif

    for (int d = 0; d < DIRECTIONS; d++) begin
      passed += bench_passed[d];
      failed += bench_failed[d];
    end
    #1.0;
    passed += capture_passed;
    failed += capture_failed;
    passed += sequence_passed;
    failed += sequence_failed;
    passed += efficiency_passed;
    failed += efficiency_failed;
    passed += bridge_passed;
    failed += bridge_failed;
    $display("tb_top %s: %0d passed, %0d failed", case_name, passed, failed);
    if (failed > 0) $fatal(1, "tb_top %s failed", case_name);
    $finish;
  end

endmodule
