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
  local bench=$1 cases=$2 clean=$3 logs=$4 fault=$5 case=$6 checks=$7 log rc reference before after
  local stop=() missed=""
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
  # A fault aimed at one check stops 20 us after that check fails.
  [[ "$checks" == *,* ]] || stop=(+stop_after_fail_us=20 +stop_check="$checks")
  timeout 600 "$bench" +case="$cases/$case.txt" +fault="$fault" "${stop[@]}" >"$log" 2>&1 </dev/null
  rc=$?
  for check in ${checks//,/ }; do
    before=$(failures "$reference" "$check")
    after=$(failures "$log" "$check")
    [ "$before" -ge 0 ] || before=0
    if [ "$after" -le "$before" ]; then
      missed="$missed $check ($after failures, $before clean)"
    fi
  done
  if [ "$rc" -ne 0 ] && [ -z "$missed" ]; then
    echo "fault $fault ($case): ${checks//,/ } failed as it must"
  else
    echo "fault $fault ($case): NOT CAUGHT (exit $rc):$missed"
    return 1
  fi
}
export -f run_fault

# fault, case, checks
[ "$(grep -c '^[a-z]' "$list")" -ge 3 ] || { echo "fewer than three faults in $list"; exit 1; }
grep '^[a-z]' "$list" | xargs -P 3 -L 1 bash -c 'run_fault "$@"' _ "$bench" "$cases" "$clean" "$logs"
