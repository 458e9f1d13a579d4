// Release of buffered QAM vectors to the precoder at its own slot start and rate.
module dn_rx_release #(
    parameter int VECTORS = 8400,
    parameter int RATE    = 3,    // vectors every PERIOD cycles
    parameter int PERIOD  = 16,
    parameter int WAIT_BITS = 14  // an unclaimed head is dropped after 2**WAIT_BITS cycles
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [39:0] sched_type,
    input  logic        pre_slot_start_early,   // the precoder's slot start one cycle ahead
    input  logic [4:0]  pre_slot,
    input  logic [11:0] slot_table,      // {known, slot} of window 1, then window 0
    input  logic        writer_window,   // window the link is filling

    // BUFFER
    input  logic        fifo_empty,
    output logic        fifo_read,
    input  logic        fifo_valid,
    input  logic [64:0] fifo_data,       // {window, vector, zero halves, indices}

    // QAM STREAM
    output logic        qam_valid,
    output logic [47:0] qam_data,
    output logic [5:0]  qam_zero,        // user u sends a zero symbol
    output logic [13:0] qam_vec,
    output logic [4:0]  qam_slot,
    output logic [15:0] missing_vectors,
    output logic [15:0] late_vectors,
    output logic [15:0] unmatched_slots
);

  localparam logic [1:0] TYPE_DOWNLINK = 2'd2;

  // HEAD OF BUFFER
  logic        head_valid, head_window;
  logic [13:0] head_vector;
  logic [47:0] head_data;
  logic [5:0]  head_zero;
  logic        head_pop, read_pending;

  // Reads wait for an empty head, which keeps the pop decision off the FIFO pointer path.
  // One entry every three cycles is still faster than the release.
  assign fifo_read = !fifo_empty && !read_pending && !head_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= fifo_read;
      if (fifo_valid) head_valid <= 1'b1;
      else if (head_pop) head_valid <= 1'b0;
    end
  end

  // every use of the head fields is qualified by head_valid
  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      head_window <= fifo_data[64];
      head_vector <= fifo_data[63:50];
      head_zero   <= {{3{fifo_data[49]}}, {3{fifo_data[48]}}};
      head_data   <= fifo_data[47:0];
    end
  end

  // RELEASE TICKS
  logic [4:0] credit;
  logic       tick;

  assign tick = credit >= 5'(PERIOD - RATE);

  // SLOT START
  // The slot start comes one cycle ahead from the frame timing and is registered here, so
  // the release's counters and state are enabled from a local flip-flop. pre_slot_start_copy
  // is high in the same cycle as the frame timing's pre_slot_start.
  logic pre_slot_start_copy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pre_slot_start_copy <= 1'b0;
    else pre_slot_start_copy <= pre_slot_start_early;
  end

  // SLOT CLAIM
  // A release takes the window whose slot index matches its own slot. Entries of
  // the other window still ahead of its first entry are old and are dropped.
  logic        active, claimed, claimed_window, flushing;
  logic [13:0] next_vector;
  logic        match0, match1;

  // The slot start takes these decisions from registers, because pre_slot comes from the
  // frame timing across the die. pre_slot is registered on entry and the decisions are
  // decoded from that copy. pre_slot is set at the freeze event, about 192 cycles before
  // the slot start, so both stages equal it when the slot start comes; the checks below
  // stop any simulation in which they do not. A slot table or schedule that changes in
  // the cycle before the slot start is seen one cycle later, like a table that arrives a
  // cycle later through its synchronizer.
  logic [4:0] pre_slot_q;
  logic       downlink_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pre_slot_q <= '0;
      downlink_q <= 1'b0;
      match0     <= 1'b0;
      match1     <= 1'b0;
    end else begin
      pre_slot_q <= pre_slot;
      downlink_q <= sched_type[2*pre_slot_q +: 2] == TYPE_DOWNLINK;
      match0     <= slot_table[5] && slot_table[4:0] == pre_slot_q;
      match1     <= slot_table[11] && slot_table[10:6] == pre_slot_q;
    end
  end

`ifndef SYNTHESIS
  logic [4:0] pre_slot_q2;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    pre_slot_q2 <= pre_slot_q;
    if (!rst && pre_slot_start_copy && pre_slot != pre_slot_q)
      $fatal(1, "dn_rx_release: pre_slot changed in the cycle before the slot start");
    if (!rst && pre_slot_start_copy && pre_slot_q != pre_slot_q2)
      $fatal(1, "dn_rx_release: pre_slot changed two cycles before the slot start");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // HEAD WINDOW
  // Whether the head belongs to the claimed window is registered from the values that the
  // head window and the claim take at the end of this cycle. It is read only behind
  // head_valid, which a FIFO read sets together with it. The vector compares stay on the
  // head register, because a compare of fifo_data would follow the EBR's 5 ns output.
  logic head_window_next, claimed_next, claimed_window_next, advance, window_ours;
  logic claim_lapse;

  // A claim lapses once its release has ended and the link writes another window, so
  // that a later window with the same window bit is not taken for it when no slot start
  // has come in between.
  assign claim_lapse = claimed && !active && writer_window != claimed_window;

  assign head_window_next    = fifo_valid ? fifo_data[64] : head_window;
  assign claimed_next        = pre_slot_start_copy ? match0 || match1 : claimed && !claim_lapse;
  assign claimed_window_next = pre_slot_start_copy ? match1 && !match0 : claimed_window;
  assign advance             = active && tick;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) window_ours <= 1'b0;
    else window_ours <= claimed_next && head_window_next == claimed_window_next;
  end

  logic head_ours, head_late, head_now;
  logic late_event, missing_event, unmatched_event;

  assign head_ours = head_valid && window_ours;
  assign head_late = head_ours && !flushing && head_vector < next_vector;
  assign head_now  = head_ours && !flushing && head_vector == next_vector;

  // An entry of the window before the one being filled is no longer wanted unless its
  // release runs. writer_window crosses in two stages,
  // and the first entry of a new window is written at least two dn_sclk cycles after it
  // changes and then needs four register stages to reach the head, so the head never
  // holds a window newer than writer_window.
  logic head_stale;

  assign head_stale = head_valid && head_window != writer_window && !(active && window_ours);

  // UNCLAIMED WINDOW
  // A window in range is claimed within 30 us of its first vector. Once a head entry has
  // waited 2**WAIT_BITS cycles unclaimed, its window is dropped with its later vectors, so
  // that it has left the buffer long before the next window opens. A claim or a new window
  // ends the drop.
  logic [WAIT_BITS:0] wait_count;
  logic               dead, dead_window, head_dead;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_count  <= '0;
      dead        <= 1'b0;
      dead_window <= 1'b0;
    end else begin
      if (!head_valid || window_ours || fifo_valid) wait_count <= '0;
      else if (!wait_count[WAIT_BITS]) wait_count <= wait_count + 1'b1;

      if (pre_slot_start_copy && (match0 || match1)) dead <= 1'b0;
      else if (dead && writer_window != dead_window) dead <= 1'b0;
      else if (wait_count[WAIT_BITS] && !dead) begin
        dead        <= 1'b1;
        dead_window <= head_window;
      end
    end
  end

  assign head_dead = head_valid && dead && head_window == dead_window && !window_ours;

  always_comb begin
    head_pop = 1'b0;
    if (head_valid) begin
      if (flushing && claimed && !head_ours) head_pop = 1'b1;
      else if (head_stale) head_pop = 1'b1;
      else if (head_dead) head_pop = 1'b1;
      else if (head_late) head_pop = 1'b1;
      else if (!active && head_ours) head_pop = 1'b1;
      else if (advance && head_now) head_pop = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credit          <= '0;
      active          <= 1'b0;
      claimed         <= 1'b0;
      claimed_window  <= 1'b0;
      flushing        <= 1'b0;
      next_vector     <= '0;
      qam_valid       <= 1'b0;
      qam_slot        <= '0;
      missing_vectors <= '0;
      late_vectors    <= '0;
      unmatched_slots <= '0;
    end else begin
      qam_valid <= 1'b0;
      credit    <= tick ? credit + 5'(RATE) - 5'(PERIOD) : credit + 5'(RATE);

      if (head_ours) flushing <= 1'b0;
      if (claim_lapse) claimed <= 1'b0;
      if (late_event && late_vectors != 16'hFFFF) late_vectors <= late_vectors + 16'd1;
      if (missing_event && missing_vectors != 16'hFFFF) missing_vectors <= missing_vectors + 16'd1;
      if (unmatched_event && unmatched_slots != 16'hFFFF) unmatched_slots <= unmatched_slots + 16'd1;

      if (pre_slot_start_copy) begin
        active      <= downlink_q;
        next_vector <= '0;
        credit      <= '0;
        qam_slot    <= pre_slot_q;
        claimed     <= match0 || match1;
        claimed_window <= match1 && !match0;
        flushing    <= 1'b1;
      end else if (advance) begin
        qam_valid   <= 1'b1;
        next_vector <= next_vector + 14'd1;
        if (next_vector == 14'(VECTORS - 1)) active <= 1'b0;
      end
    end
  end

  // EVENT COUNTS
  // The counters count registered event pulses, a cycle after the events, so that the
  // release's decode (the credit compare, the head compares) ends at three flip-flops
  // here and not at the count enables, which sit beside the register block.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      late_event      <= 1'b0;
      missing_event   <= 1'b0;
      unmatched_event <= 1'b0;
    end else begin
      late_event      <= head_late;
      missing_event   <= !pre_slot_start_copy && advance && !head_now;
      unmatched_event <= pre_slot_start_copy && downlink_q && !(match0 || match1);
    end
  end

  // The vector fields are read only with qam_valid. They load on every tick of a release,
  // also in a slot start cycle that sends nothing, so the slot start stays out of their
  // enables.
  always_ff @(posedge clk) begin
    if (advance) begin
      qam_vec  <= next_vector;
      qam_data <= head_now ? head_data : '0;
      qam_zero <= head_now ? head_zero : '1;
    end
  end

endmodule
