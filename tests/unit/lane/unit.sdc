# ============================================================================
# unit.sdc
# Clock of a stand-alone stager or reorder run
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
