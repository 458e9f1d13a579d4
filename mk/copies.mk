# REGISTER COPIES
# The check must pass on the netlist whose copies are marked keep and fail on the one
# synthesized without the mark, where Yosys merges them.
COPY_BUILD := $(BUILD)/copies
COPY_KEEP := script flow/copy_keep.ys

.PHONY: copy-check-selftest

copy-check-selftest:
	mkdir -p $(COPY_BUILD)
	yosys -q -p "read_slang tests/copies/copy_pair.sv --top copy_pair; $(COPY_KEEP); \
		synth_ecp5 -nowidelut -top copy_pair -json $(COPY_BUILD)/kept.json"
	yosys -q -p "read_slang tests/copies/copy_pair.sv --top copy_pair; \
		synth_ecp5 -nowidelut -top copy_pair -json $(COPY_BUILD)/merged.json"
	$(PYTHON) flow/copy_check.py $(COPY_BUILD)/kept.json copy_pair tests/copies/copy_pair.sv
	if $(PYTHON) flow/copy_check.py $(COPY_BUILD)/merged.json copy_pair tests/copies/copy_pair.sv; then \
		echo "copy-check-selftest: the merged netlist passed"; exit 1; \
	else echo "copy-check-selftest: the merged netlist failed as it must"; fi

TEST_TARGETS += copy-check-selftest
