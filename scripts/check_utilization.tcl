# ============================================================================
# check_utilization.tcl
# Core utilization and cells inside the core
# ============================================================================

# Run in openroad. Environment:
#   CHECK_ODB        database to measure (default FLOW_BUILD/3_3_repair.odb)
#   UTIL_MAX_PCT     highest utilization allowed (default 70)

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set build_dir [env_or FLOW_BUILD build/flow]
set odb_file  [env_or CHECK_ODB $build_dir/3_3_repair.odb]
set limit     [env_or UTIL_MAX_PCT 70]

if {![file exists $odb_file]} { error "no database $odb_file" }
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]
set core  [$block getCoreArea]

set cell_area  0.0
set macro_area 0.0
set outside    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend outside "[$inst getName] (unplaced)"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}

set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "cells     %10.1f um2" [expr {$cell_area / $dbu2}]]
puts [format "macros    %10.1f um2" [expr {$macro_area / $dbu2}]]
puts [format "core      %10.1f um2" [expr {$core_area / $dbu2}]]
puts [format "utilization %8.2f %% (limit %s %%)" $utilization $limit]

set failures 0
if {$utilization > $limit} {
    puts "FAIL  utilization above $limit %"
    incr failures
}
if {[llength $outside]} {
    puts "FAIL  [llength $outside] instances not inside the core, first: [lrange $outside 0 4]"
    incr failures
}
if {$failures} {
    puts "check_utilization: failed on $odb_file"
    exit 1
}
puts "check_utilization: every instance inside the core in $odb_file"
