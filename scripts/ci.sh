#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step, count it, and go on
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# sign-off with a verdict line other than FAIL or ERROR counts as a pass
signoff_step() {
  local log=$1
  shift
  mkdir -p build/ci
  signoff "$@" 2>&1 | tee "build/ci/$log.log"
  local status=${PIPESTATUS[0]}
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "build/ci/$log.log" && [ "$status" -eq 0 ]
}

# print a level's function-check log and judge its verdict line
function_verdict() {
  cat "build/ci/function_$1.log"
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "build/ci/function_$1.log"
}

step "reference model tests" python3 -m pytest -q model/test_model.py
step "lock" signoff lock

# start the three levels' function checks beside the flow, eleven cores in all
mkdir -p build/ci
for level in psc_slice:3 psc_tile_mgr:3 psc_top:5; do
  signoff run "signoff/${level%:*}.toml" --only lock,design,bench,coverage,mutants -j "${level#*:}" \
    --out "build/signoff/ci_function_${level%:*}" > "build/ci/function_${level%:*}.log" 2>&1 &
done

step "four-state reset check" make xstate
step "four-state reset check fails on a missing reset" make xstate-selftest

step "psc_slice through placement with floorplan check" make place LEVEL=psc_slice
step "psc_slice scan shift" make scan-shift LEVEL=psc_slice
step "scan shift fails on a broken chain" make scan-selftest LEVEL=psc_slice
step "psc_slice SLVT share" make slvt-share SLVT_DBS=build/psc_slice/place.odb
step "psc_slice early sign-off" signoff_step early_psc_slice run signoff/psc_slice.toml \
  --early build/psc_slice/place.odb -j 4 --out build/signoff/ci_early_psc_slice

step "psc_tile_mgr through placement with floorplan check" make place LEVEL=psc_tile_mgr
step "psc_tile_mgr early sign-off" signoff_step early_psc_tile_mgr run signoff/psc_tile_mgr.toml \
  --early build/psc_tile_mgr/place.odb -j 4 --out build/signoff/ci_early_psc_tile_mgr

step "psc_top synthesis on the partitions' placement-stage abstracts" make synth LEVEL=psc_top ABSTRACT_DB=place
step "psc_top early sign-off" signoff_step early_psc_top run signoff/psc_top.toml \
  --early build/psc_top/1_synth.v -j 4 --out build/signoff/ci_early_psc_top

# collect the function checks
wait
for level in psc_slice psc_tile_mgr psc_top; do
  step "$level function checks" function_verdict "$level"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
