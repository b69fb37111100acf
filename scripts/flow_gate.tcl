# ============================================================================
# flow_gate.tcl
# CI gate on the globally placed database
# ============================================================================

# Run in openroad. Environment:
#   FLOW_BUILD, FLOW_CORES   as for the flow stages
#   CHECK_ODB                database (default FLOW_BUILD/3_1_global.odb)
#   GATE_SDC                 constraints to hold (default constraints/func.sdc)

source flow/setup.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_1_global.odb"}]
set sdc_file [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "constraints/func.sdc"}]
if {![file exists $odb_file]} { error "no database $odb_file" }
read_db $odb_file

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

# ============================================================================
# Constraints
# ============================================================================

# Any warning while the SDC is read means a name that matches nothing or a
# command that did not apply
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $sdc_messages]
foreach message $sdc_warnings {
    fail "$sdc_file: $message"
}
if {![llength $sdc_warnings]} { puts "ok    $sdc_file read without warnings" }

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Unconstrained endpoints, missing port delays, unclocked registers, loops
tee -variable setup_messages -quiet [list check_setup -verbose]
set setup_messages [string trim $setup_messages]
if {$setup_messages ne ""} {
    foreach line [split $setup_messages "\n"] {
        if {[string match "Warning:*" $line]} { fail "check_setup: $line" }
    }
} else {
    puts "ok    check_setup is clean"
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail "no macros" }
set before $failures
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
            && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
if {$failures == $before} { puts "ok    [llength $macros] macros fixed, inside the die, on grid, apart" }

# ============================================================================
# Supplies
# ============================================================================

set before $failures
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open_pins > 20} { fail "... $open_pins supply pins in all" }
# Cells are not on their rows before legalization, so the grid is checked
# for its own shapes, macros and taps, and cell pins by net above
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "check_power_grid $net_name: $message"
    }
}
if {$failures == $before} { puts "ok    every supply pin connected, VDD and VSS grids whole" }

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "flow_gate: $failures failures in $odb_file"
    exit 1
}
puts "flow_gate: passed on $odb_file"
