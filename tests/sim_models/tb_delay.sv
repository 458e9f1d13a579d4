// Delay line models against a bit stream faster than their delay.
`timescale 1ps / 1fs
module tb_delay;

  localparam int BITS   = 256;
  localparam int BIT_PS = 2034;                  // 491.52 Mb/s
  localparam logic [20:0] TAPS = {7'd127, 7'd100, 7'd40};   // below a bit, above and at the end

  logic       pad = 1'b0;
  logic [2:0] delayed;
  logic       sent [BITS];
  int         errors [3];
  int         failed = 0;

  for (genvar i = 0; i < 3; i++) begin : g_line
    DELAYF #(.DEL_VALUE(TAPS[7*i +: 7])) u_line (
        .A(pad), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed[i]), .CFLAG()
    );
  end

  // STIMULUS
  initial begin
    for (int n = 0; n < BITS; n++) begin
      pad = 1'($urandom_range(0, 1));
      sent[n] = pad;
      #(BIT_PS);
    end
  end

  // SAMPLES
  // Each line is sampled in the middle of every bit after its own delay.
  for (genvar i = 0; i < 3; i++) begin : g_sample
    initial begin
      errors[i] = 0;
      #(BIT_PS / 2 + 25 * TAPS[7*i +: 7]);
      for (int n = 0; n < BITS; n++) begin
        if (delayed[i] !== sent[n]) errors[i]++;
        #(BIT_PS);
      end
    end
  end

  // RESULT
  initial begin
    #(BIT_PS * (BITS + 4));
    for (int i = 0; i < 3; i++) begin
      if (errors[i] == 0) $display("PASS  delayf.tap_%0d", TAPS[7*i +: 7]);
      else begin
        $display("FAIL  delayf.tap_%0d: %0d of %0d bits wrong", TAPS[7*i +: 7], errors[i], BITS);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", 3 - failed, failed);
    $finish;
  end

endmodule
