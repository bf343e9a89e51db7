#!/bin/sh
# Landing checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
failed=""
started=$(date +%s)

step() {
  echo "ci: $1 ($(($(date +%s) - started)) s)"
}

# Place both revisions in the background. The final revision starts from the base's floorplan, so
# its synthesis runs beside the base's synthesis and floorplan, and both placements follow.
place_both() {
  make --no-print-directory synth VARIANT=final FLOW_CORES=4 >build/ci/place-final.log 2>&1 &
  synth_final=$!
  make --no-print-directory floorplan VARIANT=base FLOW_CORES=4 >build/ci/place-base.log 2>&1
  floorplan_base=$?
  wait $synth_final || return 1
  [ $floorplan_base -eq 0 ] || return 1
  make --no-print-directory ci-place VARIANT=base FLOW_CORES=4 >>build/ci/place-base.log 2>&1 &
  place_base=$!
  make --no-print-directory ci-place VARIANT=final FLOW_CORES=4 >>build/ci/place-final.log 2>&1
  place_final=$?
  wait $place_base || return 1
  return $place_final
}
step "placing base and final"
place_both &
place=$!

# Check the reference model
step "reference model"
python3 model/test_model.py >build/ci/model.log 2>&1 || failed="$failed model"
tail -n 1 build/ci/model.log

# Cross the injection settings and arms through the ring bridge at every clk phase
step "ring bridge"
make --no-print-directory bridge-test >build/ci/bridge.log 2>&1 || failed="$failed bridge"
grep -vE "^bridge: phase |^bridge:   (after reset|running): " build/ci/bridge.log

# Run lock, design, bench, coverage and mutants on both revisions
for variant in base final; do
  step "bench, coverage and mutants on $variant"
  signoff run signoff/mirror_buffer.toml -D variant=$variant -j 4 --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-$variant >build/ci/bench-$variant.log 2>&1 || failed="$failed bench-$variant"
  grep -E "^(PASS|FAIL|N/A) |SIGNOFF" build/ci/bench-$variant.log
done

# Wait for placement, then check floorplan, scan targets, constraints and the final's frame
wait $place || failed="$failed place"
for variant in base final; do
  step "$variant placed"
  tail -n 3 build/ci/place-$variant.log
done
for variant in base final; do
  step "floorplan, early sign-off and frame on $variant"
  make --no-print-directory ci-check VARIANT=$variant >build/ci/check-$variant.log 2>&1 || failed="$failed check-$variant"
  grep -E "check_floorplan: |compare_frame: |^(PASS|FAIL|N/A) |SIGNOFF" build/ci/check-$variant.log
done

step "done"
if [ -n "$failed" ]; then
  echo "CI FAIL:$failed"
  exit 1
fi
echo "CI PASS"
