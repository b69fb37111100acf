# ============================================================================
# make_bad_inputs.tcl
# Faulty copies of a placed database for the checks
# ============================================================================

# Run in openroad from the project root. Reads FLOW_BUILD/3_1_global.odb and
# writes each faulty copy to FLOW_BUILD/cases/, one fault class per file.

set build_dir $::env(FLOW_BUILD)
set source    $build_dir/3_1_global.odb
set cases_dir $build_dir/cases
file mkdir $cases_dir

proc fresh_block {} {
    global source
    set db [odb::dbDatabase_create]
    odb::read_db $db $source
    return [[$db getChip] getBlock]
}

proc save {block name} {
    global cases_dir
    odb::write_db [[$block getChip] getDb] $cases_dir/$name.odb
    puts "wrote $cases_dir/$name.odb"
}

proc first_inst {block pattern} {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} { return $inst }
    }
    error "no instance of $pattern"
}

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# Table macro turned to face away from its channel, two data pins swapped,
# one clock gate's SE tied low
set block [fresh_block]
set db    [[$block getChip] getDb]
foreach inst [$block getInsts] {
    if {[regexp {^u_sram_table[./]u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}
set pin_a [lindex [[$block findBTerm {s_chan_tdata[5]}] getBPins] 0]
set pin_b [lindex [[$block findBTerm {s_chan_tdata[6]}] getBPins] 0]
set box_a [lindex [$pin_a getBoxes] 0]
set box_b [lindex [$pin_b getBoxes] 0]
set shift [expr {[$box_b xMin] - [$box_a xMin]}]
foreach box [list $box_a $box_b] offset [list $shift [expr {-$shift}]] {
    set bpin [expr {$box eq $box_a ? $pin_a : $pin_b}]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$rect
}
set gate [first_inst $block {^ICG}]
set tie  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] bad_case_tie]
set tie_net [odb::dbNet_create $block bad_case_tie_net]
[$tie findITerm L] connect $tie_net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $tie_net
save $block bad_floorplan

# ============================================================================
# CI gate
# ============================================================================

# Two macros overlapping, one cell off the ground net
set block [fresh_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set x [[[lindex $macros 1] getBBox] xMin]
set y [[[lindex $macros 1] getBBox] yMin]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr {$x + 2000}] $y
[lindex $macros 0] setPlacementStatus FIRM
[[first_inst $block {^NAND2}] findITerm VSS] disconnect
save $block bad_gate

# ============================================================================
# Utilization
# ============================================================================

# One register moved out of the core into the die margin
set block [fresh_block]
set inst [first_inst $block {^SDFH}]
$inst setLocation 100 100
save $block bad_utilization

# ============================================================================
# SLVT share
# ============================================================================

# Every inverter, XOR and XNOR moved to SLVT
set block [fresh_block]
set db    [[$block getChip] getDb]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^((INV|XOR|XNOR)\w+_ASAP7_75t_)(L|R)$} $name -> stem]} {
        $inst swapMaster [$db findMaster ${stem}SL]
    }
}
save $block bad_slvt

# ============================================================================
# Register fanout
# ============================================================================

# One lane register given 30 more loads
set block [fresh_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {u_lane[^./]*[./]l1_} [$inst getName]]} {
        set register $inst
        break
    }
}
set net [[$register findITerm QN] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 30} break
    if {![regexp {^NAND2} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    incr moved
}
save $block bad_fanout
