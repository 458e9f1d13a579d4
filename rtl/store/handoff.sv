// Ownership of the channel and weight banks between estimator, QR engine and readers.
module handoff (
    input  logic       core_clk,
    input  logic       core_rst,
    input  logic       qr_clk,
    input  logic       qr_rst,

    // ESTIMATOR (core_clk)
    output logic       est_bank,
    input  logic       est_start,
    input  logic       est_done,
    input  logic       est_drop,
    input  logic       wset_invalidate,

    // READERS (core_clk)
    input  logic       det_slot_start,
    input  logic       pre_slot_start,
    input  logic       pre_freeze,
    input  logic       det_load_busy,     // block loads in flight, from the weight store
    input  logic       det_load_bank,
    input  logic       pre_load_busy,
    input  logic       pre_load_bank,
    output logic       det_valid_next,    // reader state after this cycle, for the load latch
    output logic       det_bank_next,
    output logic       pre_valid_next,
    output logic       pre_bank_next,
    output logic       det_set_valid,
    output logic [3:0] det_set_num,
    output logic       pre_set_valid,
    output logic [3:0] pre_set_num,
    output logic       frozen_valid,
    output logic       frozen_bank,
    output logic [15:0] sets_published,
    output logic [15:0] sets_discarded,

    // QR SIDE (qr_clk)
    output logic       qr_start,
    input  logic       qr_done,           // engine done
    input  logic       qr_set_ready,      // last block scaled in the weight store
    output logic       qr_ch_bank,
    output logic       qr_w_bank,
    output logic       qr_w_grant,
    output logic [3:0] qr_set_num
);

  localparam logic [1:0] CH_FREE = 2'd0, CH_WRITING = 2'd1, CH_FULL = 2'd2, CH_READING = 2'd3;

  // CROSSING RESETS
  // Either reset holds both ends of both crossings. Each side learns that the other was
  // reset through two more flops, because the reset chain output asserts asynchronously.
  logic link_core, link_qr, qr_down, core_down;

  sync_bit #(.RESET_VALUE(1'b1)) u_link_core (
      .clk(core_clk), .rst(core_rst | qr_rst), .d(1'b0), .q(link_core)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_qr_down (
      .clk(core_clk), .rst(core_rst), .d(link_core), .q(qr_down)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_link_qr (
      .clk(qr_clk), .rst(core_rst | qr_rst), .d(1'b0), .q(link_qr)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_core_down (
      .clk(qr_clk), .rst(qr_rst), .d(link_qr), .q(core_down)
  );

  // GO AND DONE EVENTS
  logic       go_send, go_busy, go_pulse;
  logic       done_send, done_busy, done_pulse;
  logic       go_ch, go_w;
  logic [3:0] go_num;

  pulse_sync u_go (
      .src_clk(core_clk), .src_rst(core_rst), .src_pulse(go_send), .src_busy(go_busy),
      .dst_clk(qr_clk), .dst_rst(qr_rst), .dst_pulse(go_pulse)
  );

  pulse_sync u_done (
      .src_clk(qr_clk), .src_rst(qr_rst), .src_pulse(done_send), .src_busy(done_busy),
      .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(done_pulse)
  );

  // CORE TABLES
  logic [1:0][1:0] ch_state;
  logic       busy, stale;
  logic       job_c, job_w;
  logic [3:0] job_n;
  logic       newest_valid, newest_bank;
  logic [3:0] newest_num;
  logic [3:0] last_num;
  logic       det_valid, det_hold, det_bank;
  logic       pre_valid, pre_hold, pre_bank;
  logic [3:0] det_num, pre_num;
  logic [3:0] frozen_num;

  logic [1:0][1:0] n_ch_state;
  logic       n_busy, n_stale, n_job_c, n_job_w;
  logic [3:0] n_job_n;
  logic       n_newest_valid, n_newest_bank;
  logic [3:0] n_newest_num, n_last_num;
  logic       n_det_valid, n_det_hold, n_det_bank;
  logic       n_pre_valid, n_pre_hold, n_pre_bank;
  logic [3:0] n_det_num, n_pre_num;
  logic       n_frozen_valid, n_frozen_bank;
  logic [3:0] n_frozen_num;
  logic       publish, discard;
  logic       est_found, est_target;

  // Bank for the next pilot, decoded from the table before any update of this cycle. A
  // pilot in progress is given up before a complete set that still waits for the engine.
  always_comb begin
    est_found  = 1'b0;
    est_target = 1'b0;
    for (int c = 0; c < 2; c++)
      if (!est_found && ch_state[c] == CH_FREE) begin est_target = c[0]; est_found = 1'b1; end
    for (int c = 0; c < 2; c++)
      if (!est_found && ch_state[c] == CH_WRITING) begin est_target = c[0]; est_found = 1'b1; end
    for (int c = 0; c < 2; c++)
      if (!est_found && ch_state[c] == CH_FULL) begin est_target = c[0]; est_found = 1'b1; end
  end

  assign est_bank = est_target;

  // LOAD FLAGS
  // The store's load flags are an OR of its pipeline flops, so the go decision takes a
  // registered copy. A new load keeps its bank held through the reader state until the
  // copy has caught up, because it starts on the reader's own bank or the newest one.
  logic det_load_seen, det_load_seen_bank, pre_load_seen, pre_load_seen_bank;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      det_load_seen      <= 1'b0;
      det_load_seen_bank <= 1'b0;
      pre_load_seen      <= 1'b0;
      pre_load_seen_bank <= 1'b0;
    end else begin
      det_load_seen      <= det_load_busy;
      det_load_seen_bank <= det_load_bank;
      pre_load_seen      <= pre_load_busy;
      pre_load_seen_bank <= pre_load_bank;
    end
  end

  // GO
  // The go decision reads only flops, so it comes first in the cycle and the steps after it
  // see the job it starts. A bank that a reader takes in this cycle is the newest or the
  // frozen bank, which are held already, so the choice stays safe.
  logic [1:0] held;
  logic       go_fire, pick_ch, pick_w;

  always_comb begin
    for (int b = 0; b < 2; b++)
      held[b] = (det_hold && det_bank == b[0]) || (pre_hold && pre_bank == b[0])
             || (frozen_valid && frozen_bank == b[0]) || (newest_valid && newest_bank == b[0])
             || (det_load_seen && det_load_seen_bank == b[0])
             || (pre_load_seen && pre_load_seen_bank == b[0]);
    pick_ch = ch_state[0] != CH_FULL;
    pick_w  = held[0];
    go_fire = !busy && !qr_down && !go_busy && !(held[0] && held[1])
           && (ch_state[0] == CH_FULL || ch_state[1] == CH_FULL);
  end

  // NUMBER CHECKS
  // A reader with a set takes only its number plus one. Both possible newest numbers are
  // compared, the one in the table and the one a done of this cycle publishes, so that the
  // compare runs beside the done step instead of after it.
  logic det_next_table, det_next_job, pre_next_table, pre_next_job;

  assign det_next_table = newest_num == det_num + 4'd1;
  assign det_next_job   = job_n == det_num + 4'd1;
  assign pre_next_table = newest_num == pre_num + 4'd1;
  assign pre_next_job   = job_n == pre_num + 4'd1;

  // The update runs in one cycle, in this order: go, link and done, estimator, relock,
  // readers. Later steps see earlier results of the same cycle, as in the model.
  always_comb begin
    logic target;

    n_ch_state     = ch_state;
    n_busy         = busy;
    n_stale        = stale;
    n_job_c        = job_c;
    n_job_w        = job_w;
    n_job_n        = job_n;
    n_newest_valid = newest_valid;
    n_newest_bank  = newest_bank;
    n_newest_num   = newest_num;
    n_last_num     = last_num;
    n_det_valid    = det_valid;
    n_det_hold     = det_hold;
    n_det_bank     = det_bank;
    n_det_num      = det_num;
    n_pre_valid    = pre_valid;
    n_pre_hold     = pre_hold;
    n_pre_bank     = pre_bank;
    n_pre_num      = pre_num;
    n_frozen_valid = frozen_valid;
    n_frozen_bank  = frozen_bank;
    n_frozen_num   = frozen_num;
    publish        = 1'b0;
    discard        = 1'b0;
    target         = est_target;

    // link down or done, of a job started before this cycle
    if (qr_down) begin
      if (busy) begin
        n_ch_state[job_c] = (stale || ch_state[!job_c] == CH_FULL) ? CH_FREE : CH_FULL;
        n_busy  = 1'b0;
        n_stale = 1'b0;
        discard = 1'b1;
      end
    end else if (done_pulse && busy) begin
      if (!stale) begin
        n_newest_valid = 1'b1;
        n_newest_num   = job_n;
        n_newest_bank  = job_w;
        n_last_num     = job_n;
        publish        = 1'b1;
      end else begin
        discard = 1'b1;
      end
      n_ch_state[job_c] = CH_FREE;
      n_busy  = 1'b0;
      n_stale = 1'b0;
    end

    // estimator
    if (est_start) begin
      for (int c = 0; c < 2; c++) if (n_ch_state[c] == CH_WRITING) n_ch_state[c] = CH_FREE;
      n_ch_state[target] = CH_WRITING;
    end else if (est_done) begin
      for (int c = 0; c < 2; c++)
        if (n_ch_state[c] == CH_WRITING) begin
          if (n_ch_state[1-c] == CH_FULL) n_ch_state[1-c] = CH_FREE;
          n_ch_state[c] = CH_FULL;
        end
    end else if (est_drop) begin
      for (int c = 0; c < 2; c++) if (n_ch_state[c] == CH_WRITING) n_ch_state[c] = CH_FREE;
    end

    // relock
    if (wset_invalidate) begin
      for (int c = 0; c < 2; c++)
        if (n_ch_state[c] == CH_FULL || n_ch_state[c] == CH_WRITING) n_ch_state[c] = CH_FREE;
      if (n_busy) n_stale = 1'b1;
      n_newest_valid = 1'b0;
      n_det_valid    = 1'b0;
      n_pre_valid    = 1'b0;
      n_frozen_valid = 1'b0;
    end

    // go, written after the relock but equal to taking it first. The steps above can only
    // free the picked FULL bank, which they would leave alone as READING, and a job started
    // in a relock cycle is stale at once. A pilot start on the picked bank, which the tables
    // never allow, is the one case that would differ, so it is left out.
    if (go_fire) begin
      n_busy  = 1'b1;
      n_stale = wset_invalidate;
      if (!(est_start && target == pick_ch)) n_ch_state[pick_ch] = CH_READING;
    end

    // The job fields are read only while busy, and by the QR side only at the go event.
    // They follow the pick whenever no job or go event is under way, so that their
    // enable does not wait for the go decision.
    if (!busy && !go_busy) begin
      n_job_c = pick_ch;
      n_job_w = pick_w;
      n_job_n = last_num + 4'd1;
    end

    // detector boundary
    if (det_slot_start) begin
      if (n_newest_valid && (!n_det_valid || (publish ? det_next_job : det_next_table))) begin
        n_det_valid = 1'b1;
        n_det_hold  = 1'b1;
        n_det_bank  = n_newest_bank;
        n_det_num   = n_newest_num;
      end else if (!n_det_valid) begin
        n_det_hold = 1'b0;
      end
    end

    // precoder freeze and boundary
    if (pre_freeze) begin
      n_frozen_valid = n_newest_valid && (!n_pre_valid || (publish ? pre_next_job : pre_next_table));
      n_frozen_bank  = n_newest_bank;
      n_frozen_num   = n_newest_num;
    end else if (pre_slot_start) begin
      if (n_frozen_valid) begin
        n_pre_valid    = 1'b1;
        n_pre_hold     = 1'b1;
        n_pre_bank     = n_frozen_bank;
        n_pre_num      = n_frozen_num;
        n_frozen_valid = 1'b0;
      end else if (!n_pre_valid) begin
        n_pre_hold = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ch_state       <= {CH_FREE, CH_FREE};
      busy           <= 1'b0;
      stale          <= 1'b0;
      job_c          <= 1'b0;
      job_w          <= 1'b0;
      job_n          <= '0;
      newest_valid   <= 1'b0;
      newest_bank    <= 1'b0;
      newest_num     <= '0;
      last_num       <= '0;
      det_valid      <= 1'b0;
      det_hold       <= 1'b0;
      det_bank       <= 1'b0;
      det_num        <= '0;
      pre_valid      <= 1'b0;
      pre_hold       <= 1'b0;
      pre_bank       <= 1'b0;
      pre_num        <= '0;
      frozen_valid   <= 1'b0;
      frozen_bank    <= 1'b0;
      frozen_num     <= '0;
      sets_published <= '0;
      sets_discarded <= '0;
    end else begin
      ch_state       <= n_ch_state;
      busy           <= n_busy;
      stale          <= n_stale;
      job_c          <= n_job_c;
      job_w          <= n_job_w;
      job_n          <= n_job_n;
      newest_valid   <= n_newest_valid;
      newest_bank    <= n_newest_bank;
      newest_num     <= n_newest_num;
      last_num       <= n_last_num;
      det_valid      <= n_det_valid;
      det_hold       <= n_det_hold;
      det_bank       <= n_det_bank;
      det_num        <= n_det_num;
      pre_valid      <= n_pre_valid;
      pre_hold       <= n_pre_hold;
      pre_bank       <= n_pre_bank;
      pre_num        <= n_pre_num;
      frozen_valid   <= n_frozen_valid;
      frozen_bank    <= n_frozen_bank;
      frozen_num     <= n_frozen_num;
      if (publish) sets_published <= sets_published + 16'd1;
      if (discard) sets_discarded <= sets_discarded + 16'd1;
    end
  end

  assign go_send = go_fire;
  assign go_ch   = job_c;
  assign go_w    = job_w;
  assign go_num  = job_n;

  // Equal to n_det_valid: at a boundary the detector either takes the newest set or keeps a
  // valid one, so the number check drops out and the store's load latch does not wait for it.
  assign det_valid_next    = (det_valid || (det_slot_start && (newest_valid || publish)))
                             && !wset_invalidate;
  assign det_bank_next     = n_det_bank;
  assign pre_valid_next    = n_pre_valid;
  // Equal to n_pre_bank whenever pre_valid_next is high. The relock leaves the bank alone and
  // only clears the valid, so it is left out here and wset_invalidate does not reach the
  // store's exponent through the bank. The store uses the bank only with the valid.
  assign pre_bank_next     = (pre_slot_start && !pre_freeze && frozen_valid) ? frozen_bank : pre_bank;
  assign det_set_valid     = det_valid;
  assign det_set_num       = det_num;
  assign pre_set_valid     = pre_valid;
  assign pre_set_num       = pre_num;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk)
    if (!core_rst && pre_valid_next && pre_bank_next != n_pre_bank)
      $fatal(1, "handoff: pre_bank_next differs from the next bank while the next valid is high");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // QR SIDE
  typedef enum logic [2:0] { Q_IDLE, Q_RUN, Q_SEND, Q_ORPHAN, Q_ORPHAN_GO } q_state_t;
  q_state_t   qs;
  logic       q_c, q_w;
  logic [3:0] q_n;
  logic       engine_active;

  // Job fields cross as quasi-static levels, held by the core until the done returns.
  (* async_reg = "true" *) logic go_ch_q, go_w_q;
  (* async_reg = "true" *) logic [3:0] go_num_q;

  always_ff @(posedge qr_clk) begin
    go_ch_q  <= go_ch;
    go_w_q   <= go_w;
    go_num_q <= go_num;
  end

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) begin
      qs            <= Q_IDLE;
      q_c           <= 1'b0;
      q_w           <= 1'b0;
      q_n           <= '0;
      qr_start      <= 1'b0;
      engine_active <= 1'b0;
    end else begin
      qr_start <= 1'b0;
      if (qr_start) engine_active <= 1'b1;
      else if (qr_done) engine_active <= 1'b0;

      // link down first, so that a go in the same cycle belongs to the new link
      if (core_down) begin
        case (qs)
          Q_RUN, Q_ORPHAN_GO: qs <= Q_ORPHAN;
          Q_SEND:             qs <= Q_IDLE;
          default: ;
        endcase
      end

      if (go_pulse) begin
        q_c <= go_ch_q;
        q_w <= go_w_q;
        q_n <= go_num_q;
        if (qs == Q_IDLE || (core_down && qs == Q_SEND)) begin
          qs       <= Q_RUN;
          qr_start <= 1'b1;
        end else begin
          qs <= Q_ORPHAN_GO;
        end
      end else if (!core_down) begin
        case (qs)
          Q_RUN: if (qr_set_ready) qs <= Q_SEND;
          Q_ORPHAN: if (!engine_active && !qr_start) qs <= Q_IDLE;
          Q_ORPHAN_GO:
            if (!engine_active && !qr_start) begin
              qs       <= Q_RUN;
              qr_start <= 1'b1;
            end
          Q_SEND: if (!done_busy) qs <= Q_IDLE;
          default: ;
        endcase
      end
    end
  end

  assign done_send  = (qs == Q_SEND) && !done_busy && !core_down && !go_pulse;
  assign qr_ch_bank = q_c;
  assign qr_w_bank  = q_w;
  assign qr_w_grant = (qs == Q_RUN);
  assign qr_set_num = q_n;

endmodule
