#!/usr/bin/env bash
# usage: flow/pnr_top.sh OUTDIR SEED
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1; seed=$2
test -f "$out/mimo_top.json"

# PLACE AND ROUTE
# router1 routed 30 to 40 arcs a second on the whole card and would have taken
# hours (runs/full-1), so the card is routed with router2.
# A clock that misses its frequency makes nextpnr exit 1 after writing every output,
# so its status is kept and the checks below still run.
rm -f "$out/crossings.txt" "$out/mimo_top.config"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --router router2 \
  --lpf "${LPF:-constraints/mimo.lpf}" --seed "$seed" \
  --json "$out/mimo_top.json" --textcfg "$out/mimo_top.config" \
  --report "$out/report.json" --placed-svg "$out/placed.svg" -l "$out/pnr.log" -q \
  --post-route flow/crossings.py || status=1
test -f "$out/mimo_top.config"

# CLOCK CHECK
# nextpnr 0.11 can end normally while a clock with only a derived constraint
# fails, so every clock is judged from the report here.
python3 - "$out/report.json" <<'PY' || status=1
import json, sys
required = {
    "ref_clk_in": 30.72, "osc_clk": 125.0, "rgmii_rxc": 125.0, "lane_clk": 122.88,
    "rx_sclk": 122.88, "dn_sclk": 122.88, "core_clk": 92.16, "qr_clk": 76.8,
}
fmax = json.load(open(sys.argv[1]))["fmax"]
failed = 0
for clock, mhz in required.items():
    entry = [v for k, v in fmax.items() if k.replace("$glbnet$", "").split("$")[0] == clock]
    if not entry:
        print(f"clock {clock}: missing from the report"); failed += 1; continue
    achieved, constraint = entry[0]["achieved"], entry[0]["constraint"]
    ok = constraint >= mhz * 0.999 and achieved >= constraint
    failed += not ok
    print(f"clock {clock}: {achieved:.2f} MHz at {constraint:.2f} MHz {'PASS' if ok else 'FAIL'}")
for clock in fmax:
    if clock.replace("$glbnet$", "").split("$")[0] not in required:
        print(f"clock {clock}: not in the required list"); failed += 1
sys.exit(1 if failed else 0)
PY

# CROSSING CHECK
# The post-route script has written crossings.csv and crossings.txt next to the report.
tail -n 1 "$out/crossings.txt"
tail -n 1 "$out/crossings.txt" | grep -q ': PASS$' || status=1

# BITSTREAM
# Packed even when a check failed, so that every run shows whether the bitstream packs.
ecppack --compress "$out/mimo_top.config" "$out/mimo_top.bit"
ls -l "$out/mimo_top.bit"
exit $status
