// Lock status and lock-loss stamp, two cycles behind the beats
//
// We follow the emitted beats and keep the best stamp position for a loss
// seen so far: the first unused pair after the last seen marker, else the first
// missed marker, else the start that would have followed the last codeword.
// Positions are a codeword's start time and a decision count from its phase.
// The lock-rule pulses for the counters ride along with the lock events.
module lock_stamp
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [11:0] beat_unused,
  input  logic [63:0] cw_time,
  input  logic [4:0]  cw_phase,
  input  logic        seen,
  input  logic        verify,
  input  logic        locked,
  input  logic        ended,
  input  logic        lost,
  // failure limit, verify miss, missed marker, dropped codeword
  input  logic [3:0]  rules,

  output logic [1:0]  lock_state,
  output logic [2:0]  lock_event,
  output logic [63:0] lock_lost_time,
  output logic [11:0] lock_lost_phase,
  output logic        lock_lost_cause,
  output logic [1:0]  lock_lost_source,
  output logic [3:0]  lock_rules
);

  typedef enum logic [1:0] {
    STAMP_NONE   = 2'd0,
    STAMP_MISSED = 2'd1,
    STAMP_UNUSED = 2'd2
  } stamp_kind_t;

  localparam int PAIRS = BEAT_DECISIONS / 2;
  localparam logic [11:0] MARKER_PAIRS = 12'((1 << (MARKER_DECISIONS / 2)) - 1);

  // Unused pairs of this beat, leaving out a seen marker
  logic [11:0] candidates;
  logic [3:0]  first_pair;
  logic [11:0] beat_base;
  logic [11:0] base;

  assign candidates = beat_unused & ~((beat_first && seen) ? MARKER_PAIRS : 12'd0);
  assign base = beat_first ? 12'(cw_phase) : beat_base;

  always_comb begin
    first_pair = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (candidates[p]) first_pair = 4'(p);
    end
  end

  logic        step_valid;
  logic        step_first;
  logic        step_seen;
  logic        step_unused;
  logic [11:0] step_phase;
  logic [11:0] step_start_phase;
  logic [63:0] step_time;
  logic        step_verify;
  logic        step_locked;
  logic        step_ended;
  logic        step_lost;
  logic [3:0]  step_rules;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_verify <= 1'b0;
      step_locked <= 1'b0;
      step_ended <= 1'b0;
      step_lost <= 1'b0;
      step_rules <= '0;
    end else begin
      step_valid <= beat_valid;
      step_verify <= verify;
      step_locked <= locked;
      step_ended <= ended;
      step_lost <= lost;
      step_rules <= rules;
    end
    if (beat_valid) beat_base <= base + 12'(BEAT_DECISIONS);
    step_first <= beat_first;
    step_seen <= seen;
    step_unused <= |candidates;
    step_phase <= base + {7'd0, first_pair, 1'b0};
    step_start_phase <= 12'(cw_phase);
    step_time <= cw_time;
  end

  // Best stamp so far
  stamp_kind_t kind;
  logic [63:0] stamp_time;
  logic [11:0] stamp_phase;
  logic        have_unused;

  assign have_unused = kind == STAMP_UNUSED && !(step_first && step_seen);

  always_ff @(posedge clk) begin
    if (step_valid) begin
      if (!have_unused && step_unused) begin
        kind <= STAMP_UNUSED;
        stamp_time <= step_time;
        stamp_phase <= step_phase;
      end else if (step_first && step_seen) begin
        kind <= STAMP_NONE;
        stamp_time <= step_time;
        stamp_phase <= step_start_phase + 12'(CW_DECISIONS);
      end else if (step_first && kind == STAMP_NONE) begin
        kind <= STAMP_MISSED;
        stamp_time <= step_time;
        stamp_phase <= step_start_phase;
      end
    end
    if (rst) kind <= STAMP_NONE;
  end

  // Loss cause and stamp source as the event log codes them
  logic [1:0] source;

  always_comb begin
    case (kind)
      STAMP_MISSED: source = 2'd0;
      STAMP_UNUSED: source = 2'd1;
      default:      source = 2'd2;
    endcase
  end

  // Status follows the beat stream
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_state <= 2'd0;
      lock_event <= '0;
      lock_rules <= '0;
    end else begin
      lock_event <= {step_lost, step_locked, step_verify};
      lock_rules <= step_rules;
      if (step_verify) lock_state <= 2'd1;
      else if (step_locked) lock_state <= 2'd2;
      else if (step_ended) lock_state <= 2'd0;
    end
    if (step_lost) begin
      lock_lost_time <= stamp_time;
      lock_lost_phase <= stamp_phase;
      lock_lost_cause <= step_rules[3];
      lock_lost_source <= source;
    end
  end

endmodule
