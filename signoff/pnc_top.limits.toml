# ----------------------------------------------------------------------------
# pnc_top.limits.toml
# Sign-off limits of the Buttercup-PNC block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                          # a ceiling at twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3.0                       # static drop on each rail

[power]
macro_mw = { fakeram_256x128 = 3.0 }    # taken for each SRAM

[routing]
top_layer        = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"                 # power mesh on M8 and M9

# ============================================================================
# Clocks in functional mode
# ============================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ============================================================================
# Clocks in scan shift
# ============================================================================

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ============================================================================
# Ports in functional mode
# ============================================================================

# input streams from the abutting partition
[[timing.port]]
name      = ["s_grid_*", "s_chan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

# soft symbols to the abutting partition
[[timing.port]]
name      = ["m_sym_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]
load_ff   = 2.0

# APB4 against pclk
[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ============================================================================
# Ports in scan shift
# ============================================================================

# 40% of the 10 ns shift period each way
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Drivers and loads of the remaining ports
# ============================================================================

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Goals
# ============================================================================

# symbol spacing with input offered back to back
[[goal]]
figure = "bench_symbol_cycles"
max    = 8928

# latency within 1,400 + 3,168 / lanes cycles
[[goal]]
figure = "latency_margin_cycles"
value  = "1400 + 3168 / bench_lanes - bench_max_latency_cycles"
min    = 0

# latency constant over every run
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# frozen outline: 282.096 um x 179.280 um at 1.6:1 and 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 50574.2
