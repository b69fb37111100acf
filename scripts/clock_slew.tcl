# ============================================================================
# clock_slew.tcl
# Clock-tree slew against the SDC clock-path limit
# ============================================================================

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
if {![info exists ::env(CLOCK_ODB)]} { error "clock_slew: set CLOCK_ODB to the database" }
set odb_file $::env(CLOCK_ODB)
set modes    [env_or CLOCK_MODES {func constraints/func.sdc shift constraints/shift.sdc}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners  [env_or CLOCK_CORNERS {slow SS fast FF}]

# ============================================================================
# Libraries, database and modes
# ============================================================================

suppress_message STA 1212
suppress_message STA 1111
foreach {corner process} $corners {
    set libraries($process) {}
    foreach vt {LVT RVT SLVT} {
        foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                           SIMPLE_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                           SEQ_${vt}_${process}_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_$file
            lappend libraries($process) $lib_dir/asap7sc7p5t_$file
        }
    }
    lappend libraries($process) $lib_dir/fakeram_256x128.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

if {![file exists $odb_file]} { error "clock_slew: no database $odb_file" }
read_db $odb_file
set block [ord::get_db_block]

set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
if {!$::clock_tree_built} { error "clock_slew: $odb_file has no clock tree" }

# The SDC's clock-path limits are noted as it is read, by source port
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global mode limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        set limit [lindex $values 0]
        foreach clock [lindex $values 1] {
            foreach source [get_property $clock sources] {
                set port [get_full_name $source]
                if {![dict exists $limits $mode $port] || $limit < [dict get $limits $mode $port]} {
                    dict set limits $mode $port $limit
                }
            }
        }
    }
    sdc_set_max_transition {*}$args
}
set limits [dict create]
foreach {mode sdc_file} $modes {
    if {![file exists $sdc_file]} { error "clock_slew: no SDC $sdc_file" }
    read_sdc -mode $mode $sdc_file
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# ============================================================================
# Scenes and parasitics
# ============================================================================

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set scenes {}
set spef_read [dict create]
foreach {mode sdc_file} $modes {
    foreach {corner process} $corners {
        set spef [env_or CLOCK_SPEF_[string toupper $corner] ""]
        if {$spef ne ""} {
            if {![dict exists $spef_read $corner]} {
                read_spef -name $corner $spef
                dict set spef_read $corner 1
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries($process) -spef $corner
        } elseif {$routed} {
            error "clock_slew: $odb_file is routed, set CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST"
        } else {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries($process)
        }
        lappend scenes [list ${mode}_$corner $mode $corner]
    }
}
if {[dict size $spef_read]} {
    puts "Parasitics: [join [lmap corner [dict keys $spef_read] {format "%s (%s)" [env_or CLOCK_SPEF_[string toupper $corner] {}] $corner}] {, }]"
} elseif {[env_or CLOCK_GLOBAL_ROUTE 0]} {
    # The global route's guides as the stages after it estimate them
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -global_routing
    puts "Parasitics: global route estimate"
} else {
    # Clock wires as the flow estimates them, on M5
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "Parasitics: placement estimate"
}

# ============================================================================
# Clock-tree pins
# ============================================================================

# From each clock port through buffers, inverters, gates and muxes to the
# clock pins of registers, latches and macros
set tree_pins {}
set sink_pins [dict create]
foreach root {clk pclk} {
    set queue [list [get_nets [[[$block findBTerm $root] getNet] getName]]]
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            dict lappend tree_pins $root $pin
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![regexp {^ICG} [$master getName]])} {
                dict set sink_pins $pin 1
                continue
            }
            if {[regexp {^ICG} [$master getName]] && [get_property $pin lib_pin_name] ne "CLK"} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $output direction] ne "output"} continue
                dict lappend tree_pins $root $output
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ni {"" NULL}} { lappend queue $output_net }
            }
        }
    }
}
dict for {root pins} $tree_pins {
    puts [format "Clock-tree pins from %-5s %7d" $root [llength $pins]]
}

# ============================================================================
# Slew at each scene
# ============================================================================

# CLOCK_SLEW_LIMITS (corner and ps pairs, such as "typical 60") holds a
# corner to a limit of its own where the SDC sets none
set corner_limits [env_or CLOCK_SLEW_LIMITS {}]
set failures 0
set missing 0
puts [format "%-13s %-6s %7s %9s %9s %6s %10s %6s  %s" scene clock pins limit_ps worst_ps over sink_ps sinks "worst pin"]
foreach entry $scenes {
    lassign $entry scene mode corner
    set scene_object [sta::find_scene $scene]
    dict for {root pins} $tree_pins {
        if {[dict exists $corner_limits $corner]} {
            set limit [dict get $corner_limits $corner]
        } elseif {[dict exists $limits $mode $root]} {
            set limit [dict get $limits $mode $root]
        } else {
            set limit ""
        }
        set worst 0.0
        set worst_pin ""
        set worst_sink 0.0
        set over {}
        set sinks_over 0
        foreach pin $pins {
            set slew 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set value [$vertex slew_scenes_string $edge $scene_object max 0 3]
                    if {![string is double -strict $value]} {
                        error "clock_slew: no slew at [get_full_name $pin] in $scene ($value)"
                    }
                    set slew [expr {max($slew, $value)}]
                }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {[dict exists $sink_pins $pin]} { set worst_sink [expr {max($worst_sink, $slew)}] }
            if {$limit ne "" && $slew > $limit} {
                lappend over [list $slew [get_full_name $pin]]
                if {[dict exists $sink_pins $pin]} { incr sinks_over }
            }
        }
        if {$limit eq ""} {
            puts [format "%-13s %-6s %7d %9s %9.1f %6s %10.1f %6s  %s  FAIL no clock-path transition limit in the $mode SDC" \
                $scene $root [llength $pins] - $worst - $worst_sink - $worst_pin]
            incr missing
            continue
        }
        puts [format "%-13s %-6s %7d %9.1f %9.1f %6d %10.1f %6d  %s" $scene $root [llength $pins] $limit $worst \
            [llength $over] $worst_sink $sinks_over $worst_pin]
        foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
            puts [format "    FAIL %8.1f ps  %s" {*}$item]
        }
        if {[llength $over]} {
            puts "    [llength $over] pins over $limit ps, $sinks_over of them clock pins of registers and macros"
            incr failures [llength $over]
        }
    }
}

if {$missing} {
    puts "clock_slew: FAIL no clock-path transition limit for $missing clock scenes"
    exit 1
}
if {$failures} {
    puts "clock_slew: FAIL $failures clock-tree pins over the limit"
    exit 1
}
puts "clock_slew: PASS, every clock-tree pin within the limit in every mode and corner"
