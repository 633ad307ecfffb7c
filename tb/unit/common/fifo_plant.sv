`timescale 1ns / 1ps
// dual_clock_fifo as the testbench sees it, or a copy broken at its ports by +plant=NAME
module fifo_plant #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 10,
  parameter int MARGIN = 1,
  parameter int COMMIT = 0
) (
  input  logic                  write_clk,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic [DEPTH_LOG2:0]   write_used,
  output logic                  write_space,
  input  logic                  write_commit,
  input  logic                  write_discard,
  input  logic                  write_patch,
  input  logic [DEPTH_LOG2-1:0] write_patch_offset,
  input  logic                  read_clk,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int VICTIM = 100;

  string plant = "none";
  initial void'($value$plusargs("plant=%s", plant));

  logic                  inner_ready;
  logic [DEPTH_LOG2:0]   inner_used;
  logic                  inner_space;
  logic                  inner_valid;
  logic [WIDTH-1:0]      inner_data;
  logic                  take;

  dual_clock_fifo #(
    .WIDTH(WIDTH),
    .DEPTH_LOG2(DEPTH_LOG2),
    .MARGIN(MARGIN),
    .COMMIT(COMMIT)
  ) u_fifo (
    .write_clk         (write_clk),
    .write_clear       (write_clear),
    .write_enable      (write_enable),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_ready       (inner_ready),
    .write_used        (inner_used),
    .write_space       (inner_space),
    .write_commit      (plant == "commit_all" ? 1'b1 : write_commit),
    .write_discard     (write_discard),
    .write_patch       (plant == "no_patch" ? 1'b0 : write_patch),
    .write_patch_offset(write_patch_offset),
    .read_clk          (read_clk),
    .read_clear        (read_clear),
    .read_enable       (read_enable),
    .read_valid        (inner_valid),
    .read_ready        (take),
    .read_data         (inner_data)
  );

  // Write side
  int          handed = 0;
  int          accepted = 0;
  int          ready_cycles = 0;
  int          after_discard = 0;
  logic        enable_before = 0;
  logic [DEPTH_LOG2:0] used_delay [8];
  logic        space_before = 0;

  always @(posedge write_clk) begin
    if (write_valid && write_ready && !write_discard) accepted <= accepted + 1;
    if (write_clear) accepted <= 0;
    ready_cycles <= ready_cycles + 1;
    after_discard <= write_discard ? 2 : (after_discard > 0 ? after_discard - 1 : 0);
    enable_before <= write_enable;
    used_delay <= {inner_used, used_delay[0:6]};
    space_before <= inner_space;
  end

  always_comb begin
    write_ready = inner_ready;
    write_used = inner_used;
    write_space = inner_space;
    case (plant)
      "ready_in_clear": write_ready = inner_ready || write_clear;
      "ready_gap": if (ready_cycles % 97 == 0) write_ready = 0;
      "full_early": if (accepted - handed >= DEPTH + 3) write_ready = 0;
      "first_cycle": if (write_enable && !enable_before) write_ready = 0;
      "discard_slow": if (after_discard > 0) write_ready = 0;
      "used_low": write_used = inner_used >> 1;
      "used_stale": write_used = used_delay[7];
      "space_stale": write_space = space_before;
      "space_high": write_space = !write_clear && write_enable;
      default: ;
    endcase
  end

  // Read side
  int          taken = 0;
  int          masked = 0;
  logic        was_valid = 0;
  logic        replay = 0;
  logic [WIDTH-1:0] replay_data;
  logic        read_enable_before = 0;
  logic        stale;
  int          stalled = 0;

  always @(posedge read_clk) begin
    if (inner_valid && take) begin
      handed <= handed + 1;
      taken <= taken + 1;
      if (plant == "repeat" && taken == VICTIM) begin
        replay <= 1;
        replay_data <= inner_data;
      end
    end
    if (replay && read_ready) replay <= 0;
    was_valid <= inner_valid;
    masked <= (plant == "late" && inner_valid && !was_valid) ? 2 : (masked > 0 ? masked - 1 : 0);
    read_enable_before <= read_enable;
    stalled <= (read_valid && !read_ready) ? stalled + 1 : 0;
    if (read_clear) handed <= 0;
  end

  assign stale = plant == "stale_word" && read_enable && !read_enable_before && handed == 0 && taken > 0;

  always_comb begin
    read_valid = inner_valid;
    read_data = inner_data;
    take = read_ready;
    case (plant)
      "drop": if (taken == VICTIM) begin
        read_valid = 0;
        take = 1;
      end
      "stop": if (taken >= VICTIM) begin
        read_valid = 0;
        take = 0;
      end
      "repeat": if (replay) begin
        read_valid = 1;
        read_data = replay_data;
        take = 0;
      end
      "flip": if (taken == VICTIM) read_data[0] = !inner_data[0];
      "late": if (masked > 0 || (inner_valid && !was_valid)) begin
        read_valid = 0;
        take = 0;
      end
      "hold": if (stalled == 1) read_data[0] = !inner_data[0];
      "valid_in_clear": if (read_clear) read_valid = 1;
      "stale_word": if (stale) begin
        read_valid = 1;
        take = 0;
      end
      default: ;
    endcase
  end

endmodule
