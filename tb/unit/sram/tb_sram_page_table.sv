`timescale 1ns / 1ps
// Unit testbench of sram_page_table: the sweep after a reset and the read timing at its ports
module tb_sram_page_table;

  localparam int PAGES = 2048;
  localparam int SWEEP_CYCLES = 2048;
  localparam int READ_CYCLES = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #3.333 clk = !clk;

  logic        ready;
  logic        update = 1'b0;
  logic [10:0] update_page = '0;
  logic        update_valid = 1'b0;
  logic [9:0]  update_offset = '0;
  logic [10:0] read_page = '0;
  logic [15:0] read_entry;

  sram_page_table dut (
    .clk, .rst, .ready, .update, .update_page, .update_valid, .update_offset, .read_page, .read_entry
  );

  `include "unit_checks.svh"

  // Entries as the port must show them, READ_CYCLES edges after the edge that took the page. A
  // write and a read of one page at the same edge give the written entry, and a page taken in reset
  // or during the sweep reads zero (bit 15 of a due entry). A reset cuts the reads in flight short
  // (bit 14). +plant=latency expects the entry an edge early, to see the check fail.
  logic [10:0] table_model [PAGES];
  logic [15:0] due [$];
  int          read_cycles;
  int          compared = 0;
  int          compared_all = 0;
  int          wrong = 0;
  int          collisions = 0;
  int          nonzero_while_sweeping = 0;

  always @(posedge clk) begin
    if (due.size() == read_cycles) begin
      logic [15:0] expected;
      expected = due.pop_front();
      if (expected[15]) begin
        if (read_entry !== 16'd0) nonzero_while_sweeping++;
      end else if (!expected[14]) begin
        compared++;
        compared_all++;
        if (read_entry !== {expected[10], 5'd0, expected[9:0]}) begin
          wrong++;
          if (wrong < 6) $display("read_entry %h, the page taken %0d edges earlier holds %h", read_entry, read_cycles,
                                  {expected[10], 5'd0, expected[9:0]});
        end
      end
    end
    if (rst) foreach (due[i]) due[i][14] = 1'b1;
    if (!rst && ready && update) table_model[update_page] = {update_valid, update_offset};
    if (!rst && ready && update && update_page == read_page) collisions++;
    due.push_back(rst || !ready ? 16'h8000 : {5'd0, table_model[read_page]});
  end

  // Inputs change at the falling edge
  task automatic traffic(int cycles, int pages_used, int update_percent, int hold_cycles = 1);
    logic [10:0] base = 11'($urandom);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      update = $urandom_range(99) < update_percent;
      update_page = base + 11'($urandom_range(pages_used - 1));
      update_valid = $urandom_range(3) != 0;
      update_offset = 10'($urandom);
      if (c % hold_cycles == 0) read_page = base + 11'($urandom_range(pages_used - 1));
    end
    @(negedge clk);
    update = 1'b0;
  endtask

  task automatic reset_table(output int ready_after);
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    ready_after = 0;
    while (!ready && ready_after < 3 * SWEEP_CYCLES) begin
      read_page = 11'($urandom);
      @(negedge clk);
      ready_after++;
    end
    foreach (table_model[p]) table_model[p] = '0;
  endtask

  initial begin
    int ready_after;
    read_cycles = $test$plusargs("plant=latency") ? READ_CYCLES - 1 : READ_CYCLES;

    reset_table(ready_after);
    check("ready after the sweep", ready_after >= SWEEP_CYCLES && ready_after <= SWEEP_CYCLES + 2,
          $sformatf("%0d cycles", ready_after));

    // A new page read in every cycle, on a few pages so that reads meet writes, then on all pages
    traffic(4000, 4, 30);
    traffic(20000, PAGES, 50);
    check("a new page in every cycle, the entry two cycles later", wrong == 0 && compared > 20000,
          $sformatf("%0d of %0d differ", wrong, compared));
    check("reads meeting writes of their page", collisions > 100, $sformatf("%0d", collisions));

    // A page held for three cycles, as the register bus holds it, still read at every edge
    wrong = 0;
    compared = 0;
    traffic(4000, 16, 30, 3);
    check("a page held for three cycles", wrong == 0 && compared > 3000, $sformatf("%0d of %0d differ", wrong, compared));

    // Every entry written, then a reset: every page reads zero during and after the sweep
    for (int p = 0; p < PAGES; p++) begin
      @(negedge clk);
      update = 1'b1;
      update_page = 11'(p);
      update_valid = 1'b1;
      update_offset = 10'($urandom);
    end
    @(negedge clk);
    update = 1'b0;
    reset_table(ready_after);
    check("zero during the sweep", nonzero_while_sweeping == 0, $sformatf("%0d reads", nonzero_while_sweeping));
    wrong = 0;
    compared = 0;
    for (int p = 0; p < PAGES; p++) begin
      @(negedge clk);
      read_page = 11'(p);
    end
    repeat (READ_CYCLES + 1) @(negedge clk);
    check("every entry zero after the sweep", wrong == 0 && compared >= PAGES, $sformatf("%0d of %0d differ", wrong, compared));

    $display("page table: ready %0d cycles after the reset, %0d reads compared, %0d of them of a page written at the same edge",
             ready_after, compared_all, collisions);
    $display("sram_page_table: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    $display("sram_page_table: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
