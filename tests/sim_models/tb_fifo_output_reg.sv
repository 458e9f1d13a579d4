// Dual-clock FIFO read through the block RAM's output register, at both clock ratios.
`timescale 1ps / 1ps
module tb_fifo_output_reg;

  localparam int CORE_PS = 10851;    // 92.16 MHz
  localparam int LANE_PS = 8138;     // 122.88 MHz
  localparam int WORDS   = 3000;

  // CONFIGURATIONS
  // The two links' shapes, each with the slow clock writing (the card's case)
  // and with the fast clock writing, which fills the FIFO and holds it full.
  localparam int CASES = 4;

  int  errors [CASES];
  int  received [CASES];
  int  written [CASES];
  bit  finished [CASES];
  int  failed = 0;

  function automatic logic [127:0] pattern(input int number);
    logic [127:0] word;
    for (int block = 0; block < 8; block++) word[16*block +: 16] = 16'(number * 7 + block * 4099);
    return word;
  endfunction

  for (genvar index = 0; index < CASES; index++) begin : g_case
    localparam int WIDTH    = index < 2 ? 95 : 115;
    localparam int DEPTH    = index < 2 ? 1024 : 512;
    localparam int ADDR     = $clog2(DEPTH);
    localparam int WRITE_PS = index % 2 ? LANE_PS : CORE_PS;
    localparam int READ_PS  = index % 2 ? CORE_PS : LANE_PS;

    logic             wr_clk = 1'b0, rd_clk = 1'b0, wr_rst = 1'b1, rd_rst = 1'b1;
    logic             wr_en = 1'b0, rd_en = 1'b0;
    logic [WIDTH-1:0] wr_data;
    logic             wr_full, wr_drop, rd_empty, rd_valid;
    logic [WIDTH-1:0] rd_data;
    logic [ADDR:0]    wr_level, rd_level;
    logic             pending = 1'b0;

    always #(WRITE_PS / 2) wr_clk = !wr_clk;
    always #(READ_PS / 2)  rd_clk = !rd_clk;

    async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REG(1'b1)) u_fifo (
        .wr_clk, .wr_rst, .wr_en, .wr_data, .wr_full, .wr_drop, .wr_level,
        .rd_clk, .rd_rst, .rd_en, .rd_empty, .rd_valid, .rd_data, .rd_level
    );

    initial begin
      errors[index]   = 0;
      received[index] = 0;
      written[index]  = 0;
      finished[index] = 1'b0;
      #(20 * CORE_PS);
      wr_rst = 1'b0;
      rd_rst = 1'b0;
    end

    // WRITER
    // Words are numbered in order of acceptance and written about two cycles in three.
    assign wr_data = WIDTH'(pattern(written[index]));

    always @(posedge wr_clk) begin
      if (!wr_rst) begin
        if (wr_en && !wr_full) written[index] <= written[index] + 1;
        wr_en <= written[index] + (wr_en && !wr_full ? 1 : 0) < WORDS && $urandom_range(0, 2) != 0;
      end
    end

    // READER
    // Reads come in bursts and gaps. The word read at one edge must be at the
    // output exactly one cycle after rd_valid, and no other cycle is checked.
    always @(posedge rd_clk) begin
      if (!rd_rst) begin
        rd_en   <= $urandom_range(0, 3) != 0;
        pending <= rd_valid;
        if (pending) begin
          if (rd_data !== WIDTH'(pattern(received[index]))) begin
            if (errors[index] < 5)
              $display("FAIL  case %0d word %0d: %h, expected %h", index, received[index], rd_data,
                       WIDTH'(pattern(received[index])));
            errors[index] <= errors[index] + 1;
          end
          received[index] <= received[index] + 1;
        end
      end
    end

    initial begin
      wait (written[index] == WORDS);
      repeat (40) @(posedge rd_clk);
      finished[index] = 1'b1;
    end
  end

  // SUMMARY
  initial begin
    for (int index = 0; index < CASES; index++) wait (finished[index]);
    for (int index = 0; index < CASES; index++) begin
      if (errors[index] == 0 && received[index] == WORDS && written[index] == WORDS) begin
        $display("PASS  case %0d: %0d words in order, each a read cycle after rd_valid", index, WORDS);
      end else begin
        $display("FAIL  case %0d: %0d written, %0d received, %0d wrong", index, written[index],
                 received[index], errors[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CASES - failed, failed);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL  time-out");
    $display("0 passed, %0d failed", CASES);
    $finish;
  end

endmodule
