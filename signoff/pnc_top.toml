# ----------------------------------------------------------------------------
# pnc_top.toml
# Sign-off configuration of the flat pnc_top block
# ----------------------------------------------------------------------------

include = ["signoff/pnc_top.limits.toml", "signoff/power_sources.toml"]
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

# ============================================================================
# Resets at the boundary
# ============================================================================

# rst_n comes from a clk flop of the SoC's reset controller (specification,
# Resets), so it carries a budget and its paths to the stream handshakes are timed
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name     = ["presetn"]
modes    = ["func"]
input_ns = [0.0, 4.0]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# ============================================================================
# Layout
# ============================================================================

[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$stage.odb"
gds   = "build/flow/6_final.gds"

# The feed points follow the floorplan and come from flow/pdn.tcl
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/flow/power_sources.toml"
