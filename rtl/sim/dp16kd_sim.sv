// Behavioural model of the ECP5 DP16KD block RAM in its 18-bit mode, for simulation only.
`ifndef SYNTHESIS
`ifndef GATE_LEVEL

// The model keeps every pin of the primitive, and the two ports share one array.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED"
) (
    input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // PARAMETER CHECKS
  // Only the features that the card's RAM wrapper uses are modelled. Any other
  // setting stops the elaboration rather than simulate a RAM the silicon is not.
  function automatic bit decode_ok(input logic [39:0] value);
    return value[39:24] == "0b" && value[23:17] == 7'h18 && value[15:9] == 7'h18 && value[7:1] == 7'h18;
  endfunction

  function automatic logic [2:0] decode(input logic [39:0] value);
    return {value[16], value[8], value[0]};
  endfunction

  localparam bit SUPPORTED = DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18
      && (REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") && (REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")
      && RESETMODE == "SYNC" && ASYNC_RESET_RELEASE == "SYNC"
      && WRITEMODE_A == "NORMAL" && WRITEMODE_B == "NORMAL"
      && decode_ok(CSDECODE_A) && decode_ok(CSDECODE_B);

  // The elaboration error is only a warning under -Wno-fatal, so the run stops as well.
  if (!SUPPORTED) begin : g_unsupported
    $error("DP16KD model: only 18-bit ports, NOREG or OUTREG, a SYNC reset, NORMAL writes and CSDECODE 0bXXX");
  end

  initial begin
    if (!SUPPORTED) $fatal(1, "DP16KD model: unsupported parameters in %m");
  end

  // PINS
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
  logic [13:0] address_a, address_b;

  assign data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // PORTS
  // In the 18-bit mode the word address is on AD[13:4] and AD[1:0] are the
  // byte enables of DI[8:0] and DI[17:9]. A NORMAL write leaves the output as
  // it was. RST clears the output latch and register at the port's edge,
  // whatever CE and OCE are. Each port's process is woken by its own pin, so
  // that no derived clock can let it see another register's new value.
  logic [17:0] array [1024];
  logic [17:0] latch_a, latch_b, out_reg_a, out_reg_b;
  logic        selected_a, selected_b;

  assign selected_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  assign selected_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  initial begin
    for (int word = 0; word < 1024; word++) array[word] = '0;
    latch_a   = '0;
    latch_b   = '0;
    out_reg_a = '0;
    out_reg_b = '0;
  end

  always @(posedge CLKA) begin
    if (CEA && selected_a && WEA) begin
      if (address_a[0]) array[address_a[13:4]][8:0]  <= data_in_a[8:0];
      if (address_a[1]) array[address_a[13:4]][17:9] <= data_in_a[17:9];
    end

    if (RSTA) begin
      latch_a   <= '0;
      out_reg_a <= '0;
    end else begin
      if (CEA && selected_a && !WEA) latch_a <= array[address_a[13:4]];
      if (OCEA) out_reg_a <= latch_a;
    end
  end

  always @(posedge CLKB) begin
    if (CEB && selected_b && WEB) begin
      if (address_b[0]) array[address_b[13:4]][8:0]  <= data_in_b[8:0];
      if (address_b[1]) array[address_b[13:4]][17:9] <= data_in_b[17:9];
    end

    if (RSTB) begin
      latch_b   <= '0;
      out_reg_b <= '0;
    end else begin
      if (CEB && selected_b && !WEB) latch_b <= array[address_b[13:4]];
      if (OCEB) out_reg_b <= latch_b;
    end
  end

  assign data_out_a = REGMODE_A == "OUTREG" ? out_reg_a : latch_a;
  assign data_out_b = REGMODE_B == "OUTREG" ? out_reg_b : latch_b;

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */

`endif
`endif
