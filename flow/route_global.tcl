# ============================================================================
# route_global.tcl
# Global route, antenna repair and route-based timing
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 4_2_cts_repair

# Clock nets stay on M5 to M7 under their own rule
set_routing_layers -signal M2-M7 -clock M5-M7

# ============================================================================
# Global route
# ============================================================================

set congestion_report $build_dir/reports/5_1_grt_congestion.rpt
file delete -force $congestion_report

# GRT_QUICK = 1 leaves out the repair on route parasitics, which took over
# an hour at 117,000 nets. Hold is then repaired by the ECO stage on
# extracted parasitics. Without the router's pin access, global routing did
# not clear its overflow in 32 rounds, against 19 with it.
set quick [expr {[info exists ::env(GRT_QUICK)] && $::env(GRT_QUICK)}]
pin_access
if {[catch {
    global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "route_global: overflow left after global route ($message), see $congestion_report"
}

# ============================================================================
# Repair on route parasitics
# ============================================================================

if {!$quick} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -verbose

    set hold_margin 10
    repair_timing -hold -hold_margin $hold_margin -verbose

    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report -verbose
    check_placement -verbose
}

# ============================================================================
# Antennas
# ============================================================================

global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -verbose
check_antennas -report_file $build_dir/reports/5_1_grt_antennas.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
