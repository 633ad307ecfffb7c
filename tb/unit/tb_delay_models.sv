`timescale 1ns / 1ps
// Input delay models against a line toggling faster than their delay
module tb_delay_models;

  // DELAYG at 120 taps (3.0 ns) and DELAYF at 100 taps (2.5 ns), both longer than the 2.133 ns bit
  logic line = 1'b0;
  wire  fixed_out, adjustable_out, flag;

  DELAYG #(.DEL_VALUE(120)) fixed (.A(line), .Z(fixed_out));
  DELAYF #(.DEL_VALUE(100)) adjustable (.A(line), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(adjustable_out),
                                        .CFLAG(flag));

  real  change_time [$];
  logic change_value [$];
  int   passed = 0;
  int   failed = 0;

  initial forever begin
    #2.133;
    line = !line;
    change_time.push_back($realtime);
    change_value.push_back(line);
  end

  // Each output edge must repeat the line's edge of exactly one delay earlier
  function automatic bit repeats(real delay, logic value);
    foreach (change_time[i]) begin
      if (change_time[i] > $realtime - delay - 0.002 && change_time[i] < $realtime - delay + 0.002)
        return change_value[i] === value;
    end
    return 1'b0;
  endfunction

  always @(fixed_out) if ($realtime > 1.0) begin
    if (repeats(3.0, fixed_out)) passed++;
    else failed++;
  end

  always @(adjustable_out) if ($realtime > 1.0) begin
    if (repeats(2.5, adjustable_out)) passed++;
    else failed++;
  end

  initial begin
    #100;
    if (passed < 80) failed++;
    $display("delay_models: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "delay models wrong");
    $finish;
  end

endmodule
