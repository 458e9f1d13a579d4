#!/usr/bin/env bash
# usage: tests/store/run_faults.sh BENCH VECTORS CLEAN_LOG TEST:FAULT:CHECK...
set -uo pipefail
bench=$1 vectors=$2 clean=$3
shift 3
status=0

for entry in "$@"; do
  IFS=: read -r test fault check <<<"$entry"
  log=$(dirname "$clean")/fault-$(basename "$bench")-$fault-$test.log

  # A fault only counts where the clean run passed the same check.
  if ! grep -Eq "^PASS $check +[0-9]+ evaluated" "$clean"; then
    echo "fault $fault: $check did not pass in the clean run, so the fault shows nothing"
    status=1
    continue
  fi

  timeout 300 "$bench" +vectors="$vectors" +only="$test" +fault="$fault" >"$log" 2>&1
  rc=$?
  if [ "$rc" -ne 0 ] && grep -Eq "^FAIL $check +[0-9]+ evaluated" "$log"; then
    echo "fault $fault: $check failed as it must ($(tail -n 1 "$log"))"
  else
    echo "fault $fault: $check did not fail (exit $rc)"
    status=1
  fi
done
exit $status
