#!/usr/bin/env bash
# usage: run_counter_faults.sh FAULT_LIST OUT_DIR SCENARIO_CONFIG "VERILATOR_FLAGS" "BENCH_ARGS" FILE...
# Each fault of the list is planted with sed in a copy of the RTL, tb_top is built on the
# copy and run with the scenario, and the checker must report the fault's check as failed.
set -uo pipefail
list=$1 out=$2 config=$3 flags=$4 args=$5
shift 5
files=("$@")
root=$(pwd)
python=${PYTHON:-python3}

names=()
while IFS='|' read -r name check change edit; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  dir="$out/$name"
  rm -rf "$dir" && mkdir -p "$dir/rtl" "$dir/run"
  build=()
  for file in "${files[@]}"; do
    case $file in
      rtl/*) cp "$file" "$dir/rtl/" && build+=("$dir/rtl/$(basename "$file")") ;;
      *) build+=("$file") ;;
    esac
  done
  target="$dir/rtl/$(basename "$change")"
  sed -E -i "$edit" "$target"
  if cmp -s "$change" "$target"; then echo "fault $name: the edit changed nothing in $change"; continue; fi
  "$python" tests/top/scenario.py "$config" "$dir/scenario" || exit 1
  # shellcheck disable=SC2086
  if ! verilator $flags --top-module tb_top --Mdir "$dir/obj" "${build[@]}" -o tb_top >"$dir/build.log" 2>&1; then
    echo "fault $name: build failed, see $dir/build.log"
    continue
  fi
  names+=("$name")
done <"$list"

for name in "${names[@]}"; do
  dir="$out/$name"
  # shellcheck disable=SC2086
  ( cd "$dir" && ./obj/tb_top +scenario=scenario +out=run $args >run/sim.log 2>&1
    "$python" "$root/tests/top/check.py" "$root/$config" run --log run/sim.log >run/check.log 2>&1 ) &
done
wait

planted=0 caught=0
while IFS='|' read -r name check change edit; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  planted=$((planted + 1))
  log="$out/$name/run/check.log"
  if [ -f "$log" ] && grep -q "^FAIL $check" "$log" && ! tail -n 1 "$log" | grep -Eq ' 0 failed$'; then
    echo "fault $name: caught by '$check' ($(tail -n 1 "$log"))"
    caught=$((caught + 1))
  else
    echo "fault $name: NOT CAUGHT by '$check'"
  fi
done <"$list"
echo "planted counter faults: $caught of $planted caught"
[ "$planted" -gt 0 ] && [ "$caught" -eq "$planted" ]
