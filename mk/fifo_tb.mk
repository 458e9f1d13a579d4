# DUAL-CLOCK FIFO ON BLOCK RAM WITH ITS OUTPUT REGISTER
FIFO_TB_BUILD := $(BUILD)/fifo-tb
FIFO_TB_FILES := rtl/sim/dp16kd_sim.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv tests/sim_models/tb_fifo_output_reg.sv
FIFO_TB_SUMMARY = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1 | grep -q '^4 passed, 0 failed$$'

.PHONY: fifo-tb

# The first planted fault reads the RAM without its output register, so every
# word comes a cycle early and the bench must fail. The second sets a port width
# that the DP16KD model does not have, which must stop the build.
fifo-tb:
	rm -rf $(FIFO_TB_BUILD)
	mkdir -p $(FIFO_TB_BUILD)/noreg
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 --top-module tb_fifo_output_reg \
		--Mdir $(FIFO_TB_BUILD)/obj rtl/common/ebr_ram.sv $(FIFO_TB_FILES) -o tb > $(FIFO_TB_BUILD)/build.log 2>&1
	timeout 300 $(FIFO_TB_BUILD)/obj/tb | tee $(FIFO_TB_BUILD)/verilator.log
	$(call FIFO_TB_SUMMARY,$(FIFO_TB_BUILD)/verilator.log)
	iverilog -g2012 -s tb_fifo_output_reg -o $(FIFO_TB_BUILD)/tb.vvp rtl/common/ebr_ram.sv $(FIFO_TB_FILES)
	timeout 300 vvp -n $(FIFO_TB_BUILD)/tb.vvp | tee $(FIFO_TB_BUILD)/icarus.log
	$(call FIFO_TB_SUMMARY,$(FIFO_TB_BUILD)/icarus.log)
	sed 's/REGMODE_B  ("OUTREG")/REGMODE_B  ("NOREG")/' rtl/common/ebr_ram.sv > $(FIFO_TB_BUILD)/noreg/ebr_ram.sv
	! cmp -s rtl/common/ebr_ram.sv $(FIFO_TB_BUILD)/noreg/ebr_ram.sv
	iverilog -g2012 -s tb_fifo_output_reg -o $(FIFO_TB_BUILD)/noreg/tb.vvp $(FIFO_TB_BUILD)/noreg/ebr_ram.sv $(FIFO_TB_FILES)
	timeout 300 vvp -n $(FIFO_TB_BUILD)/noreg/tb.vvp > $(FIFO_TB_BUILD)/noreg/icarus.log 2>&1 || true
	grep -E '^FAIL' $(FIFO_TB_BUILD)/noreg/icarus.log | tail -5
	grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(FIFO_TB_BUILD)/noreg/icarus.log \
		|| { echo "fifo-tb: the RAM without its output register passed"; exit 1; }
	mkdir -p $(FIFO_TB_BUILD)/wide
	sed 's/\.DATA_WIDTH_B(18)/.DATA_WIDTH_B(36)/' rtl/common/ebr_ram.sv > $(FIFO_TB_BUILD)/wide/ebr_ram.sv
	! cmp -s rtl/common/ebr_ram.sv $(FIFO_TB_BUILD)/wide/ebr_ram.sv
	if iverilog -g2012 -s tb_fifo_output_reg -o $(FIFO_TB_BUILD)/wide/tb.vvp $(FIFO_TB_BUILD)/wide/ebr_ram.sv \
		$(FIFO_TB_FILES) > $(FIFO_TB_BUILD)/wide/build.log 2>&1; then \
		echo "fifo-tb: the model took a 36-bit port"; exit 1; fi
	grep -m1 'DP16KD model' $(FIFO_TB_BUILD)/wide/build.log

TEST_TARGETS += fifo-tb
