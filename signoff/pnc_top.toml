# ----------------------------------------------------------------------------
# pnc_top.toml
# Sign-off configuration of the flat pnc_top block
# ----------------------------------------------------------------------------

include = ["signoff/pnc_top.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# Reading the RTL to gates for the rtl check took over 15 minutes
patience = 4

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
# Bench
# ============================================================================

# The reset runs of the test plan beyond the design's twelve: the first
# access after each reset, both resets from a random start of every
# register, and each reset in each cycle of the transfers between the clocks
[[extra_bench]]
top   = "pnc_tb"
files = ["tb/pnc_tb.sv"]

[extra_bench.plusargs]
reset_access    = "+test=reset_access"
reset_random    = "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7"
reset_crossings = "+test=reset_crossings"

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

# In functional mode the chains carry no data, but once stitched scan_in
# feeds the first flop of a chain and scan_out is driven by the last one,
# so both are timed like the stream ports (interface, Port timing)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# ============================================================================
# Layout
# ============================================================================

[vars]
flow  = "build/flow"
views = "build/views"
stage = "6_final"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/6_final.gds"

# The feed points follow the floorplan and come from flow/pdn.tcl
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "$flow/power_sources.toml"

# Hand-off views of the block, written by make views from the final database
[[rebuilt]]
committed = "views/pnc_top.lef"
built     = "$views/pnc_top.lef"

[[rebuilt]]
committed = "views/pnc_top_pins.txt"
built     = "$views/pnc_top_pins.txt"

[[rebuilt]]
committed = "views/pnc_top_ss.lib"
built     = "$views/pnc_top_ss.lib"

[[rebuilt]]
committed = "views/pnc_top_ff.lib"
built     = "$views/pnc_top_ff.lib"

# ============================================================================
# Structure
# ============================================================================

# Every APB access completes in its first access phase (interface, APB)
[[allow]]
what   = "constant_output"
names  = ["pready"]
reason = "the register bank inserts no wait states, so pready is tied high"

# Register fields occupy byte lanes 0 and 1 only, and pprot is ignored
# (interface, register map)
[[allow]]
what   = "unread_input"
names  = ["pprot", "pstrb[2]", "pstrb[3]", "pwdata[2]", "pwdata[3]", "pwdata[5]", "pwdata[6]",
          "pwdata[7]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]",
          "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
          "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
          "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register bit is stored for these write-data bits, strobes and protection bits"

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# Four-phase handshake levels, each into a two-flop synchronizer, and the
# core-ready level read by the status register
#
# Names are the final netlist's. Synthesis names each flop after the net on
# its output, which is the parent's net where the register drives a port of
# its module (u_regs.u_config_send.data_hold is u_regs.config_hold).
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_need", "u_regs.config_acknowledge", "u_regs.config_request",
          "u_regs.status_acknowledge", "u_regs.status_request", "core_rst_n"]
reason = "single-bit levels that change only when the other side has seen the last change"

# Data held by the sending side from its request until the acknowledge returns
[[crossing]]
scheme = "qualified"
from   = ["u_regs.status_hold"]
to     = ["u_regs.status_copy"]
reason = "status words are held stable while the synchronized request loads them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_hold"]
to     = ["config_mod", "config_offset", "config_spacing"]
reason = "configuration words are held stable while the synchronized request loads them"

# The stitch puts a lockup latch where a chain passes from pclk to clk flops
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) between chain segments of different clocks"
