`timescale 1ps / 1ps

// Clause 22 PHY management model that checks every frame bit by bit and the MDC and MDIO timing.
module mdio_phy #(
    parameter logic [4:0] ADDRESS = 5'd3,
    parameter real        PERIOD  = 416.0,    // ns, shortest MDC period
    parameter real        HIGH    = 208.0,    // ns, shortest MDC high time
    parameter real        LOW     = 208.0,    // ns, shortest MDC low time
    parameter real        SETUP   = 208.0,    // ns, master's MDIO stable before MDC rises
    parameter real        HOLD    = 208.0     // ns, and after
) (
    input  logic reset,             // phy_rst_n low
    input  logic mdc,
    input  logic master_out,
    input  logic master_oe,
    output logic mdio               // the wire with its board pull-up
);

  localparam real SLACK = 0.001;    // ns, rounding of the time arithmetic

  // STATE SEEN BY THE BENCH
  logic [15:0] registers [32];
  real         reply_delay = 0.0;   // ns from MDC rising to the PHY's own MDIO change
  int          errors = 0;
  int          frames = 0, reads = 0, writes = 0, foreign = 0, cut = 0;
  logic [1:0]  last_op;
  logic [4:0]  last_phy, last_register;
  logic [15:0] last_data;
  bit          in_frame = 1'b0;

  // WIRE
  logic phy_oe = 1'b0, phy_out = 1'b1;

  assign mdio = master_oe ? master_out : phy_oe ? phy_out : 1'b1;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL  mdio_phy at %0.1f ns: %s", $realtime / 1000.0, what);
  endfunction

  always @(master_oe or phy_oe)
    if (master_oe && phy_oe) fail("master and PHY drive MDIO together");

  // TIMING
  realtime rise_time = 0, fall_time = 0, change_time = 0;
  bit      risen = 1'b0, fallen = 1'b0;

  function automatic real since(input realtime then);
    return ($realtime - then) / 1000.0;
  endfunction

  always @(master_out or master_oe) begin
    if (risen && since(rise_time) < HOLD - SLACK)
      fail($sformatf("master changes MDIO %0.1f ns after MDC rising", since(rise_time)));
    change_time = $realtime;
  end

  always @(negedge mdc) begin
    if (risen && since(rise_time) < HIGH - SLACK)
      fail($sformatf("MDC high for %0.1f ns", since(rise_time)));
    fall_time = $realtime;
    fallen    = 1'b1;
  end

  // REPLY DRIVER
  task automatic drive_after(input logic enable, input logic value);
    fork
      begin
        #(reply_delay * 1000.0);
        phy_oe  = enable;
        phy_out = value;
      end
    join_none
  endtask

  // FRAME
  // Bit position after the preamble: 0 and 1 ST, 2 and 3 OP, 4 to 8 PHYAD, 9 to 13
  // REGAD, 14 and 15 TA, 16 to 31 data.
  int          ones = 0, position = 0;
  logic [31:0] header;
  bit          reading, answering;

  // A reset ends a partial frame.
  always @(posedge reset) begin
    if (in_frame) cut++;
    in_frame  = 1'b0;
    ones      = 0;
    position  = 0;
    answering = 1'b0;
    phy_oe    = 1'b0;
  end

  always @(posedge mdc) begin
    logic value;
    value = mdio;

    if (risen && since(rise_time) < PERIOD - SLACK)
      fail($sformatf("MDC period %0.1f ns", since(rise_time)));
    if (fallen && since(fall_time) < LOW - SLACK)
      fail($sformatf("MDC low for %0.1f ns", since(fall_time)));
    if (master_oe && since(change_time) < SETUP - SLACK)
      fail($sformatf("master's MDIO set up %0.1f ns before MDC rising", since(change_time)));

    rise_time = $realtime;
    risen     = 1'b1;

    if (in_frame && position > 0) begin
      header[31 - position] = value;
      if (reading && position >= 14) begin
        if (master_oe) fail($sformatf("master drives MDIO in read bit %0d", position));
      end else if (!master_oe) begin
        fail($sformatf("master releases MDIO in bit %0d", position));
      end

      case (position)
        1: if (value != 1'b1) fail("ST is not 01");
        3: begin
          reading = header[29:28] == 2'b10;
          if (!(header[29:28] inside {2'b01, 2'b10}))
            fail($sformatf("OP %02b", header[29:28]));
        end
        13: answering = reading && header[27:23] == ADDRESS;
        14: if (answering) drive_after(1'b1, 1'b0);
        15: if (!reading && header[17:16] != 2'b10) fail($sformatf("write TA %02b", header[17:16]));
        default: ;
      endcase
      if (answering && position >= 15 && position <= 30)
        drive_after(1'b1, registers[header[22:18]][30 - position]);

      if (answering && position == 15 && value != 1'b0) fail("no 0 on the wire in the second TA bit");
      if (answering && position >= 16 && value != registers[header[22:18]][31 - position])
        fail($sformatf("wire differs from the PHY's read bit %0d", position));

      position++;
      if (position == 32) begin
        if (answering) drive_after(1'b0, 1'b1);
        last_op       = header[29:28];
        last_phy      = header[27:23];
        last_register = header[22:18];
        last_data     = header[15:0];
        frames++;
        if (header[27:23] != ADDRESS) foreign++;
        else if (reading) reads++;
        else begin
          writes++;
          registers[header[22:18]] = header[15:0];
        end
        in_frame  = 1'b0;
        ones      = 0;
        position  = 0;
        answering = 1'b0;
      end

    // PREAMBLE
    end else begin
      if (!master_oe) fail("MDC rising with MDIO released outside a read");
      if (value) begin
        ones++;
        in_frame = 1'b1;
      end else begin
        if (ones != 32) fail($sformatf("preamble of %0d ones", ones));
        in_frame  = 1'b1;
        header    = '0;
        position  = 1;
        reading   = 1'b0;
        answering = 1'b0;
      end
    end
  end

endmodule
