# ============================================================================
# floorplan.tcl
# Outline, macro row, keep-outs, taps and pins
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 1_synth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

set site_width  0.054
set core_margin 4.32
set height_step 2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is frozen (specification, Outline of the frozen netlist): 54%
# starting utilization at 1.6:1 for the netlist of the RTL freeze, the height
# in steps of 2.16 um (8 rows, 45 M4 tracks) so that a macro whose bottom
# sits on a row boundary has its M4 pins on tracks, the width in steps of
# four sites.
set core_width  273.456
set core_height 170.640
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Outline"
puts [format "  standard cells     %10.1f um2" $cell_area]
puts [format "  macros             %10.1f um2" $macro_area]
puts [format "  core               %7.3f x %7.3f um (%.3f:1)" $core_width $core_height \
    [expr {$core_width / $core_height}]]
puts [format "  die                %7.3f x %7.3f um" $die_width $die_height]
puts [format "  utilization        %10.2f %%" [expr {100 * $utilization}]]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macro row
# ============================================================================

# Four facing pairs along the north edge, west to east. The left macro is
# mirrored so that both pin edges face the shared channel.
set macro_pairs {
    {u_sram_dec     u_sram_table}
    {u_sram_grid_a0 u_sram_grid_b0}
    {u_sram_grid_a1 u_sram_grid_b1}
    {u_sram_grid_a2 u_sram_grid_b2}
}
set pin_channel 14.0

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {^(u_sram_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
            error "unexpected macro [$inst getName]"
        }
        dict set macros $wrapper $inst
    }
}
if {[dict size $macros] != 8} {
    error "expected 8 macros, found [dict size $macros]: [dict keys $macros]"
}

set master       [[lindex [dict values $macros] 0] getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_length   [expr {8 * $macro_width + 4 * $pin_channel}]
if {$row_length > $core_width} {
    error [format "macro row of %.2f um does not fit the core width of %.2f um" $row_length $core_width]
}

# Bottom edge on the 2.16 um grid, top edge just inside the core. Each
# macro's x is on the site grid, and the backs of neighbouring pairs abut.
set core_left  $core_margin
set core_top   [expr {$core_margin + $core_height}]
set macro_y    [expr {$core_top - ceil($macro_height / $height_step) * $height_step}]
set row_start  [expr {$core_left + ($core_width - $row_length) / 2}]

proc on_sites {x} {
    global core_left site_width
    return [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
}

set left_x [on_sites $row_start]
foreach pair $macro_pairs {
    lassign $pair left right
    set right_x [on_sites [expr {$left_x + $macro_width + $pin_channel}]]
    place_macro -macro_name [[dict get $macros $left] getName] \
        -location [list $left_x $macro_y] -orientation MY
    place_macro -macro_name [[dict get $macros $right] getName] \
        -location [list $right_x $macro_y] -orientation R0
    puts [format "  %-16s MY at %8.3f %8.3f   %-16s R0 at %8.3f %8.3f   channel %.3f um" \
        $left $left_x $macro_y $right $right_x $macro_y \
        [expr {$right_x - $left_x - $macro_width}]]
    set left_x [on_sites [expr {$right_x + $macro_width}]]
}
foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Keep-outs
# ============================================================================

# Rows stop this far from every macro edge, which leaves the M4 pin
# stubs free of standard-cell pins
set macro_halo 1.08

# Soft blockage over the bottom of each pin channel and just below it, so
# that the placer leaves the mouth to the buses leaving the channel
set mouth_depth 8.64
set row_bottom  $macro_y
foreach pair $macro_pairs {
    lassign $pair left right
    set left_box  [[dict get $macros $left] getBBox]
    set right_box [[dict get $macros $right] getBBox]
    set x1 [expr {[$left_box xMax] / double($dbu)}]
    set x2 [expr {[$right_box xMin] / double($dbu)}]
    set y1 [expr {$row_bottom - $mouth_depth}]
    set y2 [expr {$row_bottom + $mouth_depth}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    puts [format "  soft blockage %8.3f %8.3f %8.3f %8.3f" $x1 $y1 $x2 $y2]
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Ports go on M5, snapped to its tracks, in the committed order
set pin_layer  M5
set pin_pitch  0.048
set pin_offset 0.012
set pin_size   [list 0.024 0.480]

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

# The pin centre lies half a pin length inside the die, which PPL reports
suppress_message PPL 70

set placed_ports [dict create]
set used_tracks  [dict create]
set order_file [open $::env(FLOW_PINS)]
while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge from to
    set names [expand_ports [lrange $line 3 end]]
    set count [llength $names]
    switch $edge {
        south { set y 0 }
        north { set y $die_height }
        default { error "pin_order: edge $edge is not south or north" }
    }
    set start [expr {$from * $die_width}]
    set span  [expr {($to - $from) * $die_width}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} { error "pin_order: no port $name" }
        if {[dict exists $placed_ports $name]} { error "pin_order: $name listed twice" }
        set x [expr {$start + ($count == 1 ? $span / 2 : $span * $index / ($count - 1))}]
        set track [expr {round(($x - $pin_offset) / $pin_pitch)}]
        while {[dict exists $used_tracks $edge,$track]} { incr track }
        dict set used_tracks $edge,$track 1
        set x [expr {$pin_offset + $track * $pin_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size $pin_size -force_to_die_boundary
        dict set placed_ports $name 1
        incr index
    }
}
close $order_file

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed_ports [$bterm getName]]} {
        error "pin_order: port [$bterm getName] has no place"
    }
}
puts "Placed [dict size $placed_ports] ports from $::env(FLOW_PINS)"

save_stage 2_1_floorplan
