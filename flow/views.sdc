# ============================================================================
# views.sdc
# Functional constraints for the block timing models
# ============================================================================

# Times in ps, capacitances in fF

# The models are measured from the pins, so this file sets no port budget
# and no driving cell. write_timing_model adds a port's driving cell into
# every arc that starts there, the clock port's included, and the top level
# times its own drivers into these pins. Clocks, mode, derates and loads
# follow constraints/func.sdc and must change with it.

# ============================================================================
# Clocks
# ============================================================================

# No uncertainty here: the top level applies its own to every arc
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Loads
# ============================================================================

set_load 2 [get_ports {s_grid_tready s_chan_tready m_sym_tvalid m_sym_tdata[*] m_sym_tlast}]
set_load 4 [get_ports {prdata[*] pready pslverr scan_out[*]}]
