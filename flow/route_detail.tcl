# ============================================================================
# route_detail.tcl
# Fill, detailed route and routing checks
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt

set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "route_detail: 5_1_grt.odb holds no global route"
}

# ============================================================================
# Fill
# ============================================================================

# Decaps and fillers go in before routing, because the decaps carry M1
# shapes that the router has to see. A later ECO removes and replaces them.
# Every Vt flavour that the rows hold needs its own fill and decap cells
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

set drc_report $build_dir/reports/5_2_route_drc.rpt
# ROUTE_ITERATIONS shortens a first pass; closure runs take the default
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter $iterations \
    -verbose 1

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

set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_route_antennas.rpt]
puts "Antenna violations: $antenna_violations"

report_design_area
# A route that keeps violations or open nets is saved as the stage result
# with a warning, so that the GDS and sign-off's routing, drc and lvs
# checks count them and `make signoff` fails there. ROUTE_STRICT = 1 stops
# the stage instead.
set strict [expr {[info exists ::env(ROUTE_STRICT)] && $::env(ROUTE_STRICT)}]
if {($violations || [llength $unrouted]) && !$strict} {
    puts "route_detail: WARNING $violations router violations and [llength $unrouted] unrouted nets kept"
} elseif {$violations || [llength $unrouted]} {
    write_db $build_dir/5_2_route_failed.odb
    error "route_detail: $violations router violations (see $drc_report), [llength $unrouted] unrouted nets"
}
save_stage 5_2_route
