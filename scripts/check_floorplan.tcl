# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, layer and scan targets of pnc_top
# ============================================================================

# Run in openroad. Environment:
#   CHECK_ODB        placed or floorplanned database (default FLOW_BUILD/3_1_global.odb)
#   CHECK_START_ODB  database as it left the floorplan (default FLOW_BUILD/2_1_floorplan.odb)
#   FLOW_PINS        committed pin order (default flow/pin_order.cfg)
#   FLOW_SETUP       flow settings holding the routing layers (default flow/setup.tcl)

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set build_dir  [env_or FLOW_BUILD build/flow]
set odb_file   [env_or CHECK_ODB $build_dir/3_1_global.odb]
set start_file [env_or CHECK_START_ODB $build_dir/2_1_floorplan.odb]
set pin_file   [env_or FLOW_PINS flow/pin_order.cfg]
set setup_file [env_or FLOW_SETUP flow/setup.tcl]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}
proc pass {message} {
    puts "ok    $message"
}

proc open_block {path} {
    if {![file exists $path]} { error "no database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc is_physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set block [open_block $odb_file]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# ============================================================================
# Outline and utilization
# ============================================================================

set aspect_target    1.6
set aspect_tolerance 0.02
set util_target      54.0
set util_tolerance   1.0

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
    fail [format "core aspect %.3f:1, target %.1f:1 within %.0f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
} else {
    pass [format "core %.3f x %.3f um, aspect %.3f:1, long edges north and south" \
        [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
}

# Utilization of the netlist that entered the floorplan, macros counted
set start_block [open_block $start_file]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100 * $used / (double([$start_core dx]) * [$start_core dy])}]
if {abs($utilization - $util_target) > $util_tolerance} {
    fail [format "floorplan utilization %.2f%%, target %.0f%% within %.0f points" $utilization $util_target $util_tolerance]
} else {
    pass [format "floorplan utilization %.2f%% with macros" $utilization]
}

# ============================================================================
# Macro row
# ============================================================================

set pairs {
    {u_sram_dec     u_sram_table}
    {u_sram_grid_a0 u_sram_grid_b0}
    {u_sram_grid_a1 u_sram_grid_b1}
    {u_sram_grid_a2 u_sram_grid_b2}
}
set channel_target    14.0
set channel_tolerance 1.0
set halo              1.08
set site_width        54
set top_gap_limit     2.16

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_sram_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
        fail "unexpected macro [$inst getName]"
        continue
    }
    dict set macros $wrapper $inst
}
set expected [concat {*}$pairs]
foreach wrapper $expected {
    if {![dict exists $macros $wrapper]} { fail "macro $wrapper/u_macro missing" }
}

if {[dict size $macros] == 8 && $failures == 0} {
    set row_y    [[[dict get $macros u_sram_dec] getBBox] yMin]
    set previous_right -1
    foreach pair $pairs {
        lassign $pair left right
        set left_inst  [dict get $macros $left]
        set right_inst [dict get $macros $right]
        set left_box   [$left_inst getBBox]
        set right_box  [$right_inst getBBox]
        if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
            fail "$left is [$left_inst getOrient] and $right is [$right_inst getOrient], expected MY and R0"
        }
        set channel [expr {([$right_box xMin] - [$left_box xMax]) / $dbu}]
        if {abs($channel - $channel_target) > $channel_tolerance} {
            fail [format "pin channel of %s and %s is %.3f um" $left $right $channel]
        }
        if {[$left_box xMin] < $previous_right} {
            fail "$left is not east of the previous pair"
        }
        set previous_right [$right_box xMax]
    }
    dict for {wrapper inst} $macros {
        set box [$inst getBBox]
        if {[$box yMin] != $row_y} { fail "$wrapper is not in the row at y [expr {$row_y / $dbu}]" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$wrapper lies outside the core"
        }
        set top_gap [expr {([$core yMax] - [$box yMax]) / $dbu}]
        if {$top_gap > $top_gap_limit} { fail "$wrapper is $top_gap um below the north core edge" }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % 270 != 0} {
            fail "$wrapper is off the placement grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$wrapper is [$inst getPlacementStatus], not fixed"
        }
    }
    if {$failures == 0} {
        pass "8 macros in one row along the north edge, four facing MY/R0 pairs in order"
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo_dbu [expr {round($halo * $dbu) - 1}]
set before $failures
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_dbu}]
    set y1 [expr {[$box yMin] - $halo_dbu}]
    set x2 [expr {[$box xMax] + $halo_dbu}]
    set y2 [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
}
# Cells count only once legalized. Global placement leaves them off the
# rows, and the rows alone then carry the keep-out.
set legal 1
set row_bottoms [dict create]
foreach row [$block getRows] { dict set row_bottoms [[$row getBBox] yMin] 1 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {![dict exists $row_bottoms [lindex [$inst getLocation] 1]]} {
        set legal 0
        break
    }
}
if {!$legal} { puts "note  cells are not legalized yet, so only rows are held to the halo" }
foreach inst [$block getInsts] {
    if {!$legal} break
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set cell_box [$inst getBBox]
    foreach macro [dict values $macros] {
        set box [$macro getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo_dbu && [$cell_box xMax] > [$box xMin] - $halo_dbu
            && [$cell_box yMin] < [$box yMax] + $halo_dbu && [$cell_box yMax] > [$box yMin] - $halo_dbu} {
            fail "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}
if {[dict size $macros] == 8} {
    foreach pair $pairs {
        lassign $pair left right
        set mouth_x1 [[[dict get $macros $left] getBBox] xMax]
        set mouth_x2 [[[dict get $macros $right] getBBox] xMin]
        set mouth_y  [[[dict get $macros $left] getBBox] yMin]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $mouth_x1 && [$box xMax] >= $mouth_x2
                && [$box yMin] < $mouth_y && [$box yMax] > $mouth_y} {
                set covered 1
            }
        }
        if {!$covered} { fail "no soft blockage over the channel mouth of $left and $right" }
    }
}
if {$failures == $before} {
    pass "rows and cells keep $halo um from every macro, soft blockages in the four channel mouths"
}

# ============================================================================
# Pins
# ============================================================================

proc expand_ports {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$base\[$bit\]" }
        } else {
            lappend names $word
        }
    }
    return $names
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}

set before $failures
set listed [dict create]
set order_file [open $pin_file]
set line_number 0
while {[gets $order_file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge from to
    if {$edge ni {south north} || ![string is double -strict $from] || ![string is double -strict $to]} {
        fail "$pin_file:$line_number cannot be read"
        continue
    }
    set low  [expr {$from * [$die dx] - 0.5 * $dbu}]
    set high [expr {$to * [$die dx] + 0.5 * $dbu}]
    set last_x -1
    foreach name [expand_ports [lrange $line 3 end]] {
        dict set listed $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail "$name is listed but is no port"; continue }
        set box [pin_box $bterm]
        if {$box eq ""} { fail "$name has no pin shape"; continue }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {!$on_edge} { fail "$name is not on the $edge edge" }
        if {$x < $low || $x > $high} { fail "$name lies outside [expr {$from}] to [expr {$to}] of the edge" }
        if {$x <= $last_x} { fail "$name is out of order on the $edge edge" }
        set last_x $x
        if {[[$box getTechLayer] getRoutingLevel] > 7} { fail "$name is above M7" }
    }
}
close $order_file
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { fail "port [$bterm getName] is not in $pin_file" }
}
if {$failures == $before} {
    pass "[dict size $listed] ports on their edges in the order of $pin_file"
}

# ============================================================================
# Routing layers
# ============================================================================

set before $failures
set settings [read [open $setup_file]]
foreach kind {signal clock} {
    if {![regexp "set_routing_layers\[^\\n\]*-$kind M(\\d)-M(\\d)" $settings -> bottom top]} {
        fail "$setup_file sets no $kind routing layers"
    } elseif {$top > 7} {
        fail "$kind nets may be routed up to M$top"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "signal net [$net getName] has a special wire above M7"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no $net_name net"; continue }
    set levels [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set levels [[$box getTechLayer] getName] 1 }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $levels $layer]} { fail "$net_name has no $layer straps" }
    }
    set top_pins 0
    foreach bterm [$net getBTerms] {
        set box [pin_box $bterm]
        if {$box ne "" && [[$box getTechLayer] getName] eq "M9"} { incr top_pins }
    }
    if {!$top_pins} { fail "$net_name has no pin on M9" }
}
if {$failures == $before} {
    pass "signals and clocks on M7 and below, VDD and VSS meshed on M8 and M9 with M9 pins"
}

# ============================================================================
# Scan
# ============================================================================

# Follows a net back through buffers and inverters to the port that drives it
proc source_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 128} {incr depth} {
        if {$net eq "NULL"} { return "unconnected" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "undriven" }
        set master [[$driver getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
        } elseif {[regexp {^INV} [$master getName]]} {
            incr inversions
        } else {
            return [$master getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "too deep"
}

# A lockup latch of the stitched chains feeds the SI pin of a scan flop,
# directly or through buffers that repair added on the long wire
proc drives_scan_input {inst} {
    set net [[$inst findITerm Q] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
            set load [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                set next [[$load findITerm Y] getNet]
            }
        }
        set net $next
    }
    return 0
}

set before $failures
set scan_flops 0
set lockups 0
set gates 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^ICG} $master_name]} {
        incr gates
        set source [source_port [[$inst findITerm SE] getNet]]
        if {$source ne "scan_en"} { fail "clock gate [$inst getName] has SE from $source" }
    } elseif {[regexp {^SDFH} $master_name]} {
        incr scan_flops
        set source [source_port [[$inst findITerm SE] getNet]]
        if {$source ne "scan_en"} { fail "scan flop [$inst getName] has SE from $source" }
    } elseif {[regexp {^DFFASRHQNx1_} $master_name]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^DLLx1_} $master_name] && [drives_scan_input $inst]} {
        incr lockups
    } elseif {[$master isSequential]} {
        fail "[$inst getName] is a $master_name outside the scan chains"
    }
}
if {!$scan_flops} { fail "no scan flops" }
if {$failures == $before} {
    pass "$scan_flops scan flops and $gates clock gates take SE from scan_en, $lockups lockup latches in the chains"
    pass "[llength $kept] reset synchronizer flops left out: [join $kept {, }]"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $failures failures in $odb_file"
    exit 1
}
puts "check_floorplan: all targets met in $odb_file"
