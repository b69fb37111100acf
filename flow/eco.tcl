# ============================================================================
# eco.tcl
# Timing ECO on sign-off's parasitics
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# ============================================================================
# Typical corner
# ============================================================================

# Sign-off times TT as well, and hold can miss there alone. The typical
# scene is added after the slow and fast ones that setup.tcl reads.
define_scene typical -mode default -liberty {}
foreach vt {LVT RVT SLVT} {
    read_liberty -corner typical $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty -corner typical $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty -corner typical $lib_dir/fakeram_256x128.lib

# ============================================================================
# Procedures
# ============================================================================

source [file dirname [info script]]/useful_skew.tcl

# Pin shapes of an instance terminal, as {layer xMin yMin xMax yMax}
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            lappend shapes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $shapes
}

# Nets whose wire is cut on a gcell line inside one of their own pins
proc nets_cut_inside_pins {block} {
    set grid [$block getGCellGrid]
    set lines_x [dict create]
    set lines_y [dict create]
    foreach x [$grid getGridX] { dict set lines_x $x 1 }
    foreach y [$grid getGridY] { dict set lines_y $y 1 }
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set points {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} { lappend points [list $layer $x $y] }
            }
        }
        if {![llength $points]} continue
        set hit 0
        foreach iterm [$net getITerms] {
            foreach shape [pin_shapes $iterm] {
                lassign $shape layer x0 y0 x1 y1
                foreach point $points {
                    lassign $point on x y
                    if {$on eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set hit 1 }
                }
            }
        }
        if {$hit} { lappend nets $net }
    }
    return $nets
}

# ============================================================================
# Database
# ============================================================================

set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "5_2_route"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
# The SDC counts the port budgets from the register nearest the mean clock
# arrival, which at_mean_arrival picks when the SDC is read. Read with the
# database, before the parasitics, it picked a register 19 ps earlier at SS
# than the one that sign-off picks on its own extraction, and the session
# saw +16.2 ps where sign-off found -2.9 ps at a clock gate's enable from
# s_grid_tvalid (eco_1, 5_3_eco_2). Read after the SPEFs it saw -3.1 ps,
# and hold -0.35 ps against sign-off's -0.35 ps. So the stage is loaded
# with an empty SDC, and the flow's SDC is read once the SPEFs are in.
set flow_sdc $::env(FLOW_SDC)
file mkdir $build_dir/eco
set empty_sdc $build_dir/eco/empty.sdc
close [open $empty_sdc w]
set ::env(FLOW_SDC) $empty_sdc
load_stage $input
set ::env(FLOW_SDC) $flow_sdc

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own extraction of the input, one SPEF a corner, from the
# folder of its slack run (flow/eco_round.sh). A net that the repairs below
# create or change has no parasitics until the next round extracts it
# (EST-0027). A placement estimate read under the SPEF would give those
# nets one, but insert_buffer then stops (EST-0104).
if {![info exists ::env(ECO_SIGNOFF)]} {
    error "eco: ECO_SIGNOFF names no sign-off run of $input"
}
foreach corner {slow typical fast} name {SS TT FF} {
    set spef $::env(ECO_SIGNOFF)/parasitics/$name.spef
    if {![file exists $spef]} { error "eco: no $spef" }
    read_spef -corner $corner $spef
}
read_sdc $flow_sdc
report_stage ${output}_before

# ============================================================================
# Repair
# ============================================================================

# ECO_REPAIR names the repairs to run, so that a hold-only round is possible.
# "design" mends slew and capacitance against Liberty's limits on the
# extracted wires: on real_route_3 sign-off found 46 pins over the 320 ps
# slew limit at SS, where the placement estimate had found 4.
# "clock" gives clock sinks whose slew is over clock_slew_bar a buffer of
# their own beside them, and "skew" clocks flops later for setup (below).
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "clock design setup skew hold"}]
set hold_margin 5

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set fix_setup [expr {"setup" in $repairs && $setup_slack < 0}]
set fix_hold  [expr {"hold" in $repairs && $hold_slack < $hold_margin}]
set fix_design [expr {"design" in $repairs}]

# Clock sinks over the slew bar. The specification holds clock-pin slew to
# 60 ps at TT. The bar is read on the worst corner, which is SS, and sits
# 5 ps lower for the wires that this round changes. On real_route_3 the
# pins over it hung on leaf nets routed on M2 and M3 up to 40 um from their
# BUFx16f, or on an upper net of the tree 100 um from its driver.
set clock_slew_bar 55.0
set clock_groups [dict create]
if {"clock" in $repairs} {
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_slew_bar} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend clock_groups $net $pin
    }
}

# Tree gates and buffers whose loads see more than drive_slew_bar at SS
# take the strongest cell of their kind, ahead of the limit of 320 ps. On
# real_route_12 the latency trim had hung eleven subtree roots across the
# die on one ICGx3, whose loads saw up to 432 ps; as an ICGx5 they saw 298
# ps. The gate's earlier edge is left to the hold repair below.
set drive_slew_bar 300.0
set weak_drivers {}
if {"clock" in $repairs} {
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICGx[0-9]+_} $master_name] && ![regexp {^ICGx5_} $master_name]} {
            set drive_pin GCLK
            set drive_master ICGx5_ASAP7_75t_R
        } elseif {[regexp {^BUFx(8|12f)_} $master_name]} {
            set drive_pin Y
            set drive_master BUFx16f_ASAP7_75t_L
        } else {
            continue
        }
        set drive_net [[$inst findITerm $drive_pin] getNet]
        if {$drive_net eq "NULL" || [$drive_net getSigType] ne "CLOCK"} continue
        set drive_worst 0.0
        foreach iterm [$drive_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {$slew ne "" && $slew > $drive_worst} { set drive_worst $slew }
        }
        if {$drive_worst > $drive_slew_bar} { lappend weak_drivers [list $inst $drive_master $drive_worst] }
    }
}
set fix_clock [expr {[dict size $clock_groups] > 0 || [llength $weak_drivers] > 0}]
puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps, clock nets with sinks over %.0f ps: %d, repairs: %s" \
    $setup_slack $hold_slack $clock_slew_bar [dict size $clock_groups] \
    [expr {$fix_setup || $fix_hold || $fix_design || $fix_clock ? $repairs : "none"}]]

set before [dict create]
set fill_before [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set before [$inst getName] $master
    if {[regexp {^(DECAP|FILLER)} $master]} {
        dict set fill_before "[$inst getLocation] $master" 1
    }
}
set fill_count [llength [lsearch -all -regexp [dict values $before] {^(DECAP|FILLER)}]]

if {$fix_setup || $fix_hold || $fix_design || $fix_clock} {
    remove_fillers
    global_route -start_incremental
}

# One BUFx16f for each net's slow sinks, at their centre. The sinks gain
# the buffer's delay, which the timing repairs below see.
set clock_buffers 0
dict for {net pins} $clock_groups {
    buffer_clock_sinks $net $pins
    incr clock_buffers
}
puts "Clock sink buffers inserted: $clock_buffers"

# The stronger cell clocks its subtree earlier, which the tree had not
# planned for: on real_route_13 the ICGx5 took 44 ps off the registers
# below it, and the stream port registers among them fell 67 ps ahead of
# the mean arrival (50 ps allowed). BUFx16f go ahead of the driver's input
# until its loads' outputs are again within 10 ps of their old arrival.
proc mean_load_arrival {net} {
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_output [expr {[regexp {^ICG} [[$load getMaster] getName]] ? "GCLK" : "Y"}]
        if {[$load findITerm $load_output] eq "NULL"} continue
        set arrival [get_property [sta::find_pin "[$load getName]/$load_output"] arrival_max_rise]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}
set lag_buffers 0
foreach driver $weak_drivers {
    lassign $driver weak_inst drive_master drive_worst
    set is_gate [regexp {^ICG} [[$weak_inst getMaster] getName]]
    set drive_net [[$weak_inst findITerm [expr {$is_gate ? "GCLK" : "Y"}]] getNet]
    set drive_input [sta::find_pin "[$weak_inst getName]/[expr {$is_gate ? "CLK" : "A"}]"]
    set arrival_before [mean_load_arrival $drive_net]
    puts [format "  %s %s to %s, loads at %.1f ps" [$weak_inst getName] [[$weak_inst getMaster] getName] \
        $drive_master $drive_worst]
    $weak_inst swapMaster [[ord::get_db] findMaster $drive_master]
    lassign [$weak_inst getLocation] drive_x drive_y
    for {set added 0} {$added < 6} {incr added} {
        set early [expr {$arrival_before - [mean_load_arrival $drive_net]}]
        puts [format "    subtree %.1f ps early" $early]
        if {$early < 10.0} break
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects $drive_input] \
            -load_pins $drive_input -location [list [expr {$drive_x / double([$block getDbUnitsPerMicron])}] [expr {$drive_y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name eco_lagbuf_ -net_name eco_lagnet_
        incr lag_buffers
    }
}
puts "Tree drivers sized up for slew: [llength $weak_drivers], buffers ahead of them for latency: $lag_buffers"

if {$fix_design} {
    repair_design -verbose
}

# Small steps: sizing, Vt swaps and split loads only. Pin swaps, cloning
# and buffer removal would rewire nets whose cells stay unchanged. Buffering
# builds its trees from the global route, which on a routed database
# stopped the stage (RSZ-0074, found route to 1 pins, expected 3) and never
# succeeded on sign-off's parasitics before (makeBufferedNet failed).
if {$fix_setup} {
    repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_buffering -max_buffer_percent 1 -verbose
}
# Useful skew where sizing falls short. A flop whose data input still
# misses setup, and whose own launches have slack to spare, is clocked
# later through a BUFx16f of its own (about 15 ps at SS). Hold repair
# follows. Path ends are not read here: after repair_timing their
# properties can crash the timer.
set skew_spare 30.0
set skew_groups [dict create]
if {"skew" in $repairs && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    set skew_groups [setup_skew_groups $skew_spare]
}
dict for {net pins} $skew_groups {
    buffer_clock_sinks $net $pins
}
puts "Flops clocked later for setup: [llength [concat {*}[dict values $skew_groups]]]"

# A BUFx2 or BUFx3 on a path that still misses setup, with more than 100 ps
# of slew at its output, becomes a BUFx4f of the same Vt. repair_timing
# takes no clock-gate enable as an endpoint, and this step is what mends a
# miss there, such as eco_1's at a gate's enable from s_grid_tvalid.
set upsized 0
if {"setup" in $repairs} {
    foreach cell [get_cells -filter "ref_name =~ BUFx2_* || ref_name =~ BUFx3_*" *] {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= 0 || [get_property $pin slew_max] <= 100.0} continue
        regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> flavour
        replace_cell $cell BUFx4f_ASAP7_75t_$flavour
        incr upsized
    }
}
puts "Weak buffers on missing paths made BUFx4f: $upsized"

# The buffers above can bring new hold misses
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {"hold" in $repairs && $hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "Cells added or resized: [llength $changed]"

# ============================================================================
# Placement and routing of the changes
# ============================================================================

# Every Vt flavour that the rows hold needs its own fill and decap cells
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

if {[llength $changed]} {
    # Only new and resized cells may move
    set locked {}
    set changed_names [dict create]
    foreach inst $changed { dict set changed_names [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "Nets rerouted: [dict size $touched]"
    global_route -end_incremental -verbose

    filler_placement $fill_cells
    check_placement -verbose

    # The router cuts its wires at gcell lines. Where a cut lies inside a pin
    # whose access points all sit on the other side of the line, the router's
    # first iteration on a routed database stops with DRT-1231: the worker
    # beyond the line takes the pin with the wire and finds no access point
    # in its box. Unchanged 5_2_route.odb of real_route_4 stops so at the
    # FAx1 pin CON and a scan flop's SE, on M2 pin shapes cut at x = 39.900
    # and 107.730 um, so those nets are routed again as well.
    set cut_nets [nets_cut_inside_pins $block]
    foreach net $cut_nets { odb::dbWire_destroy [$net getWire] }
    puts "Nets cut on a gcell line inside a pin, routed again: [llength $cut_nets]"

    # Routed in a session of its own (flow/eco_route.tcl), without this
    # session's three SPEFs in memory
    report_stage $output
    save_stage ${output}_unrouted
} elseif {$fix_setup || $fix_hold || $fix_design || $fix_clock} {
    # The repairs changed nothing, so the fill goes back as it was
    global_route -end_incremental
    filler_placement $fill_cells
    set refilled [llength [lsearch -all -regexp \
        [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DECAP|FILLER)}]]
    if {$refilled != $fill_count} {
        error "eco: fill count changed from $fill_count to $refilled with no cell changed"
    }
    puts "eco: the repairs changed no cell, the routed database is unchanged"
} else {
    puts "eco: nothing to repair, the routed database is unchanged"
}

# A round that changed nothing closes the loop (flow/eco_round.sh)
if {![llength $changed]} {
    file mkdir $build_dir/eco
    set note [open $build_dir/eco/$output.closed w]
    puts $note "repairs changed no cell of $input"
    close $note
    report_stage $output
    save_stage $output
}
