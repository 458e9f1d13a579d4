# HOLD CHECK SELF-TEST
# flow/hold_check.py must fail on a routing with hold violations and pass on one without.
HOLD_BUILD := $(BUILD)/hold
HOLD_PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --lpf tests/hold/shift_chain.lpf \
	--lpf-allow-unconstrained --json $(HOLD_BUILD)/shift_chain.json -q

.PHONY: hold-selftest

hold-selftest:
	rm -rf $(HOLD_BUILD) && mkdir -p $(HOLD_BUILD)
	yosys -q -p "read_verilog tests/hold/shift_chain.v; synth_ecp5 -nowidelut -top shift_chain \
		-json $(HOLD_BUILD)/shift_chain.json"
	$(HOLD_PNR) -l $(HOLD_BUILD)/global.log
	$(PYTHON) flow/hold_check.py $(HOLD_BUILD)/global.log
	! $(HOLD_PNR) --no-promote-globals -l $(HOLD_BUILD)/fabric.log
	if $(PYTHON) flow/hold_check.py $(HOLD_BUILD)/fabric.log; then \
		echo "hold-selftest: the fabric-clocked chain passed"; exit 1; \
	else echo "hold-selftest: the fabric-clocked chain failed as it must"; fi
	head -n 20 $(HOLD_BUILD)/global.log > $(HOLD_BUILD)/cut.log
	if $(PYTHON) flow/hold_check.py $(HOLD_BUILD)/cut.log; then \
		echo "hold-selftest: a log without routing passed"; exit 1; \
	else echo "hold-selftest: a log without routing failed as it must"; fi

TEST_TARGETS += hold-selftest
