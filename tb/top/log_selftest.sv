`timescale 1ns / 1ps
// Stand-in log writer for a self-test of the log checker: codeword entries from the slice
// results with their spoiled counts, lock-loss and clock records and full stamps, one word a cycle
module log_selftest
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] timebase,
  input  logic        enable,
  input  int          fault_entry,
  output logic        ring_write,
  output logic [63:0] ring_write_word
);

  localparam int FULL_STAMP_CYCLES = 1024;

  logic [63:0] words [$];
  logic [63:0] results [DIRECTIONS][$];
  int          entries;
  bit          stamped;
  logic [63:0] stamp_cycle = '1;

  function automatic logic [63:0] codeword_entry(int direction, bit fail, bit coarse, logic [4:0] count,
                                                 logic [3:0] offset, logic [23:0] parts, logic [63:0] stamp);
    return {4'(LOG_CODEWORD), 2'(direction), stamp[16:0], offset, fail, coarse, count, 6'd0, parts};
  endfunction

  // A codeword entry waits for the spoiled count of its codeword
  task automatic take_result(int direction, bit valid, bit fail, bit coarse, logic [4:0] count, logic [3:0] offset,
                             logic [23:0] parts, logic [63:0] stamp);
    if (valid) results[direction].push_back(codeword_entry(direction, fail, coarse, count, offset, parts, stamp));
  endtask

  task automatic take_spoiled(int direction, bit valid, logic [5:0] spoiled);
    logic [63:0] entry;
    if (!valid || results[direction].size() == 0) return;
    entry = results[direction].pop_front();
    if (!entry[36] && entry[34:30] == 5'd0) return;
    if (entry[36]) entry[29:24] = spoiled;
    entries++;
    if (entries == fault_entry) entry[34:30] = entry[34:30] + 5'd1;
    words.push_back(entry);
  endtask

  task automatic take_clock(int direction, bit valid, bit returned, logic [63:0] stamp);
    if (valid) words.push_back({4'(LOG_CLOCK), 2'(direction), stamp[16:0], 4'd0, returned, 36'd0});
  endtask

  task automatic take_loss(int direction, bit valid, bit cause, logic [1:0] source, logic [63:0] stamp);
    if (valid) words.push_back({4'(LOG_LOCK_LOSS), 2'(direction), stamp[16:0], 4'd0, cause, source, 34'd0});
  endtask

  bit running;
  bit reset_seen;

  initial ring_write = 1'b0;

  always @(posedge clk) begin
    logic [63:0] now;
    ring_write <= 1'b0;
    running <= !rst && enable && reset_seen;
    if (rst) reset_seen <= 1'b1;
    if (rst || !enable || !running) begin
      words.delete();
      foreach (results[d]) results[d].delete();
      stamped = 0;
    end else begin
      now = timebase * 20;
      if (timebase != stamp_cycle && (timebase % FULL_STAMP_CYCLES == 0 || !stamped)) begin
        stamped = 1;
        stamp_cycle = timebase;
        words.push_back({4'(LOG_FULL_STAMP), 2'd0, now[16:0], 41'd0});
        words.push_back(timebase);
      end
      for (int d = 0; d < DIRECTIONS; d++) begin
        case (d)
          0: begin
            take_result(0, tb_top.dut.gen_direction[0].u_slice.result_valid, tb_top.dut.gen_direction[0].u_slice.result_fail,
                        tb_top.dut.gen_direction[0].u_slice.result_coarse, tb_top.dut.gen_direction[0].u_slice.result_count,
                        tb_top.dut.gen_direction[0].u_slice.result_offset, tb_top.dut.gen_direction[0].u_slice.result_parts,
                        tb_top.dut.gen_direction[0].u_slice.result_stamp);
            take_spoiled(0, tb_top.dut.gen_direction[0].u_slice.spoiled_valid, tb_top.dut.gen_direction[0].u_slice.spoiled_count);
            take_loss(0, tb_top.dut.gen_direction[0].u_slice.lock_event[2], tb_top.dut.gen_direction[0].u_slice.lock_lost_cause,
                      tb_top.dut.gen_direction[0].u_slice.lock_lost_source, tb_top.dut.gen_direction[0].u_slice.lock_lost_stamp);
            take_clock(0, tb_top.dut.gen_direction[0].u_slice.clock_event_valid,
                       tb_top.dut.gen_direction[0].u_slice.clock_event_return, tb_top.dut.gen_direction[0].u_slice.clock_event_stamp);
          end
          1: begin
            take_result(1, tb_top.dut.gen_direction[1].u_slice.result_valid, tb_top.dut.gen_direction[1].u_slice.result_fail,
                        tb_top.dut.gen_direction[1].u_slice.result_coarse, tb_top.dut.gen_direction[1].u_slice.result_count,
                        tb_top.dut.gen_direction[1].u_slice.result_offset, tb_top.dut.gen_direction[1].u_slice.result_parts,
                        tb_top.dut.gen_direction[1].u_slice.result_stamp);
            take_spoiled(1, tb_top.dut.gen_direction[1].u_slice.spoiled_valid, tb_top.dut.gen_direction[1].u_slice.spoiled_count);
            take_loss(1, tb_top.dut.gen_direction[1].u_slice.lock_event[2], tb_top.dut.gen_direction[1].u_slice.lock_lost_cause,
                      tb_top.dut.gen_direction[1].u_slice.lock_lost_source, tb_top.dut.gen_direction[1].u_slice.lock_lost_stamp);
            take_clock(1, tb_top.dut.gen_direction[1].u_slice.clock_event_valid,
                       tb_top.dut.gen_direction[1].u_slice.clock_event_return, tb_top.dut.gen_direction[1].u_slice.clock_event_stamp);
          end
          2: begin
            take_result(2, tb_top.dut.gen_direction[2].u_slice.result_valid, tb_top.dut.gen_direction[2].u_slice.result_fail,
                        tb_top.dut.gen_direction[2].u_slice.result_coarse, tb_top.dut.gen_direction[2].u_slice.result_count,
                        tb_top.dut.gen_direction[2].u_slice.result_offset, tb_top.dut.gen_direction[2].u_slice.result_parts,
                        tb_top.dut.gen_direction[2].u_slice.result_stamp);
            take_spoiled(2, tb_top.dut.gen_direction[2].u_slice.spoiled_valid, tb_top.dut.gen_direction[2].u_slice.spoiled_count);
            take_loss(2, tb_top.dut.gen_direction[2].u_slice.lock_event[2], tb_top.dut.gen_direction[2].u_slice.lock_lost_cause,
                      tb_top.dut.gen_direction[2].u_slice.lock_lost_source, tb_top.dut.gen_direction[2].u_slice.lock_lost_stamp);
            take_clock(2, tb_top.dut.gen_direction[2].u_slice.clock_event_valid,
                       tb_top.dut.gen_direction[2].u_slice.clock_event_return, tb_top.dut.gen_direction[2].u_slice.clock_event_stamp);
          end
          default: begin
            take_result(3, tb_top.dut.gen_direction[3].u_slice.result_valid, tb_top.dut.gen_direction[3].u_slice.result_fail,
                        tb_top.dut.gen_direction[3].u_slice.result_coarse, tb_top.dut.gen_direction[3].u_slice.result_count,
                        tb_top.dut.gen_direction[3].u_slice.result_offset, tb_top.dut.gen_direction[3].u_slice.result_parts,
                        tb_top.dut.gen_direction[3].u_slice.result_stamp);
            take_spoiled(3, tb_top.dut.gen_direction[3].u_slice.spoiled_valid, tb_top.dut.gen_direction[3].u_slice.spoiled_count);
            take_loss(3, tb_top.dut.gen_direction[3].u_slice.lock_event[2], tb_top.dut.gen_direction[3].u_slice.lock_lost_cause,
                      tb_top.dut.gen_direction[3].u_slice.lock_lost_source, tb_top.dut.gen_direction[3].u_slice.lock_lost_stamp);
            take_clock(3, tb_top.dut.gen_direction[3].u_slice.clock_event_valid,
                       tb_top.dut.gen_direction[3].u_slice.clock_event_return, tb_top.dut.gen_direction[3].u_slice.clock_event_stamp);
          end
        endcase
      end
      if (words.size() > 0) begin
        ring_write <= 1'b1;
        ring_write_word <= words.pop_front();
      end
    end
  end

endmodule
