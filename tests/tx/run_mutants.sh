#!/usr/bin/env bash
# usage: run_mutants.sh OUT_DIR BENCH:CHECK:FILE:SED ...
# Each entry builds its bench against a changed copy of the RTL and must fail the named check.
set -uo pipefail
out=$1
shift
status=0
for entry in "$@"; do
  IFS=: read -r bench check change edit <<<"$entry"
  name=$(echo "$bench-$check-$change-$edit" | tr -c 'A-Za-z0-9_.=-' '_' | cut -c1-80)
  dir="$out/$name"
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  files=()
  for file in $(make --no-print-directory -s tx-tb-rtl-list TX_TB_BENCH="$bench"); do
    cp "$file" "$dir/rtl/"
    files+=("$dir/rtl/$(basename "$file")")
  done
  target="$dir/rtl/$(basename "$change")"
  [ -f "$target" ] || { echo "mutant $name: no file $change"; status=1; continue; }
  sed -i "$edit" "$target"
  cmp -s "$change" "$target" && { echo "mutant $name: the edit changed nothing"; status=1; continue; }
  if ! timeout 900 verilator --binary --timing -Wno-fatal --build-jobs 2 -Itests/tx \
      --top-module "tb_$bench" --Mdir "$dir/obj" -o "tb_$bench" "${files[@]}" "tests/tx/tb_$bench.sv" \
      >"$dir/build.log" 2>&1; then
    echo "mutant $name: build failed"; status=1; continue
  fi
  timeout 300 "$dir/obj/tb_$bench" >"$dir/tb.log" 2>&1
  rc=$?
  if [ "$rc" -ne 0 ] && grep -Eq "^FAIL $check +[0-9]+ evaluated" "$dir/tb.log"; then
    echo "mutant $name: $check failed ($(tail -n 1 "$dir/tb.log"))"
  else
    echo "mutant $name: NOT CAUGHT by $check (exit $rc)"
    status=1
  fi
done
exit $status
