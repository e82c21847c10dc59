#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

BUILD_ROOT=${BUILD_ROOT:-build}
LOGS=$BUILD_ROOT/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 4 "$LOGS/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$LOGS/$name.log"
    echo "--- $name FAILED (log $LOGS/$name.log)"
  fi
}

# Sign-off's verdict must be PARTIAL or better: an --only run is no sign-off.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log.out"
}

verdict() {
  cat "$1"
  grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$1"
}

# MODEL, CASES AND SOURCE LISTS
step model make model-test
step cases make cases-check
step design_json make design-check

# FUNCTION AT EVERY LEVEL
# The configurations that stand run side by side, four cores each: the
# engine, and the forward unit and the top with ECO pixel_ready, on the ECO's
# RTL copy. Each verdict is judged after all have ended. The frozen RTL's
# configurations then run their benches.
step eco_rtl make eco-rtl BUILD_ROOT="$BUILD_ROOT"
for config in plane_engine forward_unit_pixel_ready placer_dhr_pixel_ready; do
  signoff_step "$LOGS/function_$config" "signoff/$config.toml" \
    --only lock,design,bench,mutants,coverage -j 4 \
    --out "$BUILD_ROOT/signoff/$config.function" > /dev/null 2>&1 &
done
wait
for config in plane_engine forward_unit_pixel_ready placer_dhr_pixel_ready; do
  step "function_$config" verdict "$LOGS/function_$config.out"
done
for config in forward_unit placer_dhr; do
  step "bench_frozen_$config" signoff_step "$LOGS/bench_frozen_$config" "signoff/$config.toml" \
    --only lock,design,bench --out "$BUILD_ROOT/signoff/$config.bench"
done

# FORWARD UNIT AT ITS PORTS
step bench_forward_ports make bench-forward-ports BUILD_ROOT="$BUILD_ROOT"

# FOUR-STATE SIMULATION
step xcheck make xcheck

# FLOW THROUGH GLOBAL PLACEMENT OF THE ENGINE, AND THE FLOORPLAN CHECK
step flow_plane_engine make ci-flow BUILD_ROOT="$BUILD_ROOT"
step floorplan_check_fails_on_bad_input make check-floorplan-negative BUILD_ROOT="$BUILD_ROOT"
step scan_shift_plane_engine python3 scripts/scan_shift.py plane_engine \
  "$BUILD_ROOT/orfs/results/asap7/plane_engine/base/3_place.odb" \
  --report "$BUILD_ROOT/orfs/reports/asap7/plane_engine/base/scan_chains.rpt" \
  --build "$BUILD_ROOT/scan/plane_engine_place"
step scan_shift_fails_on_bad_input make scan-negative BUILD_ROOT="$BUILD_ROOT"
step shift_exception_proof_fails_on_bad_input make shift-proof-negative BUILD_ROOT="$BUILD_ROOT"
step flat_timing_fails_on_bad_input make flat-timing-negative BUILD_ROOT="$BUILD_ROOT"

# CONSTRAINTS OF EVERY LEVEL
step early_plane_engine signoff_step "$LOGS/early_plane_engine" signoff/plane_engine.toml \
  --early "$BUILD_ROOT/orfs/results/asap7/plane_engine/base/3_place.odb" \
  --out "$BUILD_ROOT/signoff/plane_engine.early"
step abstracts make ci-abstracts BUILD_ROOT="$BUILD_ROOT"
step early_forward_unit signoff_step "$LOGS/early_forward_unit" signoff/forward_unit.toml \
  --early "$BUILD_ROOT/orfs/results/asap7/forward_unit/base/2_floorplan.odb" \
  --out "$BUILD_ROOT/signoff/forward_unit.early"
# The CI abstracts are written in the partitions' base variant.
step synth_placer_dhr make synth-placer_dhr BUILD_ROOT="$BUILD_ROOT" FORWARD_UNIT_VARIANT=base
# The partitions' CI abstracts have a slow view only, so the top's early check
# takes the partitions as black boxes, as it does before any view exists.
step early_placer_dhr signoff_step "$LOGS/early_placer_dhr" signoff/placer_dhr.toml \
  -D partition_views="$BUILD_ROOT/ci/no_partition_views" \
  --early "$BUILD_ROOT/orfs/results/asap7/placer_dhr/base/1_2_yosys.v" \
  --out "$BUILD_ROOT/signoff/placer_dhr.early"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
