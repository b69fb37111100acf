# ============================================================================
# image.tcl
# DEF of a stage database for the placement picture
# ============================================================================

read_db $::env(IMAGE_ODB)
write_def $::env(IMAGE_DEF)
