# ============================================================================
# eco_route.tcl
# Detailed route of an ECO round's changes
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

set output $::env(ECO_OUTPUT)
load_stage ${output}_unrouted

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# ============================================================================
# Detailed route
# ============================================================================

set drc_report $build_dir/reports/${output}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ============================================================================
# Checks
# ============================================================================

set violations [detailed_route_num_drvs]
puts "Router violations after the last iteration: $violations"
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts "Unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
check_antennas -report_file $build_dir/reports/${output}_antennas.rpt
# As in the route stage: kept with a warning for sign-off to count,
# unless ROUTE_STRICT = 1
set strict [expr {[info exists ::env(ROUTE_STRICT)] && $::env(ROUTE_STRICT)}]
if {($violations || [llength $unrouted]) && !$strict} {
    puts "eco_route: WARNING $violations router violations and [llength $unrouted] unrouted nets kept"
} elseif {$violations || [llength $unrouted]} {
    write_db $build_dir/${output}_failed.odb
    error "eco_route: $violations router violations (see $drc_report), [llength $unrouted] unrouted nets"
}

# ============================================================================
# Result
# ============================================================================

save_stage $output
file delete $build_dir/${output}_unrouted.odb
