#!/usr/bin/env bash
# ============================================================================
# synth_lane.sh
# Synthesizes pnc_lane alone and reports cells and stage timing
# ============================================================================

set -euo pipefail

HERE="$(cd "$(dirname "$0")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
WORK="${WORK:-$ROOT/build/unit/lane/synth}"
mkdir -p "$WORK"

RTL=(
  "$ROOT/rtl/pnc_cmul_encode.sv"
  "$ROOT/rtl/pnc_cmul_tree.sv"
  "$ROOT/rtl/pnc_cmul_round.sv"
  "$ROOT/rtl/pnc_lane.sv"
)

make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$ROOT/flow/config.mk" \
  WORK_HOME="$WORK/orfs" \
  DESIGN_NAME=pnc_lane \
  DESIGN_NICKNAME=pnc_lane \
  VERILOG_TOP_PARAMS= \
  VERILOG_FILES="${RTL[*]}" \
  SDC_FILE="$HERE/lane.sdc" \
  NUM_CORES=1 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
  synth > "$WORK/synth.log" 2>&1 || { tail -30 "$WORK/synth.log"; exit 1; }

REPORTS="$WORK/orfs/reports/asap7/pnc_lane/base"
RESULTS="$WORK/orfs/results/asap7/pnc_lane/base"
grep -E "Number of cells|cells$" "$REPORTS/synth_stat.txt" | head -3
echo "netlist: $RESULTS/1_2_yosys.v"
