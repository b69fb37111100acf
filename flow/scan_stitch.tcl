# ============================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_1_global

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set chain_count   16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ============================================================================
# Net tracing
# ============================================================================

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Back through clock gates, buffers and inverters to a clock port. Clock
# nets carry thousands of pins, so each answer is kept per net.
proc clock_root {net} {
    global root_of_net
    if {![info exists root_of_net($net)]} {
        set root_of_net($net) [trace_clock $net]
    }
    return $root_of_net($net)
}

proc trace_clock {net} {
    set start [$net getName]
    for {set depth 0} {$depth < 64} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} { return $port }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} { error "scan_stitch: clock net $start has no driver" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net $start is driven by $master_name ([$inst getName])"
        }
    }
    error "scan_stitch: clock net $start does not reach a port"
}

# A flop behind a clock gate of synthesis misses its reset while the gate
# is shut. The unit gates of the RTL (u_gate_*) open while rst_n is low.
proc reset_clocked {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[input_port $net] ne ""} { return 1 }
        set inst [[driver_iterm $net] getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICG} $master_name] && [regexp {^u_gate_\w+\.u_icg$} [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# ============================================================================
# Scan flops and their clocks
# ============================================================================

set scan_flops {}
set unscanned  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set master_name [$master getName]
    if {[regexp {^ICG} $master_name]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {[regexp {^SDFH} $master_name]} {
        lappend scan_flops $inst
        set domain($inst) $clock
        set box [$inst getBBox]
        set position_x($inst) [$box xMin]
        set position_y($inst) [$box yMin]
    } else {
        lappend unscanned [list $master_name $clock [$inst getName]]
    }
}

# Only the reset synchronizers' asynchronous flops have no scan twin
foreach entry $unscanned {
    lassign $entry master_name clock name
    if {![regexp {^DFFASRHQN} $master_name]} {
        error "scan_stitch: $name ($master_name) is neither scanned nor a reset synchronizer"
    }
}
if {[llength $scan_flops] < $chain_count} {
    error "scan_stitch: [llength $scan_flops] scan flops for $chain_count chains"
}

# A stitch starts from SI on the flop's own QN, as the swap left it, or on
# a buffer of it that timing-driven placement added. The scan_en tree is
# traced once per net.
proc buffered_from {net} {
    global source_of_net
    if {![info exists source_of_net($net)]} {
        set source_of_net($net) [trace_buffers $net]
    }
    return $source_of_net($net)
}

proc trace_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} return
        set inst [$driver getInst]
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

foreach inst $scan_flops {
    set output [[$inst findITerm QN] getNet]
    set scan_input [[$inst findITerm SI] getNet]
    if {$output eq "NULL" || $scan_input eq "NULL" || [buffered_from $scan_input] ne $output} {
        error "scan_stitch: SI of [$inst getName] is not on its own QN, the block is already stitched"
    }
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL" || [buffered_from $se_net] ne $scan_enable} {
        error "scan_stitch: SE of [$inst getName] is not on scan_en"
    }
}

set domains {}
foreach inst $scan_flops {
    dict lappend domains $domain($inst) $inst
}
puts "Scan flops by clock"
dict for {clock members} $domains {
    puts [format "  %-8s %6d" $clock [llength $members]]
}

# ============================================================================
# Crossing receivers
# ============================================================================

# A flop whose data cone reaches a flop of another clock may be a
# synchronizer's first stage. The crossings check then reads any extra load
# on it, a lockup latch or scan_out, as a broken synchronizer, so no chain
# segment ends on one.
foreach clock [dict keys $domains] {
    set queue {}
    foreach inst [dict get $domains $clock] {
        lappend queue [[$inst findITerm QN] getNet]
    }
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D" && [info exists domain($inst)]
                    && $domain($inst) ne $clock} {
                    set receiver($inst) 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "Flops fed across clocks: [array size receiver]"

# ============================================================================
# Chain planning
# ============================================================================

# Horizontal stripes about as tall as the flop pitch, walked in alternate
# directions
proc serpentine {flops} {
    global position_x position_y
    if {[llength $flops] < 2} { return $flops }
    set xs {}
    set ys {}
    foreach inst $flops {
        lappend xs $position_x($inst)
        lappend ys $position_y($inst)
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
    set stripes [expr {max(1, round(sqrt([llength $flops] * double($height) / $width)))}]
    set keyed {}
    foreach inst $flops {
        set stripe [expr {min($stripes - 1, int(($position_y($inst) - $y_min) * $stripes / double($height)))}]
        set along [expr {$stripe % 2 ? -$position_x($inst) : $position_x($inst)}]
        lappend keyed [list $stripe $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc sort_by {axis flops {decreasing 0}} {
    global position_x position_y
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [set position_${axis}($inst)] $inst]
    }
    set order [expr {$decreasing ? "-decreasing" : "-increasing"}]
    set sorted {}
    foreach entry [lsort -integer $order -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Lengths within one flop of each other, longest first
set total  [llength $scan_flops]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}

# The largest clock fills most chains. Each other clock takes chains of its
# own from the short end, and its last chain is made up with the nearest
# flops of the largest clock behind one lockup latch.
set main_clock ""
dict for {clock members} $domains {
    if {$main_clock eq "" || [llength $members] > [llength [dict get $domains $main_clock]]} {
        set main_clock $clock
    }
}
set main_pool [dict get $domains $main_clock]
set chains {}
set slot [expr {$chain_count - 1}]
dict for {clock members} $domains {
    if {$clock eq $main_clock} continue
    set ordered [serpentine $members]
    while {[llength $ordered]} {
        set length [lindex $lengths $slot]
        set part [lrange $ordered 0 $length-1]
        set ordered [lrange $ordered $length end]
        set need [expr {$length - [llength $part]}]
        if {$need > 0} {
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $part {
                set sum_x [expr {$sum_x + $position_x($inst)}]
                set sum_y [expr {$sum_y + $position_y($inst)}]
            }
            set centre_x [expr {$sum_x / [llength $part]}]
            set centre_y [expr {$sum_y / [llength $part]}]
            set keyed {}
            foreach inst $main_pool {
                lappend keyed [list [expr {hypot($position_x($inst) - $centre_x,
                                                 $position_y($inst) - $centre_y)}] $inst]
            }
            set keyed [lsort -real -index 0 $keyed]
            set fill {}
            foreach entry [lrange $keyed 0 $need-1] { lappend fill [lindex $entry 1] }
            set main_pool {}
            foreach entry [lrange $keyed $need end] { lappend main_pool [lindex $entry 1] }
            set part [concat $part [serpentine $fill]]
        }
        lappend chains $part
        incr slot -1
    }
}
if {$slot < 0 && [llength $main_pool]} {
    error "scan_stitch: the smaller clocks fill every chain"
}

# The largest clock's other chains come from bands across the core, each
# band cut along x into regions of exactly one chain's length
set core [$block getCoreArea]
set remaining [expr {$slot + 1}]
set bands [expr {max(1, min($remaining,
    round(sqrt($remaining * double([$core dy]) / [$core dx]))))}]
set by_height [sort_by y $main_pool]
set next 0
for {set band 0} {$band < $bands} {incr band} {
    set band_chains [expr {$remaining / $bands + ($band < $remaining % $bands)}]
    set band_lengths [lrange $lengths $next [expr {$next + $band_chains - 1}]]
    set band_size [tcl::mathop::+ {*}$band_lengths]
    set members [sort_by x [lrange $by_height 0 $band_size-1] [expr {$band % 2}]]
    set by_height [lrange $by_height $band_size end]
    foreach length $band_lengths {
        lappend chains [serpentine [lrange $members 0 $length-1]]
        set members [lrange $members $length end]
    }
    incr next $band_chains
}
if {[llength $chains] != $chain_count || [llength $by_height]} {
    error "scan_stitch: planned [llength $chains] chains, [llength $by_height] flops left over"
}

# A segment that would end on a crossing receiver swaps it with the
# nearest flop before it in the same segment
set checked {}
foreach chain $chains {
    set size [llength $chain]
    for {set index 0} {$index < $size} {incr index} {
        set inst [lindex $chain $index]
        set last [expr {$index == $size - 1
                        || $domain([lindex $chain $index+1]) ne $domain($inst)}]
        if {!$last || ![info exists receiver($inst)]} continue
        set swap [expr {$index - 1}]
        while {$swap >= 0 && $domain([lindex $chain $swap]) eq $domain($inst)
               && [info exists receiver([lindex $chain $swap])]} {
            incr swap -1
        }
        if {$swap < 0 || $domain([lindex $chain $swap]) ne $domain($inst)} {
            error "scan_stitch: every flop of the segment ending on [$inst getName] is fed across clocks"
        }
        lset chain $index [lindex $chain $swap]
        lset chain $swap $inst
    }
    lappend checked $chain
}
set chains $checked

# ============================================================================
# Chain ends
# ============================================================================

# scan_out shows the last flop of its chain in functional mode, so every
# chain ends on a flop that reset defines and that stays defined while the
# block is idle: a valid, active or busy flag with a synchronous reset to
# rst_n and no enable ($_SDFF_PN0_ or $_SDFF_PN1_ in the name that synthesis
# gives each flop), on a clock that reset does not stop. A chain that ends
# elsewhere trades its last flop for the nearest such flag of the same
# clock, which may sit in another chain.
set flag_pattern {(valid|active|busy)\$_SDFF_PN[01]_$}
set flags {}
set place [dict create]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set size [llength $chain]
    for {set index 0} {$index < $size} {incr index} {
        set inst [lindex $chain $index]
        dict set place $inst [list $k $index]
        set segment_end [expr {$index == $size - 1
                               || $domain([lindex $chain $index+1]) ne $domain($inst)}]
        if {!$segment_end && ![info exists receiver($inst)]
                && [regexp $flag_pattern [$inst getName]] && [reset_clocked $inst]} {
            lappend flags $inst
        }
    }
}
set traded 0
for {set k 0} {$k < [llength $chains]} {incr k} {
    set last [lindex $chains $k end]
    if {[regexp $flag_pattern [$last getName]] && ![info exists receiver($last)]
            && [reset_clocked $last]} continue
    set best ""
    foreach inst $flags {
        if {$domain($inst) ne $domain($last)} continue
        set distance [expr {abs($position_x($inst) - $position_x($last))
                            + abs($position_y($inst) - $position_y($last))}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no free flag of clock $domain($last) to end chain $k"
    }
    set flags [lsearch -all -inline -not -exact $flags $best]
    lassign [dict get $place $best] other index
    lset chains $other $index $last
    lset chains $k end $best
    dict set place $last [list $other $index]
    dict set place $best [list $k [expr {[llength [lindex $chains $k]] - 1}]]
    puts [format "Chain %d ends on %s in place of %s (%.1f um away)" $k [$best getName] \
        [$last getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    incr traded
}
puts "Chain ends traded for a reset flag: $traded"

# Chains to port pairs in order of x, so each chain's ends lie toward its
# own ports
proc port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set by_centre {}
foreach chain $chains {
    set sum 0.0
    foreach inst $chain { set sum [expr {$sum + $position_x($inst)}] }
    lappend by_centre [list [expr {$sum / [llength $chain]}] $chain]
}
set by_port {}
for {set k 0} {$k < $chain_count} {incr k} {
    foreach name [list scan_in\[$k\] scan_out\[$k\]] {
        if {[$block findBTerm $name] eq "NULL"} { error "scan_stitch: no port $name" }
    }
    lappend by_port [list [port_x scan_in\[$k\]] $k]
}
set port_chain [dict create]
foreach centre [lsort -real -index 0 $by_centre] port [lsort -integer -index 0 $by_port] {
    dict set port_chain [lindex $port 1] [lindex $centre 1]
}

# ============================================================================
# Stitching
# ============================================================================

proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set map_rows    {}
set summary     {}
set lockup_total 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [dict get $port_chain $k]

    # Input port buffer
    set in_port [$block findBTerm scan_in\[$k\]]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_in\[$k\]]
        $in_port connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        error "scan_stitch: scan_in\[$k\] already has loads"
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
    set previous [odb::dbNet_create $block scan_in_buffered_$k]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    set box [[lindex [$in_port getBPins] 0] getBBox]
    place_near $buffer [$box xMin] [$box yMin]

    # Flops and lockup latches. Each flop inverts, a latch does not.
    set order 0
    set flops 0
    set lockups 0
    set wire 0
    set previous_flop ""
    foreach inst $chain {
        if {$previous_flop ne ""} {
            set wire [expr {$wire + abs($position_x($inst) - $position_x($previous_flop))
                                  + abs($position_y($inst) - $position_y($previous_flop))}]
        }
        if {$previous_flop ne "" && $domain($previous_flop) ne $domain($inst)} {
            incr lockups
            incr order
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${k}_$lockups]
            set latch_net [odb::dbNet_create $block scan_lockup_output_${k}_$lockups]
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D]   connect $previous
            [$latch findITerm Q]   connect $latch_net
            place_near $latch $position_x($previous_flop) $position_y($previous_flop)
            set previous $latch_net
            lappend map_rows [list $k $order lockup $domain($previous_flop) [expr {$flops % 2}] \
                [$latch getName]]
        }
        set scan_input [$inst findITerm SI]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        remove_unloaded_buffers $old_net
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_flop $inst
        incr order
        incr flops
        lappend map_rows [list $k $order flop $domain($inst) [expr {$flops % 2}] [$inst getName]]
    }
    incr lockup_total $lockups

    # Output port: the buffer behind scan_out takes the chain in place of
    # its tie cell
    set out_port [$block findBTerm scan_out\[$k\]]
    set net [$out_port getNet]
    set tied ""
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        set driver_master [[[$driver getInst] getMaster] getName]
        if {[regexp {^TIE} $driver_master]} {
            $driver disconnect
            break
        }
        if {![regexp {^BUF} $driver_master]} {
            error "scan_stitch: scan_out\[$k\] is driven by $driver_master, not a tie"
        }
        set input [[$driver getInst] findITerm A]
        set input_net [$input getNet]
        set source [driver_iterm $input_net]
        if {$source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
            set tied $input
            break
        }
        set net $input_net
    }
    if {$tied ne ""} {
        $tied disconnect
        $tied connect $previous
    } else {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        set box [[lindex [$out_port getBPins] 0] getBBox]
        place_near $buffer [$box xMin] [$box yMin]
    }

    set clocks [lsort -unique [lmap inst $chain {set domain($inst)}]]
    lappend summary [list $k [llength $chain] $lockups [llength $chain] \
        [expr {$wire / double([$block getDbUnitsPerMicron])}] [join $clocks ,] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# ============================================================================
# Clock-gate test enables
# ============================================================================

# Nets have changed since the scan_en tree was traced
array unset source_of_net

# A gate whose SE is tied passes no clock during shift when its enable comes
# from a scan flop. Tied or open test enables are moved to scan_en, behind
# its port buffer where there is one, and an SE with any other driver stops
# the stage.
set enable_loads $scan_enable
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
        set enable_loads [[$port_buffer findITerm Y] getNet]
    }
}
set moved 0
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [buffered_from $net] eq $scan_enable} continue
    set source [expr {$net eq "NULL" ? "NULL" : [driver_iterm $net]}]
    if {$net eq "NULL" || ($source ne "NULL"
                           && [regexp {^TIE} [[[$source getInst] getMaster] getName]])} {
        if {$net ne "NULL"} { $test_enable disconnect }
        $test_enable connect $enable_loads
        incr moved
    }
}
set tied_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [buffered_from $net] ne $scan_enable} { lappend tied_gates [$inst getName] }
}
if {[llength $tied_gates]} {
    error "scan_stitch: SE of [llength $tied_gates] clock gates is not on scan_en: [lrange $tied_gates 0 9]"
}
puts "Clock gates with SE on scan_en: $gates ($moved moved here)"

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# ============================================================================
# Chain report
# ============================================================================

set report [open $build_dir/reports/scan_chains.rpt w]
puts $report "# chain  flops  lockups  inversions  wire_um  clocks  first  last"
foreach row $summary {
    puts $report [format "chain %3d %6d %3d %6d %8.0f  %-9s %s %s" {*}$row]
}
puts $report "# element  chain  order  kind  clock  parity  instance"
foreach row $map_rows {
    puts $report [format "element %3d %6d  %-6s %-6s %d  %s" {*}$row]
}
puts $report "# unscanned  master  clock  instance"
foreach row $unscanned {
    puts $report [format "unscanned  %-26s %-6s %s" {*}$row]
}
close $report

puts "Scan chains"
puts [format "  %5s %6s %8s %11s %8s  %s" chain flops lockups inversions wire_um clocks]
foreach row $summary {
    lassign $row k flops lockups inversions wire clocks
    puts [format "  %5d %6d %8d %11d %8.0f  %s" $k $flops $lockups $inversions $wire $clocks]
}
puts "Lockup latches: $lockup_total"
puts "Left out of the chains"
foreach row $unscanned {
    puts [format "  %-26s %-6s %s" {*}$row]
}

save_stage 3_1_stitch
