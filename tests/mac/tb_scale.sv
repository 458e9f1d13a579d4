`timescale 1ns / 1ps

module tb_scale;

  `include "mac_check.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.425 clk = ~clk;

  logic          start = 1'b0, bound_valid = 1'b0, done;
  logic [511:0]  weight_bound = '0;
  logic [191:0]  coef_bound = '0;
  logic [16:0]   mantissa;
  logic [5:0]    exponent;

  mac_scale dut (
    .clk(clk), .rst(rst), .start(start), .bound_valid(bound_valid),
    .weight_bound(weight_bound), .coef_bound(coef_bound), .done(done),
    .mantissa(mantissa), .exponent(exponent)
  );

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
      bound_valid <= valid[0];
      weight_bound <= ws;
      coef_bound <= cs;
      start <= !(fault("start_missing") && runs == 5);
      @(posedge clk);
      start <= 1'b0;
      // the store moves its bound output after the start when no set was frozen
      if (!valid[0]) weight_bound <= ~ws;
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
        bound_valid <= 1'b1;
        weight_bound <= ~ws;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
      end
      repeat (200) @(posedge clk);
      check("scale.hold", mantissa == want_m[16:0], $sformatf("run %0d: mantissa moved", runs));
    end
    $display("%0d runs, longest %0d cycles from start to done", runs, longest);
    finish_checks();
  end

endmodule
