#!/usr/bin/env bash
# usage: model/murphi/run.sh MODEL.m OUTDIR NAME EXPECT [-DNAME=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) for the checks of which one must fail.
set -uo pipefail
model=$1; out=$2; name=$3; expect=$4; shift 4
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

cpp -P -undef -nostdinc -x c "$@" "$model" > "$out/$name.m" || exit 1
rumur --deadlock-detection off --threads "$threads" --output "$out/$name.c" "$out/$name.m" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
secs=$(( $(date +%s) - start ))
states=$(grep -oE "[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -n 1)

if [ "$rc" -eq 124 ]; then
  echo "FAIL  $name: no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS  $name: $states in $secs s"
    exit 0
  fi
  echo "FAIL  $name (exit $rc):"
  grep -E "failed|error|Error" "$out/$name.log" | grep -v "^\s*thread" | head -n 5
  exit 1
fi
if [ "$rc" -ne 0 ] && grep -qE "$expect" "$out/$name.log"; then
  echo "PASS  $name: caught \"$expect\" after $states in $secs s"
  exit 0
fi
echo "FAIL  $name: planted fault not reported as \"$expect\" (exit $rc)"
grep -E "failed|error|Error" "$out/$name.log" | grep -v "^\s*thread" | head -n 5
exit 1
