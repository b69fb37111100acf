# ============================================================================
# cts.tcl
# Clock trees and macro clock taps
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_3_repair

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform models clock wires at 51 ohm/um, but the trunks run on M5
set_wire_rc -clock -layer M5

# ============================================================================
# Clock gates
# ============================================================================

# An ICGx1 drives the wire to its subtree's root buffer at up to 230 ps of
# slew at SS. Every gate is sized up to ICGx3 before the tree is built, so
# that the builder balances the gated branches with the gates they keep.
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "Clock gates sized to ICGx3: $resized"
detailed_placement

# ============================================================================
# Macro clock pins
# ============================================================================

# The builder would put the SRAMs on a tree of their own, clocked well before
# the registers. Their pins are taken off the clock here and hung on the
# register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        if {[[$clock_pin getNet] getName] ne "clk"} {
            error "cts: [$inst getName] is not clocked by clk"
        }
        $clock_pin disconnect
        lappend macros $inst
    }
}
puts "Macro clock pins taken off the tree: [llength $macros]"

# ============================================================================
# Clock trees
# ============================================================================

# Leaf clusters of 16 sinks within 20 um. The builder's level balancing and
# dummy loads made the spread and the slew worse here, so both stay off and
# the trim below balances the branches. The bottom nets of the builder's
# H-trees drive up to 15 cluster buffers over as much as 110 um, so the
# clusters get BUFx8 (0.88 fF of input against 2.44 fF for BUFx16f).
clock_tree_synthesis \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -sink_clustering_buffer BUFx8_ASAP7_75t_L \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets
report_cts -out_file $build_dir/reports/4_1_cts_tree.rpt

# The port's driving cell would see the whole wire to the root buffer, so
# each clock port gets a buffer of its own just inside the die
set port_offset 6.0
set die [$block getDieArea]
foreach port {clk pclk} {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] <= [$die yMin]} {
        set y [expr {[$die yMin] / double($dbu) + $port_offset}]
    } else {
        set y [expr {[$die yMax] / double($dbu) - $port_offset}]
    }
    insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name clkbuf_port_$port -net_name ${port}_port
}
detailed_placement

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)

# ============================================================================
# Tree queries
# ============================================================================

# Latest rising arrival at a pin at SS, in ps. Arrivals exist only once
# timing is updated.
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set found ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $arrival > $found} { set found $arrival }
    }
    $paths finish
    if {$found eq ""} { error "cts: no clk arrival at [get_full_name $pin]" }
    return $found
}

proc iterm_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc launching_register {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver_inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver_inst [$iterm getInst] }
        }
        if {$driver_inst eq "NULL"} { return NULL }
        set master [$driver_inst getMaster]
        if {[$master isSequential] && [$driver_inst findITerm CLK] ne "NULL"} { return $driver_inst }
        if {![regexp {^(BUF|INV)} [$master getName]]} { return NULL }
        set net [[$driver_inst findITerm A] getNet]
    }
    return NULL
}

proc clock_output {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^ICG} $name]} { return [$inst findITerm GCLK] }
    if {[regexp {^BUF} $name]} { return [$inst findITerm Y] }
    return NULL
}

proc clock_input {inst} {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

proc pin_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scene slow] max 0 3])}]
        }
    }
    return $slew
}

# Tree cells of clk from the root down (cells), the cells and register
# arrivals below each (children), and the earliest and latest register
# arrival below each (span)
proc walk_tree {} {
    global block cells children span
    set cells {}
    array unset children
    array unset span
    set queue [list [list [[$block findBTerm clk] getNet] root]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            set output [clock_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend children($parent) $inst
                lappend queue [list [$output getNet] $inst]
                lappend cells $inst
            } elseif {[$master isSequential]} {
                lappend children($parent) [list register [slow_arrival [iterm_pin $iterm]]]
            }
        }
    }
    foreach inst [lreverse $cells] {
        if {![info exists children($inst)]} continue
        foreach child $children($inst) {
            if {[lindex $child 0] eq "register"} {
                set low [lindex $child 1]
                set high $low
            } elseif {[info exists span($child)]} {
                lassign $span($child) low high
            } else {
                continue
            }
            if {![info exists span($inst)]} { set span($inst) [list $low $high]; continue }
            lassign $span($inst) span_low span_high
            set span($inst) [list [expr {min($low, $span_low)}] [expr {max($high, $span_high)}]]
        }
    }
}

proc mark_subtree {inst} {
    global children marked
    set queue [list $inst]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set cell [lindex $queue $index]
        dict set marked $cell 1
        if {![info exists children($cell)]} continue
        foreach child $children($cell) {
            if {[lindex $child 0] ne "register"} { lappend queue $child }
        }
    }
}

# ============================================================================
# Leaf and trunk nets
# ============================================================================

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} { return 0 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

proc is_tree_input {iterm} {
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^BUF} $name]} { return 1 }
    return [expr {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Nets of both trees from the ports down, through buffers and gates
proc tree_nets {} {
    global block
    set queue {}
    foreach port {clk pclk} { lappend queue [[$block findBTerm $port] getNet] }
    set seen [dict create]
    set nets {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_tree_input $iterm]} continue
            set output [clock_output [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $nets
}

# Leaf nets below a net through buffers only, so in the same gating domain
proc leaves_below {net} {
    set queue [list $net]
    set leaves {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set current [lindex $queue $index]
        set registers 0
        set buffers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_register_clock $iterm]} { incr registers; continue }
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
                set output_net [[[$iterm getInst] findITerm Y] getNet]
                if {$output_net ne "NULL"} { lappend queue $output_net }
            }
        }
        if {$index > 0 && $registers && !$buffers} { lappend leaves $current }
    }
    return $leaves
}

# Groups of at most size items whose box has a half perimeter of at most
# span um, by halving along the longer side. Items are {object x y}.
proc split_groups {items span size} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
                   [split_groups [lrange $sorted $half end] $span $size]]
}

proc centroid {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
    return [list $x $y]
}

proc place_at {inst xy} {
    global dbu
    set master [$inst getMaster]
    set x [expr {round([lindex $xy 0] * $dbu - [$master getWidth] / 2.0)}]
    set y [expr {round([lindex $xy 1] * $dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer that drives groups far apart is copied, one copy at each group's
# centre on the same input net, so that every load keeps its depth in the
# tree. Loads of other drivers get a new buffer level instead.
set split_index 0
proc split_net {net groups} {
    global block db split_index
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input_net [[$driver findITerm A] getNet]
        place_at $driver [centroid [lindex $groups 0]]
        foreach group [lrange $groups 1 end] {
            set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_index]
            set group_net [odb::dbNet_create $block clknet_split_$split_index]
            $group_net setSigType CLOCK
            place_at $buffer [centroid $group]
            [$buffer findITerm A] connect $input_net
            [$buffer findITerm Y] connect $group_net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr split_index
        }
        return [expr {[llength $groups] - 1}]
    }
    foreach group $groups {
        insert_buffer -net [$net getName] -load_pins [lmap item $group {iterm_pin [lindex $item 0]}] \
            -buffer_cell BUFx16f_ASAP7_75t_L -location [centroid $group] \
            -buffer_name clkbuf_split_$split_index -net_name clknet_split_$split_index
        incr split_index
    }
    return [llength $groups]
}

# Registers that the builder or an earlier edit left on a net above the
# leaves see the slew of that net and arrive a level early. Each goes to
# the nearest leaf below the same net.
set moved 0
set gathered {}
foreach net [tree_nets] {
    set registers {}
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_register_clock $iterm]} { lappend registers $iterm } elseif {[is_tree_input $iterm]} { incr cells }
    }
    if {![llength $registers] || !$cells} continue
    set leaves [lmap leaf [leaves_below $net] {list $leaf {*}[iterm_xy [[net_driver $leaf] findITerm Y]]}]
    set orphans {}
    foreach iterm $registers {
        lassign [iterm_xy $iterm] x y
        set best ""
        foreach leaf $leaves {
            set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $leaf 0]] }
        }
        if {$best eq ""} { lappend orphans [list $iterm $x $y]; continue }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr moved
    }
    if {[llength $orphans]} { lappend gathered [list $net $orphans] }
}
set orphan_buffers 0
foreach entry $gathered {
    lassign $entry net orphans
    incr orphan_buffers [split_net $net [split_groups $orphans 24.0 16]]
}
puts "Registers moved from upper nets to leaves: $moved, new leaf buffers for the rest: $orphan_buffers"

# Leaf nets are routed on M2 to M4 as signals, about 1.6 times their half
# perimeter long and at 29 ohm/um on average (real_route_4's route), not on
# the M5 that the estimate assumes. There, leaves of up to 40 um of half
# perimeter stayed under 30 ps at TT and wider ones reached 87 ps, so each
# leaf is cut into groups of at most 16 registers within 40 um.
set leaf_span 40.0
set leaf_size 16
set leaf_splits 0
foreach net [tree_nets] {
    set items {}
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_register_clock $iterm]} { lappend items [list $iterm {*}[iterm_xy $iterm]] } else { incr cells }
    }
    if {![llength $items] || $cells} continue
    set groups [split_groups $items $leaf_span $leaf_size]
    set driver [net_driver $net]
    if {[llength $groups] == 1} {
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        lassign [centroid [lindex $groups 0]] x y
        lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_span / 2} continue
    }
    incr leaf_splits [split_net $net $groups]
}
detailed_placement
estimate_parasitics -placement
puts "Leaf buffers added by span and count: $leaf_splits"

# Trunk nets are routed on M5 and M6, close to the estimate. A trunk net
# whose loads see more than 45 ps at SS is halved, and the pass repeats, so
# that a parent which takes the new copy is checked again. A slow gate
# output gets the strongest plain gate. The port buffers are not copied.
set trunk_slew 45.0
set trunk_splits 0
set gates_sized 0
set strong_gate [$db findMaster ICGx5_ASAP7_75t_R]
for {set pass 0} {$pass < 3} {incr pass} {
    sta::worst_slack_cmd max
    set changes 0
    set left 0
    foreach net [tree_nets] {
        set items {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set worst [expr {max($worst, [pin_slew [iterm_pin $iterm]])}]
            lappend items [list $iterm {*}[iterm_xy $iterm]]
        }
        if {$worst <= $trunk_slew || ![llength $items]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]] && [$driver getMaster] ne $strong_gate} {
            $driver swapMaster $strong_gate
            incr gates_sized
            incr changes
            continue
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [llength $items] < 2
                || [net_driver [[$driver findITerm A] getNet]] eq "NULL"} {
            incr left
            continue
        }
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $items]
        set half [expr {[llength $sorted] / 2}]
        incr trunk_splits [split_net $net [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]]
        incr changes
    }
    puts "Trunk pass $pass: $changes nets changed, $left slow nets left on gates or ports"
    if {!$changes} break
    detailed_placement
    estimate_parasitics -placement
}
puts "Trunk buffers copied for slew: $trunk_splits, gates sized to ICGx5: $gates_sized"

# ============================================================================
# Latency trim
# ============================================================================

# The builder balances gated and free branches with chains of delay
# buffers below the port and below the coarse gates, and the leaf cuts and
# trunk copies above add delay that differs from branch to branch. A branch
# that lies wholly above the window is moved up one level, from its
# parent's output to the parent's input, where every register below it
# stays within the window after. The parent may drive other branches, so a
# late gate or branch leaves its delay chain without its early siblings,
# and a copy under a gate can skip a level that its sibling groups do not
# have. A buffer that drives a register is never skipped, nor a gate or a
# port buffer. A buffer is added ahead of a branch that lies wholly below
# the window.
walk_tree
# The parents in the walk's order: the array's own order follows the
# handles' addresses and would change the sum's rounding from run to run
set registers {}
foreach parent [concat root $cells] {
    if {![info exists children($parent)]} continue
    foreach child $children($parent) {
        if {[lindex $child 0] eq "register"} { lappend registers [lindex $child 1] }
    }
}
set trim_target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set trim_window 20.0
set trim_step   20.0
puts [format "Trim window %.1f +- %.1f ps at SS over %d registers" $trim_target $trim_window [llength $registers]]

proc skippable {parent} {
    if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} { return 0 }
    if {[net_driver [[$parent findITerm A] getNet]] eq "NULL"} { return 0 }
    set output_net [[$parent findITerm Y] getNet]
    if {[llength [$output_net getBTerms]]} { return 0 }
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [is_register_clock $iterm]} { return 0 }
    }
    return 1
}

set moved_up 0
set removed  0
set added    0
for {set pass 0} {$pass < 10} {incr pass} {
    walk_tree
    set marked [dict create]
    set changes 0
    foreach inst $cells {
        if {[dict exists $marked $inst] || ![info exists span($inst)]} continue
        lassign $span($inst) low high
        set input  [clock_input $inst]
        set parent [net_driver [$input getNet]]
        if {$high > $trim_target + $trim_window && [skippable $parent]} {
            set delay [expr {[slow_arrival [iterm_pin [$parent findITerm Y]]] \
                             - [slow_arrival [iterm_pin [$parent findITerm A]]]}]
            if {$low - $delay >= $trim_target - $trim_window} {
                mark_subtree $inst
                set out_net [$input getNet]
                $input disconnect
                $input connect [[$parent findITerm A] getNet]
                incr moved_up
                incr changes
                set loads 0
                foreach iterm [$out_net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {!$loads} {
                    [$parent findITerm A] disconnect
                    [$parent findITerm Y] disconnect
                    odb::dbInst_destroy $parent
                    odb::dbNet_destroy $out_net
                    incr removed
                }
                continue
            }
        }
        if {$low < $trim_target - $trim_window && $high + $trim_step <= $trim_target + $trim_window} {
            mark_subtree $inst
            set net [odb::dbNet_create $block clknet_trim_$added]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_trim_$added]
            set box [$inst getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set in_net [$input getNet]
            $input disconnect
            [$buffer findITerm A] connect $in_net
            [$buffer findITerm Y] connect $net
            $input connect $net
            incr added
            incr changes
        }
    }
    puts "Trim pass $pass: $changes branches changed"
    if {!$changes} break
    estimate_parasitics -placement
}
puts "Latency trim: $moved_up branches moved up a level, $removed buffers left without loads removed, $added added"

# ============================================================================
# Macro clock taps
# ============================================================================

# Tap candidates: buffer outputs of the ungated clk tree
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
set seen [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend taps [list $output [slow_arrival [iterm_pin $output]] {*}[iterm_xy $output]]
        lappend queue [$output getNet]
    }
}
puts "Tap candidates on the ungated clk tree: [llength $taps]"

# Pairs that face each other share the channel between them and one buffer
# at the top of it. Clock pins less than 20 um apart in x form a channel.
set pins_by_x [lsort -real -index 1 [lmap inst $macros {list $inst [lindex [iterm_xy [$inst findITerm clk]] 0]}]]
set channels {}
set group {}
foreach entry $pins_by_x {
    lassign $entry inst x
    if {[llength $group] && $x - [lindex $group 0 1] > 20.0} {
        lappend channels [lmap item $group {lindex $item 0}]
        set group {}
    }
    lappend group $entry
}
lappend channels [lmap item $group {lindex $item 0}]

# Planned early skew of each macro against its earliest launching register,
# at SS. With a clock-to-output of about 25 ps at FF it covers the SRAM's
# 50 ps input hold and the 8 ps uncertainty there.
set macro_early_skew 80.0
set skew_tolerance   10.0
set tap_delay        60.0
set distance_weight  0.2

# Channel buffer below the clock pins, fed by a tap buffer beside the tap
set branches {}
set channel_index 0
foreach pair $channels {
    set launch {}
    foreach inst $pair {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set driver_inst [launching_register [$iterm getNet]]
            if {$driver_inst ne "NULL"} {
                lappend launch [slow_arrival [iterm_pin [$driver_inst findITerm CLK]]]
            }
        }
    }
    if {![llength $launch]} { error "cts: no register launches into [lmap inst $pair {$inst getName}]" }
    set target [expr {[tcl::mathfunc::min {*}$launch] - $macro_early_skew}]

    set xs {}
    set ys {}
    foreach inst $pair {
        lassign [iterm_xy [$inst findITerm clk]] x y
        lappend xs $x
        lappend ys $y
    }
    set channel_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set channel_y [expr {[tcl::mathfunc::min {*}$ys] - 1.0}]
    set mouth_y   [expr {[[[lindex $pair 0] getBBox] yMin] / double($dbu)}]

    set macro_net [odb::dbNet_create $block clk_macro_$channel_index]
    $macro_net setSigType CLOCK
    set channel_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_macro_$channel_index]
    $channel_buffer setLocation [expr {round($channel_x * $dbu)}] [expr {round($channel_y * $dbu)}]
    $channel_buffer setPlacementStatus PLACED
    [$channel_buffer findITerm Y] connect $macro_net
    foreach inst $pair {
        [$inst findITerm clk] connect $macro_net
    }

    set feed_net [odb::dbNet_create $block clk_macro_feed_$channel_index]
    $feed_net setSigType CLOCK
    [$channel_buffer findITerm A] connect $feed_net
    set tap_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_macro_tap_$channel_index]
    $tap_buffer setPlacementStatus PLACED
    [$tap_buffer findITerm Y] connect $feed_net

    lappend branches [dict create pair $pair target $target x $channel_x y $mouth_y \
        tap_buffer $tap_buffer delay $tap_delay done 0]
    incr channel_index
}

# Each round picks for every channel the tap whose arrival plus the
# branch's delay meets the target, nearest the channel mouth, then corrects
# the branch delay from the arrival measured at the macro pins
for {set round 0} {$round < 4} {incr round} {
    set pending 0
    foreach index [lsearch -all -exact [lmap branch $branches {dict get $branch done}] 0] {
        set branch [lindex $branches $index]
        set best ""
        foreach tap $taps {
            lassign $tap output arrival x y
            set distance [expr {abs($x - [dict get $branch x]) + abs($y - [dict get $branch y])}]
            set cost [expr {max(0.0, abs($arrival + [dict get $branch delay] - [dict get $branch target]) \
                            - $skew_tolerance) + $distance_weight * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $tap] }
        }
        lassign [lindex $best 1] output arrival x y
        set tap_buffer [dict get $branch tap_buffer]
        set input [$tap_buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [$output getNet]
        $tap_buffer setLocation [expr {round($x * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
        dict set branch tap $output
        dict set branch tap_arrival $arrival
        lset branches $index $branch
        incr pending
    }
    if {!$pending} break

    estimate_parasitics -placement
    foreach index [lsearch -all -exact [lmap branch $branches {dict get $branch done}] 0] {
        set branch [lindex $branches $index]
        set macro_arrival [slow_arrival [iterm_pin [[lindex [dict get $branch pair] 0] findITerm clk]]]
        dict set branch arrival $macro_arrival
        dict set branch error [expr {$macro_arrival - [dict get $branch target]}]
        dict set branch delay [expr {$macro_arrival - [dict get $branch tap_arrival]}]
        if {abs([dict get $branch error]) <= $skew_tolerance} { dict set branch done 1 }
        lset branches $index $branch
    }
}

set report [open $build_dir/reports/4_1_cts_macro_taps.rpt w]
puts $report [format "%-32s %9s %9s %9s %9s  %s" channel target_ps tap_ps macro_ps error_ps tap]
foreach branch $branches {
    set names [join [lmap inst [dict get $branch pair] {regsub {\.u_macro$} [$inst getName] {}}] +]
    puts $report [format "%-32s %9.1f %9.1f %9.1f %9.1f  %s" $names [dict get $branch target] \
        [dict get $branch tap_arrival] [dict get $branch arrival] [dict get $branch error] \
        [[[dict get $branch tap] getInst] getName]]
    if {![dict get $branch done]} {
        puts "cts: WARNING $names clocked [format %.1f [dict get $branch error]] ps from its target"
    }
}
close $report
puts [exec cat $build_dir/reports/4_1_cts_macro_taps.rpt]

detailed_placement
check_placement -verbose

# ============================================================================
# Scan chains along the leaves
# ============================================================================

source [file dirname [info script]]/scan_reorder.tcl
scan_reorder::run $build_dir/reports/scan_chains.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build_dir/reports/4_1_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $build_dir/reports/4_1_cts_skew.rpt
report_clock_latency -digits 1 >> $build_dir/reports/4_1_cts_skew.rpt
report_stage 4_1_cts
save_stage 4_1_cts
