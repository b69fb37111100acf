#!/bin/sh
# ============================================================================
# bad_inputs.sh
# Each DFT script must fail on its faulty input
# ============================================================================

# Usage: tests/scripts/bad_inputs.sh [PLACED_ODB]
# PLACED_ODB is a placed database before stitching (default
# build/flow/3_1_global.odb). CLOCK_ODB must name a database with a clock
# tree, and GATE_NETLIST a netlist of pnc_top (default build/flow/1_synth.v).
# Logs go to WORK (default build/dft/tests).
set -u
placed=${1:-build/flow/3_1_global.odb}
work=${WORK:-build/dft/tests}
threads=3
mkdir -p "$work"

failed=0
expect_failure() {
    name=$1
    pattern=$2
    shift 2
    env "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "MISSED  $name passed a faulty input"
        failed=1
    elif grep -q -E "$pattern" "$work/$name.log"; then
        echo "caught  $name (exit $status):"
        grep -E "$pattern" "$work/$name.log" | head -3 | sed 's/^/        /'
    else
        echo "MISSED  $name failed for another reason, see $work/$name.log"
        tail -3 "$work/$name.log" | sed 's/^/        /'
        failed=1
    fi
}

# ============================================================================
# Inputs
# ============================================================================

if [ ! -f "$placed" ]; then
    echo "bad_inputs: no placed database $placed"
    exit 1
fi
netlist=${GATE_NETLIST:-build/flow/1_synth.v}
if [ ! -f "$netlist" ]; then
    echo "bad_inputs: no netlist $netlist"
    exit 1
fi
if [ -z "${CLOCK_ODB:-}" ] || [ ! -f "$CLOCK_ODB" ]; then
    echo "bad_inputs: set CLOCK_ODB to a database with a clock tree"
    exit 1
fi
BAD_SOURCE=$placed BAD_WORK=$work openroad -no_splash -exit tests/scripts/make_bad_scan.tcl \
    > "$work/make_bad_scan.log" 2>&1 || {
    echo "bad_inputs: could not write the faulty databases, see $work/make_bad_scan.log"
    exit 1
}

# ============================================================================
# Scan stitch
# ============================================================================

stage_env="FLOW_SDC=constraints/func.sdc FLOW_CORES=$threads"
expect_failure scan_stitch_unscanned_flop "neither scanned nor a reset synchronizer" \
    FLOW_BUILD=$work/unscanned_flop $stage_env \
    openroad -no_splash -exit -threads $threads flow/scan_stitch.tcl
expect_failure scan_stitch_gate_enable "clock gates is not on scan_en" \
    FLOW_BUILD=$work/gate_enable $stage_env \
    openroad -no_splash -exit -threads $threads flow/scan_stitch.tcl

# ============================================================================
# Scan shift simulation
# ============================================================================

# The true map and netlist must pass, so that each faulty input fails on its
# own fault alone
if ! python3 scripts/scan_shift_sim.py --chains tests/scripts/scan_tiny_chains.rpt \
        --netlist tests/scripts/scan_tiny.v --work "$work/scan_tiny" > "$work/scan_tiny.log" 2>&1; then
    echo "MISSED  scan_shift_sim fails on the true chain map and netlist, see $work/scan_tiny.log"
    failed=1
fi
expect_failure scan_shift_sim_wrong_length "FAIL scan_out\[3\]|chains do not shift" \
    python3 scripts/scan_shift_sim.py --chains tests/scripts/scan_tiny_chains_wrong_length.rpt \
    --netlist tests/scripts/scan_tiny.v --work "$work/scan_tiny_wrong_length"

# One macro's write enable straight from a scan flop, as without the gate at
# its pin, then one macro gone, then one chip enable left open
sed 's/\.we_in(\\u_sram_table\.we_in )/.we_in(chain_7_b)/' tests/scripts/scan_tiny.v \
    > "$work/scan_tiny_enable.v"
sed '/\\u_sram_dec\.u_macro /,/);/d' tests/scripts/scan_tiny.v > "$work/scan_tiny_seven_macros.v"
sed 's/\.ce_in(\\u_sram_grid_b1\.ce_in ), //' tests/scripts/scan_tiny.v > "$work/scan_tiny_open_enable.v"
for name in enable seven_macros open_enable; do
    if cmp -s tests/scripts/scan_tiny.v "$work/scan_tiny_$name.v"; then
        echo "MISSED  scan_shift_sim_$name: the edit found nothing in tests/scripts/scan_tiny.v"
        failed=1
    fi
done
expect_failure scan_shift_sim_macro_enable "FAIL we_in of u_sram_table.u_macro is .* at cycle [0-9]+" \
    python3 scripts/scan_shift_sim.py --chains tests/scripts/scan_tiny_chains.rpt \
    --netlist "$work/scan_tiny_enable.v" --work "$work/scan_tiny_enable"
expect_failure scan_shift_sim_seven_macros "holds 7 fakeram_256x128 instances, not 8" \
    python3 scripts/scan_shift_sim.py --chains tests/scripts/scan_tiny_chains.rpt \
    --netlist "$work/scan_tiny_seven_macros.v" --work "$work/scan_tiny_seven_macros"
expect_failure scan_shift_sim_open_enable "u_sram_grid_b1.u_macro: no net on ce_in" \
    python3 scripts/scan_shift_sim.py --chains tests/scripts/scan_tiny_chains.rpt \
    --netlist "$work/scan_tiny_open_enable.v" --work "$work/scan_tiny_open_enable"

# ============================================================================
# Reset X simulation
# ============================================================================

expect_failure reset_xsim_unreset "XSIM FAIL .* at " \
    python3 scripts/reset_xsim.py --work "$work/reset_xsim" \
    --replace tests/scripts/reset_sync_unreset.sv

# The netlist with the core reset synchronizer's clears tied off
sed -E '/u_rst_sync_core\./,/\);/ s/\.RESETN\(rst_n\)/.RESETN(1'"'"'b1)/' "$netlist" > "$work/unreset_netlist.v"
if cmp -s "$netlist" "$work/unreset_netlist.v"; then
    echo "MISSED  reset_xsim_unreset_netlist: no core reset synchronizer found in $netlist"
    failed=1
else
    expect_failure reset_xsim_unreset_netlist "XSIM FAIL .* at " \
        python3 scripts/reset_xsim.py --work "$work/reset_xsim_netlist" \
        --netlist "$work/unreset_netlist.v"
fi

# ============================================================================
# Stage use, clock report and clock slew
# ============================================================================

expect_failure stage_use_threshold "stage_use: FAIL" \
    STAGE_ODB=$placed STAGE_USE_MIN=0 STAGE_USE_MAX=0.01 \
    openroad -no_splash -exit -threads $threads scripts/stage_use.tcl
expect_failure clock_report_no_tree "has no clock tree" \
    CLOCK_ODB=$placed openroad -no_splash -exit -threads $threads scripts/clock_report.tcl
expect_failure clock_slew_tight "clock_slew: FAIL .* over the limit" \
    CLOCK_ODB=$CLOCK_ODB CLOCK_MODES="func tests/scripts/clock_slew_tight.sdc" \
    openroad -no_splash -exit -threads $threads scripts/clock_slew.tcl

if [ $failed -ne 0 ]; then
    echo "bad_inputs: a DFT script passed a faulty input or could not run"
    exit 1
fi
echo "bad_inputs: every DFT script failed on its faulty input"
