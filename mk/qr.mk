# QR ENGINE
QR_BUILD := $(BUILD)/qr
QR_RTL := rtl/qr/qr_engine.sv rtl/qr/qr_lane.sv rtl/qr/qr_cmul.sv rtl/qr/qr_schedule.sv \
	rtl/qr/qr_rsqrt_table.sv
QR_SIM := timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 -j 3

# Smoke sets, each NAME:CHANNEL:MODE:SIGMA2:GAIN:SEED, run against the model's weights.
QR_SMOKE := mmse:rayleigh:mmse:295:75527:1 zf:rayleigh:zf:295:75527:2 \
	conj:rayleigh:conjugate:295:75527:3 ill:ill:mmse:295:75527:4 \
	extreme:extreme:mmse:1:262143:5 sigma0:rayleigh:mmse:0:131071:6

.PHONY: qr-model-test qr-lint qr-generated qr-smoke qr-ooc

qr-model-test:
	mkdir -p $(QR_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model/test_qr_model.py \
		--junitxml=$(QR_BUILD)/model-test.xml

qr-lint:
	mkdir -p $(QR_BUILD)
	verilator --lint-only -Wall --top-module qr_engine $(QR_RTL)
	rm -f $(QR_BUILD)/lint.vvp
	iverilog -g2012 -o $(QR_BUILD)/lint.vvp $(QR_RTL) > $(QR_BUILD)/iverilog.log 2>&1
	grep -v ': sorry: constant selects' $(QR_BUILD)/iverilog.log || true
	test -s $(QR_BUILD)/lint.vvp
	yosys -q -p "read_slang -D SYNTHESIS $(QR_RTL); hierarchy -top qr_engine" > $(QR_BUILD)/slang.log 2>&1 \
		|| { cat $(QR_BUILD)/slang.log; exit 1; }

# The schedule and the reciprocal table must come out of their generator unchanged.
qr-generated:
	mkdir -p $(QR_BUILD)/generated
	$(PYTHON) -m model.mimo.qr $(QR_BUILD)/generated/qr_schedule.sv
	diff rtl/qr/qr_schedule.sv $(QR_BUILD)/generated/qr_schedule.sv
	diff rtl/qr/qr_rsqrt_table.sv $(QR_BUILD)/generated/qr_rsqrt_table.sv

qr-smoke:
	mkdir -p $(QR_BUILD)/smoke
	$(QR_SIM) --top-module qr_smoke_tb --Mdir $(QR_BUILD)/smoke/obj -o tb \
		tests/qr_smoke/qr_smoke_tb.sv $(QR_RTL) > $(QR_BUILD)/smoke/build.log 2>&1 \
		|| { tail -n 30 $(QR_BUILD)/smoke/build.log; exit 1; }
	passed=0; failed=0; for run in $(QR_SMOKE); do \
		IFS=: read -r name channel mode sigma2 gain seed <<< "$$run"; \
		$(PYTHON) tests/qr_smoke/make_vectors.py $(QR_BUILD)/smoke/$$name $$channel $$mode \
			$$sigma2 $$gain $$seed || exit 1; \
		timeout 300 $(QR_BUILD)/smoke/obj/tb +dir=$(QR_BUILD)/smoke/$$name \
			> $(QR_BUILD)/smoke/$$name.log 2>&1; \
		if grep -Eq '^[0-9]+ passed, 0 failed$$' $(QR_BUILD)/smoke/$$name.log \
			&& ! grep -q 'load queue overflow' $(QR_BUILD)/smoke/$$name.log; then \
			passed=$$((passed + 1)); echo "PASS  $$run: $$(grep 'set cycles' $(QR_BUILD)/smoke/$$name.log)"; \
		else failed=$$((failed + 1)); echo "FAIL  $$run"; tail -n 15 $(QR_BUILD)/smoke/$$name.log; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Out-of-context place and route at a third above 76.8 MHz, three seeds side by side.
qr-ooc:
	for seed in 1 2 3; do \
		flow/ooc.sh qr_engine 102 $(QR_BUILD)/ooc-$$seed $$seed $(QR_RTL) > $(QR_BUILD)/ooc-$$seed.log 2>&1 & \
	done; wait
	$(PYTHON) tests/qr_smoke/ooc_summary.py 102 $(QR_BUILD)/ooc-1 $(QR_BUILD)/ooc-2 $(QR_BUILD)/ooc-3

TEST_TARGETS += qr-model-test qr-lint qr-generated qr-smoke
FULL_TARGETS += qr-ooc
