`timescale 1ns / 1ps
// Unit testbench of rx_delay_control driving a DELAYF, as a receive lane and as the RGMII receive delay
/* verilator lint_off ZERODLY */
module tb_rx_delay_control;

  `include "unit_checks.svh"

  // Clocks. The core period is 10.666 ns, not 32/3, so the core edges drift slowly across the osc
  // cycle and the requests reach the osc side at every phase.
  localparam real CORE_HALF_NS = 5.333;
  localparam real OSC_HALF_NS = 20.0;
  localparam int  TAP_MAX = 127;
  localparam int  RGMII_RELOAD = 60;

  logic core_clk = 1'b0;
  logic osc_clk = 1'b0;

  initial begin
    #3.7;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  always #(OSC_HALF_NS) osc_clk = !osc_clk;

  // Receive lane: requests on the core clock, steps on osc
  logic core_rst = 1'b1;
  logic osc_rst = 1'b1;
  logic delay_load = 1'b0;
  logic delay_move = 1'b0;
  logic delay_direction = 1'b0;
  logic delay_loadn, delay_move_pulse, delay_direction_out;

  rx_delay_control lane (
    .clk                (core_clk),
    .rst                (core_rst),
    .delay_load         (delay_load),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .osc_clk            (osc_clk),
    .osc_rst            (osc_rst),
    .delay_loadn        (delay_loadn),
    .delay_move_pulse   (delay_move_pulse),
    .delay_direction_out(delay_direction_out)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
    .A(1'b0), .LOADN(delay_loadn), .MOVE(delay_move_pulse), .DIRECTION(delay_direction_out), .Z(), .CFLAG()
  );

  // RGMII receive delay: both sides on osc with one reset, asserted at power-on only
  logic rgmii_rst = 1'b1;
  logic rgmii_move = 1'b0;
  logic rgmii_direction = 1'b0;
  logic rgmii_loadn, rgmii_move_pulse, rgmii_direction_out;

  rx_delay_control rgmii (
    .clk                (osc_clk),
    .rst                (rgmii_rst),
    .delay_load         (1'b0),
    .delay_move         (rgmii_move),
    .delay_direction    (rgmii_direction),
    .osc_clk            (osc_clk),
    .osc_rst            (rgmii_rst),
    .delay_loadn        (rgmii_loadn),
    .delay_move_pulse   (rgmii_move_pulse),
    .delay_direction_out(rgmii_direction_out)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RGMII_RELOAD)) rgmii_delay (
    .A(1'b0), .LOADN(rgmii_loadn), .MOVE(rgmii_move_pulse), .DIRECTION(rgmii_direction_out), .Z(), .CFLAG()
  );

  // Lane requests. DIRECTION 0 adds a tap and 1 removes one, and a load returns to the reload value 0.
  // A move that would leave the tap range goes the other way.
  int expected_tap = 0;
  int requests_sent = 0;
  int spacing = 64;

  task automatic send(input bit load, input bit direction);
    if (expected_tap == 0) direction = 1'b0;
    if (expected_tap == TAP_MAX) direction = 1'b1;
    @(posedge core_clk);
    #0.1;
    delay_load = load;
    delay_move = !load;
    delay_direction = direction;
    requests_sent++;
    @(posedge core_clk);
    #0.1;
    delay_load = 1'b0;
    delay_move = 1'b0;
    if (load) expected_tap = 0;
    else expected_tap += direction ? -1 : 1;
    repeat (spacing - 2) @(posedge core_clk);
  endtask

  // An osc reset as the clock and reset controller gives it, 16 osc cycles from an osc edge
  int resets = 0;

  task automatic osc_reset();
    @(posedge osc_clk);
    #0.1 osc_rst = 1'b1;
    repeat (16) @(posedge osc_clk);
    #0.1 osc_rst = 1'b0;
    resets++;
  endtask

  task automatic settle();
    #2us;
  endtask

  function automatic bit lane_matches();
    return lane_delay.taps == expected_tap;
  endfunction

  // A wrong tap is taken over as the start of the next run, so that every run is judged on its own
  task automatic check_lane(string what);
    settle();
    $display("%s: DELAYF at %0d taps, requests give %0d (%0d requests, %0d osc resets so far)", what, lane_delay.taps,
             expected_tap, requests_sent, resets);
    check(what, lane_matches(), $sformatf("DELAYF at %0d taps, want %0d", lane_delay.taps, expected_tap));
    expected_tap = lane_delay.taps;
  endtask

  // A run of moves up, then down, then in mixed directions beside osc resets at random gaps between
  // the two bounds in ns. With loads, the run starts with one and has one now and then, but none in
  // its last 20 requests, because a load hides the moves before it.
  task automatic random_run(string what, int up, int down, int mixed, int load_one_in, int gap_low, int gap_high);
    bit running;

    running = 1'b1;
    fork
      begin
        if (load_one_in > 0) send(1'b1, 1'b0);
        repeat (up) send(1'b0, 1'b0);
        repeat (down) send(1'b0, 1'b1);
        for (int i = 0; i < mixed; i++) begin
          if (load_one_in > 0 && i < mixed - 20 && $urandom_range(1, load_one_in) == 1) send(1'b1, 1'b0);
          else send(1'b0, 1'($urandom_range(0, 1)));
        end
        running = 1'b0;
      end
      while (running) begin
        #($urandom_range(gap_low, gap_high) * 1ns);
        if (running) osc_reset();
      end
    join
    check_lane(what);
  endtask

  // Moves up, then down, beside osc resets back to back, each starting 22 osc cycles (880 ns) after
  // the one before. Only one move of 6 osc cycles fits between two resets while a request comes about
  // every 17 osc cycles, so the moves waiting grow by one every three or four resets and reach about 25.
  task automatic back_to_back_run(string what, int up, int down);
    bit running;

    running = 1'b1;
    fork
      begin
        repeat (up) send(1'b0, 1'b0);
        repeat (down) send(1'b0, 1'b1);
        running = 1'b0;
      end

      // A gap of 5.5 osc cycles, so the next reset starts on the 22nd osc edge
      while (running) begin
        osc_reset();
        #220ns;
      end
    join

    // Wait out a backlog of every move, 6 osc cycles each
    #((up + down) * 6 * 2 * OSC_HALF_NS * 1ns);
    check_lane(what);
  endtask

  // Three requests with one osc reset at offset ns after the first. The second is a load or a move.
  task automatic phase_run(int offset, bit middle_load, output bit good, output int seen, output int want);
    int first;

    first = requests_sent;
    fork
      begin
        send(1'b0, 1'($urandom_range(0, 1)));
        send(middle_load, middle_load ? 1'b0 : 1'($urandom_range(0, 1)));
        send(1'b0, 1'($urandom_range(0, 1)));
      end
      begin
        wait (requests_sent == first + 1);
        #(offset * 1ns);
        osc_reset();
      end
    join
    settle();
    good = lane_matches();
    seen = lane_delay.taps;
    want = expected_tap;
  endtask

  // The reset moves through the play-out of the first request and the arrival of the second, in
  // steps of 3 ns against the osc cycle of 40 ns, and the tap is checked after each run
  task automatic phase_sweep(string what, bit middle_load);
    int runs;
    int wrong;

    runs = 0;
    wrong = 0;
    for (int offset = 0; offset <= 1400; offset += 3) begin
      bit good;
      int seen, want;

      phase_run(offset, middle_load, good, seen, want);
      runs++;
      if (!good) begin
        if (wrong < 5) $display("%s: reset %0d ns after the first request leaves %0d taps, want %0d", what, offset, seen, want);
        wrong++;
        expected_tap = seen;
      end
    end
    $display("%s, %0d core cycles apart: %0d runs with a reset 0 to 1400 ns after the first request, %0d left a wrong tap",
             what, spacing, runs, wrong);
    check($sformatf("%s, %0d core cycles apart", what, spacing), wrong == 0, $sformatf("%0d of %0d runs", wrong, runs));
  endtask

  // RGMII moves, one every 50 osc cycles as the search sends them
  int rgmii_expected = RGMII_RELOAD;

  task automatic rgmii_send(input bit direction);
    @(posedge osc_clk);
    #0.1;
    rgmii_move = 1'b1;
    rgmii_direction = direction;
    @(posedge osc_clk);
    #0.1;
    rgmii_move = 1'b0;
    rgmii_expected += direction ? -1 : 1;
    repeat (48) @(posedge osc_clk);
  endtask

  task automatic check_rgmii(string what);
    settle();
    $display("RGMII %s: DELAYF at %0d taps, requests give %0d", what, rgmii_delay.taps, rgmii_expected);
    check({"RGMII ", what}, rgmii_delay.taps == rgmii_expected,
          $sformatf("DELAYF at %0d taps, want %0d", rgmii_delay.taps, rgmii_expected));
  endtask

  // Sequence. At power-on the osc resets for 256 osc cycles, and here the core leaves reset 1 us
  // earlier, so the first two lane requests reach an osc side still in reset.
  initial begin
    fork
      begin
        repeat (256) @(posedge osc_clk);
        #0.1;
        osc_rst = 1'b0;
        rgmii_rst = 1'b0;
      end

      // RGMII, from the first osc cycle after the power-on reset
      begin
        @(negedge rgmii_rst);
        for (int i = 0; i < 50; i++) rgmii_send(1'b1);
        check_rgmii("50 moves down");
        for (int i = 0; i < 110; i++) rgmii_send(1'b0);
        check_rgmii("110 moves up");
        for (int i = 0; i < 300; i++) begin
          if (rgmii_expected == 0) rgmii_send(1'b0);
          else if (rgmii_expected == TAP_MAX) rgmii_send(1'b1);
          else rgmii_send(1'($urandom_range(0, 1)));
        end
        check_rgmii("300 moves in random directions");
      end

      // Receive lane
      begin
        repeat (870) @(posedge core_clk);
        #0.1 core_rst = 1'b0;
        for (int i = 0; i < 12; i++) send(1'b0, 1'b0);
        check_lane("12 moves up, the first two sent during the power-on osc reset");
        for (int i = 0; i < 50; i++) send(1'b0, 1'b0);
        check_lane("50 moves up");
        for (int i = 0; i < 45; i++) send(1'b0, 1'b1);
        check_lane("45 moves down");
        send(1'b1, 1'b0);
        check_lane("a load");

        random_run("48 moves up with random osc resets", 48, 0, 0, 0, 300, 6000);
        random_run("48 moves down with random osc resets", 0, 48, 0, 0, 300, 6000);
        random_run("100 moves up and down with random osc resets", 50, 50, 0, 0, 300, 3000);
        random_run("200 moves in mixed directions with random osc resets", 0, 0, 200, 0, 300, 6000);
        random_run("201 moves and loads with random osc resets", 20, 0, 180, 10, 300, 6000);
        random_run("201 moves and loads with osc resets close together", 20, 0, 180, 12, 100, 1500);

        // A sequence of reset requests, one about every 5 us
        for (int round = 0; round < 4; round++)
          random_run($sformatf("121 moves and loads with osc resets 5 us apart, round %0d", round), 43, 0, 77, 15,
                     4300, 4400);

        phase_sweep("moves", 1'b0);
        phase_sweep("move, load, move", 1'b1);

        // The shortest spacing allowed, 48 core cycles from request to request
        spacing = 48;
        phase_sweep("moves", 1'b0);
        phase_sweep("move, load, move", 1'b1);
        random_run("201 moves and loads 48 core cycles apart with random osc resets", 20, 0, 180, 10, 200, 4000);
        spacing = 64;

        // Osc resets back to back across the tap range
        send(1'b1, 1'b0);
        check_lane("a load");
        back_to_back_run("110 moves up with osc resets back to back", 110, 0);
        back_to_back_run("110 moves down with osc resets back to back", 0, 110);
      end
    join

    $display("%0d lane requests, %0d osc resets", requests_sent, resets);
    $display("tb_rx_delay_control: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    check("time-out", 1'b0, "the sequence did not end");
    $display("tb_rx_delay_control: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
/* verilator lint_on ZERODLY */
