// Units of the card and the wiring between them, inside the I/O ring.
module mimo_core #(
    parameter int SLOTS = 20             // slots a frame, fewer only in simulation
) (
    // CLOCKS AND RESETS
    input  logic         ref_clk,
    input  logic         ref_rst,
    input  logic         lane_clk,
    input  logic         lane_rst,
    input  logic [13:0]  lane_clear_tx,     // sys_clk, the lane reset request for the TX payload clears, one a lane
    input  logic         lane_rst_ahead,    // lane_rst released two edges early, for the TX lane outputs
    input  logic [2:0]   lane_rst_unit,     // copies of lane_rst: TX link control, user up link, lane registers
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic [4:0]   core_rst_unit,     // copies of core_rst: detector, precoder, calibration, scale, correction
    input  logic         qr_clk,
    input  logic         qr_rst,
    input  logic         lane_config_rst,    // host settings only
    input  logic         core_config_rst,
    input  logic         qr_config_rst,
    input  logic         rx_sclk,
    input  logic         rx_rst,
    input  logic [14:0]  rx_rst_front,      // copies of rx_rst for the RX lanes and training
    input  logic         dn_sclk,
    input  logic         dn_rst,
    input  logic [2:0]   dn_rst_front,      // copies of dn_rst for the user down lanes and training
    input  logic         eth_rx_clk,
    input  logic         eth_rx_rst,
    input  logic         sys_clk,
    input  logic         sys_rst,
    input  logic         pll_a_lock,
    input  logic         pll_b_lock,
    output logic [6:0]   domain_rst_req,

    // RADIO RX LANES
    input  logic [55:0]  rx_q,
    input  logic [13:0]  rx_cflag,
    output logic [13:0]  rx_alignwd,
    output logic [13:0]  rx_delay_loadn,
    output logic [13:0]  rx_delay_move,
    output logic [13:0]  rx_delay_direction,

    // USER DOWN LANES
    input  logic [7:0]   dn_q,
    input  logic [1:0]   dn_cflag,
    output logic [1:0]   dn_alignwd,
    output logic [1:0]   dn_delay_loadn,
    output logic [1:0]   dn_delay_move,
    output logic [1:0]   dn_delay_direction,

    // TX LANES
    output logic [55:0]  tx_d,
    output logic [15:0]  up_d,

    // REFERENCE
    input  logic         frame_trig,

    // HOST PORT
    input  logic [3:0]   rx_nibble_rise,
    input  logic [3:0]   rx_nibble_fall,
    input  logic         rx_ctl_rise,
    input  logic         rx_ctl_fall,
    output logic [3:0]   tx_nibble_rise,
    output logic [3:0]   tx_nibble_fall,
    output logic         tx_ctl_rise,
    output logic         tx_ctl_fall,
    output logic         mdc,
    output logic         mdio_out,
    output logic         mdio_oe,
    input  logic         mdio_in,
    output logic         phy_rst_n,
    output logic [3:0]   led
);

  // Status outputs that no register reads yet are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // SCHEDULE AND FRAME TIMING
  logic [39:0] sched_type;
  logic [15:0] l_tx;
  logic        trig_missing, frame_valid;
  logic        timing_valid, timing_first_early;
  logic [4:0]  timing_slot;
  logic [15:0] timing_cycle;
  logic [1:0]  timing_type, next_type;
  logic        trig_synced, trig_missing_seen, event_overrun;
  logic [7:0]  trig_resyncs, trig_misses, realigns, tx_jumps;
  logic        pre_freeze_early, pre_slot_start_early;
  logic [4:0]  pre_slot;
  logic [1:0]  pre_type;

  // The handoff, precoder, calibration and correction take copies of pre_slot_start,
  // registered from the same one-cycle-ahead pulse with the same reset, so each is high
  // in the same cycle as pre_slot_start and the placer can put each beside its unit.
  // pre_freeze is copied the same way for the handoff, weight store and calibration.
  (* keep *) logic [3:0] pre_slot_start_copy;
  (* keep *) logic [2:0] pre_freeze_copy;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      pre_slot_start_copy <= '0;
      pre_freeze_copy     <= '0;
    end else begin
      pre_slot_start_copy <= {4{pre_slot_start_early}};
      pre_freeze_copy     <= {3{pre_freeze_early}};
    end
  end

  frame_timing #(
      .SLOTS(SLOTS)
  ) u_timing (
      .ref_clk          (ref_clk),
      .ref_rst          (ref_rst),
      .frame_trig       (frame_trig),
      .trig_missing     (trig_missing),
      .lane_clk         (lane_clk),
      .lane_rst         (lane_rst),
      .pll_a_lock       (pll_a_lock),
      .l_tx             (l_tx),
      .frame_valid      (frame_valid),
      .air_slot         (),
      .air_cycle        (),
      .air_symbol       (),
      .air_type         (),
      .air_slot_start   (),
      .air_symbol_start (),
      .pilot_end        (),
      .weight_deadline  (),
      .tx_valid         (timing_valid),
      .tx_slot          (timing_slot),
      .tx_cycle         (timing_cycle),
      .tx_type          (timing_type),
      .tx_first         (),
      .tx_first_early   (timing_first_early),
      .tx_next_type     (next_type),
      .trig_synced      (trig_synced),
      .trig_missing_seen(trig_missing_seen),
      .trig_resyncs     (trig_resyncs),
      .trig_misses      (trig_misses),
      .realigns         (realigns),
      .tx_jumps         (tx_jumps),
      .event_overrun    (event_overrun),
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .sched_type       (sched_type),
      .pre_freeze       (),                 // taken as the copies above
      .pre_freeze_early (pre_freeze_early),
      .pre_slot_start   (),
      .pre_slot_start_early(pre_slot_start_early),
      .pre_slot         (pre_slot),
      .pre_type         (pre_type)
  );

  // RADIO RX LINK
  logic        rx_lock, rx_far_lock, rx_far_lock_stable, rx_far_train, rx_far_mute;
  logic [1:0]  rx_epoch;
  logic [4:0]  rx_last_slot;
  logic [11:0] rx_last_block;
  logic [15:0] rx_crc_errors, rx_lock_losses, rx_fifo_drops;
  logic [3:0]  rx_train_step;
  logic [97:0] rx_lane_tap;
  logic [27:0] rx_lane_slip, rx_lane_word_delay;
  logic [13:0] rx_lane_at_end;
  logic        smp_valid;
  logic [71:0] smp_data;
  logic [17:0] smp_index;
  logic [4:0]  smp_slot;
  logic [1:0]  smp_type;
  logic        rf_relock, rx_relock;

  rx_link u_rx_link (
      .rx_sclk             (rx_sclk),
      .rx_rst              (rx_rst),
      .rx_rst_front        (rx_rst_front),
      .lane_q              (rx_q),
      .lane_alignwd        (rx_alignwd),
      .lane_delay_loadn    (rx_delay_loadn),
      .lane_delay_move     (rx_delay_move),
      .lane_delay_direction(rx_delay_direction),
      .lane_delay_cflag    (rx_cflag),
      .rx_lock             (rx_lock),
      .far_lock            (rx_far_lock),
      .far_lock_stable     (rx_far_lock_stable),
      .far_train           (rx_far_train),
      .far_mute            (rx_far_mute),
      .rf_epoch            (rx_epoch),
      .rf_relock           (rx_relock),
      .cal_echo            (),
      .last_slot           (rx_last_slot),
      .last_block          (rx_last_block),
      .crc_errors          (rx_crc_errors),
      .lock_losses         (rx_lock_losses),
      .fifo_drops          (rx_fifo_drops),
      .train_step          (rx_train_step),
      .lane_tap            (rx_lane_tap),
      .lane_slip           (rx_lane_slip),
      .lane_word_delay     (rx_lane_word_delay),
      .lane_at_end         (rx_lane_at_end),
      .core_clk            (core_clk),
      .core_rst            (core_rst),
      .sched_type          (sched_type),
      .smp_valid           (smp_valid),
      .smp_data            (smp_data),
      .smp_index           (smp_index),
      .smp_slot            (smp_slot),
      .smp_type            (smp_type),
      .core_rf_relock      (rf_relock)
  );

  // USER DOWN LINK
  logic        dn_lock, dn_far_lock, dn_far_lock_stable, dn_far_train, dn_window_open;
  logic [15:0] dn_parity_errors, dn_lost_blocks, dn_windows, dn_windows_cut;
  logic [15:0] dn_lock_losses, dn_fifo_drops;
  logic [3:0]  dn_train_step;
  logic [13:0] dn_lane_tap;
  logic [3:0]  dn_lane_slip, dn_lane_word_delay;
  logic [1:0]  dn_lane_at_end;
  logic        qam_valid;
  logic [47:0] qam_data;
  logic [5:0]  qam_zero;
  logic [13:0] qam_vec;
  logic [4:0]  qam_slot;
  logic [15:0] dn_missing_vectors, dn_late_vectors, dn_unmatched_slots;

  dn_rx #(
      .SLOTS(SLOTS)
  ) u_dn_rx (
      .dn_sclk             (dn_sclk),
      .dn_rst              (dn_rst),
      .dn_rst_front        (dn_rst_front),
      .lane_q              (dn_q),
      .lane_alignwd        (dn_alignwd),
      .lane_delay_loadn    (dn_delay_loadn),
      .lane_delay_move     (dn_delay_move),
      .lane_delay_direction(dn_delay_direction),
      .lane_delay_cflag    (dn_cflag),
      .dn_lock             (dn_lock),
      .far_lock            (dn_far_lock),
      .far_lock_stable     (dn_far_lock_stable),
      .far_train           (dn_far_train),
      .window_open         (dn_window_open),
      .parity_errors       (dn_parity_errors),
      .lost_blocks         (dn_lost_blocks),
      .windows             (dn_windows),
      .windows_cut         (dn_windows_cut),
      .lock_losses         (dn_lock_losses),
      .fifo_drops          (dn_fifo_drops),
      .train_step          (dn_train_step),
      .lane_tap            (dn_lane_tap),
      .lane_slip           (dn_lane_slip),
      .lane_word_delay     (dn_lane_word_delay),
      .lane_at_end         (dn_lane_at_end),
      .core_clk            (core_clk),
      .core_rst            (core_rst),
      .sched_type          (sched_type),
      .pre_slot_start_early(pre_slot_start_early),
      .pre_slot            (pre_slot),
      .qam_valid           (qam_valid),
      .qam_data            (qam_data),
      .qam_zero            (qam_zero),
      .qam_vec             (qam_vec),
      .qam_slot            (qam_slot),
      .missing_vectors     (dn_missing_vectors),
      .late_vectors        (dn_late_vectors),
      .unmatched_slots     (dn_unmatched_slots)
  );

  // ESTIMATOR AND CHANNEL STORE
  logic        wset_invalidate, wset_invalidate_copy;
  logic        est_bank, est_start, est_done, est_drop;
  logic [1:0]  ch_wr_valid;
  logic        ch_wr_bank;
  logic [12:0] ch_wr_pair;
  logic [33:0] ch_wr_data_even, ch_wr_data_odd;
  logic [15:0] est_pilots, est_drops;

  estimator u_estimator (
      .core_clk       (core_clk),
      .core_rst       (core_rst),
      .smp_valid      (smp_valid),
      .smp_data       (smp_data),
      .smp_index      (smp_index),
      .smp_slot       (smp_slot),
      .smp_type       (smp_type),
      .wset_invalidate(wset_invalidate_copy),
      .est_bank       (est_bank),
      .est_start      (est_start),
      .est_done       (est_done),
      .est_drop       (est_drop),
      .wr_valid       (ch_wr_valid),
      .wr_bank        (ch_wr_bank),
      .wr_pair        (ch_wr_pair),
      .wr_data_even   (ch_wr_data_even),
      .wr_data_odd    (ch_wr_data_odd),
      .est_pilots     (est_pilots),
      .est_drops      (est_drops)
  );

  logic        qr_ch_bank, ch_rd_en;
  logic [13:0] ch_rd_addr;
  logic [33:0] ch_rd_data;

  chan_store u_chan_store (
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .qr_clk      (qr_clk),
      .qr_rst      (qr_rst),
      .wr_valid    (ch_wr_valid),
      .wr_bank     (ch_wr_bank),
      .wr_pair     (ch_wr_pair),
      .wr_data_even(ch_wr_data_even),
      .wr_data_odd (ch_wr_data_odd),
      .rd_bank     (qr_ch_bank),
      .ch_rd_en    (ch_rd_en),
      .ch_rd_addr  (ch_rd_addr),
      .ch_rd_data  (ch_rd_data)
  );

  // BANK HANDOFF
  logic       det_slot_start;
  logic       det_load_busy, det_load_bank, pre_load_busy, pre_load_bank;
  logic       det_valid_next, det_bank_next, pre_valid_next, pre_bank_next;
  logic       det_set_valid, pre_set_valid, frozen_valid, frozen_bank;
  logic       qr_start, qr_done, qr_busy, qr_set_ready, qr_w_bank, qr_w_grant;
  logic [15:0] sets_published, sets_discarded;

  handoff u_handoff (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .qr_clk           (qr_clk),
      .qr_rst           (qr_rst),
      .est_bank         (est_bank),
      .est_start        (est_start),
      .est_done         (est_done),
      .est_drop         (est_drop),
      .wset_invalidate  (wset_invalidate),
      .det_slot_start   (det_slot_start),
      .pre_slot_start   (pre_slot_start_copy[0]),
      .pre_freeze       (pre_freeze_copy[0]),
      .det_load_busy    (det_load_busy),
      .det_load_bank    (det_load_bank),
      .pre_load_busy    (pre_load_busy),
      .pre_load_bank    (pre_load_bank),
      .det_valid_next   (det_valid_next),
      .det_bank_next    (det_bank_next),
      .pre_valid_next   (pre_valid_next),
      .pre_bank_next    (pre_bank_next),
      .det_set_valid    (det_set_valid),
      .det_set_num      (),
      .pre_set_valid    (pre_set_valid),
      .pre_set_num      (),
      .frozen_valid     (frozen_valid),
      .frozen_bank      (frozen_bank),
      .sets_published   (sets_published),
      .sets_discarded   (sets_discarded),
      .qr_start         (qr_start),
      .qr_done          (qr_done),
      .qr_set_ready     (qr_set_ready),
      .qr_ch_bank       (qr_ch_bank),
      .qr_w_bank        (qr_w_bank),
      .qr_w_grant       (qr_w_grant),
      .qr_set_num       ()
  );

  // QR ENGINE
  logic [1:0]  qr_mode;
  logic [17:0] qr_sigma2, qr_gain;
  logic        w_valid;
  logic [13:0] w_addr;
  logic [33:0] w_data;

  qr_engine u_qr (
      .clk       (qr_clk),
      .rst       (qr_rst),
      .start     (qr_start),
      .mode      (qr_mode),
      .sigma2    (qr_sigma2),
      .gain      (qr_gain),
      .ch_rd_en  (ch_rd_en),
      .ch_rd_addr(ch_rd_addr),
      .ch_rd_data(ch_rd_data),
      .w_valid   (w_valid),
      .w_addr    (w_addr),
      .w_data    (w_data),
      .busy      (qr_busy),
      .done      (qr_done)
  );

  // WEIGHT STORE
  logic         det_req, pre_req;
  logic [6:0]   det_block, pre_block;
  logic [1:0]   det_ld_valid, pre_ld_valid;
  logic [6:0]   det_ld_addr0, det_ld_addr1, pre_ld_addr0, pre_ld_addr1;
  logic [33:0]  det_ld_data0, det_ld_data1, pre_ld_data0, pre_ld_data1;
  logic [3:0]   pre_ld_exp;
  logic         det_ld_done, pre_ld_done;
  logic         pre_next_set_valid;
  logic         pre_bound_write;
  logic [3:0]   pre_bound_antenna;
  logic [31:0]  pre_bound_data;
  logic [15:0]  det_req_errors, pre_req_errors;

  weight_store u_weight_store (
      .qr_clk            (qr_clk),
      .qr_rst            (qr_rst),
      .core_clk          (core_clk),
      .core_rst          (core_rst),
      .w_valid           (w_valid),
      .w_addr            (w_addr),
      .w_data            (w_data),
      .qr_start          (qr_start),
      .qr_done           (qr_done),
      .qr_w_grant        (qr_w_grant),
      .qr_w_bank         (qr_w_bank),
      .qr_set_ready      (qr_set_ready),
      .det_valid_next    (det_valid_next),
      .det_bank_next     (det_bank_next),
      .pre_valid_next    (pre_valid_next),
      .pre_bank_next     (pre_bank_next),
      .pre_freeze        (pre_freeze_copy[1]),
      .frozen_valid      (frozen_valid),
      .frozen_bank       (frozen_bank),
      .det_load_busy     (det_load_busy),
      .det_load_bank     (det_load_bank),
      .pre_load_busy     (pre_load_busy),
      .pre_load_bank     (pre_load_bank),
      .det_req           (det_req),
      .det_block         (det_block),
      .det_ld_valid      (det_ld_valid),
      .det_ld_addr0      (det_ld_addr0),
      .det_ld_addr1      (det_ld_addr1),
      .det_ld_data0      (det_ld_data0),
      .det_ld_data1      (det_ld_data1),
      .det_ld_done       (det_ld_done),
      .pre_req           (pre_req),
      .pre_block         (pre_block),
      .pre_ld_valid      (pre_ld_valid),
      .pre_ld_addr0      (pre_ld_addr0),
      .pre_ld_addr1      (pre_ld_addr1),
      .pre_ld_data0      (pre_ld_data0),
      .pre_ld_data1      (pre_ld_data1),
      .pre_ld_exp        (pre_ld_exp),
      .pre_ld_done       (pre_ld_done),
      .pre_next_set_valid(pre_next_set_valid),
      .pre_bound_write   (pre_bound_write),
      .pre_bound_antenna (pre_bound_antenna),
      .pre_bound_data    (pre_bound_data),
      .det_req_errors    (det_req_errors),
      .pre_req_errors    (pre_req_errors)
  );

  // The store counts refused requests and the register block counts events, so a
  // change of either count is passed on as one event. Two refusals in one cycle
  // count once. The counts are registered before the compare, which keeps the
  // store's refusal logic off the compare's path; the event comes a cycle later.
  logic [15:0] det_req_errors_q, pre_req_errors_q;
  logic [15:0] det_req_errors_last, pre_req_errors_last;
  logic        reader_error;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      det_req_errors_q    <= '0;
      pre_req_errors_q    <= '0;
      det_req_errors_last <= '0;
      pre_req_errors_last <= '0;
      reader_error        <= 1'b0;
    end else begin
      det_req_errors_q    <= det_req_errors;
      pre_req_errors_q    <= pre_req_errors;
      det_req_errors_last <= det_req_errors_q;
      pre_req_errors_last <= pre_req_errors_q;
      reader_error        <= det_req_errors_q != det_req_errors_last
                             || pre_req_errors_q != pre_req_errors_last;
    end
  end

  // DETECTOR
  logic        soft_valid;
  logic [95:0] soft_data;
  logic [13:0] soft_vec;
  logic [4:0]  soft_slot;
  logic        det_overrun;

  mac_detector u_detector (
      .clk           (core_clk),
      .rst           (core_rst_unit[0]),
      .smp_valid     (smp_valid),
      .smp_data      (smp_data),
      .smp_index     (smp_index),
      .smp_slot      (smp_slot),
      .smp_type      (smp_type),
      .det_slot_start(det_slot_start),
      .det_set_valid (det_set_valid),
      .det_req       (det_req),
      .det_block     (det_block),
      .det_ld_valid  (det_ld_valid),
      .det_ld_addr0  (det_ld_addr0),
      .det_ld_addr1  (det_ld_addr1),
      .det_ld_data0  (det_ld_data0),
      .det_ld_data1  (det_ld_data1),
      .det_ld_done   (det_ld_done),
      .soft_valid    (soft_valid),
      .soft_data     (soft_data),
      .soft_vec      (soft_vec),
      .soft_slot     (soft_slot),
      .det_overrun   (det_overrun)
  );

  // PRECODER
  logic         sum_valid, sum_zero;
  logic [3:0]   sum_antenna;
  logic [119:0] sum_data;
  logic [11:0]  sum_group;
  logic [2:0]   sum_present, sum_exp;
  logic [4:0]   sum_slot;
  logic [6:0]   sum_block;
  logic         pre_dropped, pre_overflow;

  mac_precoder #(
      .SLOTS(SLOTS)
  ) u_precoder (
      .clk           (core_clk),
      .rst           (core_rst_unit[1]),
      .qam_valid     (qam_valid),
      .qam_data      (qam_data),
      .qam_zero      (qam_zero),
      .qam_vec       (qam_vec),
      .qam_slot      (qam_slot),
      .pre_slot_start(pre_slot_start_copy[1]),
      .pre_slot      (pre_slot),
      .pre_type      (pre_type),
      .pre_set_valid (pre_set_valid),
      .pre_req       (pre_req),
      .pre_block     (pre_block),
      .pre_ld_valid  (pre_ld_valid),
      .pre_ld_addr0  (pre_ld_addr0),
      .pre_ld_addr1  (pre_ld_addr1),
      .pre_ld_data0  (pre_ld_data0),
      .pre_ld_data1  (pre_ld_data1),
      .pre_ld_exp    (pre_ld_exp),
      .pre_ld_done   (pre_ld_done),
      .sum_valid     (sum_valid),
      .sum_antenna   (sum_antenna),
      .sum_data      (sum_data),
      .sum_group     (sum_group),
      .sum_present   (sum_present),
      .sum_slot      (sum_slot),
      .sum_block     (sum_block),
      .sum_exp       (sum_exp),
      .sum_zero      (sum_zero),
      .pre_dropped   (pre_dropped),
      .pre_overflow  (pre_overflow)
  );

  // CALIBRATION
  // The fault monitor sits inside the host port and has no reference-loss output,
  // so a missing trigger (the reference's own fault flag) stands for it here. A
  // loss long enough to unlock PLL A resets core_clk, which also invalidates the table.
  logic ref_missing_core, ref_missing_last, ref_lost;

  sync_bit #(.RESET_VALUE(1'b1)) u_ref_missing (
      .clk(core_clk), .rst(core_rst), .d(trig_missing), .q(ref_missing_core)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ref_missing_last <= 1'b1;
      ref_lost         <= 1'b0;
    end else begin
      ref_missing_last <= ref_missing_core;
      ref_lost         <= ref_missing_core && !ref_missing_last;
    end
  end

  logic         freeze_done, freeze_cal, freeze_valid, freeze_buffer;
  logic [3:0]   coef_antenna;
  logic [11:0]  coef_read;
  logic [11:0]  tab_addr;
  logic [23:0]  tab_data;
  logic         cal_valid, cal_capturing, cal_request, cal_failed;

  mac_calibration u_calibration (
      .clk            (core_clk),
      .rst            (core_rst_unit[2]),
      .smp_valid      (smp_valid),
      .smp_data       (smp_data),
      .smp_index      (smp_index),
      .smp_slot       (smp_slot),
      .pre_freeze     (pre_freeze_copy[2]),
      .pre_slot_start (pre_slot_start_copy[2]),
      .pre_slot       (pre_slot),
      .pre_type       (pre_type),
      .rf_relock      (rf_relock),
      .ref_lost       (ref_lost),
      .cal_request    (cal_request),
      .freeze_done    (freeze_done),
      .freeze_cal     (freeze_cal),
      .freeze_valid   (freeze_valid),
      .freeze_buffer  (freeze_buffer),
      .coef_antenna   (coef_antenna),
      .coef_read      (coef_read),
      .tab_addr       (tab_addr),
      .tab_data       (tab_data),
      .wset_invalidate(wset_invalidate),
      .wset_invalidate_copy(wset_invalidate_copy),
      .cal_valid      (cal_valid),
      .cal_capturing  (cal_capturing),
      .cal_failed     (cal_failed)
  );

  // GLOBAL SCALE
  logic [16:0] scale_mantissa;
  logic [5:0]  scale_exponent;

  mac_scale u_scale (
      .clk          (core_clk),
      .rst          (core_rst_unit[3]),
      .start        (freeze_done),
      .bound_valid  (pre_next_set_valid),
      .bound_write  (pre_bound_write),
      .bound_antenna(pre_bound_antenna),
      .bound_data   (pre_bound_data),
      .coef_antenna (coef_antenna),
      .coef_read    (coef_read),
      .done         (),
      .mantissa     (scale_mantissa),
      .exponent     (scale_exponent)
  );

  // SOFT MUTE
  logic       host_mute, host_mute_core, soft_mute;
  logic [2:0] soft_sources;

  mute_soft u_mute_soft (
      .clk           (core_clk),
      .rst           (core_rst),
      .host_mute     (host_mute),
      .coef_valid    (cal_valid),
      .set_valid     (pre_set_valid),
      .soft_mute     (soft_mute),
      .host_mute_core(host_mute_core),
      .soft_sources  (soft_sources)
  );

  // CORRECTION
  logic        tx_valid;
  logic [71:0] tx_data;
  logic [17:0] tx_index;
  logic [4:0]  tx_slot;
  logic [1:0]  tx_type;
  logic        tx_clipped;

  mac_correction u_correction (
      .clk           (core_clk),
      .rst           (core_rst_unit[4]),
      .sum_valid     (sum_valid),
      .sum_antenna   (sum_antenna),
      .sum_data      (sum_data),
      .sum_group     (sum_group),
      .sum_present   (sum_present),
      .sum_slot      (sum_slot),
      .sum_block     (sum_block),
      .sum_exp       (sum_exp),
      .sum_zero      (sum_zero),
      .pre_slot_start(pre_slot_start_copy[3]),
      .pre_slot      (pre_slot),
      .pre_type      (pre_type),
      .freeze_cal    (freeze_cal),
      .freeze_valid  (freeze_valid),
      .freeze_buffer (freeze_buffer),
      .scale_mantissa(scale_mantissa),
      .scale_exponent(scale_exponent),
      .host_mute     (host_mute_core),
      .cal_valid     (cal_valid),
      .tab_addr      (tab_addr),
      .tab_data      (tab_data),
      .tx_valid      (tx_valid),
      .tx_data       (tx_data),
      .tx_index      (tx_index),
      .tx_slot       (tx_slot),
      .tx_type       (tx_type),
      .tx_muted      (),
      .tx_clipped    (tx_clipped)
  );

  // RADIO TX LINK
  logic        hard_mute;
  logic [13:0] hard_mute_lanes;
  logic        tx_training, tx_muted, tx_watch_lost, sys_beat;
  logic [15:0] tx_late_words, tx_missing_words, tx_stray_words, tx_fifo_drops;

  tx_link #(
      .SLOTS(SLOTS)
  ) u_tx_link (
      .core_clk       (core_clk),
      .core_rst       (core_rst),
      .tx_valid       (tx_valid),
      .tx_data        (tx_data),
      .tx_index       (tx_index),
      .tx_slot        (tx_slot),
      .tx_type        (tx_type),
      .freeze_cal     (freeze_cal),
      .fifo_drops     (tx_fifo_drops),
      .lane_clk       (lane_clk),
      .lane_rst       (lane_rst_unit[0]),
      .lane_clear_lanes(lane_clear_tx),
      .lane_rst_ahead (lane_rst_ahead),
      .timing_valid   (timing_valid),
      .timing_slot    (timing_slot),
      .timing_cycle   (timing_cycle),
      .timing_type    (timing_type),
      .timing_first_early(timing_first_early),
      .next_type      (next_type),
      .hard_mute_lanes(hard_mute_lanes),
      .sys_beat       (sys_beat),
      .rx_lock        (rx_lock),
      .far_lock_stable(rx_far_lock_stable),
      .lane_d         (tx_d),
      .training       (tx_training),
      .muted          (tx_muted),
      .sys_clk_lost   (tx_watch_lost),
      .late_words     (tx_late_words),
      .missing_words  (tx_missing_words),
      .stray_words    (tx_stray_words)
  );

  // USER UP LINK
  logic        up_training, up_window_open;
  logic [4:0]  up_window_slot;
  logic [15:0] up_windows, up_late_vectors, up_missing_vectors, up_fifo_drops;

  up_tx #(.SLOTS(SLOTS)) u_up_tx (
      .core_clk       (core_clk),
      .core_rst       (core_rst),
      .soft_valid     (soft_valid),
      .soft_data      (soft_data),
      .soft_vec       (soft_vec),
      .soft_slot      (soft_slot),
      .fifo_drops     (up_fifo_drops),
      .lane_clk       (lane_clk),
      .lane_rst       (lane_rst_unit[1]),
      .dn_lock        (dn_lock),
      .far_lock       (dn_far_lock),
      .lane_d         (up_d),
      .training       (up_training),
      .window_open    (up_window_open),
      .window_slot    (up_window_slot),
      .windows        (up_windows),
      .late_vectors   (up_late_vectors),
      .missing_vectors(up_missing_vectors)
  );

  // CAPTURE
  logic        cap_source, cap_arm, cap_cancel, cap_armed, cap_writing, cap_done;
  logic [4:0]  cap_slot;
  logic [2:0]  cap_symbol;
  logic [7:0]  cap_frame;
  logic [12:0] cap_words;
  logic        cap_rd_req, cap_rd_ack, cap_rd_busy;
  logic [14:0] cap_rd_addr;
  logic [23:0] cap_rd_data;

  capture u_capture (
      .clk        (core_clk),
      .rst        (core_rst),
      .smp_valid  (smp_valid),
      .smp_data   (smp_data),
      .smp_index  (smp_index),
      .smp_slot   (smp_slot),
      .tx_valid   (tx_valid),
      .tx_data    (tx_data),
      .tx_index   (tx_index),
      .tx_slot    (tx_slot),
      .cap_source (cap_source),
      .cap_slot   (cap_slot),
      .cap_symbol (cap_symbol),
      .cap_frame  (cap_frame),
      .cap_arm    (cap_arm),
      .cap_cancel (cap_cancel),
      .cap_armed  (cap_armed),
      .cap_writing(cap_writing),
      .cap_done   (cap_done),
      .cap_words  (cap_words),
      .rd_req     (cap_rd_req),
      .rd_addr    (cap_rd_addr),
      .rd_ack     (cap_rd_ack),
      .rd_data    (cap_rd_data),
      .rd_busy    (cap_rd_busy)
  );

  // HOST PORT
  // Handshake index 0 core_clk, 1 qr_clk, 2 lane_clk, 3 rx_sclk, 4 dn_sclk.
  logic [4:0]  link_req, link_we, link_hold, link_ack, link_ready;
  logic [84:0] link_addr;
  logic [159:0] link_wdata, link_rdata;
  logic [9:0]  link_status;
  logic [7:0]  clock_toggle;

  host_port u_host (
      .sys_clk       (sys_clk),
      .sys_rst       (sys_rst),
      .eth_rx_clk    (eth_rx_clk),
      .eth_rx_rst    (eth_rx_rst),
      .rx_nibble_rise(rx_nibble_rise),
      .rx_nibble_fall(rx_nibble_fall),
      .rx_ctl_rise   (rx_ctl_rise),
      .rx_ctl_fall   (rx_ctl_fall),
      .tx_nibble_rise(tx_nibble_rise),
      .tx_nibble_fall(tx_nibble_fall),
      .tx_ctl_rise   (tx_ctl_rise),
      .tx_ctl_fall   (tx_ctl_fall),
      .link_req      (link_req),
      .link_we       (link_we),
      .link_addr     (link_addr),
      .link_wdata    (link_wdata),
      .link_hold     (link_hold),
      .link_ack      (link_ack),
      .link_ready    (link_ready),
      .link_status   (link_status),
      .link_rdata    (link_rdata),
      .clock_toggle  (clock_toggle),
      .pll_a_lock    (pll_a_lock),
      .pll_b_lock    (pll_b_lock),
      .trig_missing  (trig_missing),
      .rx_lock       (rx_lock),
      .rx_far_lock   (rx_far_lock),
      .tx_watch_lost (tx_watch_lost),
      .soft_mute     (soft_mute),
      .soft_sources  (soft_sources),
      .hard_mute     (hard_mute),
      .hard_mute_lanes(hard_mute_lanes),
      .host_mute     (host_mute),
      .domain_rst_req(domain_rst_req),
      .mdc           (mdc),
      .mdio_out      (mdio_out),
      .mdio_oe       (mdio_oe),
      .mdio_in       (mdio_in)
  );

  // CLOCK ACTIVITY
  // tx_eclk and tx_eclk90 cannot clock fabric. lane_clk is tx_eclk divided in
  // its CLKDIVF, so its toggle at the edge clock's rate stands for both. Only the
  // PLL A lock source covers tx_eclk90 (CLKOS), which has no fabric copy.
  clock_toggle u_toggle_ref  (.clk(ref_clk),  .toggle(clock_toggle[0]));
  clock_toggle u_toggle_rx   (.clk(rx_sclk),  .toggle(clock_toggle[1]));
  clock_toggle u_toggle_dn   (.clk(dn_sclk),  .toggle(clock_toggle[2]));
  clock_toggle u_toggle_lane (.clk(lane_clk), .toggle(clock_toggle[3]));
  clock_toggle u_toggle_core (.clk(core_clk), .toggle(clock_toggle[4]));
  clock_toggle u_toggle_qr   (.clk(qr_clk),   .toggle(clock_toggle[5]));

  edge_clock_toggle u_toggle_eclk (.clk(lane_clk), .toggle(clock_toggle[6]));

  assign clock_toggle[7] = clock_toggle[6];

  // The TX link watches sys_clk through this heartbeat.
  clock_toggle u_toggle_sys (.clk(sys_clk), .toggle(sys_beat));

  // REGISTER BLOCKS
  regs_core u_regs_core (
      .clk                (core_clk),
      .rst                (core_rst),
      .config_rst         (core_config_rst),
      .link_req           (link_req[0]),
      .link_we            (link_we[0]),
      .link_addr          (link_addr[16:0]),
      .link_wdata         (link_wdata[31:0]),
      .link_hold          (link_hold[0]),
      .link_ack           (link_ack[0]),
      .link_ready         (link_ready[0]),
      .link_status        (link_status[1:0]),
      .link_rdata         (link_rdata[31:0]),
      .sched_type         (sched_type),
      .cal_request        (cal_request),
      .cal_pending        (cal_capturing),
      .coef_valid         (cal_valid),
      .det_set_valid      (det_set_valid),
      .pre_set_valid      (pre_set_valid),
      .soft_mute          (soft_mute),
      .cap_source         (cap_source),
      .cap_slot           (cap_slot),
      .cap_symbol         (cap_symbol),
      .cap_frame          (cap_frame),
      .cap_arm            (cap_arm),
      .cap_cancel         (cap_cancel),
      .cap_armed          (cap_armed),
      .cap_writing        (cap_writing),
      .cap_done           (cap_done),
      .cap_words          (cap_words),
      .cap_rd_req         (cap_rd_req),
      .cap_rd_addr        (cap_rd_addr),
      .cap_rd_ack         (cap_rd_ack),
      .cap_rd_data        (cap_rd_data),
      .cap_rd_busy        (cap_rd_busy),
      .smp_valid          (smp_valid),
      .tx_valid           (tx_valid),
      .soft_valid         (soft_valid),
      .qam_valid          (qam_valid),
      .reader_error       (reader_error),
      .det_overrun        (det_overrun),
      .pre_dropped        (pre_dropped),
      .pre_overflow       (pre_overflow),
      .tx_clipped         (tx_clipped),
      .cal_failed         (cal_failed),
      .est_pilots         (est_pilots),
      .est_drops          (est_drops),
      .sets_published     (sets_published),
      .sets_discarded     (sets_discarded),
      .tx_fifo_drops      (tx_fifo_drops),
      .up_fifo_drops      (up_fifo_drops),
      .dn_missing_vectors (dn_missing_vectors),
      .dn_late_vectors    (dn_late_vectors),
      .dn_unmatched_slots (dn_unmatched_slots)
  );

  regs_qr u_regs_qr (
      .clk        (qr_clk),
      .rst        (qr_rst),
      .config_rst (qr_config_rst),
      .link_req   (link_req[1]),
      .link_we    (link_we[1]),
      .link_addr  (link_addr[33:17]),
      .link_wdata (link_wdata[63:32]),
      .link_hold  (link_hold[1]),
      .link_ack   (link_ack[1]),
      .link_ready (link_ready[1]),
      .link_status(link_status[3:2]),
      .link_rdata (link_rdata[63:32]),
      .qr_mode    (qr_mode),
      .qr_sigma2  (qr_sigma2),
      .qr_gain    (qr_gain),
      .qr_start   (qr_start),
      .qr_done    (qr_done),
      .qr_busy    (qr_busy)
  );

  regs_lane u_regs_lane (
      .clk               (lane_clk),
      .rst               (lane_rst_unit[2]),
      .config_rst        (lane_config_rst),
      .link_req          (link_req[2]),
      .link_we           (link_we[2]),
      .link_addr         (link_addr[50:34]),
      .link_wdata        (link_wdata[95:64]),
      .link_hold         (link_hold[2]),
      .link_ack          (link_ack[2]),
      .link_ready        (link_ready[2]),
      .link_status       (link_status[5:4]),
      .link_rdata        (link_rdata[95:64]),
      .l_tx              (l_tx),
      .trig_synced       (trig_synced),
      .trig_missing_seen (trig_missing_seen),
      .frame_valid       (frame_valid),
      .event_overrun     (event_overrun),
      .trig_resyncs      (trig_resyncs),
      .trig_misses       (trig_misses),
      .realigns          (realigns),
      .tx_jumps          (tx_jumps),
      .tx_training       (tx_training),
      .tx_muted          (tx_muted),
      .tx_late_words     (tx_late_words),
      .tx_missing_words  (tx_missing_words),
      .tx_stray_words    (tx_stray_words),
      .up_training       (up_training),
      .up_window_open    (up_window_open),
      .up_window_slot    (up_window_slot),
      .up_windows        (up_windows),
      .up_late_vectors   (up_late_vectors),
      .up_missing_vectors(up_missing_vectors)
  );

  regs_rx u_regs_rx (
      .clk            (rx_sclk),
      .rst            (rx_rst),
      .link_req       (link_req[3]),
      .link_we        (link_we[3]),
      .link_addr      (link_addr[67:51]),
      .link_wdata     (link_wdata[127:96]),
      .link_hold      (link_hold[3]),
      .link_ack       (link_ack[3]),
      .link_ready     (link_ready[3]),
      .link_status    (link_status[7:6]),
      .link_rdata     (link_rdata[127:96]),
      .rx_lock        (rx_lock),
      .far_lock       (rx_far_lock),
      .far_lock_stable(rx_far_lock_stable),
      .far_train      (rx_far_train),
      .far_mute       (rx_far_mute),
      .rf_epoch       (rx_epoch),
      .train_state    (rx_train_step),
      .last_slot      (rx_last_slot),
      .last_block     (rx_last_block),
      .crc_errors     (rx_crc_errors),
      .lock_losses    (rx_lock_losses),
      .fifo_drops     (rx_fifo_drops),
      .rf_relock      (rx_relock),
      .lane_tap       (rx_lane_tap),
      .lane_slip      (rx_lane_slip),
      .lane_word_delay(rx_lane_word_delay),
      .lane_at_end    (rx_lane_at_end)
  );

  regs_dn u_regs_dn (
      .clk            (dn_sclk),
      .rst            (dn_rst),
      .link_req       (link_req[4]),
      .link_we        (link_we[4]),
      .link_addr      (link_addr[84:68]),
      .link_wdata     (link_wdata[159:128]),
      .link_hold      (link_hold[4]),
      .link_ack       (link_ack[4]),
      .link_ready     (link_ready[4]),
      .link_status    (link_status[9:8]),
      .link_rdata     (link_rdata[159:128]),
      .dn_lock        (dn_lock),
      .far_lock       (dn_far_lock),
      .far_lock_stable(dn_far_lock_stable),
      .far_train      (dn_far_train),
      .window_open    (dn_window_open),
      .train_state    (dn_train_step),
      .parity_errors  (dn_parity_errors),
      .lost_blocks    (dn_lost_blocks),
      .windows        (dn_windows),
      .windows_cut    (dn_windows_cut),
      .lock_losses    (dn_lock_losses),
      .fifo_drops     (dn_fifo_drops),
      .lane_tap       (dn_lane_tap),
      .lane_slip      (dn_lane_slip),
      .lane_word_delay(dn_lane_word_delay),
      .lane_at_end    (dn_lane_at_end)
  );

  // PHY RESET AND LEDS
  assign phy_rst_n = !sys_rst;

  logic [3:0] led_sync;

  sync_bit #(.WIDTH(4)) u_led (
      .clk(sys_clk), .rst(sys_rst),
      .d({soft_mute, hard_mute, pll_b_lock, pll_a_lock}), .q(led_sync)
  );

  assign led = led_sync;

endmodule
