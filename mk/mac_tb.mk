# MAC UNIT BENCHES
MAC_TB_BUILD := $(BUILD)/mac-tb
MAC_TB_SIM := timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -Itests/mac
MAC_TB_VECTORS := $(PYTHON) tests/mac/mac_vectors.py
MAC_TB_DETECTOR_RTL := rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_detector.sv
MAC_TB_DOWNLINK_RTL := rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_precoder.sv \
	rtl/mac/mac_correction.sv rtl/mac/mac_scale.sv rtl/link/qam_map.sv
MAC_TB_DETECTOR_CASES := det_slots det_extreme det_reset det_rate det_gap

.PHONY: mac-tb-detector-overload mac-tb-detector mac-tb-downlink mac-tb-scale mac-tb-calibration mac-tb-cases

# Each target makes every run of its list and then every planted fault, and fails on any miss.
mac-tb-detector:
	rm -rf $(MAC_TB_BUILD)/detector && mkdir -p $(MAC_TB_BUILD)/detector/cases
	for name in $(MAC_TB_DETECTOR_CASES); do \
		$(MAC_TB_VECTORS) detector --case $$name --out $(MAC_TB_BUILD)/detector/cases/$$name || exit 1; \
	done
	$(MAC_TB_SIM) --top-module tb_detector --Mdir $(MAC_TB_BUILD)/detector/obj $(MAC_TB_DETECTOR_RTL) \
		tests/mac/mac_store_model.sv tests/mac/tb_detector.sv -o tb_detector \
		> $(MAC_TB_BUILD)/detector/build.log 2>&1 || { tail -n 30 $(MAC_TB_BUILD)/detector/build.log; exit 1; }
	status=0; \
	tests/mac/run_benches.sh $(MAC_TB_BUILD)/detector/obj/tb_detector $(MAC_TB_BUILD)/detector/cases \
		$(MAC_TB_BUILD)/detector/runs tests/mac/runs_detector.txt || status=1; \
	tests/mac/run_faults.sh $(MAC_TB_BUILD)/detector/obj/tb_detector $(MAC_TB_BUILD)/detector/cases \
		$(MAC_TB_BUILD)/detector/faults tests/mac/faults_detector.txt || status=1; \
	exit $$status

# Loads slower than the store's 58-cycle bound, kept apart so that the runs inside the
# contract are judged on their own.
mac-tb-detector-overload:
	rm -rf $(MAC_TB_BUILD)/overload && mkdir -p $(MAC_TB_BUILD)/overload/cases
	$(MAC_TB_VECTORS) detector --case det_rate --out $(MAC_TB_BUILD)/overload/cases/det_rate
	$(MAC_TB_SIM) --top-module tb_detector --Mdir $(MAC_TB_BUILD)/overload/obj $(MAC_TB_DETECTOR_RTL) \
		tests/mac/mac_store_model.sv tests/mac/tb_detector.sv -o tb_detector \
		> $(MAC_TB_BUILD)/overload/build.log 2>&1 || { tail -n 30 $(MAC_TB_BUILD)/overload/build.log; exit 1; }
	tests/mac/run_benches.sh $(MAC_TB_BUILD)/overload/obj/tb_detector $(MAC_TB_BUILD)/overload/cases \
		$(MAC_TB_BUILD)/overload/runs tests/mac/runs_detector_overload.txt

mac-tb-downlink:
	rm -rf $(MAC_TB_BUILD)/downlink && mkdir -p $(MAC_TB_BUILD)/downlink/cases
	$(MAC_TB_VECTORS) precoder --out $(MAC_TB_BUILD)/downlink/cases/pre
	$(MAC_TB_SIM) --top-module tb_downlink --Mdir $(MAC_TB_BUILD)/downlink/obj $(MAC_TB_DOWNLINK_RTL) \
		tests/mac/mac_store_model.sv tests/mac/tb_downlink.sv -o tb_downlink \
		> $(MAC_TB_BUILD)/downlink/build.log 2>&1 || { tail -n 30 $(MAC_TB_BUILD)/downlink/build.log; exit 1; }
	status=0; \
	tests/mac/run_benches.sh $(MAC_TB_BUILD)/downlink/obj/tb_downlink $(MAC_TB_BUILD)/downlink/cases \
		$(MAC_TB_BUILD)/downlink/runs tests/mac/runs_downlink.txt || status=1; \
	tests/mac/run_faults.sh $(MAC_TB_BUILD)/downlink/obj/tb_downlink $(MAC_TB_BUILD)/downlink/cases \
		$(MAC_TB_BUILD)/downlink/faults tests/mac/faults_downlink.txt || status=1; \
	exit $$status

# The scale runs are committed, so this bench needs no generator.
mac-tb-scale:
	rm -rf $(MAC_TB_BUILD)/scale && mkdir -p $(MAC_TB_BUILD)/scale
	$(MAC_TB_SIM) --top-module tb_scale --Mdir $(MAC_TB_BUILD)/scale/obj rtl/mac/mac_mult.sv rtl/mac/mac_scale.sv \
		tests/mac/tb_scale.sv -o tb_scale \
		> $(MAC_TB_BUILD)/scale/build.log 2>&1 || { tail -n 30 $(MAC_TB_BUILD)/scale/build.log; exit 1; }
	status=0; \
	tests/mac/run_benches.sh $(MAC_TB_BUILD)/scale/obj/tb_scale tests/cases/mac \
		$(MAC_TB_BUILD)/scale/runs tests/mac/runs_scale.txt || status=1; \
	tests/mac/run_faults.sh $(MAC_TB_BUILD)/scale/obj/tb_scale tests/cases/mac \
		$(MAC_TB_BUILD)/scale/faults tests/mac/faults_scale.txt || status=1; \
	exit $$status

mac-tb-calibration:
	rm -rf $(MAC_TB_BUILD)/calibration && mkdir -p $(MAC_TB_BUILD)/calibration/cases
	$(MAC_TB_VECTORS) calibration --out $(MAC_TB_BUILD)/calibration/cases/cal
	$(MAC_TB_SIM) --top-module tb_calibration --Mdir $(MAC_TB_BUILD)/calibration/obj \
		rtl/mac/mac_mult.sv rtl/mac/mac_calibration.sv tests/mac/tb_calibration.sv -o tb_calibration \
		> $(MAC_TB_BUILD)/calibration/build.log 2>&1 || { tail -n 30 $(MAC_TB_BUILD)/calibration/build.log; exit 1; }
	status=0; \
	tests/mac/run_benches.sh $(MAC_TB_BUILD)/calibration/obj/tb_calibration \
		$(MAC_TB_BUILD)/calibration/cases $(MAC_TB_BUILD)/calibration/runs \
		tests/mac/runs_calibration.txt || status=1; \
	tests/mac/run_faults.sh $(MAC_TB_BUILD)/calibration/obj/tb_calibration \
		$(MAC_TB_BUILD)/calibration/cases $(MAC_TB_BUILD)/calibration/faults \
		tests/mac/faults_calibration.txt || status=1; \
	exit $$status

# The committed cases must come out of their generator unchanged.
mac-tb-cases:
	rm -rf $(MAC_TB_BUILD)/cases
	$(MAC_TB_VECTORS) cases --out $(MAC_TB_BUILD)/cases
	diff -r tests/cases/mac $(MAC_TB_BUILD)/cases

TEST_TARGETS += mac-tb-detector mac-tb-detector-overload mac-tb-downlink mac-tb-scale mac-tb-calibration mac-tb-cases
