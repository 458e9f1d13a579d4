`timescale 1ps / 1fs

module tb_top;

  import tb_link_pkg::*;

  localparam real TRIG_PS   = 9216.0 * REF_PS;          // 300 us, on a falling reference edge
  localparam real L_RX_PS   = 80.0e6;
  localparam real L_TX_PS   = 80.0e6;
  localparam real MAX_SKEW  = 2.0 * BIT_PS;              // 4.07 ns
  `ifdef TB_FAULT_REF
  localparam real MUTE_LIMIT_PS    = 1.0e6;
  localparam real REALIGN_LIMIT_PS = 10.0e6;
  `else
  localparam real MUTE_LIMIT_PS    = 71.4e6;              // one symbol
  localparam real REALIGN_LIMIT_PS = 10.0e9;              // one full-length frame
  `endif
  `ifdef TB_FAULT_TOP
  localparam real WEIGHT_BAR_PS = 1.0e6;
  localparam real RADIO_L_TX_PS = 80.0e6 + 130208.333;
  `else
  localparam real WEIGHT_BAR_PS = 250.0e6;
  localparam real RADIO_L_TX_PS = 80.0e6;
  `endif

  localparam logic [7:0] ST_OK = 8'd0, ST_TIMEOUT = 8'd1, ST_NONE = 8'hFF;

  // CHECKS
  int passed = 0, failed = 0;
  int events_fd;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic real air_start(input int global_slot);
    return TRIG_PS + real'(global_slot) * SLOT_PS;
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // BOARD
  logic osc_clk = 1'b0, board_rst_n = 1'b0;
  logic ref_clk_in, frame_trig;
  bit   osc_run = 1;                                    // cleared to stop the oscillator

  always #(4000.0) if (osc_run) osc_clk = !osc_clk;

  ref_source #(.TRIG_PS(TRIG_PS)) u_ref (.ref_clk_in(ref_clk_in), .frame_trig(frame_trig));

  // RADIO
  logic        radio_rx_clk, radio_tx_clk;
  logic [13:0] radio_rx_data, radio_tx_data;

  radio_model #(
      .TRIG_PS    (TRIG_PS),
      .L_RX_PS    (L_RX_PS),
      .L_TX_PS    (RADIO_L_TX_PS),
      .MAX_SKEW_PS(MAX_SKEW)
  ) u_radio (
      .radio_rx_clk (radio_rx_clk),
      .radio_rx_data(radio_rx_data),
      .radio_tx_clk (radio_tx_clk),
      .radio_tx_data(radio_tx_data),
      .card_lock    (1'b0)
  );

  // L2
  logic       user_dn_clk, user_up_clk;
  logic [1:0] user_dn_data;
  logic [3:0] user_up_data;

  l2_model #(
      .TRIG_PS    (TRIG_PS),
      .L_TX_PS    (L_TX_PS),
      .DN_LEAD_PS (25.0e6),
      .L_RX_PS    (L_RX_PS),
      .FRAMES     (40 / SLOTS),
      .MAX_SKEW_PS(MAX_SKEW)
  ) u_l2 (
      .user_dn_clk (user_dn_clk),
      .user_dn_data(user_dn_data),
      .user_up_clk (user_up_clk),
      .user_up_data(user_up_data),
      .card_lock   (1'b0)
  );

  // HOST
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n;
  logic [3:0] rgmii_rxd, rgmii_txd, led;
  wire        mdio;

  pullup (mdio);

  rgmii_host u_host (
      .rgmii_rxc   (rgmii_rxc),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd   (rgmii_rxd),
      .rgmii_txc   (rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd   (rgmii_txd)
  );

  // CARD
  mimo_top #(
      .SLOTS(SLOTS)
  ) u_top (
      .ref_clk_in   (ref_clk_in),
      .frame_trig   (frame_trig),
      .radio_rx_clk (radio_rx_clk),
      .radio_rx_data(radio_rx_data),
      .user_dn_clk  (user_dn_clk),
      .user_dn_data (user_dn_data),
      .radio_tx_clk (radio_tx_clk),
      .radio_tx_data(radio_tx_data),
      .user_up_clk  (user_up_clk),
      .user_up_data (user_up_data),
      .rgmii_rxc    (rgmii_rxc),
      .rgmii_rx_ctl (rgmii_rx_ctl),
      .rgmii_rxd    (rgmii_rxd),
      .rgmii_txc    (rgmii_txc),
      .rgmii_tx_ctl (rgmii_tx_ctl),
      .rgmii_txd    (rgmii_txd),
      .mdc          (mdc),
      .mdio         (mdio),
      .phy_rst_n    (phy_rst_n),
      .osc_clk      (osc_clk),
      .board_rst_n  (board_rst_n),
      .led          (led)
  );

  // REGISTER ACCESS
  task automatic read_check(input logic [31:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [7:0]  status;
    logic [31:0] value;
    u_host.reg_read(addr, status, value);
    check(status == ST_OK && (value & mask) == (expected & mask),
          $sformatf("%s: read %h status %0d value %h, expected %h", what, addr, status, value, expected));
  endtask

  task automatic read_value(input logic [31:0] addr, output logic [31:0] value, output bit ok);
    logic [7:0] status;
    u_host.reg_read(addr, status, value);
    ok = status == ST_OK;
  endtask

  // A qr_clk reset during the set drops the half-written set, and the handoff retries the
  // same pilot when the domain returns, so a set must still come, later than the bar allows.
  // A link that stops or retrains in the slot or the one before may lose the pilot, and then
  // either outcome is taken.
  localparam int SET_RETRY = 0, SET_DUE = 1, SET_EITHER = 2;

  function automatic int set_expected(input int slot);
    if (reset_slot[3] == slot) return SET_RETRY;
    foreach (reset_slot[d])
      if (d != 3 && d != 6 && reset_slot[d] >= 0 && (reset_slot[d] == slot || reset_slot[d] == slot - 1))
        return SET_EITHER;
    if (stop_slot >= 0 && (stop_slot == slot || stop_slot == slot - 1)) return SET_EITHER;
    if (relock_slot >= 0 && (relock_slot == slot || relock_slot == slot - 1)) return SET_EITHER;
    if (ref_stop_slot >= 0 && slot >= ref_stop_slot && slot <= ref_return_slot + 1) return SET_EITHER;
    if (osc_stop_slot >= 0 && slot >= osc_stop_slot) return SET_EITHER;
    if (recovering(slot) || recovering(slot - 1)) return SET_EITHER;
    return SET_DUE;
  endfunction

  // SET-COMPLETE TIME
  // The QR set counter is polled from the pilot's end on air, so a time is an
  // upper bound by one poll (about 2.5 us). A reset of qr_clk clears the counter,
  // so any rise from the last value read counts as a new set.
  task automatic measure_set(input int pilot_slot, input int expect_set);
    logic [31:0] count_before, count_now, count_last;
    bit          ok;
    real         pilot_end, done;
    pilot_end = air_start(pilot_slot) + PILOT_END_PS;
    wait_until(pilot_end - 5.0e6);
    ok = 0;
    while (!ok && $realtime < pilot_end) read_value(32'h2004, count_before, ok);
    done = -1.0;
    count_last = count_before;
    while (ok && done < 0.0 && $realtime < pilot_end + 1.5 * WEIGHT_BAR_PS) begin
      bit polled;
      // a pause between polls lets the other processes reach the host port
      #(1.0e6);
      read_value(32'h2004, count_now, polled);
      if (polled && count_now > count_last) done = $realtime;
      if (polled) count_last = count_now;
    end
    if (expect_set == SET_EITHER) begin
      $display("tb_top: pilot slot %0d next to a link interruption, set %s", pilot_slot,
               done > 0.0 ? "complete" : "not seen");
      if (done > 0.0) $fdisplay(events_fd, "set %0d %0.0f %0.0f", pilot_slot, pilot_end, done);
      else $fdisplay(events_fd, "noset %0d", pilot_slot);
    end else if (expect_set == SET_DUE) begin
      check(ok && done > 0.0 && done - pilot_end <= WEIGHT_BAR_PS,
            $sformatf("pilot slot %0d: weight set complete %0.1f us after the pilot's end on air (bar 250 us)",
                      pilot_slot, done > 0.0 ? (done - pilot_end) / 1.0e6 : -1.0));
      $fdisplay(events_fd, "set %0d %0.0f %0.0f", pilot_slot, pilot_end, done);
    end else begin
      check(ok && done > 0.0, $sformatf("pilot slot %0d: weight set retried after the qr_clk reset, complete %0.1f us after the pilot's end (polled to %0.0f us)",
                                        pilot_slot, done > 0.0 ? (done - pilot_end) / 1.0e6 : -1.0,
                                        1.5 * WEIGHT_BAR_PS / 1.0e6));
      if (done > 0.0) $fdisplay(events_fd, "set %0d %0.0f %0.0f", pilot_slot, pilot_end, done);
      else $fdisplay(events_fd, "noset %0d", pilot_slot);
    end
    $fflush(events_fd);
  endtask

  // DOMAIN RESET IN TRAFFIC
  // The reset is requested through DOMAIN_RESET. A read while the domain is held
  // must end with TIMEOUT. The release is a write followed at once by a read of
  // the domain, which the card executes in the cycles after the write, so the
  // read meets the domain as its reset ends. That read may end OK with the reset
  // value or with TIMEOUT, and the read after it must be OK.
  task automatic domain_reset(input int bit_index, input string name, input logic [31:0] addr,
                              input logic [31:0] expected, input real hold_ps);
    logic [7:0]  status, write_status;
    logic [31:0] value;
    real         start;
    if (bit_index == 6) begin
      eth_reset(hold_ps);
      return;
    end
    u_host.reg_write(32'h0007, 32'(1 << bit_index), status);
    start = $realtime;
    check(status == ST_OK, $sformatf("%s reset requested: status %0d", name, status));
    $fdisplay(events_fd, "reset %s %0.0f %0.0f", name, start, start + hold_ps + 10.0e6);
    $fflush(events_fd);
    if (bit_index != 0) begin
      u_host.reg_read(addr, status, value);
      check(status == ST_TIMEOUT, $sformatf("%s held in reset: read %h status %0d", name, addr, status));
    end
    wait_until(start + hold_ps);
    u_host.write_then_read(32'h0007, 32'd0, addr, write_status, status, value);
    check(write_status == ST_OK && (status == ST_TIMEOUT || (status == ST_OK && value == expected)),
          $sformatf("%s reset released: release status %0d, read straight after status %0d value %h", name,
                    write_status, status, value));
    u_host.reg_read(addr, status, value);
    check(status == ST_OK && value == expected,
          $sformatf("%s reset: read after the reset, status %0d value %h, expected %h", name, status, value,
                    expected));
  endtask

  // ETHERNET RECEIVE RESET
  // DOMAIN_RESET bit 6 only pulses the reset for 64 sys_clk cycles, so a reset of
  // chosen length is made by forcing the domain's reset synchronizer chain, which
  // the next clock edges shift out as a real release would.
  task automatic eth_reset(input real hold_ps);
    logic [7:0]  status;
    logic [31:0] value;
    real         start;
    start = $realtime;
    $fdisplay(events_fd, "reset eth_rx_clk %0.0f %0.0f", start, start + hold_ps);
    $fflush(events_fd);
    force u_top.u_clocks.u_eth_rx_rst.chain = '1;
    u_host.reply_limit = 2000;
    #(hold_ps / 4.0);
    u_host.reg_read(32'h0000, status, value);
    check(status == ST_NONE, $sformatf("eth_rx_clk held in reset: request lost, status %0d", status));
    u_host.reply_limit = 100000;
    wait_until(start + hold_ps);
    release u_top.u_clocks.u_eth_rx_rst.chain;
    u_host.reg_read(32'h0000, status, value);
    check(status == ST_OK && value == 32'h4D49_4D4F,
          $sformatf("eth_rx_clk reset: first request after the reset, status %0d value %h", status, value));
  endtask

  // RADIO LINK STOP
  // Waits poll every 100 ns rather than fork, which keeps the task simple.
  task automatic radio_stop(input int slot);
    logic [7:0]  status;
    logic [31:0] value;
    int          muted_before, data_before;
    real         stop_time, mute_time, return_time;
    wait_until(air_start(slot) + 100.0e6);
    stop_time = $realtime;
    $fdisplay(events_fd, "reset radio_stop %0.0f %0.0f", stop_time, stop_time + 100.0e6);
    $fflush(events_fd);
    muted_before = u_radio.tx_muted_blocks;
    u_radio.send_enable = 0;
    while (u_radio.tx_muted_blocks <= muted_before && $realtime < stop_time + 90.0e6) #(100.0e3);
    mute_time = $realtime;
    check(mute_time - stop_time <= MUTE_LIMIT_PS,
          $sformatf("radio link stopped: TX muted after %0.1f us (limit %0.1f us)", (mute_time - stop_time) / 1.0e6,
                    MUTE_LIMIT_PS / 1.0e6));
    u_host.reg_read(32'h4000, status, value);
    check(status == ST_TIMEOUT, $sformatf("RX register read with rx_sclk stopped: status %0d", status));
    wait_until(stop_time + 100.0e6);
    u_radio.send_enable = 1;
    return_time = $realtime;
    data_before = u_radio.tx_data_blocks - u_radio.tx_muted_blocks;
    while (u_radio.tx_data_blocks - u_radio.tx_muted_blocks <= data_before && $realtime < return_time + FRAME_PS)
      #(100.0e3);
    check($realtime - return_time < FRAME_PS,
          $sformatf("radio link back: unmuted TX blocks again %0.1f us after the link returned (limit one frame)",
                    ($realtime - return_time) / 1.0e6));
  endtask

  // RF RELOCK
  // The radio's synthesizers relock 40 us into the air slot, while the TX link sends the
  // slot and the RX link the end of the slot before. The factors change with EPOCH in the
  // same RX block.
  task automatic relock(input int slot);
    real relock_time;
    wait_until(air_start(slot) + 40.0e6);
    relock_time = $realtime;
    u_radio.factors = 1;
    `ifndef TB_FAULT_RELOCK
    u_radio.epoch = 2'd1;
    `endif
    $fdisplay(events_fd, "fault relock %0.0f %0.0f", relock_time, relock_time);
    $fflush(events_fd);
  endtask

  // LOSS OF THE REFERENCE
  // The reference and the trigger stop 100 us into the slot, and the radio's link with them,
  // since the radio runs from the same reference. Both return 1 us before the next trigger is
  // due, so the first trigger comes while PLL A relocks, and the radio comes back with new
  // factors. EPOCH does not change, so only the card's own view of the loss can invalidate
  // what it measured before.
  // The host settings of core_clk and qr_clk are written before the loss and never after it.
  // QR_MODE 3 runs as MMSE, so the model's weights stay valid with it.
  localparam logic [31:0] CAP_CTRL_SETTING = 32'h0005_3021;    // skip 5, symbol 3, slot 2, TX
  localparam logic [31:0] QR_MODE_SETTING = 32'd3;

  task automatic settings_check(input string when);
    read_check(32'h1000, schedule[31:0], '1, {"schedule low word ", when});
    read_check(32'h1001, {24'd0, schedule[39:32]}, '1, {"schedule high word ", when});
    read_check(32'h1004, CAP_CTRL_SETTING, '1, {"CAP_CTRL ", when});
    read_check(32'h2000, QR_MODE_SETTING, '1, {"QR_MODE ", when});
  endtask

  task automatic reference_loss(input int slot);
    logic [7:0]  status;
    logic [31:0] value;
    real         stop_time, return_time, read_done, unmuted_time, up_time;
    int          data_before;

    // HOST SETTINGS
    check(schedule != 40'hAA_801A_A801, "the scenario's schedule differs from the reset schedule");
    u_host.reg_write(32'h1004, CAP_CTRL_SETTING, status);
    check(status == ST_OK, "CAP_CTRL written");
    u_host.reg_write(32'h2000, QR_MODE_SETTING, status);
    check(status == ST_OK, "QR_MODE written");
    settings_check("before the loss of the reference");

    wait_until(air_start(slot) + 100.0e6);
    stop_time = $realtime;
    u_ref.ref_enable   = 0;
    u_ref.trig_enable  = 0;
    u_radio.send_enable = 0;

    wait_until(stop_time + 30.0e6);
    u_host.reg_read(32'h0004, status, value);
    read_done = $realtime;
    $display("tb_top: FAULT_LIVE %h read %0.1f us after the loss of the reference", value,
             (read_done - stop_time) / 1.0e6);
    check(status == ST_OK && value[14] && value[8] && read_done - stop_time <= MUTE_LIMIT_PS,
          $sformatf("reference lost: FAULT_LIVE %h read %0.1f us after the loss (limit %0.1f us), HARD_MUTE and PLL A unlocked set",
                    value, (read_done - stop_time) / 1.0e6, MUTE_LIMIT_PS / 1.0e6));
    u_host.reg_read(32'h1000, status, value);
    check(status == ST_TIMEOUT, $sformatf("core_clk registers out of reach during the loss: status %0d", status));
    u_host.reg_read(32'h2000, status, value);
    check(status == ST_TIMEOUT, $sformatf("qr_clk registers out of reach during the loss: status %0d", status));

    return_time = air_start(ref_return_slot + 1) - 1.0e6;
    wait_until(return_time);
    u_ref.ref_enable  = 1;
    u_ref.trig_enable = 1;
    u_radio.factors   = 1;
    arm_lift(return_time);
    #(10.0e6);
    u_radio.send_enable = 1;

    // the settings are read back once both PLL domains answer again
    status = ST_TIMEOUT;
    for (int tries = 0; tries < 10 && status != ST_OK; tries++) begin
      #(5.0e6);
      u_host.reg_read(32'h2004, status, value);
      if (status == ST_OK) u_host.reg_read(32'h1006, status, value);
    end
    check(status == ST_OK, $sformatf("core_clk and qr_clk registers answer %0.1f us after the reference returned",
                                     ($realtime - return_time) / 1.0e6));
    settings_check("kept through the loss of the reference");

    // realigned when the radio takes an unmuted TX block, which must be a block 0 at its position
    data_before = u_radio.tx_data_blocks - u_radio.tx_muted_blocks;
    while (u_radio.tx_data_blocks - u_radio.tx_muted_blocks <= data_before && $realtime < return_time + 10.0e9)
      #(100.0e3);
    unmuted_time = $realtime;
    check(unmuted_time - return_time < REALIGN_LIMIT_PS,
          $sformatf("reference back: unmuted TX blocks %0.1f us after its return (limit %0.0f us)",
                    (unmuted_time - return_time) / 1.0e6, REALIGN_LIMIT_PS / 1.0e6));
    lift_check("reference back, MUTE and position", return_time);
    while (!(u_radio.training == 0 && u_l2.training == 0) && $realtime < return_time + 10.0e9) #(100.0e3);
    up_time = $realtime;
    $display("tb_top: reference lost at %0.1f us, back at %0.1f us, TX unmuted at %0.1f us, links up at %0.1f us",
             stop_time / 1.0e6, return_time / 1.0e6, unmuted_time / 1.0e6, up_time / 1.0e6);
    `ifdef TB_FAULT_REF
    stop_time = stop_time - 100.0e6;
    `endif
    $fdisplay(events_fd, "fault ref_loss %0.0f %0.0f", stop_time, up_time);
    $fflush(events_fd);
  endtask

  // RECOVERY FROM TIMING EVENTS
  // The times inside the range of each case are drawn from +seed and printed.
  int          ref_gap_slot, ref_gap_offset_us, lane_unclaimed_slot, ref_unclaimed_slot, trigger_miss_slot;
  int          window_leads;
  bit          recovery_events;
  int unsigned draw_state;
  int          lift_errors_at, position_errors_at;

  function automatic real draw(input real low, input real high);
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    return low + (high - low) * real'(draw_state >> 8) / 16777216.0;
  endfunction

  function automatic int next_trigger_slot(input int slot);
    return slot - slot % SLOTS + SLOTS;
  endfunction

  // slots whose pilot, switch and up window the events may disturb
  function automatic bit recovering(input int slot);
    if (ref_gap_slot >= 0 && slot >= ref_gap_slot && slot <= next_trigger_slot(ref_gap_slot) + 1) return 1;
    if (lane_unclaimed_slot >= 0 && slot >= lane_unclaimed_slot && slot <= lane_unclaimed_slot + 2) return 1;
    if (ref_unclaimed_slot >= 0 && slot >= ref_unclaimed_slot && slot <= next_trigger_slot(ref_unclaimed_slot) + 1)
      return 1;
    if (trigger_miss_slot >= 0 && slot >= trigger_miss_slot) return 1;
    return 0;
  endfunction

  // The first unmuted TX block from `from` on must be a block 0 at its position, and no
  // block may clear MUTE anywhere else or leave unmuted off its position.
  task automatic arm_lift(input real from);
    lift_errors_at     = u_radio.tx_lift_errors;
    position_errors_at = u_radio.tx_position_errors;
    u_radio.first_open_time = -1.0;
    u_radio.first_open_from = from;
  endtask

  task automatic lift_check(input string what, input real from);
    check(u_radio.first_open_time >= 0.0 && u_radio.first_open_block == 0
          && u_radio.tx_lift_errors == lift_errors_at && u_radio.tx_position_errors == position_errors_at,
          $sformatf("%s: first unmuted TX block %0d of TX slot %0d, %0.1f us after the event, then %0d more blocks clearing MUTE off block 0 and %0d more unmuted off their position (expected block 0, none and none)",
                    what, u_radio.first_open_block, u_radio.first_open_slot,
                    u_radio.first_open_time < 0.0 ? -1.0 : (u_radio.first_open_time - from) / 1.0e6,
                    u_radio.tx_lift_errors - lift_errors_at, u_radio.tx_position_errors - position_errors_at));
  endtask

  // REFERENCE BACK IN MID-FRAME
  // The reference and the radio's link stop for 60 us while the trigger keeps its own time,
  // so the first trigger after the return comes most of a frame later. Every TX block must
  // carry MUTE until that trigger has re-phased the frame counter, and every unmuted block
  // after it must sit at the trigger's timing. The radio relocks with new factors.
  task automatic reference_gap(input int slot);
    real stop_time, return_time, trigger_time, up_time;
    stop_time    = air_start(slot) + real'(ref_gap_offset_us) * 1.0e6;
    return_time  = stop_time + 60.0e6;
    trigger_time = air_start(next_trigger_slot(slot));
    wait_until(stop_time);
    u_ref.ref_enable    = 0;
    u_radio.send_enable = 0;
    wait_until(return_time);
    u_ref.ref_enable = 1;
    u_radio.factors  = 1;
    arm_lift(return_time);
    #(10.0e6);
    u_radio.send_enable = 1;
    $display("tb_top: reference stopped at %0.1f us, %0.1f us into air slot %0d, back at %0.1f us, next trigger %0.1f us later",
             stop_time / 1.0e6, (stop_time - air_start(slot)) / 1.0e6, slot, return_time / 1.0e6,
             (trigger_time - return_time) / 1.0e6);

    while (u_radio.first_open_time < 0.0 && $realtime < return_time + REALIGN_LIMIT_PS) #(100.0e3);
    wait_until(air_start(next_trigger_slot(slot) + 3));
    while (!(u_radio.training == 0 && u_l2.training == 0) && $realtime < return_time + 10.0e9) #(100.0e3);
    up_time = $realtime;
    $fdisplay(events_fd, "fault ref_loss %0.0f %0.0f", stop_time, up_time);
    $fflush(events_fd);
    $display("tb_top: reference back in mid-frame, first unmuted TX block %0.1f us after the return, links up at %0.1f us",
             (u_radio.first_open_time - return_time) / 1.0e6, up_time / 1.0e6);
    check(u_radio.first_open_time > trigger_time,
          $sformatf("reference back in mid-frame: first unmuted TX block %0.1f us after the return, the first trigger after it at %0.1f us (expected MUTE until that trigger)",
                    u_radio.first_open_time < 0.0 ? -1.0 : (u_radio.first_open_time - return_time) / 1.0e6,
                    (trigger_time - return_time) / 1.0e6));
    check(u_radio.first_open_time > 0.0 && u_radio.first_open_time - return_time < REALIGN_LIMIT_PS,
          $sformatf("reference back in mid-frame: realigned %0.1f us after the return (limit %0.0f us)",
                    (u_radio.first_open_time - return_time) / 1.0e6, REALIGN_LIMIT_PS / 1.0e6));
    lift_check("reference back in mid-frame, MUTE and position", return_time);
  endtask

  // TIMING RESET BEFORE A DOWNLINK SLOT
  // A reset of lane_clk or ref_clk 117 to 222 us into downlink TX slot s leaves frame timing
  // invalid at the start of TX slot s + 1, so no release claims that window. The next
  // downlink window after slots without one must be sent whole, and the first unmuted TX
  // block after the reset must be a block 0, also where the TX counter jumps in mid-slot.
  task automatic timing_reset(input int bit_index, input int slot);
    logic [7:0]  status;
    logic [31:0] missing_before, missing_after, drops_before, drops_after;
    bit          ok, one;
    real         offset, hold, start, released, timing_back;
    int          checked;
    string       name, what;
    name    = DOMAIN_NAME[bit_index];
    offset  = draw(117.0e6, 222.0e6);
    hold    = bit_index == 1 ? draw(2.0e6, 10.0e6) : draw(1.0e6, 6.0e6);
    checked = slot + 2;
    while (!(slot_type[checked % SLOTS] == 2 && slot_type[(checked - 1) % SLOTS] != 2)) checked++;

    wait_until(air_start(slot) - L_TX_PS + offset);
    u_host.reg_write(32'h0007, 32'(1 << bit_index), status);
    start = $realtime;
    arm_lift(start);
    check(status == ST_OK, $sformatf("%s reset requested: status %0d", name, status));
    wait_until(start + hold);
    u_host.reg_write(32'h0007, 32'd0, status);
    released = $realtime;
    check(status == ST_OK, $sformatf("%s reset released: status %0d", name, status));
    what = $sformatf("%s reset in TX slot %0d", name, slot);
    $display("tb_top: %s at %0.1f us, %0.1f us into the slot, released %0.1f us later", what, start / 1.0e6,
             (start - air_start(slot) + L_TX_PS) / 1.0e6, (released - start) / 1.0e6);

    // a ref_clk reset leaves frame timing invalid up to the air slot after the next trigger
    timing_back = bit_index == 0 ? air_start(next_trigger_slot(slot) + 1) : released + 10.0e6;
    $fdisplay(events_fd, "reset %s %0.0f %0.0f", name, start, timing_back);
    $fdisplay(events_fd, "unclaimed %0d %0d %s", checked, slot + 1, name);
    $fflush(events_fd);

    // no vector of the checked window refused or missing
    wait_until(air_start(checked - 1) + 100.0e6);
    read_value(32'h102A, missing_before, ok);
    read_value(32'h5006, drops_before, one);
    ok &= one;
    wait_until(air_start(checked + 1) - L_TX_PS - 17.0e6);
    read_value(32'h102A, missing_after, one);
    ok &= one;
    read_value(32'h5006, drops_after, one);
    ok &= one && $realtime < air_start(checked + 1) - L_TX_PS - 5.3e6;
    check(ok && missing_after == missing_before && drops_after[15:0] == drops_before[15:0],
          $sformatf("window of slot %0d after the unclaimed window of slot %0d (%s): QAM_MISSING +%0d, DN_FIFO_DROPS +%0d (expected 0, read in time %0d)",
                    checked, slot + 1, what, missing_after - missing_before,
                    16'(drops_after[15:0] - drops_before[15:0]), ok));
    lift_check($sformatf("MUTE after the %s", what), start);
  endtask

  // MISSING TRIGGER, THEN A LATE ONE
  // The trigger of slot m is left out and the next one comes 1 to 5 us late, a whole number
  // of reference cycles, and the grid stays there. The radio's air timing moves with it once
  // the card has reloaded its air counter, while the card is muted. The first unmuted TX
  // block after the missing trigger must be a block 0 at the new timing.
  task automatic trigger_miss(input int slot);
    real late, late_trigger;
    late = real'(int'(draw(1.0e6, 5.0e6) / REF_PS)) * REF_PS;
    late_trigger = air_start(next_trigger_slot(slot)) + late;
    wait_until(air_start(slot) - 50.0e6);
    u_ref.trig_enable = 0;
    $fdisplay(events_fd, "reset trigger %0.0f %0.0f", air_start(slot), air_start(run_slots) + 30.0e6);
    $fflush(events_fd);

    // the card sees the trigger missing 2.1 us after it was due and mutes
    wait_until(air_start(slot) + 50.0e6);
    arm_lift(air_start(slot) + 50.0e6);
    u_ref.trig_enable   = 1;
    u_ref.trig_shift_ps = late;
    $display("tb_top: trigger of slot %0d left out, the next one %0.3f us late at %0.1f us", slot, late / 1.0e6,
             late_trigger / 1.0e6);
    wait_until(late_trigger + 250.0e6);
    u_radio.air_shift_ps = late;
    wait_until(air_start(next_trigger_slot(slot) + 2) + late + 20.0e6);
    lift_check($sformatf("MUTE after the missing trigger of slot %0d and one %0.2f us late", slot, late / 1.0e6),
               air_start(slot) + 50.0e6);
  endtask

  // OSCILLATOR STOP
  // osc_clk stops at three phases. A: high, alone, 100 us into an unmuted downlink slot.
  // B: low, in the same instant as a loss of the reference, which returns 1 us before a
  // trigger while osc_clk is still stopped, so that PLL A locks again without sys_clk.
  // C: alone, 1 us before a TX slot start. The TX payload must be zero one symbol after each stop, both at the radio
  // and in the TX link's payload registers, until the card unmutes itself after the return.
  int   osc_stop_slot;
  `ifdef TB_FAULT_OSC
  localparam real OSC_LIMIT_PS = 0.3e6;                 // shorter than the watchdog's bound
  `else
  localparam real OSC_LIMIT_PS = MUTE_LIMIT_PS;
  `endif
  real  osc_stop_time = -1.0, osc_last_payload, osc_unmuted = -1.0;
  int   osc_late_blocks = 0, osc_late_samples = 0;
  logic [13:0] osc_payload_set;

  for (genvar l = 0; l < 14; l++) begin : g_osc_probe
    assign osc_payload_set[l] = |u_top.u_core.u_tx_link.g_payload[l].payload;
  end

  always @(u_radio.tx_blocks) begin
    if (u_radio.tx_check_ok && !u_radio.tx_field[17] && !u_radio.tx_field[19]) osc_unmuted = $realtime;
    if (osc_stop_time >= 0.0 && u_radio.tx_check_ok && !u_radio.tx_field[17] && u_radio.tx_payload != '0) begin
      osc_last_payload = $realtime;
      if ($realtime > osc_stop_time + OSC_LIMIT_PS) osc_late_blocks++;
    end
  end

  always #(20.0e3) begin
    if (osc_stop_time >= 0.0 && $realtime > osc_stop_time + OSC_LIMIT_PS && osc_payload_set != '0)
      osc_late_samples++;
  end

  task automatic osc_stop(input string phase, input bit level);
    while (osc_clk != level) #(1.0e3);
    osc_run = 0;
    osc_stop_time    = $realtime;
    osc_last_payload = $realtime;
    osc_late_blocks  = 0;
    osc_late_samples = 0;
    $display("tb_top: osc_clk stopped %s at %0.3f us (phase %s)", level ? "high" : "low", $realtime / 1.0e6, phase);
  endtask

  task automatic osc_return(input string phase);
    $display("tb_top: osc_clk back at %0.3f us (phase %s), last nonzero TX payload %0.3f us after the stop",
             $realtime / 1.0e6, phase, (osc_last_payload - osc_stop_time) / 1.0e6);
    check(osc_late_blocks == 0 && osc_late_samples == 0,
          $sformatf("osc_clk stopped (phase %s): last nonzero TX payload %0.1f us after the stop (limit %0.1f us), %0d blocks and %0d register samples later",
                    phase, (osc_last_payload - osc_stop_time) / 1.0e6, OSC_LIMIT_PS / 1.0e6, osc_late_blocks,
                    osc_late_samples));
    $fdisplay(events_fd, "reset osc_clk %0.0f %0.0f", osc_stop_time, $realtime);
    $fflush(events_fd);
    osc_stop_time = -1.0;
    osc_run = 1;
  endtask

  // The host is held off while osc_clk is stopped, because no reply can come. The radio's
  // receiver may complete the block that the stop cut with the first bits after the return,
  // under the old header, so an unmuted block counts from 10 us after the return.
  task automatic osc_recovered(input string phase, input real back, input logic [31:0] sticky_bits);
    logic [7:0]  status;
    logic [31:0] value;
    while (osc_unmuted < back + 10.0e6 && $realtime < back + 10.0e9) #(100.0e3);
    $display("tb_top: phase %s, first unmuted TX block %0.1f us after the return, header %h", phase,
             (osc_unmuted - back) / 1.0e6, u_radio.tx_field);
    check(osc_unmuted >= back + 10.0e6 && osc_unmuted - back < REALIGN_LIMIT_PS,
          $sformatf("osc_clk back (phase %s): unmuted TX blocks %0.1f us after the return (limit %0.0f us)", phase,
                    (osc_unmuted - back) / 1.0e6, REALIGN_LIMIT_PS / 1.0e6));
    u_host.reg_read(32'h0005, status, value);
    $display("tb_top: phase %s, FAULT_STICKY %h after the return", phase, value);
    check(status == ST_OK && (value & sticky_bits) == sticky_bits,
          $sformatf("osc_clk back (phase %s): FAULT_STICKY %h, bits %h set", phase, value, sticky_bits));
  endtask

  task automatic osc_stops(input int slot);
    logic [7:0]  status;
    logic [31:0] value;
    real         stop_time;

    // A
    wait_until(air_start(slot) + 100.0e6);
    u_host.reg_write(32'h0005, '1, status);
    u_host.line.get(1);
    osc_stop("A", 1'b1);
    #(150.0e6);
    osc_return("A");
    u_host.line.put(1);
    osc_recovered("A", $realtime, 32'h0000_8000);

    // B
    wait_until(air_start(slot + 2) + 100.0e6);
    u_host.reg_write(32'h0005, '1, status);
    u_host.line.get(1);
    osc_stop("B", 1'b0);
    stop_time = $realtime;
    u_ref.ref_enable    = 0;
    u_ref.trig_enable   = 0;
    u_radio.send_enable = 0;
    wait_until(air_start(slot + 5) - 1.0e6);
    u_ref.ref_enable  = 1;
    u_ref.trig_enable = 1;
    u_radio.factors   = 1;
    #(10.0e6);
    u_radio.send_enable = 1;
    wait_until(air_start(slot + 5) + 100.0e6);
    osc_return("B");
    u_host.line.put(1);
    osc_recovered("B", $realtime, 32'h0000_0100);
    $fdisplay(events_fd, "fault osc_ref_loss %0.0f %0.0f", stop_time, $realtime);
    $fflush(events_fd);

    // C
    wait_until(air_start(slot + 8) - L_TX_PS - 1.0e6);
    u_host.reg_write(32'h0005, '1, status);
    u_host.line.get(1);
    osc_stop("C", osc_clk);
    #(150.0e6);
    osc_return("C");
    u_host.line.put(1);
    osc_recovered("C", $realtime, 32'h0000_8000);
  endtask

  // COUNTERS
  localparam int COUNTERS = 8;
  localparam logic [31:0] COUNTER_ADDR [COUNTERS] = '{
      32'h3009, 32'h300A, 32'h3012, 32'h3013, 32'h4004, 32'h5006, 32'h4003, 32'h5005};
  localparam string COUNTER_NAME [COUNTERS] = '{
      "TX late words", "TX missing words", "up late vectors", "up missing vectors",
      "RX FIFO drops", "down FIFO drops", "RX lock losses", "down lock losses"};

  task automatic read_counters(output logic [31:0] values [COUNTERS], output bit ok);
    bit one;
    ok = 1;
    for (int i = 0; i < COUNTERS; i++) begin
      read_value(COUNTER_ADDR[i], values[i], one);
      values[i] = values[i] & 32'hFFFF;
      ok &= one;
    end
  endtask

  // EVENT COUNTERS
  // Each is read once the links are up and at the end, and the checker compares the
  // counts with those that the scenario and the model give.
  localparam int EVENT_COUNTERS = 20;
  localparam logic [31:0] EVENT_ADDR [EVENT_COUNTERS] = '{
      32'h1010, 32'h1011, 32'h1012, 32'h1013, 32'h1014,
      32'h1018, 32'h1019, 32'h101A, 32'h101B,
      32'h1020, 32'h1021, 32'h1022, 32'h1023, 32'h1024,
      32'h1028, 32'h1029, 32'h102A, 32'h102B, 32'h102C, 32'h4005};
  localparam string EVENT_NAME [EVENT_COUNTERS] = '{
      "SMP_WORDS", "TX_WORDS", "SOFT_VECTORS", "QAM_VECTORS", "READER_ERRORS",
      "EST_PILOTS", "EST_DROPS", "SETS_PUBLISHED", "SETS_DISCARDED",
      "DET_OVERRUNS", "PRE_DROPPED", "PRE_OVERFLOWS", "TX_CLIPPED", "CAL_FAILURES",
      "TX_FIFO_DROPS", "UP_FIFO_DROPS", "QAM_MISSING", "QAM_LATE", "QAM_UNMATCHED", "RX_RELOCKS"};

  task automatic record_counter(input int i, input string when);
    logic [7:0]  status;
    logic [31:0] value;
    u_host.reg_read(EVENT_ADDR[i], status, value);
    check(status == ST_OK, $sformatf("%s read %s: status %0d", EVENT_NAME[i], when, status));
    $fdisplay(events_fd, "counter %s %s %0d %0d %0.0f", EVENT_NAME[i], when, status == ST_OK, value,
              $realtime);
    $fflush(events_fd);
  endtask

  task automatic record_counters(input string when);
    for (int i = 0; i < EVENT_COUNTERS; i++) record_counter(i, when);
  endtask

  // Between a pilot's estimate and its weight set the two counts differ by one, which
  // tells EST_PILOTS and SETS_PUBLISHED apart.
  localparam real ESTIMATE_READ_PS = PILOT_END_PS + L_RX_PS + 70.0e6;

  // SCENARIO
  string       scenario_dir, out_dir;
  int          run_slots, crc_slot, late_slot, stop_slot, relock_slot, ref_stop_slot, ref_return_slot;
  logic [39:0] schedule;
  int          slot_type [SLOTS];
  int          reset_slot [7];
  localparam string DOMAIN_NAME [7] = '{"ref_clk", "lane_clk", "core_clk", "qr_clk", "rx_sclk", "dn_sclk",
                                        "eth_rx_clk"};
  localparam logic [31:0] DOMAIN_ADDR [7] = '{32'h3000, 32'h3000, 32'h1000, 32'h2001, 32'h4002, 32'h5002,
                                              32'h0000};
  localparam logic [31:0] DOMAIN_VALUE [7] = '{32'd9830, 32'd9830, 32'h801A_A801,
                                               `ifdef TB_FAULT_TOP 32'd296 `else 32'd295 `endif,
                                               32'd0, 32'd0, 32'h4D49_4D4F};
  bit          link_reset;
  localparam int AT_END = 99;                 // after the last counters are read

  initial begin
    int fd;
    if (!$value$plusargs("scenario=%s", scenario_dir)) scenario_dir = ".";
    if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("slots=%d", run_slots)) run_slots = 6;
    events_fd = $fopen({out_dir, "/events.txt"}, "w");
    if (!$value$plusargs("crc_slot=%d", crc_slot)) crc_slot = 3;
    if (!$value$plusargs("late_slot=%d", late_slot)) late_slot = 5;
    if (!$value$plusargs("radio_stop_slot=%d", stop_slot)) stop_slot = -1;
    if (!$value$plusargs("relock_slot=%d", relock_slot)) relock_slot = -1;
    if (!$value$plusargs("ref_stop_slot=%d", ref_stop_slot)) ref_stop_slot = -1;
    if (!$value$plusargs("osc_stop_slot=%d", osc_stop_slot)) osc_stop_slot = -1;
    ref_return_slot = ref_stop_slot < 0 ? -1 : ref_stop_slot + SLOTS - ref_stop_slot % SLOTS - 1;
    if (!$value$plusargs("ref_clk_reset_slot=%d", reset_slot[0])) reset_slot[0] = -1;
    if (!$value$plusargs("lane_clk_reset_slot=%d", reset_slot[1])) reset_slot[1] = -1;
    if (!$value$plusargs("core_clk_reset_slot=%d", reset_slot[2])) reset_slot[2] = -1;
    if (!$value$plusargs("qr_clk_reset_slot=%d", reset_slot[3])) reset_slot[3] = 3;
    if (!$value$plusargs("rx_sclk_reset_slot=%d", reset_slot[4])) reset_slot[4] = -1;
    if (!$value$plusargs("dn_sclk_reset_slot=%d", reset_slot[5])) reset_slot[5] = -1;
    if (!$value$plusargs("eth_rx_clk_reset_slot=%d", reset_slot[6])) reset_slot[6] = AT_END;
    for (int d = 0; d < 7; d++) $fdisplay(events_fd, "plan %s %0d", DOMAIN_NAME[d], reset_slot[d]);
    link_reset = 0;
    foreach (reset_slot[d]) if (reset_slot[d] >= 0 && d != 3 && d != 6) link_reset = 1;
    if (stop_slot >= 0 || ref_stop_slot >= 0 || osc_stop_slot >= 0) link_reset = 1;
    if (!$value$plusargs("seed=%d", draw_state)) draw_state = 1;
    if (!$value$plusargs("window_leads=%d", window_leads)) window_leads = 0;
    if (!$value$plusargs("ref_gap_slot=%d", ref_gap_slot)) ref_gap_slot = -1;
    if (!$value$plusargs("ref_gap_offset_us=%d", ref_gap_offset_us)) ref_gap_offset_us = 135;
    if (!$value$plusargs("lane_unclaimed_slot=%d", lane_unclaimed_slot)) lane_unclaimed_slot = -1;
    if (!$value$plusargs("ref_unclaimed_slot=%d", ref_unclaimed_slot)) ref_unclaimed_slot = -1;
    if (!$value$plusargs("trigger_miss_slot=%d", trigger_miss_slot)) trigger_miss_slot = -1;
    recovery_events = ref_gap_slot >= 0 || lane_unclaimed_slot >= 0 || ref_unclaimed_slot >= 0 || trigger_miss_slot >= 0;
    if (recovery_events) link_reset = 1;

    fd = $fopen({scenario_dir, "/schedule.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%h", schedule) != 1) begin
      $display("FAIL no schedule in %s", scenario_dir);
      schedule = 40'hAA_801A_A801;
      failed++;
    end
    for (int s = 0; s < SLOTS; s++) slot_type[s] = int'(schedule[2*s +: 2]);
    $fdisplay(events_fd, "trigger %0.0f", TRIG_PS);
    $fdisplay(events_fd, "frame %0d", SLOTS);
    $fdisplay(events_fd, "slots %0d", run_slots);
    $fdisplay(events_fd, "late %0d", late_slot);
    $fdisplay(events_fd, "crc %0d", crc_slot);

    // every window's lead drawn from the range that the interface allows, less its margins
    if (window_leads)
      for (int g = 0; g < SLOTS * (40 / SLOTS); g++) u_l2.late_ps[g] = 25.0e6 - draw(22.0e6, 32.0e6);

    // faults that the checker reads back from the models' own logs
    u_radio.error_first = longint'(crc_slot * BLOCKS + 500);
    u_radio.error_count = 4;
    u_radio.error_lane  = 5;
    if (late_slot >= 0) begin
      u_l2.late_ps[late_slot] = 12.0e6;
      u_l2.error_slot         = late_slot;
      u_l2.error_k            = 1000;
      u_l2.error_count        = 3;
    end
  end

  // TRAFFIC
  // Each activity runs in its own process from the moment the links are up,
  // and the host port serves them one access at a time.
  event traffic;
  bit   sets_done = 0, switch_done = 0, stop_done = 0, resets_done = 0;

  // pilot, set and missing-vector counts after each pilot's estimate
  initial begin
    @(traffic);
    for (int s = 1; s < run_slots; s++)
      if (slot_type[s % SLOTS] == 1) begin
        wait_until(air_start(s) + ESTIMATE_READ_PS);
        record_counter(5, $sformatf("pilot%0d", s));    // EST_PILOTS
        record_counter(7, $sformatf("pilot%0d", s));    // SETS_PUBLISHED
        record_counter(16, $sformatf("pilot%0d", s));   // QAM_MISSING
      end
  end

  initial begin
    @(traffic);
    for (int s = 1; s < run_slots; s++)
      if (slot_type[s % SLOTS] == 1) measure_set(s, set_expected(s));
    sets_done = 1;
  end

  // A switch is checked when no data-path domain is reset and the radio link does not stop
  // in its slot or either neighbour.
  function automatic bit quiet_around(input int slot);
    for (int s = slot - 1; s <= slot + 1; s++) begin
      foreach (reset_slot[d]) if (d != 3 && d != 6 && reset_slot[d] == s) return 0;
      if (stop_slot == s) return 0;
      if (ref_stop_slot >= 0 && s >= ref_stop_slot && s <= ref_return_slot + 2) return 0;
      if (osc_stop_slot >= 0 && s >= osc_stop_slot) return 0;
      if (recovering(s) || recovering(s - 1)) return 0;
    end
    return 1;
  endfunction

  // no FIFO overflow or underrun across each switch from uplink into downlink
  initial begin
    logic [31:0] first [COUNTERS], second [COUNTERS];
    bit          first_ok, second_ok;
    int          switches;
    @(traffic);
    switches = 0;
    for (int s = 2; s < run_slots; s++) begin
      if (!(slot_type[s % SLOTS] == 2 && slot_type[(s - 1) % SLOTS] < 2 && quiet_around(s))) continue;
      switches++;
      wait_until(air_start(s) - L_TX_PS - 20.0e6);
      read_counters(first, first_ok);
      first_ok &= $realtime < air_start(s) - L_TX_PS;
      wait_until(air_start(s + 1) - L_TX_PS + 15.0e6);
      read_counters(second, second_ok);
      second_ok &= $realtime < air_start(s + 1) - L_TX_PS + 60.0e6;
      check(first_ok && second_ok,
            $sformatf("counters read around the uplink-to-downlink switch into slot %0d, each within 40 us", s));
      for (int i = 0; i < COUNTERS; i++)
        check(second[i] == first[i] `ifdef TB_FAULT_TOP + 32'd1 `endif, $sformatf("%s across the switch into slot %0d: %0d", COUNTER_NAME[i],
                                               s, second[i] - first[i]));
    end
    check(switches > 0, "an uplink-to-downlink switch checked in the run");
    switch_done = 1;
  end

  // the radio stops its link clock for 100 us, relocks or loses its reference
  initial begin
    @(traffic);
    if (stop_slot >= 0 && stop_slot < run_slots) radio_stop(stop_slot);
    if (relock_slot >= 0 && relock_slot < run_slots) relock(relock_slot);
    if (ref_stop_slot >= 0 && ref_stop_slot < run_slots) reference_loss(ref_stop_slot);
    if (ref_gap_slot >= 0 && ref_gap_slot < run_slots) reference_gap(ref_gap_slot);
    if (lane_unclaimed_slot >= 0 && lane_unclaimed_slot < run_slots) timing_reset(1, lane_unclaimed_slot);
    if (ref_unclaimed_slot >= 0 && ref_unclaimed_slot < run_slots) timing_reset(0, ref_unclaimed_slot);
    if (trigger_miss_slot >= 0 && trigger_miss_slot < run_slots) trigger_miss(trigger_miss_slot);
    if (osc_stop_slot >= 0 && osc_stop_slot < run_slots) osc_stops(osc_stop_slot);
    stop_done = 1;
  end

  // RELOCK AT A READER'S SLOT SWITCH
  // EPOCH reaches the core only with an RX header, one a block of 1.14 us, so a relock at a
  // chosen core_clk cycle is made by forcing the RX link's relock output high for one cycle
  // while the radio takes its second set of factors. The switch is predicted one slot of
  // core_clk cycles after the reader's switch a slot before, and the distance reached is checked.
  // TB_FAULT_SWITCH expects the relock a cycle later than it is made and loads of one cycle.
  localparam int SLOT_CORE_CYCLES = 46080;
`ifdef TB_FAULT_SWITCH
  localparam int LOAD_LIMIT = 1;
  localparam int SWITCH_ERROR = 1;
`else
  localparam int LOAD_LIMIT = 60;
  localparam int SWITCH_ERROR = 0;
`endif
  string       switch_reader;
  int          switch_slot, switch_offset;
  bit          switch_det, switch_armed = 0, switch_forced = 0;
  int          core_cycle = 0, armed_at = -1, switch_at = -1, invalidate_at = -1, request_at = -1;
  int          load_open = 0, load_open_max = 0;
  logic        reader_switch, reader_request, reader_loading;
  logic [15:0] reader_errors, errors_armed;

  initial begin
    if (!$value$plusargs("switch_reader=%s", switch_reader)) switch_reader = "";
    if (!$value$plusargs("switch_slot=%d", switch_slot)) switch_slot = -1;
    if (!$value$plusargs("switch_offset=%d", switch_offset)) switch_offset = 0;
    switch_det = switch_reader == "det";
  end

  assign reader_switch  = switch_det ? u_top.u_core.det_slot_start : u_top.u_core.pre_slot_start_copy[1];
  assign reader_request = switch_det ? u_top.u_core.det_req : u_top.u_core.pre_req;
  assign reader_loading = switch_det ? u_top.u_core.u_detector.loading : u_top.u_core.u_precoder.loading;
  assign reader_errors  = switch_det ? u_top.u_core.det_req_errors : u_top.u_core.pre_req_errors;

  always @(posedge u_top.u_core.core_clk) begin
    core_cycle <= core_cycle + 1;
    if (switch_armed) begin
      if (reader_switch && switch_at < 0 && core_cycle > armed_at + 1000) switch_at = core_cycle;
      if (u_top.u_core.wset_invalidate && invalidate_at < 0) invalidate_at = core_cycle;
      if (reader_request && switch_at >= 0 && request_at < 0) request_at = core_cycle;
      load_open = reader_request ? 1 : reader_loading ? load_open + 1 : 0;
      if (load_open > load_open_max) load_open_max = load_open;
    end
  end

  task automatic relock_at_switch();
    int  target;
    real relock_time;
    wait_until(air_start(switch_slot - 1) + (switch_det ? 20.0e6 : -150.0e6));
    @(posedge u_top.u_core.core_clk iff reader_switch);
    armed_at = core_cycle;
    errors_armed = reader_errors;
    switch_armed = 1;

    // rf_relock high in the cycle after edge k gives wset_invalidate at edge k + 2
    target = armed_at + SLOT_CORE_CYCLES + switch_offset - 2;
    while (core_cycle < target) @(posedge u_top.u_core.core_clk);
    force u_top.u_core.rf_relock = 1'b1;
    relock_time = $realtime;
    u_radio.factors = 1;
    @(posedge u_top.u_core.core_clk);
    release u_top.u_core.rf_relock;
    switch_forced = 1;
    $fdisplay(events_fd, "fault relock %0.0f %0.0f", relock_time, relock_time);
    $fdisplay(events_fd, "forced %0.0f", relock_time);
    $fflush(events_fd);

    // to the end of the slot
    wait_until(air_start(switch_slot + 1) + 100.0e6);
    $display("tb_top: relock at the %s switch into slot %0d: wset_invalidate %0d cycles from the switch, first request after the switch at %0d, %0d refused, longest load %0d cycles",
             switch_reader, switch_slot, invalidate_at - switch_at, request_at - switch_at,
             reader_errors - errors_armed, load_open_max);
    check(switch_at >= 0 && invalidate_at - switch_at == switch_offset + SWITCH_ERROR,
          $sformatf("relock at the %s switch into slot %0d: wset_invalidate %0d cycles from it (wanted %0d)",
                    switch_reader, switch_slot, invalidate_at - switch_at, switch_offset + SWITCH_ERROR));
    check(reader_errors != errors_armed,
          $sformatf("relock at the %s switch into slot %0d: a request refused at the switch (%0d)",
                    switch_reader, switch_slot, reader_errors - errors_armed));
    check(load_open_max <= LOAD_LIMIT,
          $sformatf("relock at the %s switch into slot %0d: longest load %0d cycles (limit %0d)",
                    switch_reader, switch_slot, load_open_max, LOAD_LIMIT));
  endtask

  initial begin
    @(traffic);
    if (switch_reader != "" && switch_slot > 0 && switch_slot < run_slots) relock_at_switch();
  end

  // one domain reset at a time, each in the middle of its slot or of the QR set
  initial begin
    logic [7:0] status;
    @(traffic);
    for (int s = 0; s < run_slots; s++)
      for (int d = 0; d < 7; d++)
        if (reset_slot[d] == s) begin
          wait_until(air_start(s) + (slot_type[s % SLOTS] == 1 && d == 3 ? PILOT_END_PS + 60.0e6 : 200.0e6));
          // a request clears the host settings that a loss of lock keeps
          if (d == 3) begin
            u_host.reg_write(32'h2000, QR_MODE_SETTING, status);
            check(status == ST_OK, "QR_MODE written before the qr_clk reset");
          end
          domain_reset(d, DOMAIN_NAME[d], DOMAIN_ADDR[d], DOMAIN_VALUE[d], 5.0e6);
          if (d == 3) read_check(32'h2000, 32'd0, '1, "QR_MODE back at its reset value after the qr_clk reset");
          if (d == 2) begin
            // the schedule returns to its reset value with core_clk
            u_host.reg_write(32'h1000, schedule[31:0], status);
            u_host.reg_write(32'h1001, {24'd0, schedule[39:32]}, status);
            check(status == ST_OK, "schedule written again after the core_clk reset");
          end
        end
    resets_done = 1;
  end

  realtime lock_time;
  real     end_ps;
  int      radio_losses;

  initial begin
    logic [7:0]  status;
    logic [31:0] last [COUNTERS];
    bit          ok;
    int          windows_expected;

    end_ps = air_start(run_slots) + 30.0e6;
    #(1.0e6);
    board_rst_n = 1'b1;

    // START-UP
    #(15.0e6);
    read_check(32'h0000, 32'h4D49_4D4F, '1, "identity over the host port");
    u_host.reg_write(32'h1000, schedule[31:0], status);
    check(status == ST_OK, "schedule low word written");
    u_host.reg_write(32'h1001, {24'd0, schedule[39:32]}, status);
    check(status == ST_OK, "schedule high word written");
    read_check(32'h1000, schedule[31:0], '1, "schedule read back");
    read_check(32'h3000, 32'd9830, 32'hFFFF, "L_tx register at 80 us");

    // LINKS
    fork
      wait (u_radio.training == 0 && u_radio.tx_data_blocks > 0 && u_l2.training == 0);
      wait_until(TRIG_PS + 1.2e9);
    join_any
    disable fork;
    lock_time = $realtime;
    check(u_radio.training == 0, $sformatf("card reports radio RX lock by %0.0f us", $realtime / 1.0e6));
    check(u_radio.tx_data_blocks > 0, "card TX link left training");
    check(u_l2.training == 0, "card reports user-down lock");
    check(lock_time < air_start(1) + L_RX_PS, "links up before RX slot 1 starts");
    $fdisplay(events_fd, "lock %0.0f", lock_time);
    $fflush(events_fd);
    if (u_radio.training || u_radio.tx_data_blocks == 0 || u_l2.training) begin
      $display("tb_top: links not up, the run stops here");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    // the card's TX block boundary moves once at the first air slot start, and the
    // radio relocks there, so lock losses count from here
    wait_until(air_start(1) + 20.0e6);
    radio_losses = u_radio.tx_lock_losses;
    read_check(32'h0004, 32'd0, 32'h7FFF, "no hard-mute source once the links are up");
    record_counters("start");

    // TRAFFIC
    -> traffic;
    wait (sets_done && switch_done && stop_done && resets_done);

    // END
    wait_until(end_ps);
    read_counters(last, ok);
    check(ok, "final counters read");
    if (run_slots > crc_slot && reset_slot[4] < 0)
      read_check(32'h4002, 32'd4, 32'hFFFF, "RX CRC errors counted");
    if (run_slots > late_slot && late_slot >= 0 && reset_slot[5] < 0)
      read_check(32'h5002, 32'd3, 32'hFFFF, "down-link parity errors counted");
    if (!link_reset) begin
      check(last[6] == 0 && last[7] == 0, $sformatf("lock losses %0d RX, %0d down", last[6], last[7]));
      check(u_radio.tx_lock_losses == radio_losses && u_l2.up_lock_losses == 0,
            $sformatf("radio and L2 receivers kept lock after slot 1 began (%0d and %0d losses)",
                      u_radio.tx_lock_losses - radio_losses, u_l2.up_lock_losses));
      check(u_radio.tx_bad_headers == 0, $sformatf("TX headers with a CRC error %0d", u_radio.tx_bad_headers));
      check(u_l2.up_bad_headers == 0 && u_l2.up_cut_windows == 0,
            $sformatf("up-link blocks: %0d bad headers, %0d cut windows", u_l2.up_bad_headers,
                      u_l2.up_cut_windows));
    end
    check(u_radio.tx_position_errors == 0,
          $sformatf("TX blocks off their slot position %0d", u_radio.tx_position_errors));
    // a lane_clk reset restarts the TX divider, which may then run one edge clock cycle off
    check(u_radio.tx_offset_max - u_radio.tx_offset_min < (link_reset ? 4500.0 : 1000.0),
          $sformatf("TX block timing against air minus L_tx: %0.1f to %0.1f ns", u_radio.tx_offset_min / 1.0e3,
                    u_radio.tx_offset_max / 1.0e3));
    u_radio.judge_pending(1'b1);
    check(u_radio.tx_mute_errors == 0, $sformatf("muted TX blocks with payload %0d (%0d cut short at a jump, not counted)",
                                                 u_radio.tx_mute_errors, u_radio.tx_cut_blocks));
    check(u_radio.tx_lift_errors == 0,
          $sformatf("MUTE cleared only at block 0 of a TX slot: %0d blocks cleared it elsewhere", u_radio.tx_lift_errors));
    check(u_radio.tx_epoch_errors == 0, "EPOCH zero in every TX header");
    check(u_l2.up_type_errors == 0 && u_l2.up_spare_errors == 0,
          $sformatf("up-link blocks: %0d type, %0d spare errors", u_l2.up_type_errors, u_l2.up_spare_errors));
    // A window whose start block fell in the up link's training is lost with its start, and
    // the L2 counts it from its remaining blocks. Windows while the reference is lost are not sent.
    windows_expected = 0;
    for (int s = 1; s < run_slots - 1; s++)
      if (slot_type[s % SLOTS] < 2 && !(ref_stop_slot >= 0 && s >= ref_stop_slot && s <= ref_return_slot + 1)
          && !(osc_stop_slot >= 0 && s >= osc_stop_slot) && !recovering(s))
        windows_expected++;
    check(u_l2.up_windows + u_l2.up_lost_windows >= windows_expected,
          $sformatf("up-link windows %0d, %0d more lost to training, uplink slots from slot 1 %0d",
                    u_l2.up_windows, u_l2.up_lost_windows, windows_expected));
    check(u_host.fcs_errors == 0 && u_host.bad_replies == 0, "host replies well formed");
    // the same counts as TX_FIFO_DROPS and UP_FIFO_DROPS, read from the design
    if (reset_slot[1] < 0 && reset_slot[2] < 0 && ref_stop_slot < 0 && osc_stop_slot < 0 && !recovery_events)
      check(u_top.u_core.u_tx_link.fifo_drops == 0 && u_top.u_core.u_up_tx.fifo_drops == 0,
            $sformatf("TX FIFO refused %0d words, up-link FIFO %0d vectors", u_top.u_core.u_tx_link.fifo_drops,
                      u_top.u_core.u_up_tx.fifo_drops));
    record_counters("end");
    if (reset_slot[6] == AT_END) domain_reset(6, DOMAIN_NAME[6], DOMAIN_ADDR[6], DOMAIN_VALUE[6], 5.0e6);

    $display("tb_top: TX offset %0.1f ns, lock at %0.1f us", u_radio.tx_offset_min / 1.0e3, lock_time / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    $finish;
  end

  initial begin
    #(60.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
