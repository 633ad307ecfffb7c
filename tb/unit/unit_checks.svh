// Pass and fail counts of a unit testbench, with a line for each failure
int passed = 0;
int failed = 0;

function automatic void check(string name, bit condition, string detail = "");
  if (condition) passed++;
  else begin
    failed++;
    $display("FAIL %0t %s %s", $realtime, name, detail);
  end
endfunction
