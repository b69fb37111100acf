# ============================================================================
# clock_slew_tight.sdc
# Functional constraints with an unmeetable clock-path slew limit
# ============================================================================

source constraints/func.sdc

# 1 ps, below what any clock buffer can drive
set_max_transition 1 -clock_path [all_clocks]
