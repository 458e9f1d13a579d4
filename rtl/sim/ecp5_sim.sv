// Behavioural models of the ECP5 clock and I/O primitives, for simulation only.
`ifndef SYNTHESIS
`timescale 1ps / 1fs

// The delays below come from parameters and real-valued periods, which the linter
// cannot evaluate once a model forks a process.
/* verilator lint_off ZERODLY */

// The models keep every pin and parameter of the primitives, used or not, and
// are written as event-driven processes rather than synthesizable logic.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WAITCONST */

// PLL
// Output periods follow the measured input period and the dividers. LOCK rises
// after LOCK_CYCLES steady input cycles and falls when the input stops or RST is
// high, and the outputs stop while LOCK is low.
module EHXPLLL #(
    parameter int    CLKI_DIV        = 1,
    parameter int    CLKFB_DIV       = 1,
    parameter int    CLKOP_DIV       = 8,
    parameter int    CLKOS_DIV       = 8,
    parameter int    CLKOS2_DIV      = 8,
    parameter int    CLKOS3_DIV      = 8,
    parameter        CLKOP_ENABLE    = "ENABLED",
    parameter        CLKOS_ENABLE    = "DISABLED",
    parameter        CLKOS2_ENABLE   = "DISABLED",
    parameter        CLKOS3_ENABLE   = "DISABLED",
    parameter int    CLKOP_CPHASE    = 0,
    parameter int    CLKOS_CPHASE    = 0,
    parameter int    CLKOS2_CPHASE   = 0,
    parameter int    CLKOS3_CPHASE   = 0,
    parameter int    CLKOP_FPHASE    = 0,
    parameter int    CLKOS_FPHASE    = 0,
    parameter int    CLKOS2_FPHASE   = 0,
    parameter int    CLKOS3_FPHASE   = 0,
    parameter        FEEDBK_PATH     = "CLKOP",
    parameter        PLLRST_ENA      = "DISABLED",
    parameter        INTFB_WAKE      = "DISABLED",
    parameter        STDBY_ENABLE    = "DISABLED",
    parameter        DPHASE_SOURCE   = "DISABLED",
    parameter        OUTDIVIDER_MUXA = "DIVA",
    parameter        OUTDIVIDER_MUXB = "DIVB",
    parameter        OUTDIVIDER_MUXC = "DIVC",
    parameter        OUTDIVIDER_MUXD = "DIVD",
    parameter int    LOCK_CYCLES     = 64         // model only
) (
    input  logic CLKI,
    input  logic CLKFB,
    input  logic PHASESEL1,
    input  logic PHASESEL0,
    input  logic PHASEDIR,
    input  logic PHASESTEP,
    input  logic PHASELOADREG,
    input  logic STDBY,
    input  logic PLLWAKESYNC,
    input  logic RST,
    input  logic ENCLKOP,
    input  logic ENCLKOS,
    input  logic ENCLKOS2,
    input  logic ENCLKOS3,
    output logic CLKOP,
    output logic CLKOS,
    output logic CLKOS2,
    output logic CLKOS3,
    output logic LOCK,
    output logic INTLOCK,
    output logic REFCLK,
    output logic CLKINTFB
);

  function automatic int feedback_div();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  // Phase in VCO cycles relative to a zero-phase output of the same divider.
  function automatic real phase_cycles(input int div, input int cphase, input int fphase);
    real cycles;
    cycles = real'(cphase - (div - 1)) + real'(fphase) / 8.0;
    while (cycles < 0.0) cycles = cycles + real'(div);
    return cycles;
  endfunction

  // INPUT MEASUREMENT
  realtime last_edge;
  realtime input_period;
  real     vco_period;
  int      steady;
  logic    running;

  initial begin
    last_edge    = 0;
    input_period = 0;
    vco_period   = 0;
    steady       = 0;
    running      = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady  = 0;
      running = 1'b0;
    end else begin
      realtime period;
      period = $realtime - last_edge;
      last_edge = $realtime;
      if (input_period > 0 && period > 0.99 * input_period && period < 1.01 * input_period) begin
        if (steady < LOCK_CYCLES) steady++;
      end else begin
        steady = 0;
      end
      input_period = period;
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_div());
      if (steady == LOCK_CYCLES) running = 1'b1;
    end
  end

  // A missing input edge drops lock.
  always begin
    #(input_period > 0 ? input_period / 2 : 10000.0);
    if (running && ($realtime - last_edge) > 2.5 * input_period) begin
      running = 1'b0;
      steady  = 0;
    end
  end

  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // OUTPUTS
  `define ECP5_SIM_PLL_OUTPUT(clock, div, cphase, fphase, enable) \
    initial begin \
      forever begin \
        clock = 1'b0; \
        wait (running && enable == "ENABLED"); \
        #(vco_period * phase_cycles(div, cphase, fphase)); \
        while (running) begin \
          clock = 1'b1; \
          #(vco_period * div / 2.0); \
          clock = 1'b0; \
          #(vco_period * div / 2.0); \
        end \
      end \
    end

  `ECP5_SIM_PLL_OUTPUT(CLKOP, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_ENABLE)
  `ECP5_SIM_PLL_OUTPUT(CLKOS, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_ENABLE)
  `ECP5_SIM_PLL_OUTPUT(CLKOS2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE)
  `ECP5_SIM_PLL_OUTPUT(CLKOS3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE)
  `undef ECP5_SIM_PLL_OUTPUT

endmodule

// EDGE CLOCK SYNCHRONIZER
// STOP is taken on falling edges through two stages, so the output never
// carries a short pulse.
module ECLKSYNCB (
    input  logic ECLKI,
    input  logic STOP,
    output logic ECLKO
);

  logic stop_meta = 1'b1, stop_sync = 1'b1;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI && !stop_sync;

endmodule

// EDGE CLOCK BRIDGE
module ECLKBRIDGECS (
    input  logic CLK0,
    input  logic CLK1,
    input  logic SEL,
    output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule

// CLOCK DIVIDER
// Only the divide-by-two used by the card is modelled. The first rising edge of
// CLKI after RST is released raises CDIVX. ALIGNWD swallows one input edge.
module CLKDIVF #(
    parameter        DIV = "2.0",
    parameter        GSR = "DISABLED"
) (
    input  logic CLKI,
    input  logic RST,
    input  logic ALIGNWD,
    output logic CDIVX
);

  initial begin
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  logic align_last, swallow;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      align_last <= 1'b0;
      swallow    <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last && !swallow) swallow <= 1'b1;
      else if (swallow) swallow <= 1'b0;
      else CDIVX <= !CDIVX;
    end
  end

endmodule

// INPUT DELAY
// The 25 ps tap is an assumed figure, not one read from a datasheet.
module DELAYF #(
    parameter        DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

  localparam real TAP_PS = 25.0;

  int tap = DEL_VALUE;

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && tap < 127) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end
  end

  // A pad that is constant from time zero gives no event, so it is copied once.
  initial #1 Z = A;

  // An intra-assignment delay runs as a wait under Verilator, and would miss the edges that
  // arrive within it, so there each edge is scheduled in a call of its own. Icarus loses
  // the value of such a call once it returns, so it keeps the plain form.
`ifdef VERILATOR
  task automatic launch(input logic level, input real delay);
    fork
      #(delay) Z = level;
    join_none
  endtask

  always @(A) launch(A, TAP_PS * tap);
`else
  always @(A) Z <= #(TAP_PS * tap) A;
`endif

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

endmodule

// FIXED DELAY
module DELAYG #(
    parameter        DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  logic A,
    output logic Z
);

  // a DELAYF that is never moved
  /* verilator lint_off UNUSEDSIGNAL */
  logic limit;
  /* verilator lint_on UNUSEDSIGNAL */

  DELAYF #(.DEL_MODE(DEL_MODE), .DEL_VALUE(DEL_VALUE)) u_line (
      .A(A), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(Z), .CFLAG(limit)
  );

endmodule

// 1:4 INPUT GEARBOX
// Q0 is the oldest bit of the word. Each ALIGNWD pulse moves the word boundary
// one bit later, modulo four.
module IDDRX2F #(
    parameter        GSR = "ENABLED"
) (
    input  logic D,
    input  logic ECLK,
    input  logic SCLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q0,
    output logic Q1,
    output logic Q2,
    output logic Q3
);

  logic [6:0] history = '0;    // history[0] is the newest bit
  logic [1:0] slip = '0;
  logic       align_last = 1'b0;

  always @(posedge ECLK or negedge ECLK) history = {history[5:0], D};

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip       <= '0;
      align_last <= 1'b0;
      {Q0, Q1, Q2, Q3} <= '0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) slip <= slip + 2'd1;
      Q0 <= history[6 - slip];
      Q1 <= history[5 - slip];
      Q2 <= history[4 - slip];
      Q3 <= history[3 - slip];
    end
  end

endmodule

// 4:1 OUTPUT GEARBOX
// The word taken on a rising SCLK edge leaves D0 first, starting on the next
// rising SCLK edge.
module ODDRX2F #(
    parameter        GSR = "ENABLED"
) (
    input  logic D0,
    input  logic D1,
    input  logic D2,
    input  logic D3,
    input  logic ECLK,
    input  logic SCLK,
    input  logic RST,
    output logic Q
);

  logic [3:0] hold = '0, word = '0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) hold <= '0;
    else hold <= {D3, D2, D1, D0};
  end

  // SCLK still shows its old level at a rising edge clock edge, because the
  // divider updates it after the edge that moves it.
  always @(ECLK) begin
    if (ECLK) begin
      if (!SCLK) begin
        word = hold;
        Q <= word[0];
      end else begin
        Q <= word[2];
      end
    end else begin
      Q <= SCLK ? word[1] : word[3];
    end
  end

endmodule

// 1:2 INPUT REGISTER
// Q0 is the bit of a rising edge and Q1 the bit of the falling edge after it.
module IDDRX1F #(
    parameter        GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

  logic rise_bit = 1'b0, fall_bit = 1'b0;

  always @(negedge SCLK) fall_bit <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
  end

endmodule

// 2:1 OUTPUT REGISTER
// D0 is driven for the high phase after the rising edge that takes it, D1 for
// the low phase that follows.
module ODDRX1F #(
    parameter        GSR = "ENABLED"
) (
    input  logic D0,
    input  logic D1,
    input  logic SCLK,
    input  logic RST,
    output logic Q
);

  logic rise_bit = 1'b0, fall_next = 1'b0, fall_bit = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit  <= 1'b0;
      fall_next <= 1'b0;
    end else begin
      rise_bit  <= D0;
      fall_next <= D1;
    end
  end

  always @(negedge SCLK) fall_bit <= fall_next;

  assign Q = SCLK ? rise_bit : fall_bit;

endmodule

`endif
