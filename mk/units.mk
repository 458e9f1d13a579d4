# Every core_clk unit at 123 MHz and the QR engine at 102 MHz, alone and out of context.
.PHONY: units-ooc

units-ooc:
	flow/units_ooc.sh $(BUILD)/units-ooc 1

FULL_TARGETS += units-ooc
