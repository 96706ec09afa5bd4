// Testbench common tasks
`timescale 1ns/1ps
package minke_tb_pkg;

  bit failed = 0;
  bit passed = 0;

  // rule under test, named in a failure line
  string rule = "";

  // Stop the run with its first reason. The caller runs on until the end of
  // the time step, so a later verdict of either kind is dropped.
  function automatic void fail(string reason);
    if (failed || passed)
      return;
    failed = 1;
    if (rule != "")
      $display("BENCH FAIL %s, against %s", reason, rule);
    else
      $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic string ns(realtime t);
    return $sformatf("%0.1f ns", t);
  endfunction

endpackage
