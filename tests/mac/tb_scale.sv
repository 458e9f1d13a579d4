`timescale 1ns / 1ps

module tb_scale;

  `include "mac_check.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.425 clk = ~clk;

  logic          start = 1'b0, bound_valid = 1'b0, done;
  logic          bound_write = 1'b0;
  logic [3:0]    bound_antenna = '0;
  logic [31:0]   bound_data = '0;
  logic [3:0]    coef_antenna;
  logic [11:0]   coef_read, coef_early;
  logic [191:0]  coef_bound = '0;
  logic [16:0]   mantissa;
  logic [5:0]    exponent;

  mac_scale dut (
    .clk(clk), .rst(rst), .start(start), .bound_valid(bound_valid),
    .bound_write(bound_write), .bound_antenna(bound_antenna), .bound_data(bound_data),
    .coef_antenna(coef_antenna), .coef_read(coef_read), .done(done),
    .mantissa(mantissa), .exponent(exponent)
  );

  // CALIBRATION READ PORT
  // B_a of the 192-bit vector a cycle after the address, as the calibration answers. The
  // planted fault "coef_late" answers a cycle later.
  always @(posedge clk) begin
    coef_early <= coef_bound[12*coef_antenna +: 12];
    coef_read  <= fault("coef_late") ? coef_early : coef_bound[12*coef_antenna +: 12];
  end

  // BOUND STREAM
  // One antenna a cycle from antenna 0, as the weight store sends them after a freeze. The
  // planted fault "stream_shift" sends antenna a + 1's bound with address a.
  task automatic stream(input logic [511:0] bounds);
    for (int a = 0; a < 16; a++) begin
      bound_write   <= 1'b1;
      bound_antenna <= 4'(a);
      bound_data    <= bounds[32 * ((a + int'(fault("stream_shift"))) % 16) +: 32];
      @(posedge clk);
    end
    bound_write <= 1'b0;
  endtask

  // RUNS
  // One freeze a line: bound_valid, S_a, B_a and the model's mantissa and exponent.
  initial begin
    int fd, n, runs = 0, longest = 0;
    string line;
    logic [31:0]  valid, want_m, want_e;
    logic [511:0] ws;
    logic [191:0] cs;
    fd = open_case("scale_runs.txt");
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    while (!$feof(fd)) begin
      int wait_cycles;
      bit seen;
      wait_cycles = 0;
      n = $fgets(line, fd);
      if (n <= 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h %h %h %h %h", valid, ws, cs, want_m, want_e) != 5) begin
        check("script", 1'b0, line);
        continue;
      end
      if (fault("mantissa")) want_m ^= 32'h1;
      if (fault("zero") && want_m == 0) ws = {16{32'd1000}};
      // A line without bound_valid streams a decoy, which the scale must not take. The
      // start comes three cycles after the last word, as the calibration's freeze_done does.
      coef_bound <= cs;
      stream(ws);
      repeat (3) @(posedge clk);
      bound_valid <= valid[0];
      start <= !(fault("start_missing") && runs == 5);
      @(posedge clk);
      start <= 1'b0;
      // a stream during the computation writes the other bank
      fork
        stream(~ws);
      join_none
      seen = 1'b0;
      while (!seen && wait_cycles < 400) begin
        @(posedge clk);
        seen = done;
        wait_cycles++;
      end
      runs++;
      if (wait_cycles > longest) longest = wait_cycles;
      check("scale.done", seen, $sformatf("run %0d: no done in 400 cycles", runs));
      check("scale.latency", wait_cycles <= 172,
            $sformatf("run %0d: done %0d cycles after start, 172 available", runs, wait_cycles));
      check("scale.value", mantissa == want_m[16:0] && (want_m == 0 || exponent == want_e[5:0]),
            $sformatf("run %0d (bound_valid %0d): c = %0d 2^-%0d, expected %0d 2^-%0d", runs,
                      valid[0], mantissa, exponent, want_m, want_e));
      if (want_m == 0) check("scale.zero", mantissa == 0, $sformatf("run %0d: c = %0d", runs, mantissa));
      // the result holds until the next start
      if (fault("restart") && runs == 9) begin
        stream(~ws);
        bound_valid <= 1'b1;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
      end
      repeat (200) @(posedge clk);
      check("scale.hold", mantissa == want_m[16:0], $sformatf("run %0d: mantissa moved", runs));
    end

    // RESET
    // The RAM keeps the last set's bounds through a reset, but a start without a set after
    // the reset must give c = 0. The planted fault "no_reset" leaves the reset out.
    begin
      int wait_cycles = 0;
      bit seen = 1'b0;
      rst <= !fault("no_reset");
      repeat (4) @(posedge clk);
      rst <= 1'b0;
      repeat (4) @(posedge clk);
      stream({16{32'd1000}});
      repeat (3) @(posedge clk);
      bound_valid <= 1'b0;
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      while (!seen && wait_cycles < 400) begin
        @(posedge clk);
        seen = done;
        wait_cycles++;
      end
      check("scale.reset_zero", seen && mantissa == 0,
            $sformatf("start without a set after a reset: done %0b, c = %0d", seen, mantissa));
    end

    $display("%0d runs, longest %0d cycles from start to done", runs, longest);
    finish_checks();
  end

endmodule
