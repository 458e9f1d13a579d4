#!/usr/bin/env bash
# usage: tests/qr/run_faults.sh BENCH RUNS CLEAN_LOG FAULT:RUN:WHERE:CHECK...
set -uo pipefail
bench=$1 runs=$2 clean=$3
shift 3
status=0

for entry in "$@"; do
  IFS=: read -r fault run where check <<<"$entry"
  log=$(dirname "$clean")/fault-$fault.log

  # A fault only counts where the clean run passed the same check.
  if ! grep -q "^PASS $where $check:" "$clean"; then
    echo "fault $fault: $where $check did not pass in the clean run, so the fault shows nothing"
    status=1
    continue
  fi

  timeout 300 "$bench" +runs="$runs" +only="$run" +fault="$fault" >"$log" 2>&1
  rc=$?
  if [ "$rc" -ne 0 ] && grep -q "^FAIL $where $check:" "$log"; then
    echo "fault $fault: $where $check failed as it must ($(tail -1 "$log"))"
  else
    echo "fault $fault: $where $check did not fail (exit $rc)"
    status=1
  fi
done
exit $status
