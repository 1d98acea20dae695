#!/usr/bin/env bash
# landing checks of both levels: function on the RTL, the flow through placement with its
# guards and equivalence, and the early sign-off of the placed design
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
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

# function checks of both levels in the background while the flows run
config=signoff/clary_fdu.toml
signoff_step build/ci/function.out --only lock,design,bench,coverage,mutants -j "$((cores - 6))" \
  --out build/signoff/ci_function > /dev/null 2>&1 &
function_job=$!
config=signoff/clary_fdu_l4.toml
signoff_step build/ci/function_l4.out --only lock,design,bench -j 2 \
  --out build/signoff/ci_function_l4 > /dev/null 2>&1 &
function_l4_job=$!

config=signoff/clary_fdu.toml
step flow make place
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad
step guards make check-guards
step equivalence make equivalence
step early signoff_step build/ci/early.out --early build/flow/4_place.def --out build/signoff/ci_early -j 4

# the derivative through placement, and its early run on the placed layout
config=signoff/clary_fdu_l4.toml
step flow_l4 make place LEVEL=clary_fdu_l4
step floorplan_l4 make check-floorplan LEVEL=clary_fdu_l4
step early_l4 signoff_step build/ci/early_l4.out --early build/l4/flow/4_place.def --out build/signoff/ci_early_l4 -j 4

for job in function:$function_job function_l4:$function_l4_job; do
  name=${job%%:*}
  if wait "${job##*:}" && tail -1 build/ci/$name.out | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  cat build/ci/$name.out
done

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
