#!/usr/bin/env bash
# usage: tests/mac/run_faults.sh BENCH CASE_ROOT LOG_DIR FAULT_LIST
set -uo pipefail
bench=$1 root=$2 logs=$3 list=$4
mkdir -p "$logs"
status=0

run_fault() {
  local bench=$1 root=$2 logs=$3 case=$4 checks=$5 fault=$6; shift 6
  local log=$logs/fault-$fault-$case.log rc missing=""
  timeout 600 "$bench" +case="$root/$case" +fault="$fault" "$@" >"$log" 2>&1
  rc=$?
  for check in ${checks//,/ }; do
    grep -Eq "^FAIL $check +[0-9]+ evaluated" "$log" || missing="$missing $check"
  done
  if [ "$rc" -ne 0 ] && [ -z "$missing" ]; then
    echo "fault $fault ($case): ${checks//,/ } failed as it must"
  else
    echo "fault $fault ($case): did not fail as it must (exit $rc, not failed:$missing)"
    return 1
  fi
}
export -f run_fault

# case, checks that must fail, fault, plusargs; the line is split into words on purpose
grep . "$list" | sed "s|^|$bench $root $logs |" \
  | xargs -P 3 -d '\n' -n 1 bash -c 'run_fault $1' _ || status=1

[ "$(grep -c . "$list")" -gt 0 ] || status=1
exit $status
