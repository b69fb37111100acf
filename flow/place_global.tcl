# ============================================================================
# place_global.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 2_3_pdn

buffer_ports

# Standard cells alone fill about a third of the free core, so the target
# density sits a fixed step above the uniform spread to keep logic compact.
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {min(0.70, $uniform + 0.20)}]
puts [format "Uniform density %.3f, target %.3f" $uniform $density]

global_placement \
    -timing_driven \
    -routability_driven \
    -density $density \
    -force_center_initial_place

estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
