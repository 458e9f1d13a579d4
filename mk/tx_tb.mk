# TRANSMIT LINK, USER UP LINK, QAM MAPPER AND FRAME TIMING UNIT BENCHES

TX_TB_BUILD := $(BUILD)/tx-tb
TX_TB_SIM := timeout 900 verilator --binary --timing -Wno-fatal --build-jobs 2 -Itests/tx
TX_TB_RUN := timeout 300
TX_TB_COMMON := rtl/sim/dp16kd_sim.sv rtl/common/sync_bit.sv rtl/common/ebr_ram.sv rtl/common/async_fifo.sv \
	rtl/common/pulse_sync.sv
TX_TB_RTL_qam_map := rtl/link/qam_map.sv
TX_TB_RTL_tx_link := $(TX_TB_COMMON) rtl/link/tx_crc4.sv rtl/fault/sys_clk_watch.sv rtl/link/tx_link.sv
TX_TB_RTL_up_tx := $(TX_TB_COMMON) rtl/link/tx_crc4.sv rtl/link/up_tx.sv
TX_TB_RTL_frame_timing := $(TX_TB_COMMON) rtl/timing/frame_ref.sv rtl/timing/frame_lane.sv rtl/timing/frame_timing.sv
TX_TB_BENCHES := qam_map tx_link up_tx frame_timing

# Planted faults, each FAULT:CHECK[:LAST SLOT OR MS]. CI runs the first list of each bench, and
# make full runs the second list and the RTL mutants.
TX_TB_FAULTS_qam_map := table:qam.levels levels:qam.levels valid:qam.valid reset:qam.reset \
	cover:qam.all_indices after_reset:qam.after_reset
TX_TB_FAULTS_tx_link := crc:tx.crc:2 mute_zero:tx.mute_zero:1 late:tx.late_count:1 no_convert:tx.cal \
	no_watchdog:tx.sys_clk_stop no_mute_latch:tx.short_mute_held:10 clear_alone:tx.clear_zero:1
TX_TB_FAULTS_up_tx := crc:up.crc:6 type:up.type:6 missing_zero:up.missing_zero:1
TX_TB_FAULTS_frame_timing := pilot_end:ft.pilot_end:25 pre_slot_start:ft.pre_slot_start_time:25 \
	trig_missing:ft.trig_missing:25 mark_distance:ft.mark_distance_3:25

TX_TB_FULL_FAULTS_tx_link := sync:tx.sync:2 block:tx.block:2 slot:tx.slot:2 train:tx.train:2 lock:tx.lock:2 \
	mute:tx.mute:2 epoch:tx.epoch:2 cal:tx.cal:2 lane_order:tx.payload:2 status_pins:tx.status_pins:2 \
	muted_pin:tx.muted_pin:2 train_pattern:tx.train_pattern:0 hard_mute_async:tx.hard_mute_async:1 \
	uplink_zero:tx.uplink_zero:3 payload:tx.payload placement:tx.index_kept missing_zero:tx.missing_zero:1 \
	either:tx.either:2 count_exact:tx.count_exact:1 count:tx.missing_count:2 stray:tx.stray_count:1 \
	first_write:tx.core_reset_first:3 lane_reset_zero:tx.lane_reset_zero lane_reset_drops:tx.lane_reset_drops after_lane_reset:tx.after_lane_reset \
	blocks_seen:tx.blocks_seen timeout:tx.timeout producer_skip:tx.payload
TX_TB_FULL_FAULTS_up_tx := sync:up.sync:6 lock:up.lock:6 spare:up.spare:6 window_pins:up.window_pins:6 \
	training_pin:up.training_pin:6 spare_payload:up.spare_payload:6 idle:up.idle:6 train_pattern:up.train_pattern:0 \
	window_length:up.window_length:6 window_order:up.window_order:3 payload:up.symbols:3 group:up.index_kept:3 \
	either:up.either:3 far_early:up.train_wanted:1 far_early:up.train_release:1 count:up.missing_count:1 \
	late:up.late_count:1 first_write:up.core_reset_first:2 start_delay:up.window_start:5 \
	windows_count:up.windows_count lane_reset_zero:up.lane_reset_zero after_lane_reset:up.after_lane_reset \
	blocks_seen:up.blocks_seen timeout:up.timeout producer_skip:up.symbols back_to_back:up.back_to_back:6
TX_TB_FULL_FAULTS_frame_timing := air_position:ft.air_position:25 symbol:ft.symbol:25 \
	symbol_start:ft.symbol_start:25 air_type:ft.air_type:25 weight_deadline:ft.weight_deadline:25 \
	tx_position:ft.tx_position:25 tx_first:ft.tx_first:25 tx_type:ft.tx_type:25 next_type:ft.next_type:25 \
	pre_freeze:ft.pre_freeze_time:25 pre_slot:ft.pre_slot:25 trig_misses:ft.trig_misses:25 l_tx:ft.l_tx:25 \
	trig_missing_clear:ft.trig_missing_clear:25 resync:ft.resync:25 first_load:ft.first_load:25 \
	synced:ft.synced:25 tx_valid_rise:ft.tx_valid_rise:25 lane_reset_valid:ft.lane_reset_valid \
	lane_reset_load:ft.lane_reset_load core_reset:ft.core_reset core_reset_first:ft.core_reset_first \
	event_overrun:ft.event_overrun ref_reset_load:ft.ref_reset_load realign_after_loss:ft.realign_after_loss \
	events_seen:ft.events_seen timeout:ft.timeout schedule_update:ft.schedule_update:25 trig_missing:ft.trig_missing_2us1:25 \
	tx_first_early:ft.tx_first_early:25 pre_slot_start_early:ft.pre_slot_start_early:25

# RTL mutants, each BENCH:CHECK:FILE:SED applied to a copy of FILE
TX_TB_MUTANTS := "qam_map:qam.levels:rtl/link/qam_map.sv:s/- 5'd16/- 5'd14/" \
	"tx_link:tx.crc:rtl/link/tx_crc4.sv:s/4'b0011 : 4'b0000/4'b0101 : 4'b0000/" \
	"up_tx:up.window_start:rtl/link/up_tx.sv:s/WINDOW_DELAY = 256/WINDOW_DELAY = 200/" \
	"up_tx:up.in_time_after_late:rtl/link/up_tx.sv:s/= p2_valid && !p2_late/= p2_valid/" \
	"up_tx:up.late_count:rtl/link/up_tx.sv:s/ + 16'(late_carried)//" \
	"frame_timing:ft.pre_slot_start_time:rtl/timing/frame_timing.sv:s/PRE_LEAD    = 640/PRE_LEAD    = 600/" \
	"frame_timing:ft.pilot_end:rtl/timing/frame_lane.sv:s/PILOT_END   = 8832/PILOT_END   = 8833/" \
	"frame_timing:ft.mark_distance_3:rtl/timing/frame_lane.sv:s/TOLERANCE = 16'sd2/TOLERANCE = 16'sd3/"

TX_TB_TARGETS := $(foreach bench,$(TX_TB_BENCHES),tx-tb-$(bench))
TX_TB_BUILDS := $(foreach bench,$(TX_TB_BENCHES),tx-tb-build-$(bench))

.PHONY: tx-tb $(TX_TB_TARGETS) $(TX_TB_BUILDS) tx-tb-faults tx-tb-cases tx-tb-rtl-list

tx-tb: $(TX_TB_TARGETS)

# BUILD AND CLEAN RUN
$(TX_TB_BUILDS): tx-tb-build-%:
	mkdir -p $(TX_TB_BUILD)/$*
	$(TX_TB_SIM) --top-module tb_$* --Mdir $(TX_TB_BUILD)/$*/obj -o tb_$* $(TX_TB_RTL_$*) tests/tx/tb_$*.sv \
		> $(TX_TB_BUILD)/$*/build.log 2>&1 || { tail -n 30 $(TX_TB_BUILD)/$*/build.log; echo "0 passed, 1 failed"; exit 1; }
	$(TX_TB_RUN) $(TX_TB_BUILD)/$*/obj/tb_$* > $(TX_TB_BUILD)/$*/tb.log 2>&1; echo "bench exit $$?" > $(TX_TB_BUILD)/$*/tb.status

# CI FAULTS AND STATUS
# The bench's own status decides the target after its planted faults have run, so a listed
# miss in the RTL keeps the target failing.
$(TX_TB_TARGETS): tx-tb-%: tx-tb-build-%
	grep -v '^PASS' $(TX_TB_BUILD)/$*/tb.log | head -n 200
	tests/tx/run_faults.sh $(TX_TB_BUILD)/$*/obj/tb_$* $(TX_TB_BUILD)/$*/tb.log $(TX_TB_BUILD)/$*/faults $(TX_TB_FAULTS_$*)
	grep -qx 'bench exit 0' $(TX_TB_BUILD)/$*/tb.status
	tail -n 1 $(TX_TB_BUILD)/$*/tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# The mapper's expected levels come from the reference model and must match the committed table.
tx-tb-qam_map: tx-tb-qam-table

.PHONY: tx-tb-qam-table
tx-tb-qam-table:
	mkdir -p $(TX_TB_BUILD)/cases
	$(PYTHON) tests/tx/qam_cases.py --out $(TX_TB_BUILD)/cases/qam_levels.hex
	diff -q tests/cases/tx/qam_levels.hex $(TX_TB_BUILD)/cases/qam_levels.hex

# EVERY PLANTED FAULT AND THE RTL MUTANTS
tx-tb-faults: $(TX_TB_BUILDS)
	status=0; for bench in $(TX_TB_BENCHES); do \
	  case $$bench in \
	    tx_link) faults="$(TX_TB_FULL_FAULTS_tx_link)" ;; \
	    up_tx) faults="$(TX_TB_FULL_FAULTS_up_tx)" ;; \
	    frame_timing) faults="$(TX_TB_FULL_FAULTS_frame_timing)" ;; \
	    *) faults="" ;; \
	  esac; \
	  [ -z "$$faults" ] && continue; \
	  tests/tx/run_faults.sh $(TX_TB_BUILD)/$$bench/obj/tb_$$bench $(TX_TB_BUILD)/$$bench/tb.log \
	    $(TX_TB_BUILD)/$$bench/faults $$faults || status=1; \
	done; \
	tests/tx/run_mutants.sh $(TX_TB_BUILD)/mutants $(TX_TB_MUTANTS) || status=1; \
	exit $$status

tx-tb-rtl-list:
	@echo $(TX_TB_RTL_$(TX_TB_BENCH))

tx-tb-cases:
	$(PYTHON) tests/tx/qam_cases.py

TEST_TARGETS += $(TX_TB_TARGETS)
FULL_TARGETS += tx-tb-faults

# The release's hold check on pre_slot must stop a run in which pre_slot changes at the
# slot start, and stay quiet otherwise.
release-hold-selftest:
	mkdir -p $(TX_TB_BUILD)/release_hold
	iverilog -g2012 -s tb_release_hold -o $(TX_TB_BUILD)/release_hold/tb.vvp \
		rtl/link/dn_rx_release.sv tests/tx/tb_release_hold.sv
	vvp -n $(TX_TB_BUILD)/release_hold/tb.vvp | tee $(TX_TB_BUILD)/release_hold/good.log
	grep -q 'ended without the check' $(TX_TB_BUILD)/release_hold/good.log
	! vvp -n $(TX_TB_BUILD)/release_hold/tb.vvp +late > $(TX_TB_BUILD)/release_hold/late.log 2>&1 \
		|| grep -q 'FATAL' $(TX_TB_BUILD)/release_hold/late.log
	grep -q 'pre_slot changed in the cycle before the slot start' $(TX_TB_BUILD)/release_hold/late.log
	! grep -q 'ended without the check' $(TX_TB_BUILD)/release_hold/late.log
	! vvp -n $(TX_TB_BUILD)/release_hold/tb.vvp +early > $(TX_TB_BUILD)/release_hold/early.log 2>&1 \
		|| grep -q 'FATAL' $(TX_TB_BUILD)/release_hold/early.log
	grep -q 'pre_slot changed two cycles before the slot start' $(TX_TB_BUILD)/release_hold/early.log
	! grep -q 'ended without the check' $(TX_TB_BUILD)/release_hold/early.log
	echo "release-hold-selftest: the late and the early slot index stopped the run as they must"

TEST_TARGETS += release-hold-selftest
