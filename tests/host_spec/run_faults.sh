#!/usr/bin/env bash
# usage: run_faults.sh FAULT_LIST OUT_DIR FILE...
# Each fault of the list is planted with sed in a copy of the RTL, and the testbench
# built on that copy must fail the fault's check.
set -uo pipefail
list=$1 out=$2
shift 2
files=("$@")
rtl=() bench=()
for file in "${files[@]}"; do
  case $file in
    tests/*) bench+=("$file") ;;
    *) rtl+=("$file") ;;
  esac
done

planted=0 caught=0
while IFS='|' read -r name check change edit; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  planted=$((planted + 1))
  dir="$out/$name"
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  copies=()
  for file in "${rtl[@]}"; do
    cp "$file" "$dir/rtl/"
    copies+=("$dir/rtl/$(basename "$file")")
  done
  target="$dir/rtl/$(basename "$change")"
  if [ ! -f "$target" ]; then echo "fault $name: no file $change"; continue; fi
  sed -E -i "$edit" "$target"
  if cmp -s "$change" "$target"; then echo "fault $name: the edit changed nothing in $change"; continue; fi

  if ! timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -j 2 \
      -Itests/host_spec --top-module tb_host_spec --Mdir "$dir/obj" -o tb "${copies[@]}" "${bench[@]}" \
      >"$dir/build.log" 2>&1; then
    echo "fault $name: build failed, see $dir/build.log"
    continue
  fi
  timeout 300 "$dir/obj/tb" >"$dir/tb.log" 2>&1
  rc=$?
  summary=$(tail -n 1 "$dir/tb.log")
  if [ "$rc" -ne 0 ] && grep -Eq "^FAIL $check +[0-9]+ evaluated" "$dir/tb.log" \
      && ! echo "$summary" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    echo "fault $name: caught by $check ($summary)"
    caught=$((caught + 1))
  else
    echo "fault $name: NOT CAUGHT by $check (exit $rc, last line: $summary)"
  fi
done <"$list"

echo "planted faults: $caught of $planted caught"
[ "$planted" -gt 0 ] && [ "$caught" -eq "$planted" ]
