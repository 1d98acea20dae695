#!/usr/bin/env bash
# landing checks of both levels: function on the RTL, the flow through placement with its
# guards and equivalence, and the early sign-off of the placed design
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
cores=${CI_CORES:-12}

# each chain of steps writes one result line a step, and prints a failed step's log
step() {
  local chain=$1 name=$2
  shift 2
  local start=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" | tee -a build/ci/$chain.results
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" | tee -a build/ci/$chain.results
    tail -30 build/ci/$name.log
  fi
}

# a sign-off run passes only on one of the verdicts that --only can give
signoff_step() {
  local config=$1 log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# function checks of both levels
function_chain() {
  step function function signoff_step signoff/clary_fdu.toml build/ci/function.out \
    --only lock,design,bench,coverage,mutants -j "$((cores - 6))" --out build/signoff/ci_function
  cat build/ci/function.out
}
function_l4_chain() {
  step function_l4 function_l4 signoff_step signoff/clary_fdu_l4.toml build/ci/function_l4.out \
    --only lock,design,bench -j 2 --out build/signoff/ci_function_l4
  cat build/ci/function_l4.out
}

# release 1.2: the patch series applies, its vectors are those of its generator, and the patched
# copy passes its lock, design and bench checks at both lane counts
eco_chain() {
  step eco eco_src make eco-src
  step eco eco_vectors eco/vectors.sh --check
  step eco eco_function signoff_step signoff/clary_fdu_eco.toml build/ci/eco_function.out \
    --only lock,design,bench -j 2 --out build/signoff/ci_eco_function
  step eco eco_function_l4 signoff_step signoff/clary_fdu_l4_eco.toml build/ci/eco_function_l4.out \
    --only lock,design,bench -j 2 --out build/signoff/ci_eco_function_l4
  cat build/ci/eco_function.out build/ci/eco_function_l4.out
}

# the release through placement, its checks, and its early run on the placed layout
release_chain() {
  step release flow make place
  step release floorplan make check-floorplan
  step release floorplan_bad make check-floorplan-bad
  step release guards make check-guards
  step release equivalence make equivalence
  step release early signoff_step signoff/clary_fdu.toml build/ci/early.out \
    --early build/flow/4_place.def --out build/signoff/ci_early -j 4
}

# the derivative through placement, and its early run on the placed layout
derivative_chain() {
  step derivative flow_l4 make place LEVEL=clary_fdu_l4
  step derivative floorplan_l4 make check-floorplan LEVEL=clary_fdu_l4
  step derivative early_l4 signoff_step signoff/clary_fdu_l4.toml build/ci/early_l4.out \
    --early build/l4/flow/4_place.def --out build/signoff/ci_early_l4 -j 4
}

# the chains run side by side, and each prints its own lines as it ends
chains=(function function_l4 eco release derivative)
pids=()
for chain in "${chains[@]}"; do
  ${chain}_chain > build/ci/$chain.chain.log 2>&1 &
  pids+=($!)
done
for index in "${!chains[@]}"; do
  wait "${pids[$index]}"
  echo "== ${chains[$index]}"
  cat build/ci/${chains[$index]}.chain.log
done

# every planned step must have left a result
expected=15
passed=$(cat build/ci/*.results 2>/dev/null | grep -c '^PASS')
failed=$(cat build/ci/*.results 2>/dev/null | grep -c '^FAIL')
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) of $expected steps left a result"
  failed=$((failed + expected - passed - failed))
fi
[ "$failed" -eq 0 ] || grep -h '^FAIL' build/ci/*.results
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
