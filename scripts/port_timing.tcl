# ============================================================================
# port_timing.tcl
# Stream port timing at one corner
# ============================================================================

# Run in sta. Environment: PORT_CORNER (SS or FF), PORT_SDC, PORT_LOAD (fF on
# the outputs), PORT_TABLE (written), and either PORT_NETLIST and PORT_SPEF
# for the layout or PORT_MODEL and PORT_WRAPPER for the Liberty model.
set process $::env(PORT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

suppress_msg 1212 1111

# ============================================================================
# One corner
# ============================================================================

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

if {[info exists ::env(PORT_MODEL)]} {
    read_liberty $::env(PORT_MODEL)
    read_verilog $::env(PORT_WRAPPER)
    link_design pnc_top_model
} else {
    read_verilog $::env(PORT_NETLIST)
    link_design pnc_top
    read_spef $::env(PORT_SPEF)
}
read_sdc $::env(PORT_SDC)

# ============================================================================
# Ports against the clock edge at the clk pin
# ============================================================================

# With the budgets at 0 and no uncertainty, setup is the period less the
# setup slack and hold is the negated hold slack. Clock-to-output is the
# period less the setup slack of the output, and its earliest is the hold
# slack.
set inputs  [get_ports -filter "direction == input"  {s_grid_* s_chan_*}]
set outputs [get_ports -filter "direction == output" {s_grid_* s_chan_* m_sym_*}]
if {![llength $inputs] || ![llength $outputs]} { error "port_timing: no stream ports" }
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load $::env(PORT_LOAD) $outputs

set period [get_property [get_clocks clk] period]

# A port without a path has an infinite slack, written as a dash
proc figure {offset sign slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return - }
    return [format %.3f [expr {$offset + $sign * $slack}]]
}

set table [open $::env(PORT_TABLE) w]
puts $table "# port direction edge setup hold clock_to_output_max clock_to_output_min (ps, $process)"
foreach port $inputs {
    foreach edge {rise fall} {
        set setup [figure $period -1 [get_property $port slack_max_$edge]]
        set hold  [figure 0 -1 [get_property $port slack_min_$edge]]
        puts $table "[get_name $port] input $edge $setup $hold - -"
    }
}
foreach port $outputs {
    foreach edge {rise fall} {
        set latest   [figure $period -1 [get_property $port slack_max_$edge]]
        set earliest [figure 0 1 [get_property $port slack_min_$edge]]
        puts $table "[get_name $port] output $edge - - $latest $earliest"
    }
}
close $table
puts "port_timing: [llength $inputs] inputs, [llength $outputs] outputs at $process"
