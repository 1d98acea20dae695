#!/usr/bin/env bash
# landing checks: function on the RTL, the flow through placement with its
# guards and equivalence, and the early sign-off of the placed design
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
config=signoff/clary_fdu.toml
cores=${CI_CORES:-12}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -30 build/ci/$name.log
  fi
}

# a sign-off run passes only on one of the verdicts that --only can give
signoff_step() {
  local log=$1
  shift
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# function checks in the background while the flow runs
signoff_step build/ci/function.out --only lock,design,bench,coverage,mutants -j "$((cores - 4))" \
  --out build/signoff/ci_function > /dev/null 2>&1 &
function_job=$!

step flow make place
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad
step guards make check-guards
step equivalence make equivalence
step early signoff_step build/ci/early.out --early build/flow/4_place.def --out build/signoff/ci_early -j 4

if wait $function_job && tail -1 build/ci/function.out | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'; then
  passed=$((passed + 1))
  echo "PASS function"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "FAIL function"
fi
cat build/ci/function.out

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
