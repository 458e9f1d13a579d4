#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one unit
# usage: flow/ooc.sh TOP FREQ_MHZ OUTDIR SEED FILE...
set -euo pipefail
top=$1; freq=$2; out=$3; seed=$4; shift 4
mkdir -p "$out"

# Register copies are kept apart as in the card's synthesis (flow/copy_keep.ys).
yosys -l "$out/synth.log" -q -p "read_slang -D SYNTHESIS $*; \
  script flow/copy_keep.ys; \
  synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --seed "$seed" --freq "$freq" --json "$out/$top.json" \
  --report "$out/report.json" --placed-svg "$out/placed.svg" -l "$out/pnr.log" -q

grep -E "Max frequency for clock|Info: +Total (LUT4s|DFFs)|TRELLIS_COMB|MULT18X18D|DP16KD" "$out/pnr.log" | tail -20
