`timescale 1ns / 1ps
// The lab PC's own client, run by tools/run_tb.py beside the simulation, on the RGMII port
module client_bridge
  import tb_pkg::*;
#(
  parameter bit HOST_BUILT = 0
) (
  input  logic finish,
  output int   checks_passed,
  output int   checks_failed,
  output bit   done
);

  /* verilator no_inline_module */

  import "DPI-C" function int bridge_open(string port_file);
  import "DPI-C" function int bridge_receive();
  import "DPI-C" function int bridge_byte(int index);
  import "DPI-C" function void bridge_put(int index, int value);
  import "DPI-C" function void bridge_send(int length);
  import "DPI-C" function int bridge_exit_status();
  import "DPI-C" function void bridge_close();

  typedef logic [7:0] bytes_t [$];

  localparam real POLL_NS = 200.0;
  localparam real UI_NS = 1.0e3 / LANE_RATE_MHZ;
  localparam real TAP_NS = 0.025;
  localparam int  TAP_LAST = 127;
  // A centred lane lies within two taps (50 ps) of the middle of its UI, which covers the half
  // tap of the centre's rounding and the tap of an eye width taken from other lanes
  localparam real TOLERANCE_TAPS = 2.0;
  localparam int  FINAL_CODEWORDS = 64;
  localparam real CODEWORD_NS = CW_DECISIONS * CORE_PERIOD_NS / 20.0;

  // Case settings
  real   client_at = -1.0;
  int    client_exit = 0;
  real   end_ns;
  real   lane_skew_ns [DIRECTIONS][8];
  bit    skewed [DIRECTIONS];
  real   symbol_error_rate [DIRECTIONS];

  task automatic read_case();
    string path = {case_dir(), "/case.txt"};
    int    fd = $fopen(path, "r");
    string line, base;
    string words [12];
    int    count, index;
    if (fd == 0) return;
    while ($fgets(line, fd)) begin
      count = split(line, words);
      if (count == 0) continue;
      index = key_direction(words[0], base);
      if (base == "client" && count == 2) void'($sscanf(words[1], "%f", client_at));
      if (base == "client_exit" && count == 2) void'($sscanf(words[1], "%d", client_exit));
      if (base == "end_ns" && count == 2) void'($sscanf(words[1], "%f", end_ns));
      if (base == "lane_skew_ps" && count == 9 && index >= 0 && index < DIRECTIONS) begin
        for (int lane = 0; lane < 8; lane++) begin
          void'($sscanf(words[lane + 1], "%f", lane_skew_ns[index][lane]));
          lane_skew_ns[index][lane] *= 1.0e-3;
        end
        skewed[index] = 1;
      end
      if (base == "symbol_error_rate" && count == 2 && index >= 0 && index < DIRECTIONS)
        void'($sscanf(words[1], "%f", symbol_error_rate[index]));
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Relay

  int  port;
  int  requests;
  int  answers;
  int  exit_status = -1;
  bit  ended;
  real opened_at;
  real ended_at;

  task automatic relay(real limit);
    bytes_t payload;
    forever begin
      int length = bridge_receive();
      if (length == -2) begin
        exit_status = bridge_exit_status();
        ended = 1;
        return;
      end
      if (length > 0) begin
        payload = {};
        for (int i = 0; i < length; i++) payload.push_back(8'(bridge_byte(i)));
        tb_top.u_host.send_raw(tb_top.u_host.udp_frame(payload));
        requests++;
        continue;
      end
      while (tb_top.u_host.responses.size() > 0) begin
        payload = tb_top.u_host.responses.pop_front();
        if (payload.size() > 1600) continue;
        foreach (payload[i]) bridge_put(i, int'(payload[i]));
        bridge_send(payload.size());
        answers++;
      end
      if ($realtime > limit) return;
      #(POLL_NS);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Results: the taps through the port, the client's lines and a final dwell at the slice

  logic [6:0] taps [DIRECTIONS][8];
  int         tap_status [DIRECTIONS];
  string      report_lines [$];

  function automatic longint count_of(int direction, int counter);
    case (direction)
      0: return tb_top.gen_bench[0].counts[counter];
      1: return tb_top.gen_bench[1].counts[counter];
      2: return tb_top.gen_bench[2].counts[counter];
      default: return tb_top.gen_bench[3].counts[counter];
    endcase
  endfunction

  function automatic logic [1:0] lock_state_of(int direction);
    case (direction)
      0: return tb_top.dut.gen_direction[0].u_slice.lock_state;
      1: return tb_top.dut.gen_direction[1].u_slice.lock_state;
      2: return tb_top.dut.gen_direction[2].u_slice.lock_state;
      default: return tb_top.dut.gen_direction[3].u_slice.lock_state;
    endcase
  endfunction

  // UI that lane samples from, counted from the clock's own, and the tap that centres it there
  function automatic int shift_of(int direction, int lane, int tap);
    return int'($ceil((lane_skew_ns[direction][lane] + tap * TAP_NS) / UI_NS - 0.5));
  endfunction

  function automatic real ideal_tap(int direction, int lane, int shift);
    return (shift * UI_NS - lane_skew_ns[direction][lane]) / TAP_NS;
  endfunction

  longint dwell_before [DIRECTIONS][14];
  longint dwell_after [DIRECTIONS][14];
  bit     dwell_locked [DIRECTIONS];
  bit     dwell_done;

  task automatic final_dwell();
    #(8 * CODEWORD_NS);
    for (int d = 0; d < DIRECTIONS; d++) begin
      dwell_locked[d] = lock_state_of(d) == 2'd2;
      for (int i = 0; i < 14; i++) dwell_before[d][i] = count_of(d, i);
    end
    for (int k = 0; k < FINAL_CODEWORDS; k++) begin
      #(CODEWORD_NS);
      for (int d = 0; d < DIRECTIONS; d++) if (lock_state_of(d) != 2'd2) dwell_locked[d] = 0;
    end
    for (int d = 0; d < DIRECTIONS; d++) for (int i = 0; i < 14; i++) dwell_after[d][i] = count_of(d, i);
    dwell_done = 1;
  endtask

  task automatic read_report();
    int fd = $fopen({case_dir(), "/client.txt"}, "r");
    string line;
    if (fd == 0) return;
    while ($fgets(line, fd)) report_lines.push_back(line);
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------------------------
  // Run

  initial begin : run
    int status;
    bytes_t response;
    logic [31:0] data [$];
    logic [31:0] none [$];
    real limit;
    checks_passed = 0;
    checks_failed = 0;
    read_case();
    if (!HOST_BUILT || client_at < 0.0) begin
      done = 1;
    end else begin
      wait_line(client_at);

      // the port to ourselves, the stream off, then the client's turn
      tb_top.u_host.hold_client(status);
      data.push_back(32'd0);
      tb_top.u_host.exchange(8'h03, 32'h0000_0024, 16'd1, 16'd0, data, status, response);
      port = bridge_open({case_dir(), "/bridge_port"});
      opened_at = $realtime;
      $display("tb_top client: bridge on port %0d from %0.1f us", port, $realtime / 1000.0);
      limit = line_start_ns() + end_ns - (FINAL_CODEWORDS + 24) * CODEWORD_NS;
      if (port > 0) relay(limit);
      bridge_close();
      ended_at = $realtime;
      if (ended) $display("tb_top client: ended at %0.1f us, exit status %0d, %0d requests, %0d answers",
                          $realtime / 1000.0, exit_status, requests, answers);
      else $display("tb_top client: still running at %0.1f us, %0d requests, %0d answers", $realtime / 1000.0,
                    requests, answers);

      // a session of our own again, the stream on, and the taps as the registers give them
      tb_top.u_host.opened = 0;
      tb_top.u_host.session = tb_top.u_host.session + 16'h0101;
      tb_top.u_host.open_session(status);
      data = {32'd1};
      tb_top.u_host.exchange(8'h03, 32'h0000_0024, 16'd1, 16'd0, data, status, response);
      // RX_STATE with the taps, until the stepper has settled
      for (int d = 0; d < DIRECTIONS; d++) begin
        if (!skewed[d]) continue;
        for (int attempt = 0; attempt < 100; attempt++) begin
          tb_top.u_host.exchange(8'h02, 32'h0004_0000 + 32'h100 * d, 16'd9, 16'd0, none, tap_status[d], response);
          if (tap_status[d] != 0 || response.size() < 60) tap_status[d] = -1;
          if (tap_status[d] != 0 || response[27][0]) break;
        end
        if (tap_status[d] == 0 && !response[27][0]) tap_status[d] = -2;
        for (int lane = 0; lane < 8; lane++) taps[d][lane] = tap_status[d] == 0 ? response[31 + 4 * lane][6:0] : 7'd0;
      end
      tb_top.u_host.release_client();

      read_report();
      if (ended) final_dwell();
      done = 1;
    end
  end

  task automatic wait_line(real from_ns);
    real at = line_start_ns() + from_ns;
    if (at > $realtime) #(at - $realtime);
  endtask

  //--------------------------------------------------------------------------------------------
  // Closing checks

  task automatic report(string check, bit pass, string detail);
    $display("tb_top %s: %s (%s)", check, pass ? "pass" : "FAIL", detail);
    if (pass) checks_passed++;
    else checks_failed++;
  endtask

  task automatic check_direction(int d);
    string words [12];
    int    count, reported, wrong, lane, tap, shift, slipped;
    bit    listed [8];
    string detail, name;
    name = $sformatf("d%0d", d);

    // alignment of the final taps, and lanes that the skews alone leave in another UI at tap 0
    shift = shift_of(d, 0, int'(taps[d][0]));
    wrong = 0;
    slipped = 0;
    for (int l = 0; l < 8; l++) begin
      if (shift_of(d, l, int'(taps[d][l])) != shift) wrong++;
      if (shift_of(d, l, 0) != 0) slipped++;
    end
    detail = $sformatf("taps");
    for (int l = 0; l < 8; l++) detail = {detail, $sformatf(" %0d", taps[d][l])};
    report($sformatf("deskew %s one alignment", name), tap_status[d] == 0 && wrong == 0,
           $sformatf("%s (read %0d), %0d lanes off the UI shift %0d, %0d lanes slipped at 0 taps", detail,
                     tap_status[d], wrong, shift, slipped));

    // every lane the client reports: its tap, and its status against the skews
    reported = 0;
    wrong = 0;
    foreach (report_lines[i]) begin
      real ideal, beyond;
      string want;
      count = split(report_lines[i], words);
      if (count < 10 || words[0] != "direction" || words[1] != $sformatf("%0d", d) || words[2] != "lane") continue;
      void'($sscanf(words[3], "%d", lane));
      void'($sscanf(words[5], "%d", tap));
      if (lane < 0 || lane > 7) continue;
      reported++;
      listed[lane] = 1;
      ideal = ideal_tap(d, lane, shift);
      want = ideal < -0.5 ? "below" : ideal > TAP_LAST + 0.5 ? "above" : "";
      beyond = ideal < 0.0 ? -ideal : ideal - TAP_LAST;
      if (tap != int'(taps[d][lane])) begin
        wrong++;
        $display("tb_top %s: lane %0d reported at tap %0d, the register holds %0d", name, lane, tap, taps[d][lane]);
      end else if (want == "" && (words[9] == "below" || words[9] == "above" || words[9] == "no_edge"
                                  || ideal - tap > TOLERANCE_TAPS || tap - ideal > TOLERANCE_TAPS)) begin
        wrong++;
        $display("tb_top %s: lane %0d at tap %0d (%s), its centre lies at %0.2f", name, lane, tap, words[9], ideal);
      end else if (want != "") begin
        int amount;
        if (count != 11 || words[9] != want || !$sscanf(words[10], "%d", amount)
            || amount - beyond > TOLERANCE_TAPS || beyond - amount > TOLERANCE_TAPS
            || tap != (want == "below" ? 0 : TAP_LAST)) begin
          wrong++;
          $display("tb_top %s: lane %0d reported as %s at tap %0d, its centre lies %0.2f taps %s the range", name,
                   lane, words[9], tap, beyond, want);
        end else begin
          $display("tb_top %s: lane %0d reported %s %0d, its centre lies %0.2f taps %s the range", name, lane, want,
                   amount, beyond, want);
        end
      end
    end
    report($sformatf("deskew %s lanes centred", name), reported > 0 && wrong == 0,
           $sformatf("%0d lanes reported, %0d wrong, tolerance %0.0f taps", reported, wrong, TOLERANCE_TAPS));

    // no failure or lock event, and no more corrections than the line's own errors give
    if (!dwell_done) begin
      report($sformatf("deskew %s final dwell", name), 0, "not run, the client did not end");
    end else begin
      longint codewords, noisy, corrected, frames, bad;
      real    expected, bound;
      codewords = dwell_after[d][0] - dwell_before[d][0];
      noisy = 0;
      for (int i = 0; i < 14; i++) if (i inside {2, 4, 7, 8, 9}) noisy += dwell_after[d][i] - dwell_before[d][i];
      corrected = dwell_after[d][3] - dwell_before[d][3];
      expected = real'(codewords) * real'(CW_DECISIONS / 6) * symbol_error_rate[d];
      bound = expected + 5.0 * ($sqrt(expected) + 1.0);
      frames = dwell_after[d][11] - dwell_before[d][11];
      bad = dwell_after[d][13] - dwell_before[d][13];
      report($sformatf("deskew %s final dwell", name),
             dwell_locked[d] && codewords >= FINAL_CODEWORDS - 1 && noisy == 0 && real'(corrected) <= bound
             && frames > 0 && bad == 0,
             $sformatf("%0d codewords, %0d failures and lock events, %0d symbols corrected of %0.1f allowed, %0d good and %0d bad frames, locked %0d",
                       codewords, noisy, corrected, bound, frames, bad, dwell_locked[d]));
    end
  endtask

  initial begin : closing
    wait (finish);
    if (client_at < 0.0) begin
    end else if (!HOST_BUILT) begin
      report("client", 0, "not built");
    end else begin
      if (ended)
        report("client", exit_status == client_exit, $sformatf("ended after %0.1f us, exit status %0d (the case wants %0d)",
                                                               (ended_at - opened_at) / 1000.0, exit_status, client_exit));
      else
        report("client", 0, $sformatf("still running %0.1f us after the bridge opened", (ended_at - opened_at) / 1000.0));
      for (int d = 0; d < DIRECTIONS; d++) if (skewed[d]) check_direction(d);
    end
  end

endmodule
