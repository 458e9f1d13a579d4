`timescale 1ps / 1ps

module tb_qam_map;

  localparam int USERS  = 6;
  localparam int PERIOD = 10851;

  `include "tb_check.svh"

  // DUT
  logic                 clk = 1'b0, rst = 1'b1;
  logic                 in_valid = 1'b0;
  logic [8*USERS-1:0]   index = '0;
  logic                 out_valid;
  logic [5*USERS-1:0]   level_i, level_q;

  always #(PERIOD / 2) clk = ~clk;

  qam_map #(.USERS(USERS)) dut (
      .clk(clk), .rst(rst), .in_valid(in_valid), .index(index),
      .out_valid(out_valid), .level_i(level_i), .level_q(level_q)
  );

  // EXPECTED LEVELS
  logic [9:0] levels [256];
  string      table_file;

  initial begin
    if (!$value$plusargs("table=%s", table_file)) table_file = "tests/cases/tx/qam_levels.hex";
    $readmemh(table_file, levels);
    if (fault("table")) levels[8'h5a] ^= 10'h001;
  end

  // MONITOR
  // Inputs are taken at the edge and the registered outputs just after it.
  logic               sent_valid = 1'b0;
  logic [8*USERS-1:0] sent_index;
  bit                 skip_next = 1'b0;
  int                 seen [256];

  always @(posedge clk) begin
    logic [4:0]         got_i, got_q, want_i, want_q;
    logic               got_valid, edge_valid;
    logic [8*USERS-1:0] edge_index;
    edge_valid = in_valid;
    edge_index = index;
    #1;
    sent_valid = edge_valid;
    sent_index = edge_index;
    got_valid  = out_valid;
    if (fault("valid") && sent_index[7:0] == 8'h80) got_valid = ~got_valid;
    if (!rst && !skip_next) begin
      check("qam.valid", got_valid == sent_valid,
            $sformatf("out_valid %0b, in_valid a cycle before %0b", got_valid, sent_valid));
      if (sent_valid) begin
        for (int u = 0; u < USERS; u++) begin
          logic [7:0] x;
          x      = sent_index[8*u +: 8];
          got_i  = level_i[5*u +: 5];
          got_q  = level_q[5*u +: 5];
          if (fault("levels") && x == 8'h3c && u == 2) got_i ^= 5'h02;
          {want_i, want_q} = levels[x];
          check("qam.levels", got_i == want_i && got_q == want_q,
                $sformatf("user %0d index %02h: got %0d %0d, model %0d %0d", u, x,
                          $signed(got_i), $signed(got_q), $signed(want_i), $signed(want_q)));
          seen[x]++;
        end
      end
    end
    skip_next  = 1'b0;
  end

  // STIMULUS
  // Every user sees all 256 indices, each user at its own offset.
  task automatic drive(input int step, input bit valid);
    #(PERIOD / 8);
    if (fault("cover") && step == 16) step = 17;
    in_valid = valid;
    for (int u = 0; u < USERS; u++) index[8*u +: 8] = 8'((step + 43 * u) & 255);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #(PERIOD / 8) rst = 1'b0;
    @(posedge clk);

    for (int step = 0; step < 256; step++) begin
      drive(step, 1'b1);
      @(posedge clk);
    end
    for (int step = 0; step < 40; step++) begin
      drive(step * 7, (step % 3) != 0);
      @(posedge clk);
    end

    // reset in mid-traffic, then valid in the first cycle after it
    drive(17, 1'b1);
    @(posedge clk);
    #(PERIOD / 3) rst = 1'b1;
    skip_next = 1'b1;
    #(PERIOD / 4);
    check("qam.reset", out_valid == 1'b0 && !fault("reset"), "out_valid during reset");
    @(posedge clk);
    check("qam.reset", out_valid == 1'b0, "out_valid during reset");
    drive(200, 1'b0);
    @(posedge clk);
    #(PERIOD / 8) rst = 1'b0;
    drive(99, 1'b1);
    @(posedge clk);
    #2;
    check("qam.after_reset", out_valid && !fault("after_reset") && {level_i[4:0], level_q[4:0]} == levels[99],
          "first index after the reset");
    drive(100, 1'b1);
    @(posedge clk);
    drive(0, 1'b0);
    repeat (3) @(posedge clk);

    for (int x = 0; x < 256; x++) check("qam.all_indices", seen[x] >= USERS, $sformatf("index %02h seen %0d times", x, seen[x]));
    finish_checks();
  end

endmodule
