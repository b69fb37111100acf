#!/bin/sh
# ============================================================================
# gds.sh
# Stream the final DEF to GDS with KLayout
# ============================================================================

# Usage: gds.sh DEF GDS
set -eu
if [ $# -ne 2 ]; then
    echo "usage: gds.sh DEF GDS" >&2
    exit 2
fi
def=$(realpath "$1")
gds=$(realpath -m "$2")
platform=$FLOW_HOME/platforms/asap7
def_dir=$(dirname "$def")
log=${gds%.gds}.stream.log

[ -f "$def" ] || { echo "gds.sh: no DEF $def" >&2; exit 1; }

# ============================================================================
# Technology file
# ============================================================================

# KLayout resolves the LEF paths of a .lyt from the DEF's folder. A .lyt
# written for another folder loses every via, with a warning only, so the
# copy is written beside the DEF on each run.
tech=$def_dir/klayout.lyt
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$tech" \
    --reference-dir "$def_dir" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
                "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
                "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
                "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
                "$platform/lef/fakeram_256x128.lef"

# ============================================================================
# Stream and merge
# ============================================================================

# The kit ships no layout for fakeram_256x128, so its cell stays empty and
# the macro is a black box in the GDS.
cell_gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds
          $platform/gds/asap7sc7p5t_28_R_220121a.gds
          $platform/gds/asap7sc7p5t_28_SL_220121a.gds"

GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz \
    -rd design_name=pnc_top \
    -rd in_def="$def" \
    -rd in_files="$(echo $cell_gds)" \
    -rd seal_file="" \
    -rd out_file="$gds" \
    -rd tech_file="$tech" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" > "$log" 2>&1 || {
    tail -20 "$log"
    echo "gds.sh: stream failed, see $log" >&2
    exit 1
}

# ============================================================================
# Checks
# ============================================================================

# def2stream.py exits 0 on a missing LEF or via, where KLayout only warns.
# The kit's .lyt reads at 0.25 nm against the DEF's 1 nm, as in the stock
# flow, so that warning alone is expected. Every other warning fails the
# stream: where KLayout joins wire paths with short end segments, the GDS
# loses shapes (real_route_3: 103 such warnings on M2, and sign-off's lvs
# check found 63 wires and vias of the database missing from the GDS).
if grep -i -E 'warning|error' "$log" \
        | grep -v -E "fakeram_256x128' ignored|DEF UNITS does not match reader DBU" > "$log.warnings"; then
    head -20 "$log.warnings"
    echo "gds.sh: KLayout warned while streaming, see $log" >&2
    exit 1
fi
rm -f "$log.warnings"
[ -s "$gds" ] || { echo "gds.sh: $gds is empty" >&2; exit 1; }
echo "gds.sh: wrote $gds"
