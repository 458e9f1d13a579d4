# QR ENGINE UNIT BENCH
QR_TB_BUILD := $(BUILD)/qr-tb
QR_TB_TOP ?= qr_engine
QR_TB_RTL = $(or $(QR_RTL),$(sort $(wildcard rtl/qr/*.sv)))
QR_TB_SIM := timeout 900 verilator --binary --timing -Wno-fatal -j 3 --top-module tb_qr
QR_TB_RUN := timeout 900
QR_TB_SEED ?= 2

# Planted faults, each FAULT:RUN:WHERE:CHECK. The engine faults run against the RTL, the
# monitor faults against the replay stand-in, which has no arithmetic to get wrong.
QR_TB_FAULTS := flip:nominal_mmse:nominal_mmse:words mode:nominal_mmse:nominal_mmse:words \
	latency:nominal_mmse:nominal_mmse:words limit:nominal_mmse:nominal_mmse:cycles
QR_TB_SHIM_FAULTS := flip:nominal_mmse:nominal_mmse:words \
	drop:nominal_mmse:nominal_mmse:cover repeat:nominal_mmse:nominal_mmse:cover \
	addr:nominal_mmse:nominal_mmse:cover done_late:nominal_mmse:nominal_mmse:done \
	no_done:nominal_mmse:nominal_mmse:done busy_drop:nominal_mmse:nominal_mmse:busy \
	read_addr:nominal_mmse:nominal_mmse:reads order:nominal_mmse:nominal_mmse:blocks limit:nominal_mmse:nominal_mmse:cycles \
	done_twice:nominal_mmse:tail:quiet busy_idle:nominal_mmse:tail:quiet \
	idle_write:nominal_mmse:tail:quiet reset_write:reset_middle:reset_middle:reset \
	reset_done:reset_middle:reset_middle:reset

.PHONY: qr-tb-rtl qr-tb qr-tb-full qr-tb-selftest qr-tb-cases

# A missing engine fails here, so the bench never passes without running.
# The second model starts every register at a random value, so a control output that
# depends on power-up state instead of the reset shows up in the bench.
qr-tb-rtl:
	@test -n "$(QR_TB_RTL)" || { echo "qr-tb: no RTL in rtl/qr"; echo "0 passed, 1 failed"; exit 1; }
	mkdir -p $(QR_TB_BUILD)
	$(QR_TB_SIM) -DQR_TOP=$(QR_TB_TOP) --Mdir $(QR_TB_BUILD)/obj $(QR_TB_RTL) tests/qr/tb_qr.sv \
		-o tb_qr > $(QR_TB_BUILD)/build.log 2>&1 || { tail -n 40 $(QR_TB_BUILD)/build.log; exit 1; }
	$(QR_TB_SIM) -DQR_TOP=$(QR_TB_TOP) --x-initial unique --x-assign unique \
		--Mdir $(QR_TB_BUILD)/obj-random $(QR_TB_RTL) tests/qr/tb_qr.sv \
		-o tb_qr > $(QR_TB_BUILD)/build-random.log 2>&1 || { tail -n 40 $(QR_TB_BUILD)/build-random.log; exit 1; }

qr-tb: qr-tb-rtl
	$(PYTHON) tests/qr/qr_vectors.py expect $(QR_TB_BUILD)/vectors --scalar
	rm -rf $(QR_TB_BUILD)/differ && mkdir -p $(QR_TB_BUILD)/differ
	$(QR_TB_RUN) $(QR_TB_BUILD)/obj/tb_qr +runs=$(QR_TB_BUILD)/vectors/runs.txt \
		+dump=$(QR_TB_BUILD)/differ > $(QR_TB_BUILD)/tb.log 2>&1; \
		echo "bench exit $$?" > $(QR_TB_BUILD)/tb.status
	cat $(QR_TB_BUILD)/tb.log
	for got in $(QR_TB_BUILD)/differ/*.got; do [ -e "$$got" ] || continue; \
		$(PYTHON) tests/qr/qr_vectors.py compare $(QR_TB_BUILD)/vectors/runs.txt \
		$$(basename $$got .got) $$got; done
	tests/qr/run_faults.sh $(QR_TB_BUILD)/obj/tb_qr $(QR_TB_BUILD)/vectors/runs.txt \
		$(QR_TB_BUILD)/tb.log $(QR_TB_FAULTS)
	$(QR_TB_RUN) $(QR_TB_BUILD)/obj-random/tb_qr +runs=$(QR_TB_BUILD)/vectors/runs.txt \
		+verilator+rand+reset+2 +verilator+seed+$(QR_TB_SEED) > $(QR_TB_BUILD)/tb-random.log 2>&1; \
		echo "bench exit $$?" > $(QR_TB_BUILD)/tb-random.status
	grep -v '^PASS' $(QR_TB_BUILD)/tb-random.log
	grep -qx 'bench exit 0' $(QR_TB_BUILD)/tb.status
	tail -n 1 $(QR_TB_BUILD)/tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	grep -qx 'bench exit 0' $(QR_TB_BUILD)/tb-random.status
	tail -n 1 $(QR_TB_BUILD)/tb-random.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

qr-tb-full: qr-tb-rtl
	$(PYTHON) tests/qr/qr_vectors.py expect $(QR_TB_BUILD)/full --full --scalar
	$(QR_TB_RUN) $(QR_TB_BUILD)/obj/tb_qr +runs=$(QR_TB_BUILD)/full/runs.txt \
		> $(QR_TB_BUILD)/full/tb.log 2>&1; echo "bench exit $$?" > $(QR_TB_BUILD)/full/tb.status
	cat $(QR_TB_BUILD)/full/tb.log
	status=0; for seed in 1 3 4 5; do \
		$(QR_TB_RUN) $(QR_TB_BUILD)/obj-random/tb_qr +runs=$(QR_TB_BUILD)/full/runs.txt \
		+verilator+rand+reset+2 +verilator+seed+$$seed > $(QR_TB_BUILD)/full/tb-random-$$seed.log 2>&1 \
		|| status=1; echo "random start, seed $$seed: $$(tail -n 1 $(QR_TB_BUILD)/full/tb-random-$$seed.log)"; \
		done; \
	grep -qx 'bench exit 0' $(QR_TB_BUILD)/full/tb.status && \
	tail -n 1 $(QR_TB_BUILD)/full/tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$' && [ $$status -eq 0 ]

# The bench against the replay stand-in, clean and with every monitor fault. The committed
# channel sets must also come out of their generator unchanged.
qr-tb-selftest:
	mkdir -p $(QR_TB_BUILD)/selftest
	$(PYTHON) tests/qr/qr_vectors.py cases --out $(QR_TB_BUILD)/selftest/cases
	diff -r -q tests/cases/qr $(QR_TB_BUILD)/selftest/cases
	$(PYTHON) tests/qr/qr_vectors.py expect $(QR_TB_BUILD)/selftest/vectors
	$(QR_TB_SIM) -DQR_TOP=qr_replay --Mdir $(QR_TB_BUILD)/selftest/obj tests/qr/qr_replay.sv \
		tests/qr/tb_qr.sv -o tb_qr > $(QR_TB_BUILD)/selftest/build.log 2>&1 \
		|| { tail -n 40 $(QR_TB_BUILD)/selftest/build.log; exit 1; }
	$(QR_TB_RUN) $(QR_TB_BUILD)/selftest/obj/tb_qr +runs=$(QR_TB_BUILD)/selftest/vectors/runs.txt \
		> $(QR_TB_BUILD)/selftest/tb.log 2>&1
	tail -n 1 $(QR_TB_BUILD)/selftest/tb.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
	tests/qr/run_faults.sh $(QR_TB_BUILD)/selftest/obj/tb_qr \
		$(QR_TB_BUILD)/selftest/vectors/runs.txt $(QR_TB_BUILD)/selftest/tb.log $(QR_TB_SHIM_FAULTS)

qr-tb-cases:
	$(PYTHON) tests/qr/qr_vectors.py cases

TEST_TARGETS += qr-tb qr-tb-selftest
FULL_TARGETS += qr-tb-full
