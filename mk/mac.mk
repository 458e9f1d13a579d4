# DETECTOR, PRECODER, CORRECTION, SCALE AND CALIBRATION
MAC_BUILD := $(BUILD)/mac
MAC_RTL := rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_detector.sv \
	rtl/mac/mac_precoder.sv rtl/mac/mac_correction.sv rtl/mac/mac_scale.sv \
	rtl/mac/mac_calibration.sv rtl/link/qam_map.sv
MAC_TOPS := mac_detector mac_precoder mac_correction mac_scale mac_calibration

.PHONY: mac-model mac-lint mac-ooc mac-sat-proof mac-div-proof

mac-model:
	mkdir -p $(MAC_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model/test_mac_model.py \
		--junitxml=$(MAC_BUILD)/mac-model.xml

# Icarus only reports constant selects in always blocks as "sorry"; anything else fails.
mac-lint:
	mkdir -p $(MAC_BUILD)
	for top in $(MAC_TOPS); do \
		verilator --lint-only -Wall --top-module $$top $(MAC_RTL) || exit 1; \
		rm -f $(MAC_BUILD)/$$top.vvp; \
		iverilog -g2012 -s $$top -o $(MAC_BUILD)/$$top.vvp $(MAC_RTL) > $(MAC_BUILD)/$$top.iverilog.log 2>&1 \
			|| { cat $(MAC_BUILD)/$$top.iverilog.log; exit 1; }; \
		! grep -v ': sorry: constant selects' $(MAC_BUILD)/$$top.iverilog.log | grep -q . \
			|| { cat $(MAC_BUILD)/$$top.iverilog.log; exit 1; }; \
		test -s $(MAC_BUILD)/$$top.vvp || exit 1; \
	done

# One seed a unit at a third above core_clk; nextpnr fails the target on a missed clock.
# The vendor cells are passed as black boxes, because mac_mult places MULT18X18D itself.
MAC_CELLS = --empty-blackboxes -v $(shell yosys-config --datdir)/ecp5/cells_bb.v

mac-ooc:
	flow/ooc.sh mac_detector 123 $(MAC_BUILD)/ooc/detector 1 $(MAC_CELLS) rtl/mac/mac_mult.sv \
		rtl/mac/mac_weight_cache.sv rtl/mac/mac_detector.sv
	flow/ooc.sh mac_precoder 123 $(MAC_BUILD)/ooc/precoder 1 $(MAC_CELLS) rtl/mac/mac_mult.sv \
		rtl/mac/mac_weight_cache.sv rtl/mac/mac_precoder.sv rtl/link/qam_map.sv
	flow/ooc.sh mac_correction 123 $(MAC_BUILD)/ooc/correction 1 $(MAC_CELLS) rtl/mac/mac_mult.sv \
		rtl/mac/mac_correction.sv
	flow/ooc.sh mac_calibration 123 $(MAC_BUILD)/ooc/calibration 1 $(MAC_CELLS) rtl/mac/mac_mult.sv \
		rtl/mac/mac_calibration.sv

# The correction's saturation rewrite, proven for all inputs; a wrong bound must fail.
mac-sat-proof:
	mkdir -p $(MAC_BUILD)/sat-proof
	yosys -q -l $(MAC_BUILD)/sat-proof/good.log -p "read_slang tests/mac/sat_equivalence.sv --top sat_equivalence; \
		proc; flatten; opt; sat -prove ok 1 -verify"
	grep -q 'SAT proof finished - no model found: SUCCESS!' $(MAC_BUILD)/sat-proof/good.log
	if yosys -q -l $(MAC_BUILD)/sat-proof/bad.log -p "read_slang -D BAD_BOUND tests/mac/sat_equivalence.sv \
		--top sat_equivalence; proc; flatten; opt; sat -prove ok 1 -verify"; then \
		echo "mac-sat-proof: the wrong bound was proven"; exit 1; \
	else echo "mac-sat-proof: the wrong bound failed as it must"; fi

# One step of the calibration's non-restoring divider against the restoring step, proven for
# all operands; a step without the subtraction's carry in must fail.
mac-div-proof:
	mkdir -p $(MAC_BUILD)/div-proof
	yosys -q -l $(MAC_BUILD)/div-proof/good.log -p "read_slang tests/mac/div_step_equivalence.sv \
		--top div_step_equivalence; proc; flatten; opt; sat -prove ok 1 -verify"
	grep -q 'SAT proof finished - no model found: SUCCESS!' $(MAC_BUILD)/div-proof/good.log
	if yosys -q -l $(MAC_BUILD)/div-proof/bad.log -p "read_slang -D BAD_CARRY \
		tests/mac/div_step_equivalence.sv --top div_step_equivalence; proc; flatten; opt; \
		sat -prove ok 1 -verify"; then \
		echo "mac-div-proof: the step without its carry in was proven"; exit 1; fi
	grep -q 'SAT proof finished - model found: FAIL!' $(MAC_BUILD)/div-proof/bad.log
	echo "mac-div-proof: the step without its carry in failed as it must"

TEST_TARGETS += mac-model mac-lint mac-sat-proof mac-div-proof
FULL_TARGETS += mac-ooc
