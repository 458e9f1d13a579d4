#!/usr/bin/env bash
# usage: flow/units_ooc.sh OUTDIR [SEED]
# Every core_clk unit at 123 MHz and the QR engine at 102 MHz, alone and out of context,
# side by side on one seed. A unit with two clocks gets 123 MHz on both from flow/ooc.sh,
# and its qr_clk is judged at 102 MHz.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1; seed=${2:-1}
cells="--empty-blackboxes -v $(yosys-config --datdir)/ecp5/cells_bb.v"
common="rtl/common/sync_bit.sv rtl/common/pulse_sync.sv"
mkdir -p "$out"

# UNITS
run() {
  local top=$1 mhz=$2; shift 2
  flow/ooc.sh "$top" "$mhz" "$out/$top" "$seed" "$@" > "$out/$top.log" 2>&1 || true
}
run mac_detector 123 $cells rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_detector.sv &
run mac_precoder 123 $cells rtl/mac/mac_mult.sv rtl/mac/mac_weight_cache.sv rtl/mac/mac_precoder.sv rtl/link/qam_map.sv &
run mac_correction 123 $cells rtl/mac/mac_mult.sv rtl/mac/mac_correction.sv &
run mac_calibration 123 $cells rtl/mac/mac_mult.sv rtl/mac/mac_calibration.sv &
run mac_scale 123 $cells rtl/mac/mac_mult.sv rtl/mac/mac_scale.sv &
run estimator 123 rtl/est/estimator.sv &
run chan_store 123 $cells rtl/store/chan_store.sv &
run weight_store 123 $cells rtl/store/weight_store.sv &
run handoff 123 $common rtl/store/handoff.sv &
run capture 123 $cells rtl/capture/capture_bank.sv rtl/capture/capture.sv &
run qr_engine 102 rtl/qr/qr_engine.sv rtl/qr/qr_lane.sv rtl/qr/qr_cmul.sv rtl/qr/qr_schedule.sv rtl/qr/qr_rsqrt_table.sv &
wait

# SUMMARY
python3 - "$out" <<'PY'
import json, os, sys
out = sys.argv[1]
units = ["mac_detector", "mac_precoder", "mac_correction", "mac_calibration", "mac_scale", "estimator",
         "chan_store", "weight_store", "handoff", "capture", "qr_engine"]
failed = 0
for unit in units:
    path = os.path.join(out, unit, "report.json")
    if not os.path.exists(path):
        print(f"{unit}: no report FAIL"); failed += 1; continue
    fmax = json.load(open(path))["fmax"]
    if not fmax:
        print(f"{unit}: no clock in the report FAIL"); failed += 1; continue
    for clock, entry in fmax.items():
        need = 102.0 if unit == "qr_engine" or clock.endswith("qr_clk") else 123.0
        ok = entry["achieved"] >= need
        failed += not ok
        print(f"{unit} {clock}: {entry['achieved']:.2f} MHz against {need:.0f} {'PASS' if ok else 'FAIL'}")
print(f"units-ooc: {failed} failed")
sys.exit(1 if failed else 0)
PY
