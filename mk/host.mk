# HOST PORT, REGISTERS, FAULTS AND CAPTURE
HOST_BUILD := $(BUILD)/host
HOST_COMMON := rtl/common/sync_bit.sv rtl/common/async_fifo.sv
HOST_RTL := $(HOST_COMMON) $(sort $(wildcard rtl/host/*.sv)) $(sort $(wildcard rtl/regs/*.sv)) \
	$(sort $(wildcard rtl/fault/*.sv)) $(sort $(wildcard rtl/capture/*.sv))
HOST_LINT_TOPS := host_port mdio_master regs_core regs_qr regs_lane regs_rx regs_dn capture mute_soft \
	clock_toggle
HOST_SIM := timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3
HOST_RUN := timeout 600

# Every bench ends with "N passed, M failed"; a missing or other last line fails.
HOST_PASSED = tail -n 1 $(1) | grep -Eq '^[0-9]+ passed, 0 failed$$'

.PHONY: host-lint host-link-reset host-port-tb host-mdio-tb host-fault-tb host-faults host-ooc

host-lint:
	mkdir -p $(HOST_BUILD)
	for top in $(HOST_LINT_TOPS); do \
		verilator --lint-only -Wall --top-module $$top $(HOST_RTL) || exit 1; done
	rm -f $(HOST_BUILD)/lint.vvp
	iverilog -g2012 -o $(HOST_BUILD)/lint.vvp $(HOST_RTL) > $(HOST_BUILD)/iverilog.log 2>&1
	grep -v ': sorry: constant selects' $(HOST_BUILD)/iverilog.log || true
	test -s $(HOST_BUILD)/lint.vvp

# The directed reset cases run against the handshake and against a plain toggle
# handshake. The plain one must fail the odd-count case and pass the even one.
host-link-reset:
	mkdir -p $(HOST_BUILD)
	for pair in 1 0; do \
		$(HOST_SIM) -GPAIR_RESET=$$pair --top-module tb_link_reset --Mdir $(HOST_BUILD)/link_$$pair \
		-o tb tests/host/tb_link_reset.sv rtl/common/sync_bit.sv rtl/host/reg_link_host.sv \
		rtl/host/reg_link_target.sv > $(HOST_BUILD)/link_$$pair.build.log 2>&1 \
		|| { tail -n 30 $(HOST_BUILD)/link_$$pair.build.log; exit 1; }; done
	$(HOST_RUN) $(HOST_BUILD)/link_1/tb | tee $(HOST_BUILD)/link_1.log
	$(call HOST_PASSED,$(HOST_BUILD)/link_1.log)
	! $(HOST_RUN) $(HOST_BUILD)/link_0/tb > $(HOST_BUILD)/link_0.log 2>&1
	grep -q 'FAIL  3 accesses, core reset at idle: no access repeated' $(HOST_BUILD)/link_0.log
	! grep -q 'FAIL  4 accesses, core reset at idle: no access repeated' $(HOST_BUILD)/link_0.log
	echo "plain toggle handshake: $$(tail -n 1 $(HOST_BUILD)/link_0.log), as expected"

host-port-tb:
	mkdir -p $(HOST_BUILD)
	$(HOST_SIM) --top-module tb_host_port --Mdir $(HOST_BUILD)/port -o tb \
		tests/host/tb_host_port.sv tests/host/mdio_phy.sv $(HOST_RTL) > $(HOST_BUILD)/port.build.log 2>&1 \
		|| { tail -n 30 $(HOST_BUILD)/port.build.log; exit 1; }
	$(HOST_RUN) $(HOST_BUILD)/port/tb | tee $(HOST_BUILD)/port.log
	$(call HOST_PASSED,$(HOST_BUILD)/port.log)

host-mdio-tb:
	mkdir -p $(HOST_BUILD)
	$(HOST_SIM) --top-module tb_mdio --Mdir $(HOST_BUILD)/mdio -o tb tests/host/tb_mdio.sv \
		tests/host/mdio_phy.sv rtl/host/mdio_master.sv > $(HOST_BUILD)/mdio.build.log 2>&1 \
		|| { tail -n 30 $(HOST_BUILD)/mdio.build.log; exit 1; }
	$(HOST_RUN) $(HOST_BUILD)/mdio/tb | tee $(HOST_BUILD)/mdio.log
	$(call HOST_PASSED,$(HOST_BUILD)/mdio.log)

host-fault-tb:
	mkdir -p $(HOST_BUILD)
	$(HOST_SIM) --top-module tb_fault --Mdir $(HOST_BUILD)/fault -o tb tests/host/tb_fault.sv \
		$(HOST_COMMON) $(sort $(wildcard rtl/fault/*.sv)) > $(HOST_BUILD)/fault.build.log 2>&1 \
		|| { tail -n 30 $(HOST_BUILD)/fault.build.log; exit 1; }
	$(HOST_RUN) $(HOST_BUILD)/fault/tb | tee $(HOST_BUILD)/fault.log
	$(call HOST_PASSED,$(HOST_BUILD)/fault.log)

# Planted faults from tests/host/faults.txt, each of which a bench must catch.
host-faults:
	mkdir -p $(HOST_BUILD)/faults
	tests/host/run_faults.sh tests/host/faults.txt $(HOST_BUILD)/faults $(HOST_RTL)

# Out-of-context place and route, outside CI.
host-ooc:
	flow/ooc.sh host_port 167 $(HOST_BUILD)/ooc/host_port 1 $(HOST_COMMON) \
		$(sort $(wildcard rtl/host/*.sv)) rtl/regs/reg_counter.sv rtl/regs/regs_sys.sv \
		rtl/fault/fault_monitor.sv
	flow/ooc.sh capture 123 $(HOST_BUILD)/ooc/capture 1 $(sort $(wildcard rtl/capture/*.sv))

TEST_TARGETS += host-lint host-link-reset host-port-tb host-mdio-tb host-fault-tb host-faults
FULL_TARGETS += host-ooc
