`timescale 1ps / 1fs
module bench_rx_lane #(
    parameter int DELAY_VALUE = 0
) (
    input  logic       pad,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       gear_rst,
    input  logic       alignwd,
    input  logic       delay_loadn,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic       delay_cflag,
    output logic [3:0] q
);

  localparam real TAP_PS = 25.0;

  // DELAY TAPS
  int tap = DELAY_VALUE;

  always @(negedge delay_loadn) tap = DELAY_VALUE;

  always @(posedge delay_move) begin
    if (delay_loadn) begin
      if (!delay_direction && tap < 127) tap = tap + 1;
      else if (delay_direction && tap > 0) tap = tap - 1;
    end
  end

  assign delay_cflag = (!delay_direction && tap == 127) || (delay_direction && tap == 0);

  // TRANSPORT LINE
  // The DELAYF model of ecp5_sim.sv lost pad changes under Verilator when its delay was longer
  // than a bit (81 taps), until it scheduled each edge apart (make delay-model). This lane keeps
  // every change in a queue of its own, with the same taps and CFLAG, so the bench does not rest
  // on that model.
  realtime change_time[$];
  logic    change_value[$];
  event    queued;
  logic    delayed = 1'b0;

  always @(pad) begin
    change_time.push_back($realtime + TAP_PS * tap);
    change_value.push_back(pad);
    ->queued;
  end

  initial begin
    forever begin
      while (change_time.size() == 0) @(queued);
      if (change_time[0] > $realtime) #(change_time[0] - $realtime);
      delayed = change_value.pop_front();
      void'(change_time.pop_front());
    end
  end

  // GEARBOX
  IDDRX2F u_gearbox (
      .D      (delayed),
      .ECLK   (eclk),
      .SCLK   (sclk),
      .RST    (gear_rst),
      .ALIGNWD(alignwd),
      .Q0     (q[3]),
      .Q1     (q[2]),
      .Q2     (q[1]),
      .Q3     (q[0])
  );

endmodule
