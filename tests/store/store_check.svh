  // CHECK BOOKKEEPING
  // A check passes when it ran at least once and never failed, so a check that never ran
  // counts as failed. The summary counts checks, not samples.
  import "DPI-C" function void exit(input int code);

  int    check_pass[string];
  int    check_fail[string];
  string fault_name = "";
  string only_test = "";

  initial begin
    if (!$value$plusargs("fault=%s", fault_name)) fault_name = "";
    if (!$value$plusargs("only=%s", only_test)) only_test = "";
    if (fault_name != "") $display("planted fault: %s", fault_name);
  end

  function automatic bit fault(input string name);
    return fault_name == name;
  endfunction

  function automatic bit selected(input string name);
    return only_test == "" || only_test == name;
  endfunction

  function automatic void check(input string name, input bit ok, input string what);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
    if (ok) begin
      check_pass[name]++;
    end else begin
      if (check_fail[name] < 6) $display("FAIL %s at %0t: %s", name, $time, what);
      check_fail[name]++;
    end
  endfunction

  task automatic finish_checks();
    int passed = 0, failed = 0;
    foreach (check_pass[name]) begin
      if (check_fail[name] == 0 && check_pass[name] > 0) begin
        $display("PASS %-34s %0d evaluated", name, check_pass[name]);
        passed++;
      end else begin
        $display("FAIL %-34s %0d evaluated, %0d failed", name,
                 check_pass[name] + check_fail[name], check_fail[name]);
        failed++;
      end
    end
    if (passed + failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endtask

  // VECTORS
  function automatic string vector_file(input string name);
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    return {path, "/", name};
  endfunction
