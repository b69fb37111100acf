# ----------------------------------------------------------------------------
# pnc_top.toml
# Sign-off configuration of the flat pnc_top block
# ----------------------------------------------------------------------------

include = "signoff/pnc_top.limits.toml"
design  = "design.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
