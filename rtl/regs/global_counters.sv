// Global counters of the core region, 64 bits each, with the snapshot and clear
// rules of the direction counters. Increments gather in small pre-counters, and
// every eighth cycle all of them move at once into a take register. The counters
// and their snapshots rotate through one adder, one counter a cycle, so a round
// of eight cycles adds what was taken at its start. A snapshot round also copies
// the sums, and a clear round subtracts the snapshot and takes nothing, which
// leaves its increments in the pre-counters for the next round.
module global_counters #(
  parameter int COUNTERS = 8
) (
  input  logic        clk,
  input  logic        power_on_rst,

  input  logic [2:0]  increment [COUNTERS],

  input  logic        snapshot,
  input  logic        clear,
  output logic        busy,

  input  logic [2:0]  read_index,
  output logic        read_hit,
  output logic [63:0] read_value
);

  typedef enum logic [1:0] {
    ROUND_NORMAL,
    ROUND_SNAPSHOT,
    ROUND_CLEAR
  } round_t;

  round_t     round;
  logic       clearing;
  logic       snapshotting;
  logic [2:0] position;
  logic       round_last;
  logic       snapshot_pending;
  logic       clear_pending;
  round_t     round_next;

  assign round_last = position == 3'(COUNTERS - 1);

  always_comb begin
    if (clear_pending) round_next = ROUND_CLEAR;
    else if (snapshot_pending) round_next = ROUND_SNAPSHOT;
    else round_next = ROUND_NORMAL;
  end

  // Rounds
  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      round <= ROUND_NORMAL;
      clearing <= 1'b0;
      snapshotting <= 1'b0;
      position <= '0;
      snapshot_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      position <= position + 1'b1;
      if (round_last) begin
        round <= round_next;
        clearing <= round_next == ROUND_CLEAR;
        snapshotting <= round_next == ROUND_SNAPSHOT;
      end

      if (snapshot) snapshot_pending <= 1'b1;
      else if (round_last && round_next == ROUND_SNAPSHOT) snapshot_pending <= 1'b0;
      if (clear) clear_pending <= 1'b1;
      else if (round_last && round_next == ROUND_CLEAR) clear_pending <= 1'b0;
    end
  end

  assign busy = snapshot_pending || clear_pending || round != ROUND_NORMAL;

  // Pre-counters and the take register, which rotates with the counters
  logic [7:0] pre [COUNTERS];
  logic [7:0] taken [COUNTERS];
  logic       take;

  assign take = round_last && round_next != ROUND_CLEAR;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (power_on_rst || take) pre[index] <= '0;
      else pre[index] <= pre[index] + 8'(increment[index]);
    end

    if (power_on_rst) begin
      for (int index = 0; index < COUNTERS; index++) taken[index] <= '0;
    end else if (round_last) begin
      for (int index = 0; index < COUNTERS; index++) begin
        taken[index] <= take ? pre[index] + 8'(increment[index]) : '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS - 1; index++) taken[index] <= taken[index + 1];
      taken[COUNTERS - 1] <= taken[0];
    end
  end

  // Counter and snapshot rings. Position p has counter p at the head.
  logic [63:0] live [COUNTERS];
  logic [63:0] copy [COUNTERS];
  logic [63:0] operand;
  logic [63:0] sum;

  // The round is also held as two flags, so the adder starts one LUT earlier
  assign operand = clearing ? ~copy[0] : 64'(taken[0]);
  assign sum = live[0] + operand + 64'(clearing);

  always_ff @(posedge clk) begin
    if (power_on_rst) begin
      for (int index = 0; index < COUNTERS; index++) begin
        live[index] <= '0;
        copy[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS - 1; index++) begin
        live[index] <= live[index + 1];
        copy[index] <= copy[index + 1];
      end
      live[COUNTERS - 1] <= sum;
      copy[COUNTERS - 1] <= snapshotting ? sum : copy[0];
    end
  end

  // Snapshot of one counter, as it passes the head
  assign read_hit = position == read_index;
  assign read_value = copy[0];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!power_on_rst) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (9'(pre[index]) + 9'(increment[index]) > 9'd255) $error("global_counters: pre-counter %0d overflows", index);
      end
    end
  end
`endif

endmodule
