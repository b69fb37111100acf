# ============================================================================
# cts_repair.tcl
# Timing repair with propagated clocks
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 4_1_cts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
optimize_mirroring
check_placement -verbose

# ============================================================================
# Clock routing rule
# ============================================================================

# Twice the width and spacing on M5 to M7, where the trees are routed. The
# pin-access layers below keep the default rule.
set tech [ord::get_db_tech]
set rule_width   {}
set rule_spacing {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer  [$tech findLayer $layer_name]
    set factor [expr {$layer_name in {M5 M6 M7} ? 2 : 1}]
    lappend rule_width   $layer_name [expr {$factor * [$layer getWidth] / double($dbu)}]
    lappend rule_spacing $layer_name [expr {$factor * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_double -width $rule_width -spacing $rule_spacing
assign_ndr -ndr clock_double -all_clocks

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build_dir/reports/4_2_cts_repair_skew.rpt
report_clock_skew -hold -digits 1 >> $build_dir/reports/4_2_cts_repair_skew.rpt
report_stage 4_2_cts_repair
save_stage 4_2_cts_repair
