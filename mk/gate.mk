# GATE-LEVEL SMOKE TEST
GATE_BUILD := $(BUILD)/gate
GATE_JSON ?=
GATE_VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_mimo_top
GATE_CELLS = $(shell yosys-config --datdir)
GATE_CYCLES ?= 125000
GATE_SUMMARY = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1 | grep -q ' 0 failed$$'

.PHONY: gate-smoke top-smoke-x

# A netlist of the same tree can be given as GATE_JSON to skip the synthesis.
# Icarus did not finish elaborating the flat netlist in 40 minutes, so both runs
# are in Verilator, and the RTL run writes the port trace that the netlist must match.
# One millisecond (125,000 sys_clk cycles) takes both links in loopback through
# training to lock, which releases the hard mute at about 600 us.
gate-smoke:
	mkdir -p $(GATE_BUILD)
	rm -f $(GATE_BUILD)/mimo_top.v $(GATE_BUILD)/rtl_trace.txt $(GATE_BUILD)/gate_trace.txt
	$(if $(GATE_JSON),test -f $(GATE_JSON),flow/synth_top.sh $(GATE_BUILD)/synth)

# NETLIST
# The PLL model lacks nine parameters (trim, lock mode and delay, sticky lock,
# reference reset, sync) that synthesis writes at their defaults. They are dropped.
	yosys -q -l $(GATE_BUILD)/write.log -p "read_json $(or $(GATE_JSON),$(GATE_BUILD)/synth/mimo_top.json); \
		hierarchy -top mimo_top; \
		setparam -unset CLKOP_TRIM_DELAY -unset CLKOP_TRIM_POL -unset CLKOS_TRIM_DELAY -unset CLKOS_TRIM_POL \
			-unset INT_LOCK_STICKY -unset PLL_LOCK_DELAY -unset PLL_LOCK_MODE -unset REFIN_RESET \
			-unset SYNC_ENABLE t:EHXPLLL; \
		write_verilog -noattr $(GATE_BUILD)/mimo_top.v"

# RTL REFERENCE
	verilator $(GATE_VFLAGS) --Mdir $(GATE_BUILD)/rtl_obj rtl/sim/ecp5_sim.sv rtl/sim/dp16kd_sim.sv $$(cat rtl/files.f) \
		rtl/sim/tb_mimo_top.sv -o tb > $(GATE_BUILD)/rtl_build.log 2>&1 \
		|| { tail -20 $(GATE_BUILD)/rtl_build.log; exit 1; }
	$(GATE_BUILD)/rtl_obj/tb +sys_cycles=$(GATE_CYCLES) +trace=$(GATE_BUILD)/rtl_trace.txt | tee $(GATE_BUILD)/rtl.log
	$(call GATE_SUMMARY,$(GATE_BUILD)/rtl.log)

# NETLIST RUN
# Yosys cell models are read in place. Their files include each other unless
# NO_INCLUDES is set, and $_TBUF_ of the MDIO pad comes from the generic cells.
	test -f $(GATE_CELLS)/ecp5/cells_sim.v -a -f $(GATE_CELLS)/simcells.v
	verilator $(GATE_VFLAGS) -DGATE_LEVEL -DNO_INCLUDES -I$(GATE_CELLS)/ecp5 --Mdir $(GATE_BUILD)/gate_obj \
		rtl/sim/ecp5_sim.sv $(GATE_CELLS)/ecp5/cells_sim.v $(GATE_CELLS)/simcells.v tests/gate/mult18x18d_sim.sv \
		$(GATE_BUILD)/mimo_top.v rtl/sim/tb_mimo_top.sv -o tb > $(GATE_BUILD)/gate_build.log 2>&1 \
		|| { tail -20 $(GATE_BUILD)/gate_build.log; exit 1; }
	$(GATE_BUILD)/gate_obj/tb +sys_cycles=$(GATE_CYCLES) +reference=$(GATE_BUILD)/rtl_trace.txt \
		+trace=$(GATE_BUILD)/gate_trace.txt \
		| tee $(GATE_BUILD)/gate.log
	$(call GATE_SUMMARY,$(GATE_BUILD)/gate.log)

# PLANTED UNKNOWN
# A copy of regs_sys whose host_mute has lost its reset must fail the four-state run.
top-smoke-x:
	mkdir -p $(GATE_BUILD)/smoke_x
	sed "/^ *host_mute *<= 1'b0;/d" rtl/regs/regs_sys.sv > $(GATE_BUILD)/smoke_x/regs_sys.sv
	! cmp -s rtl/regs/regs_sys.sv $(GATE_BUILD)/smoke_x/regs_sys.sv
	iverilog -g2012 -s tb_mimo_top -o $(GATE_BUILD)/smoke_x/tb_mimo_top.vvp rtl/sim/ecp5_sim.sv rtl/sim/dp16kd_sim.sv \
		$$(sed 's#^rtl/regs/regs_sys.sv$$#$(GATE_BUILD)/smoke_x/regs_sys.sv#' rtl/files.f) rtl/sim/tb_mimo_top.sv
	vvp -n $(GATE_BUILD)/smoke_x/tb_mimo_top.vvp > $(GATE_BUILD)/smoke_x/icarus.log 2>&1 || true
	grep '^FAIL' $(GATE_BUILD)/smoke_x/icarus.log || true
	if grep -q '^FAIL core mute: unknown' $(GATE_BUILD)/smoke_x/icarus.log \
	  && ! $(call GATE_SUMMARY,$(GATE_BUILD)/smoke_x/icarus.log); then \
	  echo "top-smoke-x: host_mute without reset failed as it must"; \
	else echo "top-smoke-x: host_mute without reset passed"; exit 1; fi

TEST_TARGETS += top-smoke-x
FULL_TARGETS += gate-smoke
