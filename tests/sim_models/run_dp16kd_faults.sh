#!/usr/bin/env bash
# usage: run_dp16kd_faults.sh FAULTS MODEL OUT_DIR
# Each line NAME|CHECK|SED (extended regular expression) of FAULTS plants one fault in a copy
# of MODEL, and tb_dp16kd must fail CHECK on that copy.
set -uo pipefail
faults=$1
model=$2
out=$3
bench=tests/sim_models/tb_dp16kd.sv
status=0
count=0
rm -rf "$out"

while IFS='|' read -r name check edit; do
  case $name in '' | '#'*) continue ;; esac
  count=$((count + 1))
  dir=$out/$name
  rm -rf "$dir" && mkdir -p "$dir"

  sed -E "$edit" "$model" > "$dir/model.sv"
  if cmp -s "$model" "$dir/model.sv"; then
    echo "fault $name: the edit changed nothing"; status=1; continue
  fi
  if ! iverilog -g2012 -s tb_dp16kd -o "$dir/tb.vvp" "$dir/model.sv" "$bench" > "$dir/build.log" 2>&1; then
    echo "fault $name: build failed"; tail -n 5 "$dir/build.log"; status=1; continue
  fi

  timeout 120 vvp -n "$dir/tb.vvp" > "$dir/tb.log" 2>&1
  rc=$?
  line=$(grep -E "^FAIL  dp16kd\.${check//./\\.}:" "$dir/tb.log" | head -n 1)
  if [ "$rc" -ne 0 ] && [ -n "$line" ]; then
    echo "fault $name: $line"
  else
    echo "fault $name: NOT CAUGHT by dp16kd.$check (exit $rc, $(grep -E '^[0-9]+ passed' "$dir/tb.log" | tail -n 1))"
    status=1
  fi
done < "$faults"

if [ "$count" -lt 2 ]; then
  echo "faults: $count planted from $faults, at least 2 needed"; status=1
fi
exit $status
