// Toggle-based event crossing with both ends reset together.
module pulse_sync (
    input  logic src_clk,
    input  logic src_rst,
    input  logic src_pulse,
    output logic src_busy,

    input  logic dst_clk,
    input  logic dst_rst,
    output logic dst_pulse
);

  // SHARED RESET
  /* verilator lint_off SYNCASYNCNET */
  logic src_reset, dst_reset;
  /* verilator lint_on SYNCASYNCNET */

  sync_bit #(.RESET_VALUE(1'b1)) u_src_reset (
      .clk(src_clk), .rst(src_rst | dst_rst), .d(1'b0), .q(src_reset)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_dst_reset (
      .clk(dst_clk), .rst(src_rst | dst_rst), .d(1'b0), .q(dst_reset)
  );

  // The other end's reset clears the toggles between this end's clock edges. Only the
  // registers src_busy and dst_pulse, cleared by this end's reset alone, take them, so
  // every user sees the same value at an edge.

  // SOURCE TOGGLE
  logic src_toggle, ack_toggle, send;

  // A pulse that arrives while busy is dropped, so the source must check src_busy.
  assign send = src_pulse && !src_busy;

  always_ff @(posedge src_clk or posedge src_reset) begin
    if (src_reset) src_toggle <= 1'b0;
    else if (send) src_toggle <= ~src_toggle;
  end

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_busy <= 1'b1;
    else src_busy <= src_reset || ((src_toggle ^ send) != ack_toggle);
  end

  // DESTINATION EDGE
  logic dst_toggle, dst_seen;

  sync_bit u_dst_toggle (.clk(dst_clk), .rst(dst_reset), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk or posedge dst_reset) begin
    if (dst_reset) dst_seen <= 1'b0;
    else dst_seen <= dst_toggle;
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_pulse <= 1'b0;
    else dst_pulse <= (dst_toggle ^ dst_seen) && !dst_reset;
  end

  // ACKNOWLEDGE
  sync_bit u_ack_toggle (.clk(src_clk), .rst(src_reset), .d(dst_seen), .q(ack_toggle));

endmodule
