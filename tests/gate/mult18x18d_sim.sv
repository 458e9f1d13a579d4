// Gate-level model of the ECP5 MULT18X18D with registers on CLK0 only.
`timescale 1ps / 1fs

// Yosys ships no simulation model of this cell. The synthesized card uses it in two
// ways: inferred products with every register off, and the product of mac_mult with
// its input and output registers on CLK0. Any other setting stops the run at time 0
// rather than simulate a configuration the model does not know.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  wire A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  wire B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  wire C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    input  wire SRIA0, SRIA1, SRIA2, SRIA3, SRIA4, SRIA5, SRIA6, SRIA7, SRIA8,
    input  wire SRIA9, SRIA10, SRIA11, SRIA12, SRIA13, SRIA14, SRIA15, SRIA16, SRIA17,
    input  wire SRIB0, SRIB1, SRIB2, SRIB3, SRIB4, SRIB5, SRIB6, SRIB7, SRIB8,
    input  wire SRIB9, SRIB10, SRIB11, SRIB12, SRIB13, SRIB14, SRIB15, SRIB16, SRIB17,
    output wire SROA0, SROA1, SROA2, SROA3, SROA4, SROA5, SROA6, SROA7, SROA8,
    output wire SROA9, SROA10, SROA11, SROA12, SROA13, SROA14, SROA15, SROA16, SROA17,
    output wire SROB0, SROB1, SROB2, SROB3, SROB4, SROB5, SROB6, SROB7, SROB8,
    output wire SROB9, SROB10, SROB11, SROB12, SROB13, SROB14, SROB15, SROB16, SROB17,
    output wire ROA0, ROA1, ROA2, ROA3, ROA4, ROA5, ROA6, ROA7, ROA8,
    output wire ROA9, ROA10, ROA11, ROA12, ROA13, ROA14, ROA15, ROA16, ROA17,
    output wire ROB0, ROB1, ROB2, ROB3, ROB4, ROB5, ROB6, ROB7, ROB8,
    output wire ROB9, ROB10, ROB11, ROB12, ROB13, ROB14, ROB15, ROB16, ROB17,
    output wire ROC0, ROC1, ROC2, ROC3, ROC4, ROC5, ROC6, ROC7, ROC8,
    output wire ROC9, ROC10, ROC11, ROC12, ROC13, ROC14, ROC15, ROC16, ROC17,
    output wire P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11,
    output wire P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23,
    output wire P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
    output wire SIGNEDP
);

  // SUPPORTED SETTINGS
  localparam bit REG_A   = REG_INPUTA_CLK == "CLK0";
  localparam bit REG_B   = REG_INPUTB_CLK == "CLK0";
  localparam bit REG_MID = REG_PIPELINE_CLK == "CLK0";
  localparam bit REG_P   = REG_OUTPUT_CLK == "CLK0";

  initial begin
    if (!(REG_INPUTA_CLK == "NONE" || REG_A) || !(REG_INPUTB_CLK == "NONE" || REG_B)
        || REG_INPUTC_CLK != "NONE" || !(REG_PIPELINE_CLK == "NONE" || REG_MID)
        || !(REG_OUTPUT_CLK == "NONE" || REG_P))
      $fatal(1, "MULT18X18D %m: registers on a clock other than CLK0");
    if (REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0"
        || REG_OUTPUT_CE != "CE0" || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0"
        || REG_PIPELINE_RST != "RST0" || REG_OUTPUT_RST != "RST0")
      $fatal(1, "MULT18X18D %m: clock enable or reset other than CE0 and RST0");
    if (MULT_BYPASS != "DISABLED" || !(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "MULT18X18D %m: bypass or reset mode %s", RESETMODE);
  end

  // OPERANDS
  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // Every register clears at configuration, as the device does.
  reg  [17:0] a_q = '0, b_q = '0;
  reg         signed_a_q = 1'b0, signed_b_q = 1'b0;
  reg  [35:0] mid_q = '0, p_q = '0;

  wire        async_clear = RESETMODE == "ASYNC" && RST0 === 1'b1;

  always @(posedge CLK0 or posedge async_clear) begin
    if (async_clear || RST0 === 1'b1) begin
      a_q <= '0;
      b_q <= '0;
      signed_a_q <= 1'b0;
      signed_b_q <= 1'b0;
    end else if (CE0 !== 1'b0) begin
      a_q <= a_in;
      b_q <= b_in;
      signed_a_q <= SIGNEDA;
      signed_b_q <= SIGNEDB;
    end
  end

  wire [17:0] a_use = REG_A ? a_q : a_in;
  wire [17:0] b_use = REG_B ? b_q : b_in;
  wire        a_signed = REG_A ? signed_a_q : SIGNEDA;
  wire        b_signed = REG_B ? signed_b_q : SIGNEDB;

  // PRODUCT
  wire [35:0] a_wide  = {{18{a_signed & a_use[17]}}, a_use};
  wire [35:0] b_wide  = {{18{b_signed & b_use[17]}}, b_use};
  wire [35:0] product = a_wide * b_wide;

  always @(posedge CLK0 or posedge async_clear) begin
    if (async_clear || RST0 === 1'b1) begin
      mid_q <= '0;
      p_q   <= '0;
    end else if (CE0 !== 1'b0) begin
      mid_q <= product;
      p_q   <= REG_MID ? mid_q : product;
    end
  end

  wire [35:0] p_out = REG_P ? p_q : REG_MID ? mid_q : product;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_out;
  assign SIGNEDP = a_signed | b_signed;

endmodule
