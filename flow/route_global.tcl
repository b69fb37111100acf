# ============================================================================
# route_global.tcl
# Global route, antenna repair and route-based timing
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 4_2_cts_repair

# Clock nets stay on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7

# ============================================================================
# Clock rule
# ============================================================================

# The rule of twice the spacing stays on the ungated trunk, from the clock
# ports through buffers to the clock gates, and comes off the nets below the
# gates. Global placement puts the fine gates beside their enable logic, up
# to 72 of them in one 20 um square, and their subtrees' root nets then
# crowd M5 to M7 there: the global route of real_route_3 had not cleared its
# overflow after 50 extra rounds, and a shorter run took the rule off 94 of
# those root nets by itself (GRT-0273) while still in overflow.
set block [ord::get_db_block]
set trunk [dict create]
set queue {}
foreach port {clk pclk} {
    lappend queue [[$block findBTerm $port] getNet]
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $trunk [$net getName]]} continue
    dict set trunk [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} { lappend queue $output_net }
    }
}
set kept 0
set removed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {[dict exists $trunk [$net getName]]} {
        incr kept
    } else {
        $net setNonDefaultRule NULL
        incr removed
    }
}
puts "Clock rule kept on $kept nets of the ungated trunk, taken off $removed nets below the gates"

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

# More capacity is held back on M2 and M3, where the cells' pins are reached,
# and less above. With the flat 0.25 of placement, M2 and M3 carried 60% of
# the wire and nearly all of the detailed router's 37,224 first-iteration
# violations, and M7 0.38% of its capacity. With these adjustments M2's
# demand fell by a third and the first iteration left 28,677 violations
# (real_route_3, section 10). Placement keeps the flat 0.25 of setup.tcl.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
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

# Setup is repaired here as well. On the tree repair's placement estimates
# real_route_12 stood at -27.6 ps, and on the global route at -67.1 ps
# (TNS -15.6 ns), beyond what the routed ECO's sizing and one skew step a
# round can mend. The misses that sizing leaves are paths of about 930 ps
# in the grid writer's accumulators and the refit's normalizer, whose
# launch and capture clocks part near the root, so that the 5% derate of
# the two branches costs about 85 ps. Their capture flops are clocked later,
# about 15 ps a pass, where their own launches have 30 ps to spare.
if {!$quick} {
    source [file dirname [info script]]/useful_skew.tcl
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose

    # The buffers below are placed by the detailed placer, which must be
    # set up first: without it insert_buffer stopped on a floating-point
    # signal in the placer's legal-position search
    detailed_placement
    set skew_passes 4
    set skewed 0
    for {set pass 0} {$pass < $skew_passes} {incr pass} {
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} break
        set groups [setup_skew_groups 30.0]
        if {![dict size $groups]} break
        dict for {net pins} $groups {
            buffer_clock_sinks $net $pins skew
        }
        incr skewed [llength [concat {*}[dict values $groups]]]
        estimate_parasitics -global_routing
        puts [format "Skew pass %d: %d clock nets, worst setup slack %.1f ps" $pass [dict size $groups] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    }
    puts "Flops clocked later for setup: $skewed"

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
