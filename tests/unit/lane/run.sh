#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the lane, stager and reorder unit tests
# ============================================================================

set -euo pipefail

HERE="$(cd "$(dirname "$0")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
WORK="${WORK:-$ROOT/build/unit/lane}"
mkdir -p "$WORK"

LANE_RTL=(
  "$ROOT/rtl/pnc_cmul_encode.sv"
  "$ROOT/rtl/pnc_cmul_tree.sv"
  "$ROOT/rtl/pnc_cmul_round.sv"
  "$ROOT/rtl/pnc_lane.sv"
  "$ROOT/sim/FAx1_ASAP7_75t_L.sv"
)

# Lane against the model
for seed in 1 2 3; do
  python3 "$HERE/lane_vectors.py" --out "$WORK/lane_vectors_$seed" --jobs 300 --seed "$seed"
done

verilator --binary --timing -j 2 -Wno-fatal --top-module lane_tb \
  --Mdir "$WORK/lane_obj" "${LANE_RTL[@]}" "$HERE/lane_tb.sv" > "$WORK/lane_build.log" 2>&1 \
  || { tail -40 "$WORK/lane_build.log"; exit 1; }

for seed in 1 2 3; do
  "$WORK/lane_obj/Vlane_tb" "+vectors=$WORK/lane_vectors_$seed"
done

# Stager, lanes and reorder over whole passes, at both lane counts
STAGE_RTL=(
  "$ROOT/rtl/pnc_group_stage.sv"
  "$ROOT/rtl/pnc_out_reorder.sv"
  "$ROOT/rtl/pnc_sram.sv"
  "$ROOT/sim/fakeram_256x128.sv"
)

for seed in 1 2; do
  python3 "$HERE/pass_vectors.py" --out "$WORK/pass_vectors_$seed" --seed "$seed"
done

for lanes in 2 1; do
  verilator --binary --timing -j 2 -Wno-fatal --top-module pass_tb -GLANES=$lanes \
    --Mdir "$WORK/pass_obj_$lanes" "${LANE_RTL[@]}" "${STAGE_RTL[@]}" "$HERE/pass_tb.sv" \
    > "$WORK/pass_build_$lanes.log" 2>&1 || { tail -40 "$WORK/pass_build_$lanes.log"; exit 1; }
  for seed in 1 2; do
    "$WORK/pass_obj_$lanes/Vpass_tb" "+vectors=$WORK/pass_vectors_$seed"
  done
done
