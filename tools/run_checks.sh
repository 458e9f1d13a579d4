#!/usr/bin/env bash
# Run each check target in its own make call and count the results
# usage: tools/run_checks.sh JOBS TARGET...
set -uo pipefail
jobs=$1; shift
logdir=build/checks
mkdir -p "$logdir"
rm -f "$logdir"/*.status

run_one() {
  local target=$1 logdir=$2 t0 rc
  t0=$(date +%s)
  make --no-print-directory "$target" >"$logdir/$target.log" 2>&1
  rc=$?
  echo "$rc $(( $(date +%s) - t0 ))" >"$logdir/$target.status"
}
export -f run_one

if [ "$#" -eq 0 ]; then
  echo "run_checks: no check targets defined" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} "$logdir"

# Listed misses are known failures that stay in the run; one that starts passing fails the run
# until it is taken off the list.
misses=tests/known_misses.txt
listed() { [ -f "$misses" ] && grep -Eq "^$1:" "$misses"; }

passed=0; failed=0; missed=0
for target in "$@"; do
  if [ ! -f "$logdir/$target.status" ]; then
    echo "FAIL  $target (no status)"; failed=$((failed + 1)); continue
  fi
  read -r rc secs <"$logdir/$target.status"
  if listed "$target"; then
    if [ "$rc" -eq 0 ]; then
      echo "FAIL  $target passed but is listed in $misses"; failed=$((failed + 1))
    else
      echo "MISS  $target (listed: $(grep -E "^$target:" "$misses" | cut -d: -f2- | sed 's/^ *//'))"
      missed=$((missed + 1))
    fi
  elif [ "$rc" -eq 0 ]; then
    echo "PASS  $target (${secs} s)"; passed=$((passed + 1))
  else
    echo "FAIL  $target (exit $rc, ${secs} s), last lines of $logdir/$target.log:"
    tail -n 25 "$logdir/$target.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
[ "$missed" -eq 0 ] || echo "listed misses still failing: $missed (see $misses)"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
