#!/usr/bin/env bash
# usage: tests/rx_link/run_benches.sh BENCH LOG_DIR CASE...
set -uo pipefail
bench=$1 logs=$2
shift 2
mkdir -p "$logs"

run_case() {
  local bench=$1 logs=$2 path=$3 name log rc last
  name=$(basename "$path" .txt)
  log=$logs/$name.log
  timeout 600 "$bench" +case="$path" >"$log" 2>&1 </dev/null
  rc=$?
  last=$(tail -n 1 "$log")
  if [ "$rc" -eq 0 ] && [[ "$last" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "run $name: $last"
  else
    echo "run $name: FAILED (exit $rc, last line: $last)"
    grep '^FAIL' "$log" | head -n 20 | sed 's/^/    /'
    return 1
  fi
}
export -f run_case

[ "$#" -gt 0 ] || { echo "no cases given"; exit 1; }
printf '%s\n' "$@" | xargs -P 3 -I{} bash -c 'run_case "$@"' _ "$bench" "$logs" {}
