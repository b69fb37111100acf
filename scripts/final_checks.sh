#!/bin/sh
# ============================================================================
# final_checks.sh
# Own checks on the placed and final layouts
# ============================================================================

# Usage: scripts/final_checks.sh
# Reads FLOW_BUILD (default build/flow): 3_3_repair.odb, 6_final.odb,
# 6_final.v, 6_final.spef and reports/scan_chains.rpt. Logs go to
# build/checks. Every check runs, and the script fails if any fails.
set -u
build=${FLOW_BUILD:-build/flow}
work=${CHECK_WORK:-build/checks}
threads=${FLOW_CORES:-8}
mkdir -p "$work"

placed=$build/3_3_repair.odb
final=$build/6_final.odb
netlist=$build/6_final.v
spef=$build/6_final.spef
chains=$build/reports/scan_chains.rpt

failed=""
check() {
    name=$1
    shift
    if env "$@" > "$work/$name.log" 2>&1; then
        echo "pass  $name"
    else
        echo "FAIL  $name (see $work/$name.log)"
        tail -4 "$work/$name.log" | sed 's/^/        /'
        failed="$failed $name"
    fi
}

for file in "$placed" "$final" "$netlist" "$spef" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "final_checks: missing $file"
        exit 1
    fi
done

# ============================================================================
# After placement
# ============================================================================

check fanout CHECK_ODB=$placed openroad -no_splash -exit scripts/check_fanout.tcl

# ============================================================================
# Final layout
# ============================================================================

check floorplan   CHECK_ODB=$final openroad -no_splash -exit scripts/check_floorplan.tcl
check utilization CHECK_ODB=$final openroad -no_splash -exit scripts/check_utilization.tcl
check slvt        CHECK_ODB=$final openroad -no_splash -exit scripts/check_slvt.tcl
check stage_use   STAGE_ODB=$final STAGE_SPEF=$spef \
    openroad -no_splash -exit -threads $threads scripts/stage_use.tcl
check clock_report CLOCK_ODB=$final CLOCK_SPEF_SLOW=$spef CLOCK_SPEF_FAST=$spef \
    CLOCK_REPORT=$work/clock_report.txt \
    openroad -no_splash -exit -threads $threads scripts/clock_report.tcl
# scripts/clock_slew.tcl judges the SDC's clock-path transition limit, which
# the constraints do not set; sign-off's clocks check holds the 60 ps at TT
check reset_paths CHECK_ODB=$final CHECK_SPEF=$spef FLOW_BUILD=$build FLOW_SDC=constraints/func.sdc \
    FLOW_CORES=$threads openroad -no_splash -exit -threads $threads scripts/check_reset_paths.tcl
check scan_shift  python3 scripts/scan_shift_sim.py --chains "$chains" --netlist "$netlist" \
    --work "$work/scan_shift"
check reset_xsim  python3 scripts/reset_xsim.py --netlist "$netlist" --work "$work/reset_xsim"

if [ -n "$failed" ]; then
    echo "final_checks: FAIL$failed"
    exit 1
fi
echo "final_checks: every check passed"
