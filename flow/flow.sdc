# ============================================================================
# flow.sdc
# Functional constraints as the flow stages read them
# ============================================================================

source constraints/func.sdc

# Repair skips nets held by case analysis, which left scan_en unbuffered on
# every scan flop. The flow times the test ports as data, so the SE tree is
# buffered and shift paths get hold repair. Sign-off holds them per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Setup from the test ports is judged by sign-off at the 10 ns shift clock.
# Timed here at the 1 ns core clock, the SE tree of 19,000 scan flops set the
# worst slack of the stages it reaches, so only hold is kept in the flow.
set_false_path -setup -from [get_ports {scan_en test_mode}]
