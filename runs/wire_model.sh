#!/bin/bash
# Wire model correlation on the saved base databases

set -euo pipefail
cd "$(dirname "$0")/.."
FLOW=${FLOW:-build/flow/base}
OUT=${OUT:-build/wire_model}
THREADS=${THREADS:-2}
RESULTS=$FLOW/results/ihp-sg13g2/mirror_buffer/base
CONGESTION=$FLOW/reports/ihp-sg13g2/mirror_buffer/base/congestion.rpt
STOCK=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
FITTED=$PWD/flow/wire_rc.tcl
mkdir -p "$OUT"
for file in 4_cts.odb 5_1_grt.odb 6_final.odb 6_final.spef; do
  test -f "$RESULTS/$file" || { echo "wire_model: $RESULTS/$file is missing"; exit 1; }
done
test -f "$CONGESTION" || { echo "wire_model: $CONGESTION is missing"; exit 1; }

# Run one timing session
session() {
  local name=$1
  shift
  echo "wire_model: session $name"
  env "$@" WIRE_OUT="$OUT/$name" FLOW_SDC="$PWD/constraints/func.sdc" \
    openroad -no_init -no_splash -threads "$THREADS" -exit runs/wire_model_timing.tcl > "$OUT/$name.log" 2>&1
  grep -q "paths traced" "$OUT/$name.log" || { echo "wire_model: session $name failed, see $OUT/$name.log"; exit 1; }
  echo "wire_model: $name $(cat "$OUT/$name/summary.txt")"
}

# Measure the routed wires
echo "wire_model: routed wires"
WIRE_ODB=$RESULTS/6_final.odb WIRE_NETS=$OUT/nets.tsv \
  openroad -python -no_splash -threads 1 runs/wire_model_nets.py > "$OUT/nets.log" 2>&1
tail -1 "$OUT/nets.log"

# Time the routed block and pick its worst endpoints
session routed WIRE_ODB="$RESULTS/6_final.odb" WIRE_PARASITICS=spef WIRE_SPEF="$RESULTS/6_final.spef" \
  WIRE_RC="$STOCK" WIRE_TRACE=300
head -20 "$OUT/routed/endpoints.tsv" > "$OUT/endpoints20.tsv"

# Estimate the earlier stages with both models
for model in stock fitted; do
  file=$STOCK
  [ $model = fitted ] && file=$FITTED
  session place_$model WIRE_ODB="$RESULTS/4_cts.odb" WIRE_PARASITICS=placement WIRE_RC="$file" \
    WIRE_ENDPOINTS="$OUT/endpoints20.tsv"
  session same_$model WIRE_ODB="$RESULTS/6_final.odb" WIRE_PARASITICS=placement WIRE_RC="$file" \
    WIRE_ENDPOINTS="$OUT/endpoints20.tsv" WIRE_ESTIMATE_SPEF="$OUT/same_$model.spef"
  session grt_$model WIRE_ODB="$RESULTS/5_1_grt.odb" WIRE_PARASITICS=global_routing WIRE_RC="$file" \
    WIRE_ENDPOINTS="$OUT/endpoints20.tsv" WIRE_ESTIMATE_SPEF="$OUT/grt_$model.spef"
done

# Fit the model and compare the stages
echo "wire_model: fit"
read -r -a signal <<< "$(awk '/set_wire_rc -signal/ {print $4, $6}' "$STOCK")"
read -r -a clock <<< "$(awk '/set_wire_rc -clock/ {print $4, $6}' "$STOCK")"
python3 runs/wire_model_fit.py --nets "$OUT/nets.tsv" --routed "$RESULTS/6_final.spef" \
  --estimate "$OUT/same_stock_slow.spef" --signal "${signal[@]}" --clock "${clock[@]}" \
  --congestion "$CONGESTION" --global-route "stock=$OUT/grt_stock_slow.spef" \
  --global-route "fitted=$OUT/grt_fitted_slow.spef" > "$OUT/fit.txt"
echo "wire_model: correlation"
python3 runs/wire_model_report.py --nets "$OUT/nets.tsv" --reference "$OUT/routed" \
  --endpoints "$OUT/endpoints20.tsv" --distinct 12 \
  --stage "placed, platform=$OUT/place_stock" --stage "placed, fitted=$OUT/place_fitted" \
  --stage "same netlist placed, platform=$OUT/same_stock" --stage "same netlist placed, fitted=$OUT/same_fitted" \
  --stage "global route, platform=$OUT/grt_stock" --stage "global route, fitted=$OUT/grt_fitted" > "$OUT/report.txt"
echo "wire_model: done, see $OUT/fit.txt and $OUT/report.txt"
