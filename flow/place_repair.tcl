# ============================================================================
# place_repair.tcl
# Setup repair after placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_2_detail

# Lockup latches stay DLLx1 (specification, Scan and cell use)
set lockups [get_cells -quiet scan_lockup_*]
set_dont_touch $lockups

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
unset_dont_touch $lockups

detailed_placement
optimize_mirroring_fresh 3_3_repair
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_repair
save_stage 3_3_repair
