# STORE AND ESTIMATOR UNIT BENCHES
STORE_TB_BUILD := $(BUILD)/store-tb
STORE_TB_SIM := timeout 900 verilator --binary --timing -Wno-fatal -j 3 -Itests/store
STORE_TB_RUN := timeout 300
STORE_TB_RANDOM := --x-initial unique --x-assign unique
STORE_TB_SEED ?= 2
STORE_TB_EST_RTL := rtl/est/estimator.sv rtl/store/chan_store.sv
STORE_TB_HANDOFF_RTL := rtl/est/estimator.sv rtl/store/chan_store.sv rtl/store/handoff.sv \
	rtl/store/weight_store.sv rtl/common/pulse_sync.sv rtl/common/sync_bit.sv
STORE_TB_HANDOFF_SRC := tests/store/qr_standin.sv tests/store/tb_handoff.sv

# Planted faults, each TEST:FAULT:CHECK. The fault corrupts what the named check expects
# or observes, and the check must fail on it.
STORE_TB_EST_FAULTS := nominal:words:nominal.words nominal:cover:nominal.cover \
	nominal:done:nominal.done nominal:start:nominal.start other_slots:quiet:other_slots.quiet \
	restart:drop:restart.drop restart:count:restart.count breaks:whole:relock_with_word0.whole \
	qr_reset:zero:qr_reset.zero qr_reset:first_read:qr_reset.first_read
STORE_TB_HANDOFF_FAULTS := sets:words:sets_one_bank.det_words \
	sets:exponent:sets_one_bank.pre_exponent sets:load_time:sets_one_bank.det_load_time \
	sets:rate:sets_one_bank.rate sets:req_errors:sets_one_bank.det_req_errors \
	sets:bound:sets.bounds sets:freeze:sets.freeze sets:set_num:sets.det_set \
	sets:published:sets.published sets:ready:sets.ready_order sets:start_idle:sets.start_idle \
	sets:job_pilot:sets.job_pilot sets:engine_reads:sets.engine_reads \
	sets:ready_latency:sets.ready_latency ce1:bounds_held:ce1_freeze_older.bounds_held \
	ce2:relock_valid:ce2_wrap.relock_valid ce2:det_newest:ce2_wrap.det_newest \
	ce2:count:ce2_wrap.count ce3:starts:ce3_qr_reset_hold.starts ce4:grant:ce4_core_reset.grant \
	ce4:orphan_writes:ce4_core_reset.orphan_writes \
	ce7:start_after_done:ce7_orphan_done.start_after_done ce5:load:ce5_relock_load.load \
	ce5:stall:ce5_relock_load.stall ce5:held_bank:ce5_relock_load.held_bank \
	ce6:est_bank:ce6_restart.est_bank qr_reset:discarded:qr_reset_block40.discarded \
	stall:wait:stall.wait stall:go:stall.go freeze:cleared:freeze_relock.cleared \
	relock:nothing:relock_pilots.nothing core_reset_load:first_request:core_reset_load.first_request \
	sets:stream_late:sets.stream_complete sets:stream_shift:sets.bounds

# Faults planted at the units' ports by a define, each DEFINE:TEST:CHECK. A port-level
# fault needs no change of the RTL and shows that the checks see a broken design.
STORE_TB_MUTANTS := HANDOFF_READY_EARLY:sets:sets_one_bank.det_words \
	EST_BANK_FIXED:ce6:ce6_restart.engine_reads HANDOFF_NO_QR_RESET:qr_reset:qr_reset_block40.published \
	DET_BOUNDARY_EARLY:sets:switch_before_boundary.det_words

.PHONY: store-tb-est store-tb-handoff store-tb-mutants store-tb-cases store-tb-relock store-tb-relock-full

# The committed pilot table must come out of the generator unchanged, so a change of the
# model shows up in review. Each bench runs once from zero and once with every register at
# a random value before the first reset, so a control output that depends on power-up state
# instead of the reset shows up.
store-tb-est:
	mkdir -p $(STORE_TB_BUILD)/est
	$(PYTHON) tests/store/store_vectors.py cases --out $(STORE_TB_BUILD)/est/pilots.txt
	diff tests/cases/store/pilots.txt $(STORE_TB_BUILD)/est/pilots.txt
	$(PYTHON) tests/store/store_vectors.py expect $(STORE_TB_BUILD)/est/vectors
	$(STORE_TB_SIM) $(STORE_TB_RANDOM) --top-module tb_est --Mdir $(STORE_TB_BUILD)/est/obj $(STORE_TB_EST_RTL) \
		tests/store/tb_est.sv -o tb_est > $(STORE_TB_BUILD)/est/build.log 2>&1 \
		|| { tail -n 40 $(STORE_TB_BUILD)/est/build.log; exit 1; }
	$(STORE_TB_RUN) $(STORE_TB_BUILD)/est/obj/tb_est +vectors=$(STORE_TB_BUILD)/est/vectors \
		> $(STORE_TB_BUILD)/est/tb.log 2>&1; echo "bench exit $$?" > $(STORE_TB_BUILD)/est/tb.status
	$(STORE_TB_RUN) $(STORE_TB_BUILD)/est/obj/tb_est +vectors=$(STORE_TB_BUILD)/est/vectors \
		+verilator+rand+reset+2 +verilator+seed+$(STORE_TB_SEED) > $(STORE_TB_BUILD)/est/tb-random.log 2>&1; \
		echo "bench exit $$?" > $(STORE_TB_BUILD)/est/tb-random.status
	cat $(STORE_TB_BUILD)/est/tb.log
	grep -v '^PASS' $(STORE_TB_BUILD)/est/tb-random.log
	grep -qx 'bench exit 0' $(STORE_TB_BUILD)/est/tb.status
	tail -n 1 $(STORE_TB_BUILD)/est/tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	grep -qx 'bench exit 0' $(STORE_TB_BUILD)/est/tb-random.status
	tail -n 1 $(STORE_TB_BUILD)/est/tb-random.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	tests/store/run_faults.sh $(STORE_TB_BUILD)/est/obj/tb_est $(STORE_TB_BUILD)/est/vectors \
		$(STORE_TB_BUILD)/est/tb.log $(STORE_TB_EST_FAULTS)

store-tb-handoff:
	mkdir -p $(STORE_TB_BUILD)/handoff
	$(PYTHON) tests/store/handoff_outputs.py rtl/store/handoff.sv rtl/top/mimo_core.sv
	$(PYTHON) tests/store/store_vectors.py expect $(STORE_TB_BUILD)/handoff/vectors
	$(STORE_TB_SIM) $(STORE_TB_RANDOM) --top-module tb_handoff --Mdir $(STORE_TB_BUILD)/handoff/obj \
		$(STORE_TB_HANDOFF_RTL) $(STORE_TB_HANDOFF_SRC) -o tb_handoff \
		> $(STORE_TB_BUILD)/handoff/build.log 2>&1 \
		|| { tail -n 40 $(STORE_TB_BUILD)/handoff/build.log; exit 1; }
	$(STORE_TB_RUN) $(STORE_TB_BUILD)/handoff/obj/tb_handoff \
		+vectors=$(STORE_TB_BUILD)/handoff/vectors > $(STORE_TB_BUILD)/handoff/tb.log 2>&1; \
		echo "bench exit $$?" > $(STORE_TB_BUILD)/handoff/tb.status
	$(STORE_TB_RUN) $(STORE_TB_BUILD)/handoff/obj/tb_handoff \
		+vectors=$(STORE_TB_BUILD)/handoff/vectors +verilator+rand+reset+2 \
		+verilator+seed+$(STORE_TB_SEED) > $(STORE_TB_BUILD)/handoff/tb-random.log 2>&1; \
		echo "bench exit $$?" > $(STORE_TB_BUILD)/handoff/tb-random.status
	cat $(STORE_TB_BUILD)/handoff/tb.log
	grep -v '^PASS' $(STORE_TB_BUILD)/handoff/tb-random.log
	grep -qx 'bench exit 0' $(STORE_TB_BUILD)/handoff/tb.status
	tail -n 1 $(STORE_TB_BUILD)/handoff/tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	grep -qx 'bench exit 0' $(STORE_TB_BUILD)/handoff/tb-random.status
	tail -n 1 $(STORE_TB_BUILD)/handoff/tb-random.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	tests/store/run_faults.sh $(STORE_TB_BUILD)/handoff/obj/tb_handoff \
		$(STORE_TB_BUILD)/handoff/vectors $(STORE_TB_BUILD)/handoff/tb.log $(STORE_TB_HANDOFF_FAULTS)

# One build a define; the named check must fail on it.
store-tb-mutants: store-tb-handoff
	status=0; for entry in $(STORE_TB_MUTANTS); do \
		IFS=: read -r define test check <<<"$$entry"; \
		dir=$(STORE_TB_BUILD)/mutant-$$define; mkdir -p $$dir; \
		$(STORE_TB_SIM) -D$$define --top-module tb_handoff --Mdir $$dir/obj \
			$(STORE_TB_HANDOFF_RTL) $(STORE_TB_HANDOFF_SRC) -o tb_handoff > $$dir/build.log 2>&1 \
			|| { echo "mutant $$define: build failed"; status=1; continue; }; \
		$(STORE_TB_RUN) $$dir/obj/tb_handoff +vectors=$(STORE_TB_BUILD)/handoff/vectors \
			+only=$$test > $$dir/tb.log 2>&1; rc=$$?; \
		if [ $$rc -ne 0 ] && grep -Eq "^FAIL $$check +[0-9]+ evaluated" $$dir/tb.log; then \
			echo "mutant $$define: $$check failed as it must ($$(tail -n 1 $$dir/tb.log))"; \
		else echo "mutant $$define: $$check did not fail (exit $$rc)"; status=1; fi; \
	done; exit $$status

store-tb-cases:
	$(PYTHON) tests/store/store_vectors.py cases

# RELOCK AND LOSS OF THE REFERENCE AT THE SLOT SWITCH
# Both weight readers on the store and the handoff, with the event swept across the switch
# one core_clk cycle (10.85 ns) at a time, from 200 cycles before it to 93 after. A loss of
# the reference is a reset of both domains. In the variant "change" the readers also switch
# to a new set there. Three planted faults must be caught: the readers not seeing the set
# dropped and the load words expected from the wrong pilot (bench faults), and a copy of the
# handoff whose relock keeps the frozen set.
STORE_TB_RELOCK_RTL := rtl/store/weight_store.sv rtl/common/pulse_sync.sv rtl/common/sync_bit.sv \
	rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_detector.sv rtl/mac/mac_precoder.sv \
	rtl/link/qam_map.sv
STORE_TB_RELOCK := $(STORE_TB_BUILD)/relock
STORE_TB_SWEEP = $(PYTHON) tests/store/relock_sweep.py $(STORE_TB_RELOCK)/$(1)/tb_relock \
	$(STORE_TB_RELOCK)/$(2)/$(3) $(4) > $(STORE_TB_RELOCK)/$(2)/$(3).txt || status=1; \
	tail -n 2 $(STORE_TB_RELOCK)/$(2)/$(3).txt

$(STORE_TB_RELOCK)/bench/tb_relock: rtl/store/handoff.sv $(STORE_TB_RELOCK_RTL) tests/store/tb_relock.sv \
		tests/store/store_check.svh
	mkdir -p $(STORE_TB_RELOCK)/bench
	$(STORE_TB_SIM) -Wno-lint -Wno-style --top-module tb_relock --Mdir $(STORE_TB_RELOCK)/bench/obj \
		rtl/store/handoff.sv $(STORE_TB_RELOCK_RTL) tests/store/tb_relock.sv -o tb_relock \
		> $(STORE_TB_RELOCK)/bench/build.log 2>&1 || { tail -n 40 $(STORE_TB_RELOCK)/bench/build.log; exit 1; }
	cp $(STORE_TB_RELOCK)/bench/obj/tb_relock $@

$(STORE_TB_RELOCK)/frozen_kept/tb_relock: rtl/store/handoff.sv $(STORE_TB_RELOCK_RTL) tests/store/tb_relock.sv \
		tests/store/store_check.svh tests/store/plant.py
	mkdir -p $(STORE_TB_RELOCK)/frozen_kept
	$(PYTHON) tests/store/plant.py rtl/store/handoff.sv $(STORE_TB_RELOCK)/frozen_kept/handoff.sv \
		--after "if (wset_invalidate) begin" --drop "n_frozen_valid = 1'b0;"
	$(STORE_TB_SIM) -Wno-lint -Wno-style --top-module tb_relock --Mdir $(STORE_TB_RELOCK)/frozen_kept/obj \
		$(STORE_TB_RELOCK)/frozen_kept/handoff.sv $(STORE_TB_RELOCK_RTL) tests/store/tb_relock.sv -o tb_relock \
		> $(STORE_TB_RELOCK)/frozen_kept/build.log 2>&1 \
		|| { tail -n 40 $(STORE_TB_RELOCK)/frozen_kept/build.log; exit 1; }
	cp $(STORE_TB_RELOCK)/frozen_kept/obj/tb_relock $@

STORE_TB_RELOCK_BENCHES := $(STORE_TB_RELOCK)/bench/tb_relock $(STORE_TB_RELOCK)/frozen_kept/tb_relock

# In CI the relock runs at every cycle, the reset and the faults at coarser steps.
store-tb-relock: $(STORE_TB_RELOCK_BENCHES)
	rm -rf $(STORE_TB_RELOCK)/ci && mkdir -p $(STORE_TB_RELOCK)/ci
	status=0; \
	$(call STORE_TB_SWEEP,bench,ci,relock,--kind relock); \
	$(call STORE_TB_SWEEP,bench,ci,relock-change,--kind relock --variant change); \
	$(call STORE_TB_SWEEP,bench,ci,reset,--kind reset --step 5); \
	$(call STORE_TB_SWEEP,bench,ci,reset-change,--kind reset --variant change --step 5); \
	$(call STORE_TB_SWEEP,bench,ci,no_give_up,--step 9 --fault no_give_up --must-fail relock.load_wait); \
	$(call STORE_TB_SWEEP,frozen_kept,ci,frozen_kept,--variant change --step 3 --must-fail relock.pre_zero); \
	$(call STORE_TB_SWEEP,bench,ci,wrong_set-det,--first 0 --last 0 --fault wrong_set --must-fail relock.det_load_words); \
	$(call STORE_TB_SWEEP,bench,ci,wrong_set-pre,--first 0 --last 0 --fault wrong_set --must-fail relock.pre_load_words); \
	exit $$status

# The full run repeats the relock with slots made longer by 5 to 63 cycles, which moves the
# readers' last loads against the switch by as much.
STORE_TB_RELOCK_PHASES := 5 11 18 24 31 37 44 50 57 63

store-tb-relock-full: $(STORE_TB_RELOCK_BENCHES)
	rm -rf $(STORE_TB_RELOCK)/full && mkdir -p $(STORE_TB_RELOCK)/full
	status=0; \
	for extra in $(STORE_TB_RELOCK_PHASES); do for variant in plain change; do \
	  $(PYTHON) tests/store/relock_sweep.py $(STORE_TB_RELOCK)/bench/tb_relock \
	    $(STORE_TB_RELOCK)/full/$$variant-$$extra --variant $$variant --slot-extra $$extra \
	    > $(STORE_TB_RELOCK)/full/$$variant-$$extra.txt || status=1; \
	  tail -n 2 $(STORE_TB_RELOCK)/full/$$variant-$$extra.txt; \
	done; done; \
	$(call STORE_TB_SWEEP,bench,full,relock,--kind relock); \
	$(call STORE_TB_SWEEP,bench,full,relock-change,--kind relock --variant change); \
	$(call STORE_TB_SWEEP,bench,full,reset,--kind reset); \
	$(call STORE_TB_SWEEP,bench,full,reset-change,--kind reset --variant change); \
	$(call STORE_TB_SWEEP,bench,full,no_give_up,--fault no_give_up --must-fail relock.load_wait); \
	$(call STORE_TB_SWEEP,bench,full,no_give_up-change,--variant change --fault no_give_up --must-fail relock.load_wait); \
	$(call STORE_TB_SWEEP,frozen_kept,full,frozen_kept,--variant change --must-fail relock.pre_zero); \
	$(call STORE_TB_SWEEP,bench,full,wrong_set-det,--first 0 --last 0 --fault wrong_set --must-fail relock.det_load_words); \
	$(call STORE_TB_SWEEP,bench,full,wrong_set-pre,--first 0 --last 0 --fault wrong_set --must-fail relock.pre_load_words); \
	exit $$status

TEST_TARGETS += store-tb-est store-tb-handoff store-tb-relock
FULL_TARGETS += store-tb-mutants store-tb-relock-full
