# ============================================================================
# check_reset_paths.tcl
# Slack from rst_n to the gated handshake outputs
# ============================================================================

# OpenSTA leaves preset and clear arcs out by default, which hides the path
# from rst_n through the synchronizer's asynchronous clear to the gated outputs.
source flow/setup.tcl
set ::env(FLOW_SDC) constraints/func.sdc

# A stage by name from FLOW_BUILD, or any database by CHECK_ODB. With a
# clock tree the SDC times the ports against the propagated clocks.
if {[info exists ::env(CHECK_ODB)]} {
    set build_dir [file dirname $::env(CHECK_ODB)]
    set stage [file rootname [file tail $::env(CHECK_ODB)]]
} else {
    set stage $::env(CHECK_STAGE)
}
set ::clock_tree_built [regexp {^[456]_} $stage]
load_stage $stage
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set sta_preset_clear_arcs_enabled 1
puts "Reset paths of $stage, clock tree $::clock_tree_built"

set failed 0
foreach output {s_grid_tready s_chan_tready m_sym_tvalid} {
    set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $output] -path_delay max -corner slow]
    if {[llength $paths] == 0} {
        puts "FAIL  $output: no timed path from rst_n"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0} {
        puts [format "FAIL  %-14s slack %.1f ps from rst_n" $output $slack]
        set failed 1
    } else {
        puts [format "ok    %-14s slack %.1f ps from rst_n" $output $slack]
    }
}

if {$failed} {
    puts "check_reset_paths: failed"
    exit 1
}
puts "check_reset_paths: passed"
