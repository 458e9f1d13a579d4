#!/usr/bin/env bash
# usage: tests/rx_link/run_faults.sh BENCH CASE_DIR CLEAN_LOG_DIR LOG_DIR FAULT_LIST
# A planted fault must fail its check more often than the clean run of the same case. A case
# without a clean log in CLEAN_LOG_DIR is run once here for the reference.
set -uo pipefail
bench=$1 cases=$2 clean=$3 logs=$4 list=$5
rm -rf "$logs"
mkdir -p "$logs"

failures() {
  local line
  line=$(grep -E "^(PASS|FAIL) $2 +[0-9]+ evaluated" "$1" | head -n 1)
  [ -n "$line" ] || { echo "-1"; return; }
  echo "$line" | awk '{ print ($NF == "failed") ? $(NF-1) : 0 }'
}
export -f failures

run_fault() {
  local bench=$1 cases=$2 clean=$3 logs=$4 fault=$5 case=$6 check=$7 log rc before after
  log=$logs/$fault.log
  reference=$clean/$case.log
  if [ ! -f "$reference" ]; then
    reference=$logs/clean-$case.log
    mkdir -p "$logs/lock-$case" 2>/dev/null && {
      timeout 600 "$bench" +case="$cases/$case.txt" >"$reference" 2>&1 </dev/null
      touch "$logs/lock-$case/done"
    }
    while [ ! -f "$logs/lock-$case/done" ]; do sleep 1; done
  fi
  timeout 600 "$bench" +case="$cases/$case.txt" +fault="$fault" +stop_after_fail_us=20 +stop_check="$check" >"$log" 2>&1 </dev/null
  rc=$?
  before=$(failures "$reference" "$check")
  after=$(failures "$log" "$check")
  if [ "$before" -lt 0 ]; then
    echo "fault $fault: no clean run of $case shows $check"
    return 1
  elif [ "$rc" -ne 0 ] && [ "$after" -gt "$before" ]; then
    echo "fault $fault ($case): $check failed as it must ($after failures, $before clean)"
  else
    echo "fault $fault ($case): $check NOT CAUGHT (exit $rc, $after failures, $before clean)"
    return 1
  fi
}
export -f run_fault

# fault, case, check
[ "$(grep -c '^[a-z]' "$list")" -ge 3 ] || { echo "fewer than three faults in $list"; exit 1; }
grep '^[a-z]' "$list" | xargs -P 3 -L 1 bash -c 'run_fault "$@"' _ "$bench" "$cases" "$clean" "$logs"
