// Two clock domains joined by a FIFO, an event, a register link and their resets.
module crossing_pair #(
    parameter int FAULT = 0    // 1: an a_clk flop read by b_clk logic, 2: an event read from flops a_rst clears,
                               // 3: a PLL lock read by a b_clk register without a synchronizer
) (
    input  logic        a_clk,
    input  logic        b_clk,
    input  logic        arst,

    // FIFO AND EVENT
    input  logic        a_write,
    input  logic [7:0]  a_data,
    output logic        a_full,
    input  logic        b_read,
    output logic        b_valid,
    output logic [7:0]  b_data,
    input  logic        a_event,
    output logic        b_event,

    // REGISTER LINK
    input  logic        a_start,
    input  logic        a_we,
    input  logic [16:0] a_addr,
    input  logic [31:0] a_wdata,
    output logic        a_done,
    output logic [2:0]  a_status,
    output logic [31:0] a_rdata,
    output logic        b_bus_req,
    output logic        b_bus_we,
    output logic [16:0] b_bus_addr,
    output logic [31:0] b_bus_wdata,
    input  logic        b_bus_ack,
    input  logic [31:0] b_bus_rdata,

    output logic        b_raw,
    output logic [1:0]  b_taken,
    output logic        b_lock_lost
);

  // RESETS
  logic a_rst, b_rst;

  reset_sync u_a_rst (.clk(a_clk), .arst(arst), .rst(a_rst));
  reset_sync u_b_rst (.clk(b_clk), .arst(arst), .rst(b_rst));

  // FIFO AND EVENT
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(8), .DEPTH(16)) u_fifo (
      .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(a_write), .wr_data(a_data), .wr_full(a_full),
      .wr_drop(), .wr_level(),
      .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(b_read), .rd_empty(), .rd_valid(b_valid),
      .rd_data(b_data), .rd_level()
  );

  pulse_sync u_event (
      .src_clk(a_clk), .src_rst(a_rst), .src_pulse(a_event), .src_busy(),
      .dst_clk(b_clk), .dst_rst(b_rst), .dst_pulse(b_event)
  );

  // REGISTER LINK
  logic        link_req, link_we, link_hold, link_ack, link_ready;
  logic [16:0] link_addr;
  logic [31:0] link_wdata, link_rdata;
  logic [1:0]  link_status;

  reg_link_host u_host (
      .clk(a_clk), .rst(a_rst), .start(a_start), .we(a_we), .addr(a_addr), .wdata(a_wdata),
      .busy(), .done(a_done), .status(a_status), .rdata(a_rdata),
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold, .link_ack, .link_ready,
      .link_status, .link_rdata
  );

  reg_link_target u_target (
      .clk(b_clk), .rst(b_rst),
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold, .link_ack, .link_ready,
      .link_status, .link_rdata,
      .bus_req(b_bus_req), .bus_we(b_bus_we), .bus_addr(b_bus_addr), .bus_wdata(b_bus_wdata),
      .bus_ack(b_bus_ack), .bus_status(2'd0), .bus_rdata(b_bus_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PLANTED FAULT
  logic a_toggle;

  always_ff @(posedge a_clk or posedge a_rst) begin
    if (a_rst) a_toggle <= 1'b0;
    else if (a_event) a_toggle <= ~a_toggle;
  end

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) b_raw <= 1'b0;
    else b_raw <= FAULT == 1 ? a_toggle ^ b_read : b_read;
  end

  // The event crossing as it was built before: its destination flops are cleared by
  // a_rst between b_clk edges, and two registers take the pulse from them.
  logic b_reset, b_toggle, b_seen, b_pulse;

  sync_bit #(.RESET_VALUE(1'b1)) u_b_reset (.clk(b_clk), .rst(a_rst | b_rst), .d(1'b0), .q(b_reset));
  sync_bit u_b_toggle (.clk(b_clk), .rst(b_reset), .d(a_toggle), .q(b_toggle));

  always_ff @(posedge b_clk or posedge b_reset) begin
    if (b_reset) b_seen <= 1'b0;
    else b_seen <= b_toggle;
  end

  assign b_pulse = FAULT == 2 ? b_toggle ^ b_seen : b_event;

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) b_taken <= '0;
    else b_taken <= {b_taken[1] ^ b_pulse, b_pulse && b_read};
  end

  // PLL LOCK
  // The lock sets a synchronizer asynchronously, as the frame counter takes PLL A's.
  logic pll_feedback, pll_lock, b_unlock;

  EHXPLLL #(
      .CLKI_DIV    (1),
      .CLKFB_DIV   (4),
      .FEEDBK_PATH ("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV   (8)
  ) u_pll (
      .CLKI(a_clk), .CLKFB(pll_feedback), .RST(arst), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
      .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
      .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(pll_feedback), .CLKOS(), .CLKOS2(),
      .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_b_unlock (.clk(b_clk), .rst(!pll_lock), .d(1'b0), .q(b_unlock));

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) b_lock_lost <= 1'b0;
    else b_lock_lost <= FAULT == 3 ? !pll_lock : b_unlock;
  end

endmodule
