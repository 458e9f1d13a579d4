# HOST PORT TESTBENCH FROM THE SPECIFICATION
HOST_SPEC_BUILD := $(BUILD)/host_spec
HOST_SPEC_RTL := rtl/sim/ecp5_sim.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
	$(sort $(wildcard rtl/host/*.sv)) rtl/regs/reg_counter.sv rtl/regs/regs_sys.sv \
	rtl/fault/fault_monitor.sv rtl/top/rgmii_io.sv
HOST_SPEC_BENCH := tests/host_spec/eth_frames.sv tests/host_spec/register_map.sv \
	tests/host_spec/rgmii_phy.sv tests/host_spec/domain_standin.sv tests/host_spec/tb_host_spec.sv
HOST_SPEC_SIM := timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -j 2 \
	-Itests/host_spec --top-module tb_host_spec

.PHONY: host-spec-tb host-spec-faults

# The last line of the run must read "N passed, 0 failed" with at least HOST_SPEC_CHECKS checks,
# so a crash, a time-out or a test that no longer runs fails the target.
HOST_SPEC_CHECKS ?= 132

host-spec-tb:
	mkdir -p $(HOST_SPEC_BUILD)
	$(HOST_SPEC_SIM) --Mdir $(HOST_SPEC_BUILD)/obj -o tb $(HOST_SPEC_RTL) $(HOST_SPEC_BENCH) \
		> $(HOST_SPEC_BUILD)/build.log 2>&1 || { tail -n 30 $(HOST_SPEC_BUILD)/build.log; exit 1; }
	timeout 300 $(HOST_SPEC_BUILD)/obj/tb > $(HOST_SPEC_BUILD)/tb.log 2>&1; echo "bench exit $$?"
	grep -v '^PASS' $(HOST_SPEC_BUILD)/tb.log | tail -n 40
	tail -n 1 $(HOST_SPEC_BUILD)/tb.log | awk -v least=$(HOST_SPEC_CHECKS) \
		'/^[0-9]+ passed, 0 failed$$/ && $$1 >= least { ok = 1 } END { exit !ok }'

# Every fault in tests/host_spec/faults.txt, planted in a copy of the RTL, must fail its check.
host-spec-faults:
	mkdir -p $(HOST_SPEC_BUILD)/faults
	tests/host_spec/run_faults.sh tests/host_spec/faults.txt $(HOST_SPEC_BUILD)/faults \
		$(HOST_SPEC_RTL) $(HOST_SPEC_BENCH)

TEST_TARGETS += host-spec-tb
FULL_TARGETS += host-spec-faults
