#!/bin/sh
# ============================================================================
# run_bad_inputs.sh
# Each check must fail on its faulty input
# ============================================================================

# Usage: scripts/cases/run_bad_inputs.sh [FLOW_BUILD]
# Needs FLOW_BUILD/3_1_global.odb and FLOW_BUILD/2_1_floorplan.odb.
set -u
export FLOW_BUILD=${1:-build/flow}
export FLOW_CORES=${FLOW_CORES:-8}
cases=$FLOW_BUILD/cases
mkdir -p "$cases"

openroad -no_splash -exit scripts/cases/make_bad_inputs.tcl > "$cases/make.log" 2>&1 || {
    echo "run_bad_inputs: could not write the faulty databases, see $cases/make.log"
    exit 1
}

failed=0
expect_failure() {
    name=$1
    shift
    env "$@" > "$cases/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "MISSED  $name passed a faulty input"
        failed=1
    else
        echo "caught  $name (exit $status):"
        grep -E '^FAIL|FAIL,|^check_|^flow_gate' "$cases/$name.log" | head -8 | sed 's/^/        /'
    fi
}

expect_failure check_floorplan CHECK_ODB=$cases/bad_floorplan.odb \
    openroad -no_splash -exit scripts/check_floorplan.tcl
expect_failure flow_gate CHECK_ODB=$cases/bad_gate.odb GATE_SDC=scripts/cases/bad_func.sdc \
    openroad -no_splash -exit -threads "$FLOW_CORES" scripts/flow_gate.tcl
expect_failure check_utilization CHECK_ODB=$cases/bad_utilization.odb \
    openroad -no_splash -exit scripts/check_utilization.tcl
expect_failure check_slvt CHECK_ODB=$cases/bad_slvt.odb \
    openroad -no_splash -exit scripts/check_slvt.tcl
expect_failure check_fanout CHECK_ODB=$cases/bad_fanout.odb \
    openroad -no_splash -exit scripts/check_fanout.tcl

if [ $failed -ne 0 ]; then
    echo "run_bad_inputs: a check passed a faulty input"
    exit 1
fi
echo "run_bad_inputs: every check failed on its faulty input"
