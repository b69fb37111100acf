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

# The solve stops at an overflow of 0.15 instead of the tool's 0.10. On
# this netlist the overflow turns up again below 0.13 and the wire length
# grows by a third (run real_route_11). A density penalty that grows by at
# most 3% an iteration converges to 0.10, but with the module clock gates
# about 100 um from their enable logic, and the tree repair then stopped
# on a resizer error with hold misses it could not mend. Stopped at 0.15,
# the detailed placer spreads the rest, and the tree repair ended within
# 28 ps of setup and 6 ps of hold.
global_placement \
    -timing_driven \
    -routability_driven \
    -density $density \
    -overflow 0.15 \
    -force_center_initial_place

estimate_parasitics -placement
report_stage 3_1_global
save_stage 3_1_global
