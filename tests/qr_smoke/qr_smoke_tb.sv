// Smoke bench: one 100-block set through qr_engine against the model's weights.
module qr_smoke_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        start;
  logic [1:0]  mode;
  logic [17:0] sigma2, gain;
  logic        ch_rd_en, w_valid, busy, done;
  logic [13:0] ch_rd_addr, w_addr;
  logic [33:0] ch_rd_data, w_data;

  qr_engine dut (.*);

  // CHANNEL STORE
  logic [33:0] channel [0:9599];
  logic [33:0] expected [0:9599];
  logic [33:0] got [0:9599];
  logic [33:0] rd_q;

  always_ff @(posedge clk) begin
    rd_q <= channel[ch_rd_addr];
    ch_rd_data <= rd_q;
  end

  // WEIGHT STORE
  int writes = 0;
  always_ff @(posedge clk) begin
    if (w_valid) begin
      got[w_addr] <= w_data;
      writes <= writes + 1;
    end
  end

  initial begin
    string dir;
    int fd, m, s2, g, passed, failed, cycles;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/h.hex"}, channel);
    $readmemh({dir, "/w.hex"}, expected);
    fd = $fopen({dir, "/params.txt"}, "r");
    void'($fscanf(fd, "%d %d %d", m, s2, g));
    $fclose(fd);
    mode = 2'(m);
    sigma2 = 18'(s2);
    gain = 18'(g);
    start = 1'b0;
    for (int i = 0; i < 9600; i++) got[i] = 'x;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    while (!done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (3) @(posedge clk);
    passed = 0;
    failed = 0;
    for (int i = 0; i < 9600; i++) begin
      if (got[i] === expected[i]) passed++;
      else begin
        if (failed < 12) $display("mismatch word %0d (block %0d user %0d antenna %0d): got %h expected %h",
                                  i, i / 96, (i % 96) / 16, i % 16, got[i], expected[i]);
        failed++;
      end
    end
    $display("set cycles %0d, writes %0d", cycles, writes);
    $writememh({dir, "/got.hex"}, got);
    if (!done && cycles >= 20000) failed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
