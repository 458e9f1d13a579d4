`timescale 1ps / 1fs

module ref_source #(
    parameter real TRIG_PS = 0.0        // first trigger edge, at a falling edge of the reference
) (
    output logic ref_clk_in,
    output logic frame_trig
);

  import tb_link_pkg::*;

  bit ref_enable  = 1;       // cleared to stop the reference
  bit trig_enable = 1;       // cleared to leave out triggers
  int triggers    = 0;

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
    frame_trig = 1'b0;
    #(TRIG_PS);
    forever begin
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
