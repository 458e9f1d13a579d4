  // CHECK BOOKKEEPING
  // A check passes when it was evaluated at least once and never failed. The summary
  // counts checks, not samples, and a check that never ran counts as failed.
  import "DPI-C" function void exit(input int code);

  int    check_pass[string];
  int    check_fail[string];
  string fault_name = "";

  initial begin
    if (!$value$plusargs("fault=%s", fault_name)) fault_name = "";
    if (fault_name != "") $display("planted fault: %s", fault_name);
  end

  function automatic bit fault(input string name);
    return fault_name == name;
  endfunction

  function automatic void declare_check(input string name);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
  endfunction

  function automatic void check(input string name, input bit ok, input string what);
    declare_check(name);
    if (ok) begin
      check_pass[name]++;
    end else begin
      if (check_fail[name] < 8) $display("FAIL %s at %0t ps: %s", name, $time, what);
      check_fail[name]++;
    end
  endfunction

  // Hot checks count their passes in a plain array, because formatting a message or looking
  // up a name every cycle would dominate the run time.
  int    fast_pass [32];
  string fast_name [32];

  task automatic finish_checks();
    int passed = 0, failed = 0;
    for (int i = 0; i < 32; i++)
      if (fast_name[i] != "") begin
        declare_check(fast_name[i]);
        check_pass[fast_name[i]] += fast_pass[i];
      end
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

`define FAST_CHECK(ID, NAME, COND, MSG) \
  begin \
    fast_name[ID] = NAME; \
    if (COND) fast_pass[ID]++; \
    else check(NAME, 1'b0, MSG); \
  end
