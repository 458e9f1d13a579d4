#!/usr/bin/env bash
# usage: flow/pnr_top.sh OUTDIR SEED
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1; seed=$2
test -f "$out/mimo_top.json"

# PLACE
# The placement is written out and routed in a second run, so that a router or its
# settings can be tried again on the same placement.
rm -f "$out/crossings.txt" "$out/mimo_top.config" "$out/placed.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static \
  --lpf "${LPF:-constraints/mimo.lpf}" --seed "$seed" \
  --json "$out/mimo_top.json" --no-route --write "$out/placed.json" \
  --placed-svg "$out/placed.svg" -l "$out/place.log" -q

# ROUTE
# router2 does not converge on the whole card (runs/full-3, runs/full-4), so router1 is
# the default. A router named in the placed JSON's settings overrides the command line,
# so it is set there.
router=${ROUTER:-router1}
python3 - "$out/placed.json" "$router" <<'PY2'
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    if "settings" in module:
        module["settings"]["router"] = sys.argv[2]
json.dump(design, open(sys.argv[1], "w"))
PY2

# A clock that misses its frequency makes nextpnr exit 1 after writing every output,
# so its status is kept and the checks below still run.
# The placed JSON keeps one name a net, so the crossing check reads the other names from
# the synthesized netlist.
# nextpnr 0.11 does not apply the constraint file's clock frequencies to a design read
# back after placement, so the routing runs at its default 12 MHz target and is not
# timing-driven. The clock check below judges the routed Fmax against the real clocks.
status=0
CROSSINGS_NETLIST="$out/mimo_top.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --router "$router" \
  --lpf "${LPF:-constraints/mimo.lpf}" --json "$out/placed.json" --no-pack --no-place \
  --textcfg "$out/mimo_top.config" --report "$out/report.json" -l "$out/pnr.log" -q \
  --write "$out/routed.json" --post-route flow/crossings.py || status=1
test -f "$out/mimo_top.config"

# CLOCK CHECK
# Every clock is judged from the report against its required frequency, because the
# routing step's own constraint is nextpnr's default (above).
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
    achieved = entry[0]["achieved"]
    ok = achieved >= mhz
    failed += not ok
    print(f"clock {clock}: {achieved:.2f} MHz against {mhz:.2f} MHz {'PASS' if ok else 'FAIL'}")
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
