# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 5_2_route

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's extracted SPEF when it is given (ECO_SPEF_SLOW, ECO_SPEF_FAST),
# else the routed wires extracted in a session of their own. OpenRCX drops
# the router's patches from the database that it runs on: when this stage
# ran it itself, 5_3_eco.odb kept 347 of the 210,497 patches of
# 5_2_route.odb (real_route_3), and every later view lost them.
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : ""}]
if {$spef_slow ne "" && $spef_fast ne ""} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    puts "Parasitics: $spef_slow (slow), $spef_fast (fast)"
} elseif {$spef_slow ne "" || $spef_fast ne ""} {
    error "eco: set both ECO_SPEF_SLOW and ECO_SPEF_FAST, or neither"
} else {
    # The kit has one set of extraction rules, which serves both corners
    set spef_slow $build_dir/5_2_route.spef
    set spef_fast $spef_slow
    file mkdir $build_dir/logs
    set extract_script $build_dir/5_3_eco_extract.tcl
    set script [open $extract_script w]
    puts $script "read_db $build_dir/5_2_route.odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $script "write_spef $spef_slow"
    close $script
    exec openroad -no_splash -exit -threads $flow_cores $extract_script \
        > $build_dir/logs/5_3_eco_extract.log 2>@1
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    puts "Parasitics: routed wires extracted in a session of their own ($spef_slow)"
}

report_stage 5_3_eco_before

# ============================================================================
# Repair
# ============================================================================

# ECO_REPAIR names the repairs to run, so that a hold-only round is possible.
# "design" mends slew and capacitance against Liberty's limits on the
# extracted wires: on real_route_3 sign-off found 46 pins over the 320 ps
# slew limit at SS, where the placement estimate had found 4.
# "clock" gives clock sinks whose slew is over clock_slew_slow a buffer of
# their own beside them (below).
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "clock design setup hold"}]
set hold_margin 5

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set fix_setup [expr {"setup" in $repairs && $setup_slack < 0}]
set fix_hold  [expr {"hold" in $repairs && $hold_slack < $hold_margin}]
set fix_design [expr {"design" in $repairs}]

# Clock sinks over the slew bar. The specification holds clock-pin slew to
# 60 ps at TT; this stage has the slow and fast corners, and 50 ps at SS
# leaves room for the difference. On real_route_3 the pins over it hung on
# leaf nets routed on M2 and M3 up to 40 um from their BUFx16f, or on an
# upper net of the tree 100 um from its driver (153 ps at SS).
set clock_slew_slow 50.0
set clock_groups [dict create]
if {"clock" in $repairs} {
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $clock_slew_slow} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend clock_groups $net $pin
    }
}
set fix_clock [expr {[dict size $clock_groups] > 0}]
puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps, clock nets with sinks over %.0f ps: %d, repairs: %s" \
    $setup_slack $hold_slack $clock_slew_slow [dict size $clock_groups] \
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
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $pins]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
    # The tool appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -net [get_nets $net] -load_pins $pins -location $location \
        -buffer_name eco_clkbuf_ -net_name eco_clknet_]]
    lassign [$buffer getLocation] bx by
    puts [format "  %s on %s: %d sinks, asked at %.2f %.2f um, placed at %.2f %.2f um" \
        [$buffer getName] $net $count {*}$location [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
    incr clock_buffers
}
puts "Clock sink buffers inserted: $clock_buffers"

if {$fix_design} {
    repair_design -verbose
}

# Small steps: sizing, Vt swaps and new buffers only. Pin swaps, cloning
# and buffer removal would rewire nets whose cells stay unchanged.
if {$fix_setup} {
    repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -max_buffer_percent 1 -verbose
}
if {$fix_hold} {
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

    # A pin beside a new or moved cell, or beside fill that changed, can be
    # left without an access point while its old wire stays, and the router
    # then stops (DRT-1231; on real_route_4 at the FAx1 pin CON and a scan
    # flop's SE, neither of them changed). The nets of every cell beside
    # such a site are routed again on their guides. A second or third start
    # widens the neighbourhood and adds the nets of the pins that the
    # router named in the log.
    set sites {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DECAP|FILLER)} $master]} {
            set new [expr {![dict exists $fill_before "[$inst getLocation] $master"]}]
        } else {
            set new [expr {[dict exists $changed_names $name]}]
        }
        if {$new} {
            set box [$inst getBBox]
            lappend sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
    }
    set dbu [$block getDbUnitsPerMicron]
    set log_file $build_dir/logs/5_3_eco.log
    set drc_report $build_dir/reports/5_3_eco_drc.rpt
    set attempt 0
    set rerouted [dict create]
    while 1 {
        # Same row within 0.5 um, then rows above and below within 2 and 4 um
        set margin [expr {int([lindex {0.5 2.0 4.0} $attempt] * $dbu)}]
        set reach [expr {$attempt ? 1 : 0}]
        set neighbours [dict create]
        foreach site $sites {
            lassign $site x0 y0 x1 y1
            set height [expr {$y1 - $y0}]
            for {set k -$reach} {$k <= $reach} {incr k} {
                set y [expr {$y0 + $k * $height}]
                if {![dict exists $rows $y]} continue
                foreach entry [dict get $rows $y] {
                    lassign $entry a b top inst
                    if {$b >= $x0 - $margin && $a <= $x1 + $margin} {
                        dict set neighbours [$inst getName] $inst
                    }
                }
            }
        }
        # Pins that the router named on the last start
        if {$attempt && [file exists $log_file]} {
            set log [open $log_file]
            foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
                set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} { dict set neighbours $inst_name $inst }
            }
            close $log
        }
        set count 0
        dict for {name inst} $neighbours {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    dict set rerouted [$net getName] 1
                    incr count
                }
            }
        }
        puts "Start [expr {$attempt + 1}]: [llength $sites] changed sites, [dict size $neighbours] cells beside them, $count more nets to route"
        if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} break
        incr attempt
        if {$attempt > 2 || ![string match *DRT-1231* $message]} {
            error "eco: detailed route stopped: $message"
        }
        puts "eco: detailed route stopped ($message), starting again"
    }

    set violations [detailed_route_num_drvs]
    puts "Router violations after the last iteration: $violations"
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    puts "Unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
    check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt
    # As in the route stage: kept with a warning for sign-off to count,
    # unless ROUTE_STRICT = 1
    set strict [expr {[info exists ::env(ROUTE_STRICT)] && $::env(ROUTE_STRICT)}]
    if {($violations || [llength $unrouted]) && !$strict} {
        puts "eco: WARNING $violations router violations and [llength $unrouted] unrouted nets kept"
    } elseif {$violations || [llength $unrouted]} {
        write_db $build_dir/5_3_eco_failed.odb
        error "eco: $violations router violations (see $drc_report), [llength $unrouted] unrouted nets"
    }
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

# ============================================================================
# Reports
# ============================================================================

# The report reads the parasitics of the routed database; nets that the
# repair changed keep their old wires' figures until the finish stage
# extracts the final wires
report_stage 5_3_eco
save_stage 5_3_eco
