  // CHECK BOOKKEEPING
  // A check passes when it was evaluated and never failed. The summary counts
  // checks, and the make target requires all of them. The counts live in a class
  // because Verilator inlines every module task at each call site.
  import "DPI-C" function void exit(input int code);

  class check_counts;
    static int passes[string];
    static int failures[string];

    static function void count(input string name, input bit ok, input string what, input realtime now);
      if (!passes.exists(name)) begin
        passes[name]   = 0;
        failures[name] = 0;
      end
      if (ok) begin
        passes[name]++;
      end else begin
        if (failures[name] < 6) $display("FAIL %s at %0.3f us: %s", name, now / 1.0e6, what);
        failures[name]++;
      end
    endfunction

    static function void summary();
      int passed = 0, failed = 0;
      foreach (passes[name]) begin
        if (failures[name] == 0 && passes[name] > 0) begin
          $display("PASS %-30s %0d evaluated", name, passes[name]);
          passed++;
        end else begin
          $display("FAIL %-30s %0d evaluated, %0d failed", name, passes[name] + failures[name],
                   failures[name]);
          failed++;
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
      exit(failed == 0 ? 0 : 1);
    endfunction
  endclass

  function automatic void check(input string name, input bit ok, input string what);
    check_counts::count(name, ok, what, $realtime);
  endfunction

  function automatic void finish_checks();
    check_counts::summary();
  endfunction
