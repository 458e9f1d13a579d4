#!/usr/bin/env bash
# usage: tests/mac/run_benches.sh BENCH CASE_ROOT LOG_DIR RUN_LIST
set -uo pipefail
bench=$1 root=$2 logs=$3 list=$4
mkdir -p "$logs"
status=0
runs=0

# run name, case directory, plusargs; every run is made before the status is returned
while read -r name case extra; do
  [ -z "$name" ] && continue
  runs=$((runs + 1))
  log=$logs/$name.log
  # shellcheck disable=SC2086
  timeout 600 "$bench" +case="$root/$case" $extra >"$log" 2>&1 </dev/null
  rc=$?
  last=$(tail -n 1 "$log")
  if [ "$rc" -eq 0 ] && [[ "$last" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "run $name: $last"
  else
    echo "run $name: FAILED (exit $rc, last line: $last)"
    grep '^FAIL' "$log" | head -n 20 | sed 's/^/    /'
    status=1
  fi
done <"$list"

[ "$runs" -gt 0 ] || { echo "no runs in $list"; status=1; }
exit $status
