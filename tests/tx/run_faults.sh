#!/usr/bin/env bash
# usage: run_faults.sh BENCH CLEAN_LOG OUT_DIR FAULT:CHECK[:UNTIL]...
# Each planted fault must raise the failure count of its check above that of a clean run of
# the same length. A check that fails on every evaluation of the clean run is a listed miss.
set -uo pipefail
bench=$1 clean=$2 out=$3
shift 3
mkdir -p "$out"

count() {
  local line
  line=$(grep -E "^(PASS|FAIL) $2 +[0-9]+ evaluated" "$1" | head -n 1)
  [ -n "$line" ] || { echo "0 0"; return; }
  echo "$line" | awk '{ failed = ($NF == "failed") ? $(NF-1) : 0; print $3, failed }'
}

# The shortened clean runs are kept by the bench binary's hash, so a rebuilt bench never
# compares against the run of an older one.
bench_hash=$(sha256sum "$bench" | cut -c1-12)

status=0
for entry in "$@"; do
  IFS=: read -r fault check until <<<"$entry"
  reference=$clean
  args=("+fault=$fault")
  if [ -n "$until" ]; then
    args+=("+until=$until")
    reference="$out/clean-until-$until-$bench_hash.log"
    [ -f "$reference" ] || timeout 300 "$bench" "+until=$until" >"$reference" 2>&1
  fi
  log="$out/$fault-$check.log"
  timeout 300 "$bench" "${args[@]}" >"$log" 2>&1
  rc=$?
  read -r evaluated before < <(count "$reference" "$check")
  read -r _ after < <(count "$log" "$check")
  if [ "$before" -gt 0 ] && [ "$before" = "$evaluated" ]; then
    echo "fault $fault: $check already fails on every evaluation of the clean run ($before), a listed miss"
  elif [ "$rc" -ne 0 ] && [ "$after" -gt "$before" ]; then
    echo "fault $fault: $check failed ($after failures, $before clean)"
  else
    echo "fault $fault: NOT CAUGHT by $check (exit $rc, $after failures, $before clean)"
    status=1
  fi
done
exit $status
