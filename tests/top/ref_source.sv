`timescale 1ps / 1fs

module ref_source #(
    parameter real TRIG_PS = 0.0        // first trigger edge, at a falling edge of the reference
) (
    output logic ref_clk_in,
    output logic frame_trig
);

  import tb_link_pkg::*;

  bit  ref_enable    = 1;       // cleared to stop the reference
  bit  trig_enable   = 1;       // cleared to leave out triggers
  real trig_shift_ps = 0.0;     // delay of the trigger grid, taken at each trigger's due time
  int  triggers      = 0;

  initial begin
    ref_clk_in = 1'b0;
    forever begin
      #(REF_PS / 2.0);
      if (ref_enable) ref_clk_in = !ref_clk_in;
      else ref_clk_in = 1'b0;
    end
  end

  // One reference cycle high, centred on a rising edge.
  initial begin
    real shifted = 0.0;
    frame_trig = 1'b0;
    #(TRIG_PS);
    forever begin
      if (trig_shift_ps != shifted) begin
        #(trig_shift_ps - shifted);
        shifted = trig_shift_ps;
      end
      if (trig_enable) begin
        frame_trig = 1'b1;
        triggers++;
      end
      #(REF_PS);
      frame_trig = 1'b0;
      #(FRAME_PS - REF_PS);
    end
  end

endmodule
