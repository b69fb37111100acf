# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 mesh
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 2_2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# Rails and the lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M6 and M8 both run east-west, so sparse M7 straps carry M6 up to M8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 21.6 -offset 2.0

# Mesh, power only
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The SRAM supply pins are M4 bars across the full width. M5 straps over
# each macro pick them up and land on the core M6 straps above.
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}

# The rows stop 1.08 um below the macros, so a halo of 1.08 would end on the
# last row's VSS rail and strip its vias to M5 across the whole macro row.
# The bottom halo of 0.945 ends between two rails.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo {1.08 0.945 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Bump feed points
# ============================================================================

# The SoC's flip-chip bumps are modelled as a staggered array: each rail's
# bumps sit 40 um apart in x and y, and the VDD and VSS arrays are shifted
# by a quarter pitch either way from the die centre. A bump feeds every M9
# strap of its rail under its 16 um pad, at the bump's height.
set bump_pitch 40.0
set pad_size   16.0
set die        [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set centre_x   [expr {$die_width / 2}]
set centre_y   [expr {$die_height / 2}]

proc strap_centres {net_name layer_name} {
    global block dbu
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y_low  [expr {[$box yMin] / double($dbu)}]
            set y_high [expr {[$box yMax] / double($dbu)}]
            lappend centres [list $x $y_low $y_high]
        }
    }
    return $centres
}

set sources [open $build_dir/power_sources.toml w]
puts $sources "# Bump feed points on M9 for the static IR check. Written by flow/pdn.tcl:"
puts $sources "# each rail's bumps 40 um apart, staggered by 20 um in x and y, 16 um pads."
puts $sources "\[power\]"
foreach net_name {VDD VSS} shift {0.25 -0.25} {
    set straps [strap_centres $net_name M9]
    set points {}
    set first_x [expr {$centre_x + ($shift - ceil($centre_x / $bump_pitch)) * $bump_pitch}]
    set first_y [expr {$centre_y + ($shift - ceil($centre_y / $bump_pitch)) * $bump_pitch}]
    for {set bump_x $first_x} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        if {$bump_x < $pad_size / 2 || $bump_x > $die_width - $pad_size / 2} continue
        for {set bump_y $first_y} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            if {$bump_y < $pad_size / 2 || $bump_y > $die_height - $pad_size / 2} continue
            foreach strap $straps {
                lassign $strap x y_low y_high
                if {abs($x - $bump_x) <= $pad_size / 2 && $bump_y >= $y_low && $bump_y <= $y_high} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $bump_y]
                }
            }
        }
    }
    if {![llength $points]} { error "pdn: no $net_name M9 strap under any bump" }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "Feed points on $net_name: [llength $points]"
}
close $sources

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn
