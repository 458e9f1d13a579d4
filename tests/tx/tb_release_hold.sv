// Self-test of the checks in dn_rx_release that pre_slot holds for the two cycles before
// the slot start, which lets the release take its slot decisions from registers. Written
// for this project. With +late the slot index changes in the cycle of the slot start and
// with +early one cycle before it, and either run must stop with a check's fatal error;
// without them the run must end normally. The slot start is driven one cycle ahead, as the
// frame timing sends it.
module tb_release_hold;
  logic clk = 1'b0, rst = 1'b1, pre_slot_start_early = 1'b0;
  logic [4:0] pre_slot = 5'd3;
  logic fifo_read, qam_valid;
  logic [47:0] qam_data;
  logic [5:0] qam_zero;
  logic [13:0] qam_vec;
  logic [4:0] qam_slot;
  logic [15:0] missing_vectors, late_vectors, unmatched_slots;

  always #5 clk = !clk;

  dn_rx_release u_release (
      .clk, .rst, .sched_type({20{2'd2}}), .pre_slot_start_early, .pre_slot,
      .slot_table(12'h000), .writer_window(1'b0),
      .fifo_empty(1'b1), .fifo_read, .fifo_valid(1'b0), .fifo_data(65'd0),
      .qam_valid, .qam_data, .qam_zero, .qam_vec, .qam_slot,
      .missing_vectors, .late_vectors, .unmatched_slots
  );

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    if ($test$plusargs("early")) pre_slot <= 5'd4;
    pre_slot_start_early <= 1'b1;
    @(posedge clk);
    if ($test$plusargs("late")) pre_slot <= 5'd4;
    pre_slot_start_early <= 1'b0;
    @(posedge clk);
    repeat (4) @(posedge clk);
    $display("tb_release_hold: ended without the check");
    $finish;
  end
endmodule
