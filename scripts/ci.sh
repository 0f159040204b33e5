#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

steps=build/ci/steps
rm -rf "$steps"
mkdir -p "$steps"
order=()

# File name of a step's log and result
step_file() {
  echo "$steps/$(echo "$1" | tr -c 'A-Za-z0-9_\n' '_')"
}

# Run one step with its output in its own log, and note its result and time.
# Steps run side by side, so each reports only its start and end here, and
# its log is printed when the results are collected.
run() {
  local name=$1
  shift
  local file
  file=$(step_file "$name")
  echo "=== $name: started"
  local start=$SECONDS
  if "$@" > "$file.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$file.result"
  else
    echo "FAIL $((SECONDS - start))" > "$file.result"
  fi
  echo "--- $name: $(cut -d ' ' -f 1 "$file.result") ($((SECONDS - start)) s)"
}

# Start a step in the background, in the order in which it is reported
start() {
  order+=("$1")
  run "$@" &
}

# Start one at low priority where it is off the longest path, which runs
# through the partitions' flows and the top's synthesis, with the top's
# mutants beside them
start_low() {
  order+=("$1")
  (
    renice -n 10 -p "$BASHPID" > /dev/null
    run "$@"
  ) &
}

# Sign-off with a verdict line other than FAIL or ERROR counts as a pass
signoff_step() {
  local out=$1
  shift
  signoff "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$out.log" && [ "$status" -eq 0 ]
}

# Place a partition, then build its placement-stage abstract for the top
place_partition() {
  make place LEVEL="$1" THREADS="$2"
}
abstract_partition() {
  make -j 4 abstract LEVEL="$1" ABSTRACT_DB=place THREADS=1
}

mkdir -p build/signoff
order+=("reference model tests" "lock")
run "reference model tests" python3 -m pytest -q model/test_model.py
run "lock" signoff lock

# Start every level's function checks, eleven cores in all. The top's
# mutants take longest, so it gets the most. The partitions' faults put
# back the mended faults that their bench runs must catch.
for level in psc_slice:3:start_low:,faults psc_tile_mgr:2:start_low:,faults psc_top:6:start:; do
  IFS=: read -r name jobs starter extra <<< "$level"
  "$starter" "$name function checks" signoff_step "build/signoff/ci_function_$name" \
    run "signoff/$name.toml" --only "lock,design,bench,coverage,mutants$extra" -j "$jobs"
done

# Start release 1.1's function checks: the tile manager's twelve runs with
# coverage, mutants and the faults that take the RLAST check out, and the
# top's runs with the RLAST runs as its extra bench
start_low "psc_tile_mgr_rlast function checks" signoff_step build/signoff/ci_function_psc_tile_mgr_rlast \
  run signoff/psc_tile_mgr_rlast.toml --only lock,design,bench,coverage,mutants,faults -j 2
start_low "psc_top_rlast bench" signoff_step build/signoff/ci_bench_psc_top_rlast \
  run signoff/psc_top_rlast.toml --only lock,design,bench -j 1

# Start the four-state reset checks, each a synthesis and a simulation on one core
start_low "four-state reset check" make xstate
start_low "four-state reset check fails on a missing reset" make xstate-selftest

# Start the merge's unit bench and its self-test
start_low "merge bench" make merge-bench
start_low "merge bench fails without forwarding" make merge-selftest

# Start the swap stage's slew list on its two-buffer case, and its self-test
start_low "swap stage slew list" make slew-parse
start_low "swap stage slew list fails on a wrong pattern" make slew-parse-selftest
start_low "swap stage loops on a made-up case" make swap-check
start_low "swap stage loop check fails on three wrong copies" make swap-check-selftest
start_low "ECO route retry after DRT-1231" make eco-retry-check
start_low "ECO route retry check fails on three wrong copies" make eco-retry-check-selftest

# Place both partitions side by side, then run their checks on the placed
# databases and build the abstracts that the top is synthesized on
order+=("psc_slice through placement with floorplan check" "psc_slice scan shift" \
  "scan shift fails on a broken chain" "psc_slice SLVT share" "psc_slice early sign-off" \
  "psc_slice placement-stage abstract")
(
  run "psc_slice through placement with floorplan check" place_partition psc_slice 4
  run "psc_slice scan shift" make scan-shift LEVEL=psc_slice &
  run "scan shift fails on a broken chain" make scan-selftest LEVEL=psc_slice &
  run "psc_slice SLVT share" make slvt-share SLVT_DBS=build/psc_slice/place.odb &
  run "psc_slice early sign-off" signoff_step build/signoff/ci_early_psc_slice run signoff/psc_slice.toml \
    --early build/psc_slice/place.odb -j 4 &
  run "psc_slice placement-stage abstract" abstract_partition psc_slice &
  wait
) &
slice_flow=$!

order+=("psc_tile_mgr through placement with floorplan check" "psc_tile_mgr early sign-off" \
  "psc_tile_mgr placement-stage abstract")
(
  run "psc_tile_mgr through placement with floorplan check" place_partition psc_tile_mgr 3
  run "psc_tile_mgr early sign-off" signoff_step build/signoff/ci_early_psc_tile_mgr run signoff/psc_tile_mgr.toml \
    --early build/psc_tile_mgr/place.odb -j 4 &
  run "psc_tile_mgr placement-stage abstract" abstract_partition psc_tile_mgr &
  wait
) &
manager_flow=$!

# Synthesize the top once both abstracts are built
wait "$slice_flow" "$manager_flow"
order+=("psc_top synthesis on the partitions' placement-stage abstracts" "psc_top early sign-off")
run "psc_top synthesis on the partitions' placement-stage abstracts" make synth LEVEL=psc_top ABSTRACT_DB=place
run "psc_top early sign-off" signoff_step build/signoff/ci_early_psc_top run signoff/psc_top.toml \
  --early build/psc_top/1_synth.v -j 4

# Collect every step's log and result in order
wait
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
  file=$(step_file "$name")
  seconds=""
  echo "=== $name"
  cat "$file.log" 2>/dev/null
  read -r result seconds < "$file.result" 2>/dev/null || result="FAIL: no result, the step did not finish"
  echo "--- $name: $result (${seconds:-?} s)"
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "CI took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
