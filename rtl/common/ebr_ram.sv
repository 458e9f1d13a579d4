// Simple dual-port RAM on DP16KD blocks in 18-bit mode, read through their output registers.
module ebr_ram #(
    parameter int WIDTH = 95,
    parameter int DEPTH = 1024,
    localparam int ADDR = $clog2(DEPTH)
) (
    input  logic             wr_clk,
    input  logic             wr_en,
    input  logic [ADDR-1:0]  wr_addr,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_en,       // address taken at this edge, data out after the next
    input  logic [ADDR-1:0]  rd_addr,
    output logic [WIDTH-1:0] rd_data
);

  localparam int BLOCKS = (WIDTH + 17) / 18;

  if (DEPTH < 2 || DEPTH > 1024) begin : g_depth_check
    $error("ebr_ram: DEPTH must be 2 to 1024");
  end

  // The byte enables of the 18-bit mode are on AD[1:0] and the word address on
  // AD[13:4], as Yosys maps its own DP16KD. The read port's byte enables are low.
  logic [13:0]           write_pins, read_pins;
  logic [18*BLOCKS-1:0]  write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18*BLOCKS-1:0]  read_word;      // padding bits of the last block unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_pins = {10'(wr_addr), 4'b0011};
  assign read_pins  = {10'(rd_addr), 4'b0000};
  assign write_word = (18 * BLOCKS)'(wr_data);
  assign rd_data    = read_word[WIDTH-1:0];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] write_data, read_out;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] port_a_out;           // the write port's read data
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_data = write_word[18*block +: 18];
    assign read_word[18*block +: 18] = read_out;

    // OCEB is tied high, so the output register follows the read latch, which
    // CEB holds between reads.
    DP16KD #(
        .DATA_WIDTH_A(18),
        .DATA_WIDTH_B(18),
        .REGMODE_A  ("NOREG"),
        .REGMODE_B  ("OUTREG"),
        .RESETMODE  ("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A ("0b000"),
        .CSDECODE_B ("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR        ("DISABLED")
    ) u_ram (
        .CLKA(wr_clk), .CEA(wr_en), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .CLKB(rd_clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]), .DIA4(write_data[4]), .DIA5(write_data[5]),
        .DIA6(write_data[6]), .DIA7(write_data[7]), .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
        .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]), .DIA16(write_data[16]), .DIA17(write_data[17]),
        .ADA0(write_pins[0]), .ADA1(write_pins[1]), .ADA2(write_pins[2]), .ADA3(write_pins[3]), .ADA4(write_pins[4]), .ADA5(write_pins[5]),
        .ADA6(write_pins[6]), .ADA7(write_pins[7]), .ADA8(write_pins[8]), .ADA9(write_pins[9]), .ADA10(write_pins[10]), .ADA11(write_pins[11]),
        .ADA12(write_pins[12]), .ADA13(write_pins[13]),
        .DOA0(port_a_out[0]), .DOA1(port_a_out[1]), .DOA2(port_a_out[2]), .DOA3(port_a_out[3]), .DOA4(port_a_out[4]), .DOA5(port_a_out[5]),
        .DOA6(port_a_out[6]), .DOA7(port_a_out[7]), .DOA8(port_a_out[8]), .DOA9(port_a_out[9]), .DOA10(port_a_out[10]), .DOA11(port_a_out[11]),
        .DOA12(port_a_out[12]), .DOA13(port_a_out[13]), .DOA14(port_a_out[14]), .DOA15(port_a_out[15]), .DOA16(port_a_out[16]), .DOA17(port_a_out[17]),
        .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
        .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
        .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .ADB0(read_pins[0]), .ADB1(read_pins[1]), .ADB2(read_pins[2]), .ADB3(read_pins[3]), .ADB4(read_pins[4]), .ADB5(read_pins[5]),
        .ADB6(read_pins[6]), .ADB7(read_pins[7]), .ADB8(read_pins[8]), .ADB9(read_pins[9]), .ADB10(read_pins[10]), .ADB11(read_pins[11]),
        .ADB12(read_pins[12]), .ADB13(read_pins[13]),
        .DOB0(read_out[0]), .DOB1(read_out[1]), .DOB2(read_out[2]), .DOB3(read_out[3]), .DOB4(read_out[4]), .DOB5(read_out[5]),
        .DOB6(read_out[6]), .DOB7(read_out[7]), .DOB8(read_out[8]), .DOB9(read_out[9]), .DOB10(read_out[10]), .DOB11(read_out[11]),
        .DOB12(read_out[12]), .DOB13(read_out[13]), .DOB14(read_out[14]), .DOB15(read_out[15]), .DOB16(read_out[16]), .DOB17(read_out[17])
    );
  end

endmodule
