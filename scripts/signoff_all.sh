#!/bin/sh
# Build both revisions from their sources through the timing ECO and their hand-off views, side by
# side, then run every check of both with --record, the own scan shift and four-state checks on
# both final netlists, and the comparison of the final revision's macros and grid with the base's.
# The final revision starts from the base's floorplan, so that is built first.
set -u
cd "$(dirname "$0")/.."
cores=${SIGNOFF_CORES:-7}
jobs=${SIGNOFF_JOBS:-7}
log=build/release
mkdir -p $log
started=$(date +%s)
step() {
  echo "signoff_all: $1 ($(($(date +%s) - started)) s)"
}

step "base floorplan"
if ! make --no-print-directory floorplan VARIANT=base FLOW_CORES=$cores >$log/floorplan-base.log 2>&1; then
  step "base floorplan failed, see $log/floorplan-base.log"
  exit 1
fi

step "building base and final, $cores threads each"
for variant in base final; do
  rm -f $log/build-$variant.status
  (make --no-print-directory final handoff VARIANT=$variant FLOW_CORES=$cores >$log/build-$variant.log 2>&1
   echo $? >$log/build-$variant.status) &
done
wait
failed=""
built=""
for variant in base final; do
  status=$(cat $log/build-$variant.status 2>/dev/null || echo missing)
  step "$variant built, exit $status"
  if [ "$status" = 0 ]; then
    built="$built $variant"
  else
    failed="$failed build-$variant"
    tail -n 5 $log/build-$variant.log
  fi
done

# A revision that built is signed off even when the other did not. Both runs write their figures
# into runs/signoff.csv when they end, so the file must be newer than their start and hold the
# rows of each.
step "sign-off of${built:- nothing} with --record, $jobs cores each"
touch $log/signoff.start
for variant in $built; do
  rm -f $log/signoff-$variant.status
  (signoff run signoff/mirror_buffer.toml -D variant=$variant -j $jobs --record \
     --out build/signoff/full-$variant >$log/signoff-$variant.log 2>&1
   echo $? >$log/signoff-$variant.status) &
done
wait
for variant in $built; do
  status=$(cat $log/signoff-$variant.status 2>/dev/null || echo missing)
  grep -E "^SIGNOFF " $log/signoff-$variant.log || echo "signoff_all: no verdict in $log/signoff-$variant.log"
  [ "$status" = 0 ] || failed="$failed signoff-$variant"
  [ runs/signoff.csv -nt $log/signoff.start ] && grep -q "^mirror_buffer-$variant," runs/signoff.csv \
    || failed="$failed record-$variant"
done

step "scan shift, four-state and frame"
for variant in $built; do
  make --no-print-directory scan-sim four-state VARIANT=$variant STAGE=final >$log/own-$variant.log 2>&1 \
    || failed="$failed own-$variant"
  tail -n 4 $log/own-$variant.log
done
if [ "$built" = " base final" ]; then
  make --no-print-directory compare-frame FRAME_STAGE=6_final >$log/frame.log 2>&1 || failed="$failed frame"
  grep "^compare_frame:" $log/frame.log | tail -n 1
else
  failed="$failed frame"
  echo "signoff_all: the frame comparison needs both revisions built"
fi

if [ -n "$failed" ]; then
  step "failed:$failed"
  exit 1
fi
step "passed"
