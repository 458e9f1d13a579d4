#!/usr/bin/env bash
# usage: tests/crossings/selftest.sh OUTDIR
set -uo pipefail
cd "$(dirname "$0")/../.."
out=$1
rm -rf "$out"
mkdir -p "$out"

rtl="tests/crossings/crossing_pair.sv rtl/top/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
rtl/common/pulse_sync.sv rtl/host/reg_link_host.sv rtl/host/reg_link_target.sv"
device="--85k --package CABGA554 --speed 7 --out-of-context"
passed=0
failed=0

verdict() {
  if [ "$2" = yes ]; then
    echo "PASS  $1"; passed=$((passed + 1))
  else
    echo "FAIL  $1"; failed=$((failed + 1))
  fi
}

expect() {
  local name=$1 dir=$2 pattern=$3 last=$4
  if [ -f "$dir/crossings.txt" ] && grep -Eq "$pattern" "$dir/crossings.txt" \
     && tail -n 1 "$dir/crossings.txt" | grep -Eq "$last"; then
    verdict "$name" yes
  else
    verdict "$name" no
    tail -n 5 "$dir/crossings.txt" 2>/dev/null | sed 's/^/    /'
  fi
}

# SYNTHESIS AND ROUTING
# The constraints file carries only the two clocks, so its ports stay unconstrained.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
for fault in 0 1 2 3; do
  mkdir -p "$out/fault$fault"
  yosys -q -l "$out/fault$fault/synth.log" -p "read_slang -D SYNTHESIS -G FAULT=$fault --empty-blackboxes -v $cells $rtl --top crossing_pair;
    synth_ecp5 -nowidelut -top crossing_pair -json $out/fault$fault/pair.json" || exit 1
  # One thread, because the static placer once aborted on this design in a loaded run of make test
  # (std::isfinite(init_dens_penalty)) and passed on every rerun of the same netlist.
  nextpnr-ecp5 $device --threads 1 --placer static --seed 1 --lpf tests/crossings/crossing_pair.lpf --lpf-allow-unconstrained \
    --json "$out/fault$fault/pair.json" --write "$out/fault$fault/routed.json" \
    --report "$out/fault$fault/report.json" -l "$out/fault$fault/pnr.log" -q \
    --post-route flow/crossings.py > "$out/fault$fault/run.out" 2>&1 || exit 1
done

# CASES
expect "every crossing recognised and within its bound" "$out/fault0" \
  "^kinds: .*held.*reset sync.*sync.*sync bus" ": PASS$"
expect "planted crossing without a synchronizer" "$out/fault1" \
  "^FAIL  unrecognised a_clk -> b_clk .* -> b_raw_" ": FAIL$"
expect "planted event taken by two registers from flops that a_rst clears" "$out/fault2" \
  "^FAIL  reset hazard a_clk -> b_clk  .*b_(toggle|seen).* feeds 2 registers: .*b_taken" ": FAIL$"
expect "PLL lock through its synchronizer" "$out/fault0" \
  "^pair async u_pll -> b_clk: 2 endpoints \(reset sync\)" ": PASS$"
expect "planted PLL lock taken without a synchronizer" "$out/fault3" \
  "^FAIL  unrecognised async u_pll -> b_clk  u_pll.LOCK -> .*b_lock_lost" ": FAIL$"

# The routed netlist is checked again with one bad setting in each case.
recheck() {
  local dir=$1; shift
  mkdir -p "$dir"
  nextpnr-ecp5 $device --json "$out/fault0/routed.json" --run flow/crossings.py -l "$dir/pnr.log" -q "$@" \
    > "$dir/run.out" 2>&1
}

CROSSINGS_CLOCKS="a_clk:125 b_clk:2000" recheck "$out/bound"
expect "b_clk at 2 GHz, so no bound into it can be met" "$out/bound" \
  "^FAIL  over bound sync a_clk -> b_clk" ": FAIL$"

CROSSINGS_CLOCKS="a_clk:125" recheck "$out/unknown"
expect "b_clk missing from the clock list" "$out/unknown" "^FAIL  unknown clock b_clk" ": FAIL$"

printf 'FREQUENCY NET "a_clk" 125 MHZ;\nPERIOD NET "b_clk" 10.85 NS;\n' > "$out/period.lpf"
recheck "$out/period" --lpf "$out/period.lpf" --lpf-allow-unconstrained
expect "clock given in a form the checker does not read" "$out/period" \
  "unparsed clock statement .*PERIOD NET" "checker error: FAIL$"

TRELLIS_DB="$out/none" recheck "$out/database" --lpf tests/crossings/crossing_pair.lpf --lpf-allow-unconstrained
expect "timing database missing" "$out/database" "No such file.*cells.json" "checker error: FAIL$"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
