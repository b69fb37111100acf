# ============================================================================
# scan_swap.tcl
# Scan flop swap and clock-gate test enables
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Flop swap
# ============================================================================

# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt under the same name. Both
# give QN, so the function is unchanged and each chain inverts at every flop.
# Until the chains are stitched, SI takes the flop's own QN, so a shift holds
# the state and the QN load already counts the next flop's SI.
set swapped [dict create]
set kept    {}
set report  [open $build_dir/reports/scan_swap.rpt w]
puts $report [format "%-12s %-24s %s" clock master instance]

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[regexp {^ICG} $master_name]} continue
    if {[regexp {^DFFASRHQNx1_} $master_name]} {
        lappend kept [$inst getName]
        continue
    }
    if {[regexp {^SDFH} $master_name]} continue
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }

    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name  [$inst getName]
    set data  [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $out
    [$scan_inst findITerm SE]  connect $scan_enable
    [$scan_inst findITerm SI]  connect $out
    dict incr swapped [$scan_master getName]
    puts $report [format "%-12s %-24s %s" [$clock getName] [$scan_master getName] $name]
}
close $report

puts "Scan flops"
dict for {master count} $swapped {
    puts [format "  %-24s %6d" $master $count]
}
puts "Left out of the chains (reset synchronizers)"
foreach name $kept {
    puts "  $name"
}

# ============================================================================
# Clock-gate test enables
# ============================================================================

# Synthesis tied the enable of a few gates high. OpenSTA passes no clock edge
# through such a gate, which would leave its registers untimed and stop the
# trim below, so the gate is removed and its registers take its clock. This is done
# here, before placement, so that placement and repair time those registers.
set bypassed_gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set enable_net [[$inst findITerm ENA] getNet]
    set tie ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIEHI} [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $clock_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated_net
    if {[llength [$enable_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $enable_net
    }
    incr bypassed_gates
}
puts "Clock gates with a tied enable removed: $bypassed_gates"

# Yosys ties SE of its gates low, and a gate whose enable comes from a scan
# flop would then drop clock edges during shift.
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
}
puts "Clock gates with SE on scan_en: $gates"

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
puts "Unloaded tie cells removed: $removed"

save_stage 2_2_scan
