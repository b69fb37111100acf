# ============================================================================
# scan_reorder.tcl
# Scan chains reordered along the clock tree's leaves
# ============================================================================

# Sourced by cts.tcl once the tree is built. The stitch orders each chain by
# placement alone, so a link often joins flops on different branches of the
# tree, and at FF those branches differ by up to 100 ps: 11,995 of the
# 15,386 hold buffers of real_route_1 ended on an SI pin. Here each chain
# keeps its flops, ports, lockup latches and length, and within each run of
# one clock the flops of one leaf net are made consecutive, so that most
# links join flops of one leaf buffer. Groups follow the mean position of
# their members in the stitched order, and within a group each next flop
# is the nearest one left. The last flop of every run stays in place: the
# stitch chose it so that no run ends on a synchronizer's first stage.
#
# The chains are traced from the netlist, not from the stitch's report, and
# the report (reports/scan_chains.rpt) is written again from the new order.
#
# Every order here follows names and positions, never the object handles
# that the database hands out: a handle holds a memory address, which
# differs from one run to the next, so a Tcl array keyed by handles lists
# its keys in a different order in each run. Groups of the same mean
# position are taken in the order of their leaf nets' names, and buffers
# are removed in the order of their nets' names.

namespace eval scan_reorder {
    variable block [ord::get_db_block]
    variable chain_count 16
}

proc scan_reorder::driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_reorder::is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The scan element that drives a net, through buffers: a flop (QN), a lockup
# latch (Q) or the scan_in port, as {kind object}
proc scan_reorder::source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { error "scan_reorder: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master_name]} { return [list flop $inst] }
        if {[regexp {^DLL} $master_name]} { return [list lockup $inst] }
        if {![is_buffer $inst]} {
            error "scan_reorder: net [$net getName] is driven by $master_name ([$inst getName])"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan_reorder: net [$net getName] is buffered more than 64 deep"
}

# Clock port behind a clock pin's net, through buffers, inverters and gates
proc scan_reorder::clock_root {net} {
    variable root_of_net
    set start $net
    if {[info exists root_of_net($start)]} { return $root_of_net($start) }
    for {set depth 0} {$depth < 128} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root_of_net($start) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { error "scan_reorder: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    error "scan_reorder: clock net [$start getName] does not reach a port"
}

proc scan_reorder::remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} return
        set inst [$driver getInst]
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

proc scan_reorder::leaf_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

# ============================================================================
# Chains from the netlist
# ============================================================================

proc scan_reorder::trace_chains {} {
    variable block
    variable chain_count

    # Each element's successor, from the source of every SI and lockup D
    array set next {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master_name]} {
            set pin [$inst findITerm SI]
        } elseif {[regexp {^DLL} $master_name]} {
            set pin [$inst findITerm D]
        } else {
            continue
        }
        set source [source_of [$pin getNet]]
        set key [lindex $source 1]
        if {[lindex $source 0] ne "port"} { set key [[lindex $source 1] getName] }
        if {[info exists next($key)]} {
            error "scan_reorder: $key feeds both $next($key) and [$inst getName]"
        }
        set next($key) [$inst getName]
    }

    set chains {}
    set seen 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set key scan_in\[$k\]
        set chain {}
        while {[info exists next($key)]} {
            set key $next($key)
            lappend chain [$block findInst $key]
            incr seen
        }
        if {![llength $chain]} { error "scan_reorder: scan_in\[$k\] starts no chain" }
        set last [lindex $chain end]
        set out_source [source_of [[$block findBTerm scan_out\[$k\]] getNet]]
        if {[lindex $out_source 1] ne $last} {
            error "scan_reorder: scan_out\[$k\] is not driven by the end of its chain ([$last getName])"
        }
        lappend chains $chain
    }
    if {$seen != [array size next]} {
        error "scan_reorder: [array size next] scan links, $seen of them on chains from scan_in"
    }
    return $chains
}

# ============================================================================
# Reorder
# ============================================================================

# Runs of one clock between lockup latches, with the new order of each
proc scan_reorder::reorder_run {run} {
    if {[llength $run] < 3} { return $run }
    set body [lrange $run 0 end-1]
    array set members {}
    array set index_sum {}
    set index 0
    foreach inst $body {
        set net [[leaf_net $inst] getName]
        lappend members($net) $inst
        set index_sum($net) [expr {[info exists index_sum($net)] ? $index_sum($net) + $index : $index}]
        incr index
    }
    set keyed {}
    foreach net [lsort [array names members]] {
        lappend keyed [list [expr {$index_sum($net) / double([llength $members($net)])}] $net]
    }
    # Within a group, each next member is the nearest one left to the last
    # element placed, starting from the element before the group
    set ordered {}
    set last_x ""
    foreach entry [lsort -real -index 0 $keyed] {
        set left {}
        foreach inst $members([lindex $entry 1]) {
            set box [$inst getBBox]
            lappend left [list $inst [$box xMin] [$box yMin]]
        }
        while {[llength $left]} {
            set best 0
            if {$last_x ne ""} {
                set best_distance ""
                set index 0
                foreach item $left {
                    set distance [expr {abs([lindex $item 1] - $last_x) + abs([lindex $item 2] - $last_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best_distance $distance
                        set best $index
                    }
                    incr index
                }
            }
            lassign [lindex $left $best] inst last_x last_y
            lappend ordered $inst
            set left [lreplace $left $best $best]
        }
    }
    lappend ordered [lindex $run end]
    return $ordered
}

proc scan_reorder::same_leaf_links {chain} {
    set count 0
    set previous ""
    foreach inst $chain {
        if {$previous ne "" && [regexp {^SDFH} [[$inst getMaster] getName]]
                && [regexp {^SDFH} [[$previous getMaster] getName]]
                && [leaf_net $inst] eq [leaf_net $previous]} {
            incr count
        }
        set previous $inst
    }
    return $count
}

proc scan_reorder::run {report_path} {
    variable block
    set chains [trace_chains]
    set dbu [$block getDbUnitsPerMicron]

    set before 0
    set after  0
    set links  0
    set new_chains {}
    foreach chain $chains {
        incr before [same_leaf_links $chain]

        # Split at lockup latches, reorder each run, join again
        set new_chain {}
        set run {}
        foreach inst $chain {
            if {[regexp {^DLL} [[$inst getMaster] getName]]} {
                lappend new_chain {*}[reorder_run $run] $inst
                set run {}
            } else {
                lappend run $inst
            }
        }
        lappend new_chain {*}[reorder_run $run]
        if {[llength $new_chain] != [llength $chain]} {
            error "scan_reorder: a chain of [llength $chain] elements became [llength $new_chain]"
        }

        # Rewire: each element's scan input takes its new predecessor's
        # output; the first keeps the net that fed the old first element
        set old_nets {}
        set entry_net [[[lindex $chain 0] findITerm SI] getNet]
        set previous_net $entry_net
        foreach inst $new_chain {
            set is_flop [regexp {^SDFH} [[$inst getMaster] getName]]
            set pin [$inst findITerm [expr {$is_flop ? "SI" : "D"}]]
            set current [$pin getNet]
            if {$current ne $previous_net} {
                lappend old_nets [$current getName]
                $pin disconnect
                $pin connect $previous_net
            }
            set previous_net [[$inst findITerm [expr {$is_flop ? "QN" : "Q"}]] getNet]
        }
        foreach net_name [lsort -unique $old_nets] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} { remove_unloaded_buffers $net }
        }
        incr after [same_leaf_links $new_chain]
        incr links [expr {[llength $new_chain] - 1}]
        lappend new_chains $new_chain
    }

    # Trace again: the netlist must now hold the new order
    set traced [trace_chains]
    foreach chain $traced new_chain $new_chains {
        if {[lmap inst $chain {$inst getName}] ne [lmap inst $new_chain {$inst getName}]} {
            error "scan_reorder: the traced chain differs from the planned order"
        }
    }
    puts [format "Scan links within one leaf net: %d of %d before, %d after" $before $links $after]

    # Chain report in the stitch's format
    set report [open $report_path w]
    puts $report "# chain  flops  lockups  inversions  wire_um  clocks  first  last"
    set rows {}
    set k 0
    foreach chain $traced {
        set flops 0
        set lockups 0
        set wire 0
        set order 0
        set clocks {}
        set previous ""
        foreach inst $chain {
            set box [$inst getBBox]
            if {$previous ne ""} {
                set previous_box [$previous getBBox]
                set wire [expr {$wire + abs([$box xMin] - [$previous_box xMin])
                                      + abs([$box yMin] - [$previous_box yMin])}]
            }
            set clock [clock_root [leaf_net $inst]]
            incr order
            if {[regexp {^DLL} [[$inst getMaster] getName]]} {
                incr lockups
                lappend rows [list $k $order lockup $clock [expr {$flops % 2}] [$inst getName]]
            } else {
                incr flops
                lappend rows [list $k $order flop $clock [expr {$flops % 2}] [$inst getName]]
                lappend clocks $clock
            }
            set previous $inst
        }
        puts $report [format "chain %3d %6d %3d %6d %8.0f  %-9s %s %s" $k $flops $lockups $flops \
            [expr {$wire / double($dbu)}] [join [lsort -unique $clocks] ,] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr k
    }
    puts $report "# element  chain  order  kind  clock  parity  instance"
    foreach row $rows {
        puts $report [format "element %3d %6d  %-6s %-6s %d  %s" {*}$row]
    }
    puts $report "# unscanned  master  clock  instance"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[regexp {^(ICG|SDFH|DLL)} [$master getName]]} continue
        puts $report [format "unscanned  %-26s %-6s %s" [$master getName] \
            [clock_root [leaf_net $inst]] [$inst getName]]
    }
    close $report
}
