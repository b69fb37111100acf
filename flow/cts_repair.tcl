# ============================================================================
# cts_repair.tcl
# Timing repair with propagated clocks
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 4_1_cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Lockup latches
# ============================================================================

# A lockup latch is a DLLx1 (specification, Scan and cell use), but the
# timing repair after placement may size it up (run real_place_5 left
# scan_lockup_13_1 a DLLx2). It goes back to DLLx1 here, and is kept from
# sizing by this stage's repair and the ECO's.
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
foreach inst [$block getInsts] {
    if {![regexp {^DLL} [[$inst getMaster] getName]]} continue
    if {[$inst getMaster] ne $lockup_master} {
        puts "Lockup latch [$inst getName] back from [[$inst getMaster] getName] to DLLx1"
        $inst swapMaster $lockup_master
    }
    $inst setDoNotTouch 1
    incr lockups
}
puts "Lockup latches kept at DLLx1: $lockups"

# Parasitics after the swap, which they must follow
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_design -verbose

# FLOW_REPAIR_TNS (percent of failing endpoints) bounds the run on a
# database that is far from closing. At 0 only the worst path is repaired,
# without the last pass over every endpoint.
set tns_share [expr {[info exists ::env(FLOW_REPAIR_TNS)] ? $::env(FLOW_REPAIR_TNS) : 100}]
set setup_options [expr {$tns_share == 0 ? "-skip_last_gasp" : ""}]
repair_timing -setup -repair_tns $tns_share {*}$setup_options -verbose

# The SRAM inputs need 50 ps of hold. The margin covers the step from
# placement estimates to extracted wires.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring_fresh 4_2_cts_repair
check_placement -verbose

# ============================================================================
# Clock routing rule
# ============================================================================

# Twice the spacing on M5 to M7, where the trunks are routed, at the
# default width. Every layer from M2 up is RECTONLY in the kit, and with
# twice the width as well the first detailed route of real_route_2 gave
# 15,367 'Rect Only' violations on M5 where wide wires met vias and wires of
# the default width. The rule goes on the trunk nets only, those whose
# loads are all tree buffers or clock gates. Leaf nets reach the register
# pins on M1 and keep the default rule, as do the short macro clock nets.
set tech [ord::get_db_tech]
set rule_width   {}
set rule_spacing {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer  [$tech findLayer $layer_name]
    set factor [expr {$layer_name in {M5 M6 M7} ? 2 : 1}]
    lappend rule_width   $layer_name [expr {[$layer getWidth] / double($dbu)}]
    lappend rule_spacing $layer_name [expr {$factor * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_spacing -width $rule_width -spacing $rule_spacing
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master_name]
                || ([regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
            incr tree_loads
        }
    }
    if {$loads && $loads == $tree_loads} {
        assign_ndr -ndr clock_spacing -net [$net getName]
        incr trunks
    }
}
puts "Clock rule on $trunks trunk nets"

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build_dir/reports/4_2_cts_repair_skew.rpt
report_clock_skew -hold -digits 1 >> $build_dir/reports/4_2_cts_repair_skew.rpt
report_stage 4_2_cts_repair
save_stage 4_2_cts_repair
