#!/usr/bin/env bash
# usage: tests/host/run_faults.sh FAULT_LIST BUILD_DIR RTL...
set -uo pipefail
list=$1; build=$2; shift 2
rtl=("$@")
sim="timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3"

n=0
while IFS='|' read -r file expr bench; do
  [[ -z "$file" || "$file" == \#* ]] && continue
  n=$((n + 1))
  dir=$build/$n
  rm -rf "$dir" && mkdir -p "$dir/rtl"
  mutated=$dir/rtl/$(basename "$file")
  sed "$expr" "$file" > "$mutated"
  if cmp -s "$file" "$mutated"; then
    echo "fault $n: the expression did not change $file"; exit 1
  fi

  files=()
  for f in "${rtl[@]}"; do
    if [ "$f" = "$file" ]; then files+=("$mutated"); else files+=("$f"); fi
  done
  models=()
  case $bench in
    link)  top=tb_link_reset ;;
    fault) top=tb_fault ;;
    port)  top=tb_host_port; models=(tests/host/mdio_phy.sv) ;;
    mdio)  top=tb_mdio; models=(tests/host/mdio_phy.sv) ;;
    *) echo "fault $n: unknown bench $bench"; exit 1 ;;
  esac

  if ! $sim --top-module $top --Mdir "$dir/obj" -o tb "tests/host/$top.sv" "${models[@]}" "${files[@]}" \
      > "$dir/build.log" 2>&1; then
    echo "fault $n: build failed"; tail -n 20 "$dir/build.log"; exit 1
  fi
  if timeout 600 "$dir/obj/tb" > "$dir/run.log" 2>&1; then
    echo "fault $n in $file was not caught by $top"; exit 1
  fi
  echo "fault $n in $file caught by $top: $(tail -n 1 "$dir/run.log")"
done < "$list"

[ "$n" -ge 3 ] || { echo "fewer than three faults listed"; exit 1; }
