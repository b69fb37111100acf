# ============================================================================
# finish.tcl
# Fill check, final views and extracted timing
# ============================================================================

set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
load_stage 5_3_eco

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Decaps and fillers went in before detailed routing. Any gap left after
# that is closed with plain fillers, which carry no metal.
proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set fill_before [fill_count]
set fill_cells {}
foreach flavour {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
puts "Fill cells: $fill_before from routing, [expr {[fill_count] - $fill_before}] added now"
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

# Written before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# ============================================================================
# Extracted timing
# ============================================================================

# The kit has one RC set, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

report_stage 6_final
report_power -corner slow > $build_dir/reports/6_final_power.rpt
