  // CHECK BOOKKEEPING
  // A check passes when it ran at least once and never failed. The summary counts checks,
  // not samples. Checks that are called only on an error (a missing or unexpected item)
  // appear in it only when they fire, and the end-of-run checks cover their absence.
  import "DPI-C" function void exit(input int code);

  int      check_pass[string];
  int      check_fail[string];
  string   fault_name = "";
  bit      any_failure = 1'b0;
  realtime first_failure;
  int      stop_after_fail = -1;          // us, for fault runs that need only the first failures

  initial begin
    if (!$value$plusargs("fault=%s", fault_name)) fault_name = "";
    if (fault_name != "") $display("planted fault: %s", fault_name);
    if (!$value$plusargs("stop_after_fail=%d", stop_after_fail)) stop_after_fail = -1;
  end

  function automatic bit stop_early();
    return stop_after_fail >= 0 && any_failure && $realtime - first_failure > stop_after_fail * 1us;
  endfunction

  function automatic bit fault(input string name);
    return fault_name == name;
  endfunction

  function automatic void check(input string name, input bit ok, input string what);
    if (!check_pass.exists(name)) begin
      check_pass[name] = 0;
      check_fail[name] = 0;
    end
    if (ok) begin
      check_pass[name]++;
    end else begin
      if (!any_failure) first_failure = $realtime;
      any_failure = 1'b1;
      if (check_fail[name] < 6) $display("FAIL %s at %0t: %s", name, $time, what);
      check_fail[name]++;
    end
  endfunction

  task automatic finish_checks();
    int passed = 0, failed = 0;
    foreach (check_pass[name]) begin
      if (check_fail[name] == 0 && check_pass[name] > 0) begin
        $display("PASS %-26s %0d evaluated", name, check_pass[name]);
        passed++;
      end else begin
        $display("FAIL %-26s %0d evaluated, %0d failed", name,
                 check_pass[name] + check_fail[name], check_fail[name]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endtask

  // SCRIPT READING
  string script_op;
  logic [31:0]  arg_a, arg_b, arg_c;
  logic [127:0] arg_d;

  function automatic int open_case(input string name);
    string path;
    int fd;
    if (!$value$plusargs("case=%s", path)) path = ".";
    fd = $fopen({path, "/", name}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s/%s", path, name);
      $display("0 passed, 1 failed");
      exit(1);
    end
    return fd;
  endfunction

  function automatic string case_file(input string name);
    string path;
    if (!$value$plusargs("case=%s", path)) path = ".";
    return {path, "/", name};
  endfunction

  // Skips the banner and reads one operation; returns 0 at the end of the file.
  function automatic bit next_op(input int fd);
    string line;
    int    n;
    while (!$feof(fd)) begin
      n = $fgets(line, fd);
      if (n <= 0) return 0;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      n = $sscanf(line, "%s %h %h %h %h", script_op, arg_a, arg_b, arg_c, arg_d);
      if (n != 5) begin
        $display("FAIL unparsed script line: %s", line);
        $display("0 passed, 1 failed");
        exit(1);
      end
      return 1;
    end
    return 0;
  endfunction
