`timescale 1ps / 1ps

// Directed test of the MDIO master against the clause 22 PHY model.
module tb_mdio;

  import "DPI-C" function void exit(input int code);

  localparam int SYS_PERIOD   = 8000;
  localparam int FRAME_CYCLES = 65 * 52;    // 64 bits and one released bit time
  localparam logic [4:0] PHY  = 5'd3;
  localparam logic [1:0] OP_WRITE = 2'd1, OP_READ = 2'd2;

  // CLOCK AND DUT
  logic clk = 0, rst = 1;

  always #(SYS_PERIOD / 2) clk = ~clk;

  logic        command = 0, clear_ignored = 0;
  logic [1:0]  command_op = 0;
  logic [4:0]  command_register = 0, phy_address = PHY;
  logic [15:0] command_data = 0;
  logic        busy, done, no_phy, ignored;
  logic [15:0] read_data;
  logic        mdc, mdio_out, mdio_oe, mdio;

  mdio_master u_dut (
      .clk, .rst, .command, .command_op, .command_register, .command_data, .phy_address,
      .clear_ignored, .busy, .done, .no_phy, .ignored, .read_data,
      .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  mdio_phy #(.ADDRESS(PHY)) u_phy (
      .reset(rst), .mdc, .master_out(mdio_out), .master_oe(mdio_oe), .mdio
  );

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  // The model's own errors are counted against the case that caused them.
  int model_errors = 0;

  task automatic check_model(input string what);
    check(u_phy.errors == model_errors, $sformatf("%s: %0d PHY model errors", what,
                                                  u_phy.errors - model_errors));
    model_errors = u_phy.errors;
  endtask

  // COMMANDS
  // Inputs change on the falling edge of sys_clk, like registered strobes.
  task automatic issue(input logic [1:0] op, input logic [4:0] register, input logic [15:0] data,
                       input logic clear = 1'b0);
    @(negedge clk);
    command          = 1'b1;
    command_op       = op;
    command_register = register;
    command_data     = data;
    clear_ignored    = clear;
    @(negedge clk);
    command       = 1'b0;
    clear_ignored = 1'b0;
  endtask

  // Counts the cycles after a falling edge of sys_clk in which BUSY is set.
  task automatic wait_idle(output int cycles);
    cycles = 0;
    while (busy && cycles < 4 * FRAME_CYCLES) begin
      cycles++;
      @(negedge clk);
    end
  endtask

  task automatic run(input logic [1:0] op, input logic [4:0] register, input logic [15:0] data,
                     output int cycles);
    issue(op, register, data);
    wait_idle(cycles);
  endtask

  task automatic write_phy(input logic [4:0] register, input logic [15:0] data);
    int cycles;
    run(OP_WRITE, register, data, cycles);
  endtask

  task automatic read_phy(input logic [4:0] register, output logic [15:0] data);
    int cycles;
    run(OP_READ, register, 16'h0, cycles);
    data = read_data;
  endtask

  // SEQUENCE
  initial begin
    int          cycles, frames_before, writes_before, reads_before, foreign_before;
    logic [15:0] value, previous;
    logic [15:0] patterns [8] = '{16'h8000, 16'h0001, 16'hA5C3, 16'h1140, 16'h7FFE, 16'hFFFF,
                                  16'h0000, 16'h0F0F};
    bit          stable;

    foreach (u_phy.registers[i]) u_phy.registers[i] = 16'h0;
    u_phy.registers[2] = 16'h2000;
    u_phy.registers[3] = 16'h5C91;

    // RESET STATE
    repeat (4) @(posedge clk);
    #1;
    check(mdc === 1'b0 && mdio_oe === 1'b0 && mdio === 1'b1 && busy === 1'b0 && done === 1'b0,
          "in reset MDC is low and MDIO released");
    @(negedge clk);
    rst = 0;
    repeat (20) @(posedge clk);
    check(mdc === 1'b0 && mdio_oe === 1'b0 && !busy && !done && !ignored && read_data == 0,
          "after reset MDC is low, MDIO released and the status clear");

    // WRITE AND READ
    run(OP_WRITE, 5'd0, 16'h1140, cycles);
    check(cycles == FRAME_CYCLES, $sformatf("a write keeps BUSY for %0d cycles, %0d expected",
                                            cycles, FRAME_CYCLES));
    check(done && !no_phy && u_phy.writes == 1 && u_phy.registers[0] == 16'h1140,
          $sformatf("write of 0x1140 to register 0: done %0b, PHY register %04h", done,
                    u_phy.registers[0]));
    check_model("write to register 0");

    run(OP_READ, 5'd0, 16'h0, cycles);
    check(cycles == FRAME_CYCLES, $sformatf("a read keeps BUSY for %0d cycles", cycles));
    check(done && !no_phy && read_data == 16'h1140 && u_phy.reads == 1,
          $sformatf("read of register 0 returns %04h, no_phy %0b", read_data, no_phy));
    check_model("read of register 0");

    read_phy(5'd2, value);
    check(value == 16'h2000, $sformatf("register 2 reads %04h", value));
    read_phy(5'd3, value);
    check(value == 16'h5C91, $sformatf("register 3 reads %04h", value));
    check_model("reads of registers 2 and 3");

    // EVERY REGISTER AT BOTH REPLY DELAYS
    // 312 ns is the latest read data of the MDIO timing budget, 300 ns of the PHY and
    // 12 ns of pins and board.
    foreach (patterns[i]) write_phy(5'(16 + i), patterns[i] ^ 16'(i << 4));
    check_model("writes of registers 16 to 23");
    for (int delay = 0; delay < 2; delay++) begin
      int mismatches = 0;
      u_phy.reply_delay = delay == 0 ? 0.0 : 312.0;
      for (int r = 0; r < 32; r++) begin
        read_phy(5'(r), value);
        if (value != u_phy.registers[r] || no_phy) begin
          mismatches++;
          $display("register %0d reads %04h, PHY holds %04h", r, value, u_phy.registers[r]);
        end
      end
      check(mismatches == 0, $sformatf("32 registers read with the reply %0.0f ns after MDC rising",
                                       u_phy.reply_delay));
      check_model($sformatf("reads with reply delay %0.0f ns", u_phy.reply_delay));
    end
    u_phy.reply_delay = 0.0;

    // NO PHY AT THE ADDRESS
    foreign_before = u_phy.foreign;
    writes_before  = u_phy.writes;
    phy_address    = 5'd4;
    read_phy(5'd2, value);
    check(value == 16'hFFFF && no_phy && done,
          $sformatf("read at an empty address returns %04h with no_phy %0b", value, no_phy));
    write_phy(5'd2, 16'h0BAD);
    check(!no_phy && u_phy.registers[2] == 16'h2000 && u_phy.writes == writes_before &&
          u_phy.foreign == foreign_before + 2 && u_phy.last_phy == 5'd4,
          "a write to an empty address leaves the PHY alone and clears no_phy");
    phy_address = PHY;
    read_phy(5'd2, value);
    check(value == 16'h2000 && !no_phy, "the next read at the PHY's address clears no_phy");
    check_model("empty address");

    // COMMANDS WHILE BUSY
    frames_before = u_phy.frames;
    previous      = u_phy.registers[21];
    issue(OP_WRITE, 5'd20, 16'h1234);
    repeat (100) @(posedge clk);
    issue(OP_READ, 5'd21, 16'h0);
    check(ignored, "a read while a write runs sets ignored");
    repeat (100) @(posedge clk);
    phy_address = 5'd9;
    issue(OP_WRITE, 5'd21, 16'h4321, 1'b1);
    check(ignored, "a clear in the cycle of an ignored command leaves ignored set");
    wait_idle(cycles);
    phy_address = PHY;
    check(u_phy.frames == frames_before + 1 && u_phy.registers[20] == 16'h1234 &&
          u_phy.registers[21] == previous && u_phy.last_phy == PHY,
          $sformatf("commands while busy leave the running write whole: %0d frames, last to %0d",
                    u_phy.frames - frames_before, u_phy.last_phy));
    issue(OP_READ, 5'd0, 16'h0, 1'b1);
    check(!ignored && busy, "an accepted command with a clear of ignored");
    wait_idle(cycles);
    check_model("commands while busy");

    // LAST BUSY CYCLE AND FIRST IDLE CYCLE
    frames_before = u_phy.frames;
    issue(OP_WRITE, 5'd22, 16'h00AA, 1'b1);
    while (!(u_dut.bit_index == 7'd64 && u_dut.phase == 6'd50)) @(posedge clk);
    @(negedge clk);
    command          = 1'b1;
    command_op       = OP_WRITE;
    command_register = 5'd23;
    command_data     = 16'h00BB;
    @(negedge clk);
    check(ignored && !busy && done, "a command in the last busy cycle is ignored");
    command_data = 16'h00CC;
    @(negedge clk);
    command = 1'b0;
    check(busy && !done, "a command in the first idle cycle starts a frame and clears done");
    wait_idle(cycles);
    check(u_phy.frames == frames_before + 2 && u_phy.registers[22] == 16'h00AA &&
          u_phy.registers[23] == 16'h00CC, "both accepted writes reached the PHY");
    check_model("last busy cycle");

    // INVALID OP
    frames_before = u_phy.frames;
    issue(2'd0, 5'd0, 16'h0, 1'b1);
    issue(2'd3, 5'd0, 16'h0);
    repeat (200) @(posedge clk);
    check(!busy && done && !ignored && u_phy.frames == frames_before && mdc == 1'b0,
          "OP 0 and OP 3 start nothing and leave the status alone");

    // READ DATA WHILE BUSY
    read_phy(5'd16, previous);
    issue(OP_READ, 5'd17, 16'h0);
    stable = 1'b1;
    while (busy) begin
      @(posedge clk);
      #1;
      if (busy && read_data != previous) stable = 1'b0;
      if (!busy && !done) stable = 1'b0;
    end
    check(stable && read_data == u_phy.registers[17],
          "read_data holds the last read until done rises with the new data");
    check_model("read data while busy");

    // RESET IN MID-FRAME
    // The reset lands while MDC is low, so no runt high time reaches the PHY.
    frames_before = u_phy.frames;
    issue(OP_WRITE, 5'd24, 16'hDEAD);
    while (!(u_dut.bit_index == 7'd40 && u_dut.phase == 6'd10)) @(posedge clk);
    #1000 rst = 1;
    #1;
    check(mdc === 1'b0 && mdio_oe === 1'b0 && !busy, "a reset in mid-frame releases MDIO at once");
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 0;
    write_phy(5'd25, 16'hBEEF);
    check(u_phy.cut == 1 && u_phy.frames == frames_before + 1 && u_phy.registers[24] == 16'h0 &&
          u_phy.registers[25] == 16'hBEEF,
          $sformatf("after a reset in mid-frame the PHY sees %0d cut and %0d whole frames",
                    u_phy.cut, u_phy.frames - frames_before));
    check_model("reset in mid-frame");

    check(!u_phy.in_frame && u_phy.cut == 1, "no frame left open");
    $display("PHY model: %0d frames, %0d reads, %0d writes, %0d to other addresses, %0d cut",
             u_phy.frames, u_phy.reads, u_phy.writes, u_phy.foreign, u_phy.cut);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed == 0 ? 0 : 1);
  end

  initial begin
    #20ms;
    $display("FAIL  bench time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fflush();
    exit(1);
  end

endmodule
