// Receive delay search of the RGMII port, in the osc domain. The receive MAC counts intact and
// broken bursts in Gray code, and the osc side waits for a verdict from the line before it moves
// the five DELAYF cells. A search moves to tap 0 and then probes every STEP taps up to the top,
// calls a probe good after PROBE_FRAMES intact bursts and bad at the first broken one, and settles
// in the centre of the widest run of good probes. Between searches the tap holds, and a search
// starts again only when broken bursts arrive and no intact one has come for WATCH_TIME.
module rgmii_delay_search #(
  parameter int DEFAULT_TAP = 60,
  parameter int STEP = 8,
  parameter int PROBE_FRAMES = 2,
  parameter int BROKEN_LIMIT = 4,
  parameter int WATCH_TIME = 25000,
  parameter int MOVE_SPACING = 50
) (
  input  logic       rx_clk,
  input  logic       burst_ended,
  input  logic       burst_intact,
  input  logic       receiving,

  input  logic       clk,
  input  logic       rst,
  input  logic       command,
  input  logic       command_restart,
  input  logic [6:0] command_tap,
  output logic [6:0] tap,
  output logic [1:0] mode,
  output logic       moving,
  output logic       no_window,
  output logic [7:0] searches,
  output logic       run_found,
  output logic [6:0] run_first,
  output logic [6:0] run_last,

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction
);

  localparam logic [1:0] MODE_START = 2'd0;
  localparam logic [1:0] MODE_HOLD = 2'd1;
  localparam logic [1:0] MODE_SEARCH = 2'd2;
  localparam int TOP_PROBE = 127 / STEP * STEP;
  localparam int WATCH_BITS = $clog2(WATCH_TIME + 1);

  // Burst counts on the PHY clock. They have no reset, so that an rgmii_rxc reset never shows as a
  // jump in the Gray code on the osc side.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] intact_count = '0;
  logic [3:0] broken_count = '0;
  logic [3:0] intact_gray = '0;
  logic [3:0] broken_gray = '0;
  logic       line_busy = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    if (burst_ended && burst_intact) begin
      intact_count <= intact_count + 1'b1;
      intact_gray <= (intact_count + 1'b1) ^ ((intact_count + 1'b1) >> 1);
    end
    if (burst_ended && !burst_intact) begin
      broken_count <= broken_count + 1'b1;
      broken_gray <= (broken_count + 1'b1) ^ ((broken_count + 1'b1) >> 1);
    end
    line_busy <= receiving;
  end

  // Osc side. The counts move at most one burst per two PHY cycles, three per osc cycle, so four
  // bits never wrap between two samples.
  logic [3:0] intact_synced, broken_synced;
  logic [3:0] intact_seen, broken_seen;
  logic [3:0] intact_last, broken_last;
  logic [3:0] intact_new, broken_new;
  logic       busy_synced;

  synchronizer #(.WIDTH(9)) status_sync (
    .clk     (clk),
    .rst     (1'b0),
    .data_in ({line_busy, broken_gray, intact_gray}),
    .data_out({busy_synced, broken_synced, intact_synced})
  );

  gray_decoder #(.WIDTH(4)) intact_decoder (.gray(intact_synced), .binary(intact_seen));
  gray_decoder #(.WIDTH(4)) broken_decoder (.gray(broken_synced), .binary(broken_seen));

  always_ff @(posedge clk) begin
    intact_last <= intact_seen;
    broken_last <= broken_seen;
    intact_new <= intact_seen - intact_last;
    broken_new <= broken_seen - broken_last;
  end

  // Mover, one tap per MOVE_SPACING cycles towards the target
  logic [6:0] target;
  logic [5:0] spacing;
  logic       request;
  logic       request_direction;

  assign moving = tap != target || spacing != '0;

  always_ff @(posedge clk) begin
    request <= 1'b0;
    if (rst) begin
      tap <= 7'(DEFAULT_TAP);
      spacing <= '0;
    end else if (spacing != '0) begin
      spacing <= spacing - 1'b1;
    end else if (tap != target) begin
      request <= 1'b1;
      request_direction <= target < tap;
      tap <= target < tap ? tap - 1'b1 : tap + 1'b1;
      spacing <= 6'(MOVE_SPACING - 1);
    end
  end

  // rx_delay_control plays each move out as the LOADN and MOVE pulses that the LVDS lanes get. Both
  // of its sides run on osc here, which only adds its two synchronizer cycles.
  rx_delay_control u_delay_control (
    .clk                (clk),
    .rst                (rst),
    .delay_load         (1'b0),
    .delay_move         (request),
    .delay_direction    (request_direction),
    .osc_clk            (clk),
    .osc_rst            (rst),
    .delay_loadn        (delay_loadn),
    .delay_move_pulse   (delay_move),
    .delay_direction_out(delay_direction)
  );

  // Search
  typedef enum logic [1:0] {PLACE, QUIET, PROBE} probe_step_t;

  probe_step_t probe_step;
  logic [6:0]  probe_tap;
  logic [1:0]  quiet_cycles;
  logic [3:0]  probe_intact;
  logic        in_run;
  logic [6:0]  current_first;
  logic        widest_found;
  logic [6:0]  widest_first;
  logic [6:0]  widest_last;
  logic [2:0]  broken_since;
  logic [WATCH_BITS-1:0] watch;
  logic        watch_expired;
  logic        verdict_good;
  logic        verdict_bad;
  logic        start_search;

  assign watch_expired = watch == WATCH_BITS'(WATCH_TIME);
  assign verdict_bad = probe_step == PROBE && broken_new != '0;
  assign verdict_good = probe_step == PROBE && broken_new == '0 && probe_intact + intact_new >= 4'(PROBE_FRAMES);
  assign start_search = broken_since == 3'(BROKEN_LIMIT) && intact_new == '0
                        && (mode == MODE_START || mode == MODE_HOLD && watch_expired);

  // Widest run so far, with the probe being decided. The run outputs change only when a search ends.
  logic       wider;
  logic [6:0] here_first;
  logic [6:0] best_first;
  logic [6:0] best_last;

  assign here_first = in_run ? current_first : probe_tap;
  assign wider = verdict_good && (!widest_found || probe_tap - here_first > widest_last - widest_first);
  assign best_first = wider ? here_first : widest_first;
  assign best_last = wider ? probe_tap : widest_last;

  // Watch for a line that gives broken bursts only
  always_ff @(posedge clk) begin
    if (rst || mode == MODE_SEARCH || command || intact_new != '0) begin
      broken_since <= '0;
      watch <= '0;
    end else begin
      if (3'(broken_new) >= 3'(BROKEN_LIMIT) - broken_since) broken_since <= 3'(BROKEN_LIMIT);
      else broken_since <= broken_since + 3'(broken_new);
      if (broken_since != '0 && !watch_expired) watch <= watch + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_START;
      target <= 7'(DEFAULT_TAP);
      searches <= '0;
      no_window <= 1'b0;
      run_found <= 1'b0;
      run_first <= '0;
      run_last <= '0;
      probe_step <= PLACE;
      probe_tap <= '0;
      quiet_cycles <= '0;
      probe_intact <= '0;
      in_run <= 1'b0;
      current_first <= '0;
      widest_found <= 1'b0;
      widest_first <= '0;
      widest_last <= '0;
    end else if (command && !command_restart) begin
      // A forced tap ends a search in progress at once
      mode <= MODE_HOLD;
      target <= command_tap;
    end else if (command || start_search) begin
      mode <= MODE_SEARCH;
      target <= '0;
      searches <= searches + 1'b1;
      widest_found <= 1'b0;
      widest_first <= '0;
      widest_last <= '0;
      probe_step <= PLACE;
      probe_tap <= '0;
      in_run <= 1'b0;
    end else if (mode == MODE_START && intact_new != '0) begin
      mode <= MODE_HOLD;
    end else if (mode == MODE_SEARCH) begin
      case (probe_step)
        // The last move has played out once the spacing has run down
        PLACE: begin
          quiet_cycles <= '0;
          if (!moving) probe_step <= QUIET;
        end

        // Bursts count from the third osc cycle after the line is seen idle, so that a burst that
        // straddled the last move has reached the counts and is left out
        QUIET: begin
          probe_intact <= '0;
          if (busy_synced) quiet_cycles <= '0;
          else if (quiet_cycles != 2'd2) quiet_cycles <= quiet_cycles + 1'b1;
          else probe_step <= PROBE;
        end

        default: begin
          probe_intact <= probe_intact + intact_new;
          if (verdict_good || verdict_bad) begin
            in_run <= verdict_good;
            if (verdict_good && !in_run) current_first <= probe_tap;
            widest_found <= widest_found || verdict_good;
            widest_first <= best_first;
            widest_last <= best_last;
            probe_step <= PLACE;
            probe_tap <= probe_tap + 7'(STEP);
            target <= probe_tap + 7'(STEP);

            // After the top probe, the centre of the widest run, or the reload value without one
            if (probe_tap == 7'(TOP_PROBE)) begin
              no_window <= !widest_found && !verdict_good;
              run_found <= widest_found || verdict_good;
              run_first <= best_first;
              run_last <= best_last;
              if (widest_found || verdict_good) begin
                mode <= MODE_HOLD;
                target <= 7'(({1'b0, best_first} + {1'b0, best_last}) >> 1);
              end else begin
                mode <= MODE_START;
                target <= 7'(DEFAULT_TAP);
              end
            end
          end
        end
      endcase
    end
  end

endmodule
