#!/usr/bin/env bash
# usage: flow/pnr_top.sh OUTDIR SEED
# PLACE_ONLY=1 stops after the path estimate.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1; seed=$2
test -f "$out/mimo_top.json"

# PLACE
# The placement is written out and routed in a second run, so that a router or its
# settings can be tried again on the same placement. With PLACED set, the placement of
# an earlier run is routed again into OUTDIR. PLACER picks nextpnr's placer and
# PLACER_ARGS its options. The static placer is the default, because its placements of the
# card route in under three hours while no HeAP placement has finished routing
# (runs/full-7). HeAP gets a timing weight of 100 when PLACER_ARGS is unset, which leaves
# far fewer core_clk endpoints over the period in the path estimate (runs/place-2).
rm -f "$out/crossings.txt" "$out/mimo_top.config" "$out/route.json"
placer=${PLACER:-static}
placer_args=${PLACER_ARGS-}
[ -z "${PLACER_ARGS+set}" ] && [ "$placer" = heap ] && placer_args="--placer-heap-timingweight 100"
# The link FIFOs' block RAMs are bound beside their pins first (flow/place_lock.py);
# LOCK=0 leaves every block RAM to the placer.
lock=(--pre-place flow/place_lock.py)
[ "${LOCK:-1}" = 0 ] && lock=()
if [ -z "${PLACED:-}" ]; then
  rm -f "$out/placed.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer "$placer" $placer_args "${lock[@]}" \
    --lpf "${LPF:-constraints/mimo.lpf}" --seed "$seed" \
    --json "$out/mimo_top.json" --no-route --write "$out/placed.json" \
    --placed-svg "$out/placed.svg" -l "$out/place.log" -q
  PLACED=$out/placed.json
fi
test -f "$PLACED"

# PATH ESTIMATE
# The worst paths and spread of the placement, before the hours of routing.
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "${LPF:-constraints/mimo.lpf}" \
  --json "$PLACED" --no-pack --no-place --no-route -l "$out/estimate.log" -q \
  --run flow/path_estimate.py > /dev/null
grep -E '^clock |beyond' "$out/paths.txt"
[ "${PLACE_ONLY:-0}" = 1 ] && exit 0

# ROUTE
# router2 does not converge on the whole card (runs/full-3, runs/full-4), so router1 is
# the default. A router named in the placed JSON's settings overrides the command line,
# so it is set there, in a copy that this run alone routes.
router=${ROUTER:-router1}
python3 - "$PLACED" "$out/route.json" "$router" <<'PY2'
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    if "settings" in module:
        module["settings"]["router"] = sys.argv[3]
json.dump(design, open(sys.argv[2], "w"))
PY2

# nextpnr 0.11 does not apply the constraint file's clock frequencies to a design read
# back after placement, so flow/route_clocks.py adds them before routing, scaled by
# ROUTE_CLOCK_SCALE. ROUTE_TIMING=0 leaves them out, and the routing then runs at
# nextpnr's default 12 MHz target and is not timing-driven (runs/full-4).
# A clock that misses its frequency makes nextpnr exit 1 after writing every output,
# so its status is kept and the checks below still run.
# The placed JSON keeps one name a net, so the crossing check reads the other names from
# the synthesized netlist.
clocks=(--pre-route flow/route_clocks.py)
[ "${ROUTE_TIMING:-1}" = 0 ] && clocks=()
status=0
CROSSINGS_NETLIST="$out/mimo_top.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --router "$router" "${clocks[@]}" \
  --lpf "${LPF:-constraints/mimo.lpf}" --json "$out/route.json" --no-pack --no-place \
  --textcfg "$out/mimo_top.config" --report "$out/report.json" -l "$out/pnr.log" -q \
  --write "$out/routed.json" --post-route flow/crossings.py || status=1
test -f "$out/mimo_top.config"
rm -f "$out/route.json"

# CLOCK AND HOLD CHECKS
# Every clock is judged from the report against its required frequency, whatever
# target the routing step had (above).
python3 flow/clock_check.py "$out/report.json" || status=1
python3 flow/hold_check.py "$out/pnr.log" || status=1

# CROSSING CHECK
# The post-route script has written crossings.csv and crossings.txt next to the report.
tail -n 1 "$out/crossings.txt"
tail -n 1 "$out/crossings.txt" | grep -q ': PASS$' || status=1

# BITSTREAM
# Packed even when a check failed, so that every run shows whether the bitstream packs.
ecppack --compress "$out/mimo_top.config" "$out/mimo_top.bit"
ls -l "$out/mimo_top.bit"
exit $status
