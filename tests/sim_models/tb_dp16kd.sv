// DP16KD model in x18 mode, written from the primitive's documented behaviour.
`timescale 1ps / 1fs
module tb_dp16kd;

  localparam int HALF_A = 5000;
  localparam int HALF_B = 3685;                  // never an edge in the same step as clk_a
  localparam int OFFSET_B = 1233;
  localparam int LOOK = 100;                     // after an input change, before the edge
  localparam longint TIME_LIMIT = 64'd2_000_000_000;

  localparam logic [2:0] SEL_A = 3'b011;
  localparam logic [2:0] SEL_B = 3'b110;

  localparam logic [9:0] P = 10'h155, Q = 10'h2aa, R = 10'h0f0, S = 10'h30f;
  localparam logic [17:0] DATA_P = 18'h2a5a5, DATA_Q = 18'h15a5a, DATA_R = 18'h3c30f, DATA_S = 18'h0c3f0;

  // CHECK NAMES
  localparam int POWER_UP = 0, ADDRESS = 1, NOREG_LATENCY = 2, OUTREG_LATENCY = 3, OUTREG_OCE = 4,
                 NOREG_CE_HOLD = 5, OUTREG_CE_HOLD = 6, BYTE_ENABLE = 7, WRITE_ENABLE = 8,
                 CS_WRITE = 9, CS_READ = 10, NOREG_RESET = 11, NOREG_RESET_NO_CE = 12,
                 OUTREG_RESET = 13, READ_AFTER_WRITE = 14, NORMAL_WRITE = 15, CHECKS = 16;

  function automatic string check_name(int id);
    case (id)
      POWER_UP:          return "power_up";
      ADDRESS:           return "address";
      NOREG_LATENCY:     return "noreg_latency";
      OUTREG_LATENCY:    return "outreg_latency";
      OUTREG_OCE:        return "outreg_oce";
      NOREG_CE_HOLD:     return "noreg_ce_hold";
      OUTREG_CE_HOLD:    return "outreg_ce_hold";
      BYTE_ENABLE:       return "byte_enable";
      WRITE_ENABLE:      return "write_enable";
      CS_WRITE:          return "csdecode_write";
      CS_READ:           return "csdecode_read";
      NOREG_RESET:       return "noreg_reset";
      NOREG_RESET_NO_CE: return "noreg_reset_without_ce";
      OUTREG_RESET:      return "outreg_reset";
      READ_AFTER_WRITE:  return "read_after_write";
      NORMAL_WRITE:      return "normal_write";
      default:           return "unknown";
    endcase
  endfunction

  function automatic string phase_name(int index);
    return index == 0 ? "one_clock" : "two_clocks";
  endfunction

  // CLOCKS
  // Both ports run on clk_a in the first phase and on their own clocks in the second.
  logic clk_a = 1'b0;
  logic clk_b_own = 1'b0;
  logic shared = 1'b1;
  wire  clk_b = shared ? clk_a : clk_b_own;

  always #(HALF_A) clk_a = ~clk_a;

  initial begin
    #(OFFSET_B);
    forever #(HALF_B) clk_b_own = ~clk_b_own;
  end

  // PORTS
  logic        ce_a = 1'b0, we_a = 1'b0;
  logic [13:0] ad_a = '0;
  logic [17:0] di_a = '0;
  logic [2:0]  cs_a = SEL_A;
  logic        ce_b = 1'b0, oce_b = 1'b0, rst_b = 1'b0;
  logic [13:0] ad_b = '0;
  logic [2:0]  cs_b = SEL_B;

  wire [17:0] doa_noreg, dob_noreg, dob_outreg, dob_select;

  // RAMS UNDER TEST
  // All three see the same port inputs. Only the third decodes its chip selects.
  dp16kd_x18 #(.REGMODE_B("NOREG"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000")) u_noreg (
      .clk_a(clk_a), .ce_a(ce_a), .we_a(we_a), .cs_a(3'b000), .ad_a(ad_a), .di_a(di_a), .do_a(doa_noreg),
      .clk_b(clk_b), .ce_b(ce_b), .oce_b(oce_b), .rst_b(rst_b), .cs_b(3'b000), .ad_b(ad_b), .do_b(dob_noreg)
  );

  dp16kd_x18 #(.REGMODE_B("OUTREG"), .CSDECODE_A("0b000"), .CSDECODE_B("0b000")) u_outreg (
      .clk_a(clk_a), .ce_a(ce_a), .we_a(we_a), .cs_a(3'b000), .ad_a(ad_a), .di_a(di_a), .do_a(),
      .clk_b(clk_b), .ce_b(ce_b), .oce_b(oce_b), .rst_b(rst_b), .cs_b(3'b000), .ad_b(ad_b), .do_b(dob_outreg)
  );

  dp16kd_x18 #(.REGMODE_B("NOREG"), .CSDECODE_A("0b011"), .CSDECODE_B("0b110")) u_select (
      .clk_a(clk_a), .ce_a(ce_a), .we_a(we_a), .cs_a(cs_a), .ad_a(ad_a), .di_a(di_a), .do_a(),
      .clk_b(clk_b), .ce_b(ce_b), .oce_b(oce_b), .rst_b(rst_b), .cs_b(cs_b), .ad_b(ad_b), .do_b(dob_select)
  );

  // EXPECTED CONTENTS
  logic [17:0] ref_mem [1024];                   // u_noreg and u_outreg
  logic [17:0] ref_sel [1024];                   // u_select

  function automatic logic [17:0] merge(logic [17:0] old, logic [17:0] data, logic [1:0] enables);
    return {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
  endfunction

  // RESULTS
  int phase = 0;
  int compared [2][CHECKS];
  int wrong [2][CHECKS];
  int passed = 0;
  int failed = 0;

  task automatic expect_word(input int id, input string what, input logic [17:0] seen, input logic [17:0] want);
    compared[phase][id]++;
    if (seen !== want) begin
      wrong[phase][id]++;
      if (wrong[phase][id] <= 4)
        $display("  %s.%s: %s is %h at %t, expected %h", phase_name(phase), check_name(id), what,
                 seen, $time, want);
    end
  endtask

  // PORT A
  // A step sets the inputs at a falling edge, writes or reads at the rising edge and
  // returns at the next falling edge with the inputs idle.
  longint a_fall = -1;
  int     a_writes = 0;
  logic [17:0] seen_a;

  task automatic a_step(input logic ce, input logic we, input logic [1:0] enables, input logic [9:0] word,
                        input logic [17:0] data, input logic [2:0] chip = SEL_A);
    if (longint'($time) != a_fall) @(negedge clk_a);
    ce_a = ce;
    we_a = we;
    ad_a = {word, 2'($urandom), enables};
    di_a = data;
    cs_a = chip;
    @(posedge clk_a);
    if (ce && we) begin
      ref_mem[word] = merge(ref_mem[word], data, enables);
      if (chip == SEL_A) ref_sel[word] = merge(ref_sel[word], data, enables);
      a_writes++;
    end
    @(negedge clk_a);
    a_fall = longint'($time);
    seen_a = doa_noreg;
    ce_a = 1'b0;
    we_a = 1'b0;
    cs_a = SEL_A;
  endtask

  task automatic a_write(input logic [9:0] word, input logic [17:0] data);
    a_step(1'b1, 1'b1, 2'b11, word, data);
  endtask

  // PORT B
  // As port A, with the outputs also taken LOOK ps after the inputs change.
  longint b_fall = -1;
  logic [17:0] before_noreg, before_outreg;
  logic [17:0] noreg, outreg, selected;

  task automatic b_step(input logic ce, input logic oce, input logic rst, input logic [9:0] word,
                        input logic [2:0] chip = SEL_B);
    if (longint'($time) != b_fall) @(negedge clk_b);
    ce_b = ce;
    oce_b = oce;
    rst_b = rst;
    ad_b = {word, 4'($urandom)};
    cs_b = chip;
    #(LOOK);
    before_noreg = dob_noreg;
    before_outreg = dob_outreg;
    @(posedge clk_b);
    @(negedge clk_b);
    b_fall = longint'($time);
    noreg = dob_noreg;
    outreg = dob_outreg;
    selected = dob_select;
    ce_b = 1'b0;
    oce_b = 1'b0;
    rst_b = 1'b0;
    cs_b = SEL_B;
  endtask

  task automatic b_read(input logic [9:0] word);
    b_step(1'b1, 1'b1, 1'b0, word);
  endtask

  // SEQUENCE OF ONE PHASE
  task automatic run_phase();
    logic [17:0] data [4];
    logic [9:0]  word;
    int          base;

    // every word, with AD[3:0] random on reads and AD[3:2] random on writes
    for (int w = 0; w < 1024; w++) a_write(10'(w), 18'($urandom));
    for (int w = 0; w <= 1024; w++) begin
      b_read(10'(w % 1024));
      expect_word(ADDRESS, $sformatf("NOREG DOB of word %0d", w % 1024), noreg, ref_mem[w % 1024]);
      expect_word(ADDRESS, $sformatf("selected DOB of word %0d", w % 1024), selected, ref_sel[w % 1024]);
      if (w > 0) expect_word(ADDRESS, $sformatf("OUTREG DOB of word %0d", w - 1), outreg, ref_mem[w - 1]);
    end

    a_write(P, DATA_P);
    a_write(Q, DATA_Q);
    a_write(R, DATA_R);
    a_write(S, DATA_S);

    // one edge for NOREG, two for OUTREG
    b_read(Q);
    b_read(Q);
    b_read(P);
    expect_word(NOREG_LATENCY, "NOREG DOB before the edge", before_noreg, DATA_Q);
    expect_word(NOREG_LATENCY, "NOREG DOB one edge after the read", noreg, DATA_P);
    expect_word(OUTREG_LATENCY, "OUTREG DOB before the edge", before_outreg, DATA_Q);
    expect_word(OUTREG_LATENCY, "OUTREG DOB one edge after the read", outreg, DATA_Q);
    b_read(R);
    expect_word(OUTREG_LATENCY, "OUTREG DOB two edges after the read", outreg, DATA_P);
    b_read(R);
    expect_word(OUTREG_LATENCY, "OUTREG DOB after a second read", outreg, DATA_R);
    for (int n = 0; n < 8; n++) begin
      word = 10'($urandom);
      b_read(word);
      expect_word(NOREG_LATENCY, "NOREG DOB of a random word", noreg, ref_mem[word]);
      b_read(word + 10'd1);
      expect_word(NOREG_LATENCY, "NOREG DOB of the next word", noreg, ref_mem[word + 10'd1]);
      expect_word(OUTREG_LATENCY, "OUTREG DOB of a random word", outreg, ref_mem[word]);
    end

    // output register enable
    b_read(P);
    b_read(P);
    b_step(1'b1, 1'b0, 1'b0, Q);
    expect_word(OUTREG_OCE, "OUTREG DOB after a read with OCEB low", outreg, DATA_P);
    b_step(1'b1, 1'b0, 1'b0, R);
    expect_word(OUTREG_OCE, "OUTREG DOB after two reads with OCEB low", outreg, DATA_P);
    b_read(S);
    expect_word(OUTREG_OCE, "OUTREG DOB at the first OCEB edge", outreg, DATA_R);
    b_read(S);
    expect_word(OUTREG_OCE, "OUTREG DOB at the second OCEB edge", outreg, DATA_S);

    // clock enable
    b_read(P);
    b_read(P);
    b_step(1'b0, 1'b1, 1'b0, Q);
    expect_word(NOREG_CE_HOLD, "NOREG DOB after an edge with CEB low", noreg, DATA_P);
    expect_word(OUTREG_CE_HOLD, "OUTREG DOB after an edge with CEB low", outreg, DATA_P);
    b_step(1'b0, 1'b1, 1'b0, R);
    expect_word(NOREG_CE_HOLD, "NOREG DOB after two edges with CEB low", noreg, DATA_P);
    expect_word(OUTREG_CE_HOLD, "OUTREG DOB after two edges with CEB low", outreg, DATA_P);
    b_read(Q);
    expect_word(NOREG_CE_HOLD, "NOREG DOB when CEB returns", noreg, DATA_Q);
    expect_word(OUTREG_CE_HOLD, "OUTREG DOB when CEB returns", outreg, DATA_P);
    b_read(Q);
    expect_word(OUTREG_CE_HOLD, "OUTREG DOB an edge after CEB returns", outreg, DATA_Q);

    // byte enables on AD[1:0]
    for (int n = 0; n < 6; n++) begin
      word = 10'($urandom);
      for (int k = 0; k < 4; k++) data[k] = 18'($urandom);
      a_step(1'b1, 1'b1, 2'b11, word, data[0]);
      a_step(1'b1, 1'b1, 2'b01, word, data[1]);
      b_read(word);
      expect_word(BYTE_ENABLE, "word after a write of the low byte", noreg, {data[0][17:9], data[1][8:0]});
      a_step(1'b1, 1'b1, 2'b10, word, data[2]);
      b_read(word);
      expect_word(BYTE_ENABLE, "word after a write of the high byte", noreg, {data[2][17:9], data[1][8:0]});
      a_step(1'b1, 1'b1, 2'b00, word, data[3]);
      b_read(word);
      expect_word(BYTE_ENABLE, "word after a write with no byte enabled", noreg, {data[2][17:9], data[1][8:0]});
      b_read(word);
      expect_word(BYTE_ENABLE, "OUTREG word after a write with no byte enabled", outreg,
                  {data[2][17:9], data[1][8:0]});
    end

    // write enable and clock enable of port A
    for (int n = 0; n < 4; n++) begin
      word = 10'($urandom);
      data[0] = 18'($urandom);
      a_write(word, data[0]);
      a_step(1'b1, 1'b0, 2'b11, word, ~data[0]);
      b_read(word);
      expect_word(WRITE_ENABLE, "word after a cycle with CEA high and WEA low", noreg, data[0]);
      a_step(1'b0, 1'b1, 2'b11, word, ~data[0]);
      b_read(word);
      expect_word(WRITE_ENABLE, "word after a cycle with CEA low and WEA high", noreg, data[0]);
    end

    // chip select decode on port A
    word = 10'($urandom);
    data[0] = 18'($urandom);
    a_write(word, data[0]);
    b_read(word);
    expect_word(CS_WRITE, "selected word written with CSA = 3'b011", selected, data[0]);
    for (int code = 0; code < 8; code++) begin
      if (3'(code) == SEL_A) continue;
      data[1] = 18'($urandom);
      a_step(1'b1, 1'b1, 2'b11, word, data[1], 3'(code));
      b_read(word);
      expect_word(CS_WRITE, $sformatf("selected word after a write with CSA = %0d", code), selected, data[0]);
      expect_word(CS_WRITE, $sformatf("unselected word after a write with CSA = %0d", code), noreg, data[1]);
    end
    data[2] = 18'($urandom);
    a_write(word, data[2]);
    b_read(word);
    expect_word(CS_WRITE, "selected word written again with CSA = 3'b011", selected, data[2]);

    // chip select decode on port B
    a_write(P, DATA_P);
    a_write(Q, DATA_Q);
    b_read(P);
    expect_word(CS_READ, "selected DOB read with CSB = 3'b110", selected, DATA_P);
    for (int code = 0; code < 8; code++) begin
      if (3'(code) == SEL_B) continue;
      b_step(1'b1, 1'b1, 1'b0, Q, 3'(code));
      expect_word(CS_READ, $sformatf("selected DOB after a read with CSB = %0d", code), selected, DATA_P);
      expect_word(CS_READ, $sformatf("unselected DOB after a read with CSB = %0d", code), noreg, DATA_Q);
    end
    b_read(Q);
    expect_word(CS_READ, "selected DOB read again with CSB = 3'b110", selected, DATA_Q);

    // synchronous reset
    b_read(P);
    b_read(P);
    b_step(1'b1, 1'b1, 1'b1, P);
    expect_word(NOREG_RESET, "NOREG DOB with RSTB high before the edge", before_noreg, DATA_P);
    expect_word(NOREG_RESET, "NOREG DOB after the edge with RSTB", noreg, 18'h0);
    expect_word(OUTREG_RESET, "OUTREG DOB with RSTB high before the edge", before_outreg, DATA_P);
    expect_word(OUTREG_RESET, "OUTREG DOB after the edge with RSTB", outreg, 18'h0);
    b_step(1'b0, 1'b0, 1'b0, Q);
    expect_word(NOREG_RESET, "NOREG DOB an idle edge after the reset", noreg, 18'h0);
    expect_word(OUTREG_RESET, "OUTREG DOB an idle edge after the reset", outreg, 18'h0);
    b_read(P);
    expect_word(NOREG_RESET, "NOREG DOB at the first read after the reset", noreg, DATA_P);
    b_read(P);
    expect_word(OUTREG_RESET, "OUTREG DOB two reads after the reset", outreg, DATA_P);
    b_step(1'b0, 1'b0, 1'b1, Q);
    expect_word(NOREG_RESET_NO_CE, "NOREG DOB after an edge with RSTB high and CEB low", noreg, 18'h0);
    b_read(P);
    expect_word(NOREG_RESET_NO_CE, "NOREG DOB at the read after it", noreg, DATA_P);

    // read after write from the other port
    // The reader holds CEB high on the next word and takes the first CLKB edge after its write.
    base = int'($urandom % 1024);
    fork
      begin
        for (int n = 0; n < 48; n++) begin
          word = 10'(base + n);
          data[0] = 18'($urandom);
          if (data[0] == ref_mem[word]) data[0] = ~data[0];
          a_write(word, data[0]);
        end
      end
      begin
        int written;
        logic [9:0] next;
        written = a_writes;
        for (int n = 0; n < 48; n++) begin
          next = 10'(base + n);
          if (longint'($time) != b_fall) @(negedge clk_b);
          ce_b = 1'b1;
          oce_b = 1'b1;
          ad_b = {next, 4'b0000};
          wait (a_writes > written + n);
          @(posedge clk_b);
          @(negedge clk_b);
          b_fall = longint'($time);
          expect_word(READ_AFTER_WRITE, $sformatf("NOREG DOB of word %0d at the first edge after its write", next),
                      dob_noreg, ref_mem[next]);
          expect_word(READ_AFTER_WRITE, $sformatf("selected DOB of word %0d at the first edge after its write", next),
                      dob_select, ref_sel[next]);
        end
        ce_b = 1'b0;
        oce_b = 1'b0;
      end
    join

    // WRITEMODE NORMAL on port A
    a_write(P, DATA_P);
    a_write(Q, DATA_Q);
    a_step(1'b1, 1'b0, 2'b11, P, 18'h0);
    expect_word(NORMAL_WRITE, "DOA after a read on port A", seen_a, DATA_P);
    a_step(1'b1, 1'b1, 2'b11, P, DATA_R);
    expect_word(NORMAL_WRITE, "DOA after a write to the word it shows", seen_a, DATA_P);
    a_step(1'b1, 1'b1, 2'b11, Q, DATA_S);
    expect_word(NORMAL_WRITE, "DOA after a write to another word", seen_a, DATA_P);
    a_step(1'b1, 1'b0, 2'b11, P, 18'h0);
    expect_word(NORMAL_WRITE, "DOA at the read after the writes", seen_a, DATA_R);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(LOOK * 10);
    expect_word(POWER_UP, "NOREG DOA before the first edge", doa_noreg, 18'h0);
    expect_word(POWER_UP, "NOREG DOB before the first edge", dob_noreg, 18'h0);
    expect_word(POWER_UP, "OUTREG DOB before the first edge", dob_outreg, 18'h0);
    expect_word(POWER_UP, "selected DOB before the first edge", dob_select, 18'h0);

    run_phase();

    // The switch happens with port B idle, so a short pulse on clk_b does nothing.
    @(negedge clk_a);
    shared = 1'b0;
    phase = 1;
    run_phase();

    report();
    if (failed != 0) $fatal(1, "tb_dp16kd: %0d checks failed", failed);
    $finish;
  end

  task automatic report();
    string name;
    for (int index = 0; index < 2; index++)
      for (int id = 0; id < CHECKS; id++) begin
        if (id == POWER_UP && index == 1) continue;
        // Icarus 13.0 crashes on a conditional operator between two function results
        // of type string, so the name is chosen by an if.
        if (id == POWER_UP) name = check_name(id);
        else name = {phase_name(index), ".", check_name(id)};
        if (compared[index][id] == 0) begin
          $display("FAIL  dp16kd.%s: nothing compared", name);
          failed++;
        end else if (wrong[index][id] != 0) begin
          $display("FAIL  dp16kd.%s: %0d of %0d words wrong", name, wrong[index][id], compared[index][id]);
          failed++;
        end else begin
          $display("PASS  dp16kd.%s (%0d words)", name, compared[index][id]);
          passed++;
        end
      end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  // TIME-OUT
  // A shorter limit (+limit_ns=) lets the make target see the time-out fail.
  initial begin
    longint limit;
    limit = TIME_LIMIT;
    if ($value$plusargs("limit_ns=%d", limit)) limit = limit * 1000;
    #(limit);
    $display("FAIL  dp16kd.time_out: the sequence did not end in %0d ns (%s phase)", limit / 1000,
             phase_name(phase));
    failed++;
    report();
    $fatal(1, "tb_dp16kd: time-out");
  end

endmodule

// Vector ports on the primitive's pins, port A writing and port B reading in x18 mode.
module dp16kd_x18 #(
    parameter REGMODE_B  = "NOREG",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000"
) (
    input  logic        clk_a,
    input  logic        ce_a,
    input  logic        we_a,
    input  logic [2:0]  cs_a,
    input  logic [13:0] ad_a,
    input  logic [17:0] di_a,
    output logic [17:0] do_a,
    input  logic        clk_b,
    input  logic        ce_b,
    input  logic        oce_b,
    input  logic        rst_b,
    input  logic [2:0]  cs_b,
    input  logic [13:0] ad_b,
    output logic [17:0] do_b
);

  wire        oce_a = 1'b1;
  wire        rst_a = 1'b0;
  wire        we_b = 1'b0;
  wire [17:0] di_b = '0;

  DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B(REGMODE_B),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .CSDECODE_A(CSDECODE_A), .CSDECODE_B(CSDECODE_B),
      .RESETMODE("SYNC"), .GSR("ENABLED")
  ) u_ram (
      .CLKA(clk_a), .CEA(ce_a), .OCEA(oce_a), .WEA(we_a), .RSTA(rst_a),
      .CSA2(cs_a[2]), .CSA1(cs_a[1]), .CSA0(cs_a[0]),
      .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]), .ADA10(ad_a[10]), .ADA9(ad_a[9]), .ADA8(ad_a[8]),
      .ADA7(ad_a[7]), .ADA6(ad_a[6]), .ADA5(ad_a[5]), .ADA4(ad_a[4]), .ADA3(ad_a[3]), .ADA2(ad_a[2]),
      .ADA1(ad_a[1]), .ADA0(ad_a[0]),
      .DIA17(di_a[17]), .DIA16(di_a[16]), .DIA15(di_a[15]), .DIA14(di_a[14]), .DIA13(di_a[13]), .DIA12(di_a[12]),
      .DIA11(di_a[11]), .DIA10(di_a[10]), .DIA9(di_a[9]), .DIA8(di_a[8]), .DIA7(di_a[7]), .DIA6(di_a[6]),
      .DIA5(di_a[5]), .DIA4(di_a[4]), .DIA3(di_a[3]), .DIA2(di_a[2]), .DIA1(di_a[1]), .DIA0(di_a[0]),
      .DOA17(do_a[17]), .DOA16(do_a[16]), .DOA15(do_a[15]), .DOA14(do_a[14]), .DOA13(do_a[13]), .DOA12(do_a[12]),
      .DOA11(do_a[11]), .DOA10(do_a[10]), .DOA9(do_a[9]), .DOA8(do_a[8]), .DOA7(do_a[7]), .DOA6(do_a[6]),
      .DOA5(do_a[5]), .DOA4(do_a[4]), .DOA3(do_a[3]), .DOA2(do_a[2]), .DOA1(do_a[1]), .DOA0(do_a[0]),
      .CLKB(clk_b), .CEB(ce_b), .OCEB(oce_b), .WEB(we_b), .RSTB(rst_b),
      .CSB2(cs_b[2]), .CSB1(cs_b[1]), .CSB0(cs_b[0]),
      .ADB13(ad_b[13]), .ADB12(ad_b[12]), .ADB11(ad_b[11]), .ADB10(ad_b[10]), .ADB9(ad_b[9]), .ADB8(ad_b[8]),
      .ADB7(ad_b[7]), .ADB6(ad_b[6]), .ADB5(ad_b[5]), .ADB4(ad_b[4]), .ADB3(ad_b[3]), .ADB2(ad_b[2]),
      .ADB1(ad_b[1]), .ADB0(ad_b[0]),
      .DIB17(di_b[17]), .DIB16(di_b[16]), .DIB15(di_b[15]), .DIB14(di_b[14]), .DIB13(di_b[13]), .DIB12(di_b[12]),
      .DIB11(di_b[11]), .DIB10(di_b[10]), .DIB9(di_b[9]), .DIB8(di_b[8]), .DIB7(di_b[7]), .DIB6(di_b[6]),
      .DIB5(di_b[5]), .DIB4(di_b[4]), .DIB3(di_b[3]), .DIB2(di_b[2]), .DIB1(di_b[1]), .DIB0(di_b[0]),
      .DOB17(do_b[17]), .DOB16(do_b[16]), .DOB15(do_b[15]), .DOB14(do_b[14]), .DOB13(do_b[13]), .DOB12(do_b[12]),
      .DOB11(do_b[11]), .DOB10(do_b[10]), .DOB9(do_b[9]), .DOB8(do_b[8]), .DOB7(do_b[7]), .DOB6(do_b[6]),
      .DOB5(do_b[5]), .DOB4(do_b[4]), .DOB3(do_b[3]), .DOB2(do_b[2]), .DOB1(do_b[1]), .DOB0(do_b[0])
  );

endmodule
