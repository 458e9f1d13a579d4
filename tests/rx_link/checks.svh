  // CHECK BOOKKEEPING
  // A check passes when it ran at least once and never failed.
  import "DPI-C" function void exit(input int code);

  int      check_pass[string];
  int      check_fail[string];
  string   fault_name = "";
  bit      any_failure = 1'b0;
  realtime first_failure;
  real     stop_after_fail_us = -1.0;
  string   stop_check = "";                // stop early only after this check failed

  initial begin
    if (!$value$plusargs("fault=%s", fault_name)) fault_name = "";
    if (fault_name != "") $display("planted fault: %s", fault_name);
    if (!$value$plusargs("stop_after_fail_us=%f", stop_after_fail_us)) stop_after_fail_us = -1.0;
    if (!$value$plusargs("stop_check=%s", stop_check)) stop_check = "";
  end

  function automatic bit fault(input string name);
    return fault_name == name;
  endfunction

  function automatic void expect_check(input string name);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
  endfunction

  function automatic void check(input string name, input bit ok, input string what);
    expect_check(name);
    if (ok) begin
      check_pass[name]++;
    end else begin
      if (!any_failure && (stop_check == "" || stop_check == name)) begin
        first_failure = $realtime;
        any_failure   = 1'b1;
      end
      if (check_fail[name] < 6) $display("FAIL %s at %0.3f us: %s", name, $realtime / 1.0e6, what);
      check_fail[name]++;
    end
  endfunction

  function automatic bit stop_early();
    return stop_after_fail_us >= 0.0 && any_failure
           && $realtime - first_failure > stop_after_fail_us * 1.0e6;
  endfunction

  task automatic finish_checks();
    int passed = 0, failed = 0;
    foreach (check_pass[name]) begin
      if (check_fail[name] == 0 && check_pass[name] > 0) begin
        $display("PASS %-28s %0d evaluated", name, check_pass[name]);
        passed++;
      end else begin
        $display("FAIL %-28s %0d evaluated, %0d failed", name,
                 check_pass[name] + check_fail[name], check_fail[name]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endtask
