#!/usr/bin/env bash
# ============================================================================
# synth_unit.sh
# Synthesizes one lane-side module alone and reports its cells
# ============================================================================

# Usage: synth_unit.sh pnc_lane | pnc_group_stage | pnc_out_reorder [LANES]

set -euo pipefail

HERE="$(cd "$(dirname "$0")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
TOP="${1:-pnc_lane}"
LANES="${2:-2}"
WORK="${WORK:-$ROOT/build/unit/lane/synth_$TOP}"
mkdir -p "$WORK"

case "$TOP" in
  pnc_lane)
    RTL=(pnc_cmul_encode.sv pnc_cmul_tree.sv pnc_cmul_round.sv pnc_lane.sv)
    PARAMS=
    SDC="$HERE/lane.sdc"
    ;;
  pnc_group_stage | pnc_out_reorder)
    RTL=("$TOP.sv")
    PARAMS="LANES $LANES"
    SDC="$HERE/unit.sdc"
    ;;
  *)
    echo "unknown module $TOP" >&2
    exit 1
    ;;
esac

make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$ROOT/flow/config.mk" \
  WORK_HOME="$WORK/orfs" \
  DESIGN_NAME="$TOP" \
  DESIGN_NICKNAME="$TOP" \
  VERILOG_TOP_PARAMS="$PARAMS" \
  VERILOG_FILES="${RTL[*]/#/$ROOT/rtl/}" \
  SDC_FILE="$SDC" \
  NUM_CORES=1 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
  synth > "$WORK/synth.log" 2>&1 || { tail -30 "$WORK/synth.log"; exit 1; }

grep -E "cells$" "$WORK/orfs/reports/asap7/$TOP/base/synth_stat.txt" | head -1
echo "netlist: $WORK/orfs/results/asap7/$TOP/base/1_2_yosys.v"
