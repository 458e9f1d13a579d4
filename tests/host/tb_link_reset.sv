`timescale 1ps / 1ps

// Directed reset cases for the register handshake between sys_clk and core_clk.
module tb_link_reset;

  parameter bit PAIR_RESET = 1'b1;

  import "DPI-C" function void exit(input int code);

  localparam int SYS_PERIOD  = 8000;
  localparam int CORE_PERIOD = 10851;

  localparam logic [2:0] ST_OK      = 3'd0;
  localparam logic [2:0] ST_TIMEOUT = 3'd1;
  localparam logic [2:0] ST_ABORTED = 3'd4;

  // CLOCKS AND RESETS
  logic sys_clk = 1'b0, core_clk = 1'b0;
  logic sys_rst = 1'b1, core_rst = 1'b1;
  bit   core_running = 1'b1;

  always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  always begin
    #(CORE_PERIOD / 2);
    if (core_running) core_clk = ~core_clk;
  end

  // HOST END
  logic        start = 1'b0, we = 1'b0;
  logic [16:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        busy, done;
  logic [2:0]  status;
  logic [31:0] rdata;

  logic        link_req, link_we, link_hold, link_ack, link_ready;
  logic [16:0] link_addr;
  logic [31:0] link_wdata, link_rdata;
  logic [1:0]  link_status;

  reg_link_host #(.PAIR_RESET(PAIR_RESET)) u_host (
      .clk(sys_clk), .rst(sys_rst),
      .start(start), .we(we), .addr(addr), .wdata(wdata),
      .busy(busy), .done(done), .status(status), .rdata(rdata),
      .link_req(link_req), .link_we(link_we), .link_addr(link_addr), .link_wdata(link_wdata),
      .link_hold(link_hold), .link_ack(link_ack), .link_ready(link_ready),
      .link_status(link_status), .link_rdata(link_rdata)
  );

  // FAR END
  logic        bus_req, bus_we, bus_ack;
  logic [16:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  reg_link_target #(.PAIR_RESET(PAIR_RESET)) u_target (
      .clk(core_clk), .rst(core_rst),
      .link_req(link_req), .link_we(link_we), .link_addr(link_addr), .link_wdata(link_wdata),
      .link_hold(link_hold), .link_ack(link_ack), .link_ready(link_ready),
      .link_status(link_status), .link_rdata(link_rdata),
      .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
      .bus_ack(bus_ack), .bus_status(2'd0), .bus_rdata(bus_rdata)
  );

  // REGISTER MODEL
  // Sixteen registers reset with core_clk. A write to address 5 stands for the capture
  // arm. The strobe counters belong to the bench and survive every reset.
  logic [31:0] regs [16];
  int          ack_delay = 1;
  int          ack_count;
  bit          ack_pending;
  int          far_strobes = 0, far_arms = 0;
  int          strobes_in_reset = 0;

  always @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int i = 0; i < 16; i++) regs[i] <= '0;
      bus_ack     <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      if (bus_req) begin
        far_strobes++;
        if (bus_we && bus_addr == 17'd5) far_arms++;
        if (bus_we) regs[bus_addr[3:0]] <= bus_wdata;
        bus_rdata   <= regs[bus_addr[3:0]];
        ack_pending <= 1'b1;
        ack_count   <= ack_delay;
      end else if (ack_pending) begin
        if (ack_count <= 1) begin
          bus_ack     <= 1'b1;
          ack_pending <= 1'b0;
        end else begin
          ack_count <= ack_count - 1;
        end
      end
    end
  end

  always @(posedge core_clk) if (core_rst && bus_req) strobes_in_reset++;

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  // ACCESS TASKS
  // Completions are counted here, so a task that is busy elsewhere cannot miss one.
  int          done_count = 0, launch_mark = 0;
  logic [2:0]  last_status;
  logic [31:0] last_rdata;

  always @(posedge sys_clk) begin
    if (done) begin
      done_count  <= done_count + 1;
      last_status <= status;
      last_rdata  <= rdata;
    end
  end

  task automatic sys_cycles(input int n);
    repeat (n) @(posedge sys_clk);
  endtask

  task automatic launch(input bit write, input logic [16:0] address, input logic [31:0] data);
    while (busy) @(posedge sys_clk);
    #1;
    launch_mark = done_count;
    start = 1'b1;
    we    = write;
    addr  = address;
    wdata = data;
    @(posedge sys_clk);
    #1 start = 1'b0;
  endtask

  task automatic finish(output logic [2:0] result, output logic [31:0] value, output int cycles);
    cycles = 0;
    while (done_count == launch_mark) begin
      @(posedge sys_clk);
      cycles++;
      if (cycles > 20000) begin
        $display("FAIL  access never ended");
        failed++;
        exit(1);
      end
    end
    result = last_status;
    value  = last_rdata;
  endtask

  task automatic access(input bit write, input logic [16:0] address, input logic [31:0] data,
                        output logic [2:0] result, output logic [31:0] value);
    int cycles;
    launch(write, address, data);
    finish(result, value, cycles);
  endtask

  task automatic reset_both();
    sys_rst  <= 1'b1;
    core_rst <= 1'b1;
    sys_cycles(10);
    @(posedge sys_clk) sys_rst <= 1'b0;
    @(posedge core_clk) core_rst <= 1'b0;
    sys_cycles(400);
  endtask

  task automatic pulse_core_reset(input int core_cycles);
    @(posedge core_clk) core_rst <= 1'b1;
    repeat (core_cycles) @(posedge core_clk);
    core_rst <= 1'b0;
  endtask

  // Writes register 1 and so on, ending with a write to address 5 (capture arm).
  task automatic run_accesses(input int count);
    logic [2:0]  result;
    logic [31:0] value;
    for (int i = 0; i < count - 1; i++) begin
      if (i % 2 == 0) access(1'b1, 17'd1, 32'h1000 + i, result, value);
      else access(1'b0, 17'd1, 32'h0, result, value);
      check(result == ST_OK, $sformatf("setup access %0d ends OK", i));
    end
    access(1'b1, 17'd5, 32'h1, result, value);
    check(result == ST_OK, "arm write ends OK");
  endtask

  // CASES
  task automatic idle_core_reset(input int count);
    int          base;
    logic [2:0]  result;
    logic [31:0] value;
    reset_both();
    run_accesses(count);
    base = far_strobes;
    sys_cycles(50);
    pulse_core_reset(20);
    sys_cycles(600);
    check(far_strobes == base,
          $sformatf("%0d accesses, core reset at idle: no access repeated (%0d extra)",
                    count, far_strobes - base));
    access(1'b0, 17'd5, 32'h0, result, value);
    check(result == ST_OK && value == 32'h0,
          $sformatf("%0d accesses, core reset at idle: next read OK with reset value", count));
    check(far_strobes == base + 1,
          $sformatf("%0d accesses, core reset at idle: next read reaches the far end once", count));
  endtask

  task automatic mid_access_core_reset(input int count, input bit after_strobe);
    int          base, cycles, at_reset;
    logic [2:0]  result;
    logic [31:0] value;
    string       when;
    when = after_strobe ? "after the far strobe" : "before the far strobe";
    reset_both();
    run_accesses(count);
    base    = far_strobes;
    ack_delay = 40;
    launch(1'b1, 17'd5, 32'h1);
    if (after_strobe) wait (far_strobes == base + 1);
    else sys_cycles(1);
    at_reset = far_strobes;
    pulse_core_reset(20);
    finish(result, value, cycles);
    ack_delay = 1;
    check(result == ST_ABORTED,
          $sformatf("%0d accesses, core reset %s: access ends ABORTED (status %0d)", count,
                    when, result));
    sys_cycles(600);
    check(far_strobes == at_reset,
          $sformatf("%0d accesses, core reset %s: nothing repeated (%0d extra)", count,
                    when, far_strobes - at_reset));
    access(1'b0, 17'd1, 32'h0, result, value);
    check(result == ST_OK && far_strobes == at_reset + 1,
          $sformatf("%0d accesses, core reset mid-access: next access OK and single", count));
  endtask

  task automatic first_cycle_after_core_reset(input int count);
    int          base, cycles;
    logic [2:0]  result;
    logic [31:0] value;
    reset_both();
    run_accesses(count);
    base = far_strobes;
    pulse_core_reset(20);
    launch_mark = done_count;
    // start is sampled on the first sys_clk edge after the release
    start = 1'b1;
    we    = 1'b1;
    addr  = 17'd2;
    wdata = 32'hCAFE_0001;
    @(posedge sys_clk);
    #1 start = 1'b0;
    finish(result, value, cycles);
    check(result == ST_OK, $sformatf("%0d accesses, write in first cycle after core reset ends OK (status %0d)", count, result));
    access(1'b0, 17'd2, 32'h0, result, value);
    check(result == ST_OK && value == 32'hCAFE_0001,
          $sformatf("%0d accesses, first-cycle write reads back", count));
    check(far_strobes == base + 2,
          $sformatf("%0d accesses, first-cycle write: two far strobes for two accesses (%0d)",
                    count, far_strobes - base));
  endtask

  task automatic idle_sys_reset(input int count);
    int          base;
    logic [2:0]  result;
    logic [31:0] value;
    reset_both();
    run_accesses(count);
    base = far_strobes;
    sys_cycles(50);
    @(posedge sys_clk) sys_rst <= 1'b1;
    sys_cycles(10);
    sys_rst <= 1'b0;
    launch_mark = done_count;
    // start is sampled on the first sys_clk edge after the release
    start = 1'b1;
    we    = 1'b0;
    addr  = 17'd1;
    @(posedge sys_clk);
    #1 start = 1'b0;
    begin
      int cycles;
      finish(result, value, cycles);
    end
    check(result == ST_OK,
          $sformatf("%0d accesses, read in first cycle after sys reset ends OK", count));
    check(value == 32'h1000 + ((count - 2) / 2) * 2 || count == 1,
          $sformatf("%0d accesses, core registers keep their values over a sys reset", count));
    sys_cycles(600);
    check(far_strobes == base + 1,
          $sformatf("%0d accesses, sys reset at idle: only the new read reaches the far end (%0d)",
                    count, far_strobes - base));
  endtask

  task automatic mid_access_sys_reset();
    int          base;
    logic [2:0]  result;
    logic [31:0] value;
    reset_both();
    run_accesses(3);
    base    = far_strobes;
    ack_delay = 40;
    launch(1'b1, 17'd5, 32'h1);
    wait (far_strobes == base + 1);
    @(posedge sys_clk) sys_rst <= 1'b1;
    sys_cycles(10);
    sys_rst   <= 1'b0;
    ack_delay = 1;
    sys_cycles(800);
    check(far_strobes == base + 1, "sys reset mid-access: the access is not repeated");
    access(1'b0, 17'd1, 32'h0, result, value);
    check(result == ST_OK && far_strobes == base + 2,
          "sys reset mid-access: next access OK and single");
  endtask

  task automatic stopped_core_clock();
    int          base, cycles;
    logic [2:0]  result;
    logic [31:0] value;
    reset_both();
    run_accesses(3);
    base = far_strobes;
    core_running = 1'b0;
    launch(1'b1, 17'd5, 32'h1);
    finish(result, value, cycles);
    check(result == ST_TIMEOUT && cycles >= 4095 && cycles <= 4100,
          $sformatf("stopped core_clk: TIMEOUT after %0d sys_clk cycles", cycles));
    sys_cycles(100);
    core_running = 1'b1;
    sys_cycles(800);
    check(far_strobes == base, "stopped core_clk: the timed-out write never takes effect");
    access(1'b0, 17'd1, 32'h0, result, value);
    check(result == ST_OK && far_strobes == base + 1,
          "stopped core_clk: next access after the clock returns is OK");
  endtask

  task automatic long_core_reset();
    int          base, cycles;
    logic [2:0]  result;
    logic [31:0] value;
    reset_both();
    run_accesses(3);
    base = far_strobes;
    @(posedge core_clk) core_rst <= 1'b1;
    sys_cycles(10);
    launch(1'b1, 17'd5, 32'h1);
    finish(result, value, cycles);
    check(result == ST_TIMEOUT && cycles >= 4095 && cycles <= 4100,
          $sformatf("core held in reset: TIMEOUT after %0d sys_clk cycles", cycles));
    @(posedge core_clk) core_rst <= 1'b0;
    sys_cycles(800);
    check(far_strobes == base, "core held in reset: the write never takes effect");
  endtask

  // The core reset ends on the last core_clk edge before a hold ends, which the far end
  // then misses, so an access that waits through the reset launches only after the next
  // hold. The phase of the two clocks moves from one try to the next.
  task automatic ready_after_core_reset();
    longint      hold_end, reset_end, wait_time, longest;
    logic [2:0]  result;
    logic [31:0] value;
    int          cycles;
    longest = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      reset_both();
      sys_cycles(attempt);
      @(posedge core_clk) core_rst <= 1'b1;
      sys_cycles(300);
      launch(1'b0, 17'd1, 32'h0);
      @(posedge link_hold);
      hold_end = $time + 16 * SYS_PERIOD;
      do @(posedge core_clk); while ($time <= hold_end - CORE_PERIOD);
      #1 core_rst = 1'b0;
      reset_end = $time;
      @(link_req);
      wait_time = $time - reset_end;
      if (wait_time > longest) longest = wait_time;
      finish(result, value, cycles);
      check(result == ST_OK && wait_time <= 155 * SYS_PERIOD,
            $sformatf("core reset ending %0d ps before a hold ends: access launched %0.1f sys_clk cycles after it, status %0d",
                      hold_end - reset_end, real'(wait_time) / SYS_PERIOD, result));
    end
    $display("longest launch after a core reset: %0.1f sys_clk cycles", real'(longest) / SYS_PERIOD);
    check(longest >= 151 * SYS_PERIOD, "a core reset at the worst phase waits at least 151 sys_clk cycles");
  endtask

  // SEQUENCE
  initial begin
    idle_core_reset(3);
    idle_core_reset(4);
    mid_access_core_reset(3, 1'b0);
    mid_access_core_reset(4, 1'b0);
    mid_access_core_reset(3, 1'b1);
    mid_access_core_reset(4, 1'b1);
    first_cycle_after_core_reset(3);
    first_cycle_after_core_reset(4);
    idle_sys_reset(3);
    idle_sys_reset(4);
    mid_access_sys_reset();
    stopped_core_clock();
    long_core_reset();
    if (PAIR_RESET) ready_after_core_reset();
    check(strobes_in_reset == 0, "no far strobe while core_clk is in reset");

    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed == 0 ? 0 : 1);
  end

endmodule
