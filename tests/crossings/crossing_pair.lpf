FREQUENCY NET "a_clk" 125 MHZ;
FREQUENCY NET "b_clk" 92.16 MHZ;
