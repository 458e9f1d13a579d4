rtl/common/sync_bit.sv
rtl/common/async_fifo.sv
rtl/top/reset_sync.sv
rtl/top/gear_sync.sv
rtl/top/clocks.sv
rtl/top/lvds_rx_lane.sv
rtl/top/lvds_tx_lane.sv
rtl/top/lvds_tx_clock.sv
rtl/top/rgmii_io.sv
rtl/top/standin_core.sv
rtl/top/mimo_top.sv
