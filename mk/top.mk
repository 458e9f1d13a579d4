# TOP LEVEL, PINS AND FULL-SIZE FLOW
TOP_BUILD := $(BUILD)/top
TOP_FILES := $(shell cat rtl/files.f)
TOP_SIM_FILES := rtl/sim/ecp5_sim.sv rtl/sim/dp16kd_sim.sv $(TOP_FILES)
# The first seed is the committed one: the RTL of commit bb772bc met every clock on it
# (runs/full-13). The other three are the next best of its placement estimates. These four
# are the seeds of the release rule for release 1.0 and do not change after its run.
TOP_SEEDS ?= 5 7 2 9
TOP_JOBS ?= 4
TOP_MOVED_PORT := user_up_clk
TOP_MOVED_SITE := P21

.PHONY: pincheck synth-pack top-lint io-ring-sim top-smoke top-full top-place delay-model

# PIN PLAN
# The moved copy must fail, or the check is not comparing pins.
pincheck:
	mkdir -p $(TOP_BUILD)/pincheck
	$(PYTHON) tools/pincheck.py constraints/mimo.lpf doc/pins.rst
	$(PYTHON) -m pytest -q -p no:cacheprovider tools/test_pincheck.py
	sed 's/LOCATE COMP "$(TOP_MOVED_PORT)" SITE "[A-Z0-9]*"/LOCATE COMP "$(TOP_MOVED_PORT)" SITE "$(TOP_MOVED_SITE)"/' \
		constraints/mimo.lpf > $(TOP_BUILD)/pincheck/moved.lpf
	! cmp -s constraints/mimo.lpf $(TOP_BUILD)/pincheck/moved.lpf
	if $(PYTHON) tools/pincheck.py $(TOP_BUILD)/pincheck/moved.lpf doc/pins.rst; then \
		echo "pincheck: the copy with $(TOP_MOVED_PORT) moved to $(TOP_MOVED_SITE) passed"; exit 1; \
	else echo "pincheck: the moved copy failed as it must"; fi

# LINT AND SIMULATION OF THE I/O RING
top-lint:
	verilator --lint-only -Wall --timing $(TOP_SIM_FILES) --top-module mimo_top
	mkdir -p $(TOP_BUILD)/lint
	iverilog -g2012 -o $(TOP_BUILD)/lint/mimo_top.vvp $(TOP_SIM_FILES)

io-ring-sim:
	mkdir -p $(TOP_BUILD)/io-ring-sim
	verilator --binary --timing -Wno-ZERODLY -j 3 --top-module tb_io_ring \
		--Mdir $(TOP_BUILD)/io-ring-sim/obj $(TOP_SIM_FILES) rtl/sim/tb_io_ring.sv \
		-o tb_io_ring > $(TOP_BUILD)/io-ring-sim/build.log 2>&1
	$(TOP_BUILD)/io-ring-sim/obj/tb_io_ring | tee $(TOP_BUILD)/io-ring-sim/verilator.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_BUILD)/io-ring-sim/verilator.log | tail -1 | grep -q ' 0 failed'
	iverilog -g2012 -s tb_io_ring -o $(TOP_BUILD)/io-ring-sim/tb_io_ring.vvp \
		$(TOP_SIM_FILES) rtl/sim/tb_io_ring.sv
	vvp -n $(TOP_BUILD)/io-ring-sim/tb_io_ring.vvp | tee $(TOP_BUILD)/io-ring-sim/icarus.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_BUILD)/io-ring-sim/icarus.log | tail -1 | grep -q ' 0 failed'

# The delay models in both simulators, with delays longer than a bit.
delay-model:
	mkdir -p $(TOP_BUILD)/delay-model
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_delay \
		--Mdir $(TOP_BUILD)/delay-model/obj rtl/sim/ecp5_sim.sv tests/sim_models/tb_delay.sv \
		-o tb_delay > $(TOP_BUILD)/delay-model/build.log 2>&1
	$(TOP_BUILD)/delay-model/obj/tb_delay | tee $(TOP_BUILD)/delay-model/verilator.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_BUILD)/delay-model/verilator.log | tail -1 | grep -q ' 0 failed'
	iverilog -g2012 -s tb_delay -o $(TOP_BUILD)/delay-model/tb_delay.vvp rtl/sim/ecp5_sim.sv tests/sim_models/tb_delay.sv
	vvp -n $(TOP_BUILD)/delay-model/tb_delay.vvp | tee $(TOP_BUILD)/delay-model/icarus.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_BUILD)/delay-model/icarus.log | tail -1 | grep -q ' 0 failed'

# The DP16KD model in both simulators, a run cut short that must fail on its time-out, and
# every fault of tests/sim_models/dp16kd_faults.txt planted in a copy of the model.
DP16KD_MODEL ?= rtl/sim/dp16kd_sim.sv
DP16KD_FAULTS ?= tests/sim_models/dp16kd_faults.txt
DP16KD_BUILD := $(TOP_BUILD)/dp16kd-model

.PHONY: dp16kd-model
dp16kd-model:
	mkdir -p $(DP16KD_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module tb_dp16kd \
		--Mdir $(DP16KD_BUILD)/obj $(DP16KD_MODEL) tests/sim_models/tb_dp16kd.sv \
		-o tb_dp16kd > $(DP16KD_BUILD)/build.log 2>&1 || { tail -n 30 $(DP16KD_BUILD)/build.log; exit 1; }
	set -o pipefail; timeout 120 $(DP16KD_BUILD)/obj/tb_dp16kd | tee $(DP16KD_BUILD)/verilator.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(DP16KD_BUILD)/verilator.log | tail -1 | grep -q ' 0 failed'
	iverilog -g2012 -s tb_dp16kd -o $(DP16KD_BUILD)/tb_dp16kd.vvp $(DP16KD_MODEL) tests/sim_models/tb_dp16kd.sv
	set -o pipefail; timeout 120 vvp -n $(DP16KD_BUILD)/tb_dp16kd.vvp | tee $(DP16KD_BUILD)/icarus.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(DP16KD_BUILD)/icarus.log | tail -1 | grep -q ' 0 failed'
	! timeout 60 vvp -n $(DP16KD_BUILD)/tb_dp16kd.vvp +limit_ns=20000 > $(DP16KD_BUILD)/time_out.log 2>&1
	grep '^FAIL  dp16kd.time_out' $(DP16KD_BUILD)/time_out.log
	tests/sim_models/run_dp16kd_faults.sh $(DP16KD_FAULTS) $(DP16KD_MODEL) $(DP16KD_BUILD)/faults

TEST_TARGETS += dp16kd-model

# Four-state run of the whole top level, so it runs in Icarus only.
top-smoke:
	mkdir -p $(TOP_BUILD)/smoke
	iverilog -g2012 -s tb_mimo_top -o $(TOP_BUILD)/smoke/tb_mimo_top.vvp \
		$(TOP_SIM_FILES) rtl/sim/tb_mimo_top.sv
	vvp -n $(TOP_BUILD)/smoke/tb_mimo_top.vvp | tee $(TOP_BUILD)/smoke/icarus.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOP_BUILD)/smoke/icarus.log | tail -1 | grep -q ' 0 failed'

# SYNTHESIS AND PACKING
synth-pack:
	flow/synth_top.sh $(TOP_BUILD)/ci
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only \
		--lpf constraints/mimo.lpf --json $(TOP_BUILD)/ci/mimo_top.json \
		-l $(TOP_BUILD)/ci/pack.log -q
	$(MAKE) --no-print-directory crossings-card CROSS_CARD_JSON=$(TOP_BUILD)/ci/mimo_top.json

# FULL-SIZE RUN
# Seeds run side by side, and every seed is reported even if one fails.
top-full:
	flow/synth_top.sh $(TOP_BUILD)/full
	$(PYTHON) tools/unit_sizes.py $(TOP_BUILD)/full/mimo_top.json --markdown > $(TOP_BUILD)/full/units.md
	for seed in $(TOP_SEEDS); do mkdir -p $(TOP_BUILD)/full/seed$$seed; \
		ln -sf ../mimo_top.json $(TOP_BUILD)/full/seed$$seed/mimo_top.json; done
	printf '%s\n' $(TOP_SEEDS) | xargs -P $(TOP_JOBS) -I{} sh -c \
		'flow/pnr_top.sh $(TOP_BUILD)/full/seed{} {} > $(TOP_BUILD)/full/seed{}/run.out 2>&1; echo $$? > $(TOP_BUILD)/full/seed{}/rc'
	status=0; for seed in $(TOP_SEEDS); do \
		echo "seed $$seed: exit $$(cat $(TOP_BUILD)/full/seed$$seed/rc)"; \
		grep -E '^(clock |crossings)' $(TOP_BUILD)/full/seed$$seed/run.out || true; \
		[ "$$(cat $(TOP_BUILD)/full/seed$$seed/rc)" = 0 ] || status=1; done; exit $$status

# PLACEMENT AND PATH ESTIMATE ALONE
# A quick look at a netlist before its routings: the same synthesis and placement as
# top-full, stopped after the path estimate.
top-place:
	flow/synth_top.sh $(TOP_BUILD)/place
	for seed in $(TOP_SEEDS); do mkdir -p $(TOP_BUILD)/place/seed$$seed; \
		ln -sf ../mimo_top.json $(TOP_BUILD)/place/seed$$seed/mimo_top.json; done
	printf '%s\n' $(TOP_SEEDS) | xargs -P $(TOP_JOBS) -I{} sh -c \
		'PLACE_ONLY=1 flow/pnr_top.sh $(TOP_BUILD)/place/seed{} {} > $(TOP_BUILD)/place/seed{}/run.out 2>&1; echo $$? > $(TOP_BUILD)/place/seed{}/rc'
	status=0; for seed in $(TOP_SEEDS); do \
		echo "seed $$seed: exit $$(cat $(TOP_BUILD)/place/seed$$seed/rc)"; \
		grep -E '^clock ' $(TOP_BUILD)/place/seed$$seed/run.out || true; \
		[ "$$(cat $(TOP_BUILD)/place/seed$$seed/rc)" = 0 ] || status=1; done; exit $$status

TEST_TARGETS += pincheck synth-pack top-lint io-ring-sim top-smoke delay-model
FULL_TARGETS += top-full
