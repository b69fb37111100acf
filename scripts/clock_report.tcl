# ============================================================================
# clock_report.tcl
# Clock latency and skew by mode and corner
# ============================================================================

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
if {![info exists ::env(CLOCK_ODB)]} { error "clock_report: set CLOCK_ODB to the database" }
set odb_file $::env(CLOCK_ODB)
set report   [env_or CLOCK_REPORT ""]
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

if {![file exists $odb_file]} { error "clock_report: no database $odb_file" }
read_db $odb_file
set block [ord::get_db_block]

set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
if {!$::clock_tree_built} { error "clock_report: $odb_file has no clock tree" }

foreach {mode sdc_file} $modes {
    if {![file exists $sdc_file]} { error "clock_report: no SDC $sdc_file" }
    read_sdc -mode $mode $sdc_file
}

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
            error "clock_report: $odb_file is routed, set CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST"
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
# Clock sinks
# ============================================================================

# Registers and macros reached from each clock port through buffers,
# inverters, gates and muxes. Lockup latches are left out. Sinks behind a
# clock gate are noted, since OpenSTA stops the clock at a gate whose SE is
# held at 1, as in shift mode.
set sinks [dict create]
foreach root {clk pclk} {
    set queue [list [list [get_nets [[[$block findBTerm $root] getNet] getName]] 0]]
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net gated
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
            if {[$master isBlock]} {
                dict lappend sinks [list $root macros] $pin
                set behind_gate($pin) $gated
                continue
            }
            set through $gated
            if {[regexp {^ICG} [$master getName]]} {
                if {[get_property $pin lib_pin_name] ne "CLK"} continue
                set through 1
            } elseif {[$master isSequential]} {
                if {![regexp {^D[HL]L} [$master getName]]} {
                    dict lappend sinks [list $root registers] $pin
                    set behind_gate($pin) $gated
                }
                continue
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $output direction] ne "output"} continue
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ni {"" NULL}} { lappend queue [list $output_net $through] }
            }
        }
    }
}

# ============================================================================
# Latency at each scene
# ============================================================================

# Late arrival of the rising edge at each sink, from a rising source edge at
# time zero, with the SDC's derates
proc latencies {pins} {
    set found [dict create]
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene clock mark kind]} continue
            if {$kind ne "prop"} { error "clock_report: [get_full_name $pin] has an ideal clock in $scene" }
            if {$mark ne "^"} { error "clock_report: [get_full_name $pin] is clocked through an inversion" }
            dict set found $scene $pin [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    return $found
}

# Arrivals exist once timing is updated
report_worst_slack -max -digits 1

set lines {}
lappend lines [format "%-6s %-6s %-6s %-10s %6s %8s %8s %8s %8s" \
    mode corner clock sinks count min_ps mean_ps max_ps skew_ps]
set failures 0
dict for {key pins} $sinks {
    lassign $key root kind
    set found [latencies $pins]
    foreach entry $scenes {
        lassign $entry scene mode corner
        set values {}
        set gated_missing 0
        set missing 0
        foreach pin $pins {
            if {[dict exists $found $scene $pin]} {
                lappend values [dict get $found $scene $pin]
            } elseif {$behind_gate($pin)} {
                incr gated_missing
            } else {
                incr missing
            }
        }
        if {$missing || ![llength $values]} {
            lappend lines [format "%-6s %-6s %-6s %-10s %6d  FAIL %d sinks without a clock arrival" \
                $mode $corner $root $kind [llength $pins] [expr {[llength $pins] - [llength $values]}]]
            incr failures
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set note [expr {$gated_missing ? "  $gated_missing behind gates held open, not timed" : ""}]
        lappend lines [format "%-6s %-6s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f%s" \
            $mode $corner $root $kind [llength $values] $low $mean $high [expr {$high - $low}] $note]
    }
}

puts [join $lines \n]
if {$report ne ""} {
    set output [open $report w]
    puts $output [join $lines \n]
    close $output
}
if {$failures} {
    puts "clock_report: FAIL $failures rows without a full set of arrivals"
    exit 1
}
puts "clock_report: [llength $scenes] scenes reported"
