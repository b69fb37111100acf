# ============================================================================
# place_detail.tcl
# Electrical repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_1_stitch

estimate_parasitics -placement
repair_design -verbose
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring_fresh 3_2_detail
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_detail
save_stage 3_2_detail
