# ============================================================================
# place_global.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 2_3_pdn

buffer_ports

# The target density sits a small step above the uniform spread. At 0.20
# above it (0.70) the logic packed into the middle of the south band, and
# the tree, the hold buffers and the routes then crowded there while its
# corners stayed empty (real_route_2). FLOW_DENSITY_STEP sets another step
# for an experiment.
set uniform [gpl::get_global_placement_uniform_density]
set step [expr {[info exists ::env(FLOW_DENSITY_STEP)] ? $::env(FLOW_DENSITY_STEP) : 0.05}]
set density [expr {min(0.70, $uniform + $step)}]
puts [format "Uniform density %.3f, target %.3f" $uniform $density]

# The density penalty grows by at most 3% an iteration instead of the
# tool's 5%, because at 5% the solve diverges near its end on this netlist
# (overflow rises again and wire length grows by a third).
global_placement \
    -timing_driven \
    -routability_driven \
    -density $density \
    -max_phi_coef 1.03 \
    -force_center_initial_place

estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
