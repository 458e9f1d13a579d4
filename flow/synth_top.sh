#!/usr/bin/env bash
# usage: flow/synth_top.sh OUTDIR
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
mkdir -p "$out"

# The vendor cells are read as black boxes so that read_slang knows their parameters.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
test -f "$cells"

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes -v $cells -f rtl/files.f --top mimo_top
  synth_ecp5 -nowidelut -top mimo_top -json $out/mimo_top.json
  tee -q -o $out/stat.txt stat
"
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|EHXPLLL|IDDRX2F|ODDRX2F)$" "$out/stat.txt"
