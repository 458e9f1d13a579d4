rtl/common/sync_bit.sv
rtl/common/pulse_sync.sv
rtl/common/ebr_ram.sv
rtl/common/async_fifo.sv
rtl/top/reset_sync.sv
rtl/top/gear_sync.sv
rtl/top/clocks.sv
rtl/top/lvds_rx_lane.sv
rtl/top/lvds_tx_lane.sv
rtl/top/lvds_tx_clock.sv
rtl/top/rgmii_io.sv
rtl/timing/frame_ref.sv
rtl/timing/frame_lane.sv
rtl/timing/frame_timing.sv
rtl/link/tx_crc4.sv
rtl/link/lane_rx.sv
rtl/link/lane_train.sv
rtl/link/lane_front.sv
rtl/link/rx_link.sv
rtl/link/dn_rx_release.sv
rtl/link/dn_rx.sv
rtl/link/tx_link.sv
rtl/link/up_tx.sv
rtl/link/qam_map.sv
rtl/est/estimator.sv
rtl/store/chan_store.sv
rtl/store/handoff.sv
rtl/store/weight_store.sv
rtl/qr/qr_cmul.sv
rtl/qr/qr_rsqrt_table.sv
rtl/qr/qr_schedule.sv
rtl/qr/qr_lane.sv
rtl/qr/qr_engine.sv
rtl/mac/mac_mult.sv
rtl/mac/mac_weight_cache.sv
rtl/mac/mac_detector.sv
rtl/mac/mac_precoder.sv
rtl/mac/mac_scale.sv
rtl/mac/mac_calibration.sv
rtl/mac/mac_correction.sv
rtl/capture/capture_bank.sv
rtl/capture/capture.sv
rtl/host/eth_crc32.sv
rtl/host/eth_rx.sv
rtl/host/eth_tx.sv
rtl/host/host_parse.sv
rtl/host/host_exec.sv
rtl/host/reg_link_host.sv
rtl/host/reg_link_target.sv
rtl/host/mdio_master.sv
rtl/host/host_port.sv
rtl/regs/reg_counter.sv
rtl/regs/regs_sys.sv
rtl/regs/regs_core.sv
rtl/regs/regs_qr.sv
rtl/regs/regs_lane.sv
rtl/regs/regs_rx.sv
rtl/regs/regs_dn.sv
rtl/fault/clock_toggle.sv
rtl/fault/fault_monitor.sv
rtl/fault/mute_soft.sv
rtl/fault/sys_clk_watch.sv
rtl/top/edge_clock_toggle.sv
rtl/top/mimo_core.sv
rtl/top/mimo_top.sv
