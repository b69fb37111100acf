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
