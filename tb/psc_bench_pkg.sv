// Bench failure count

package psc_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int failures;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s", message);
  endfunction

endpackage
