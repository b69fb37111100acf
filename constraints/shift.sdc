# ============================================================================
# shift.sdc
# Scan shift mode constraints of pnc_top
# ============================================================================

# Times in ps, capacitances in fF

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks from one 100 MHz shift clock, so they are
# timed together and lockup latches cover the skew where a chain changes tree.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Test mode on, so the SRAMs are held disabled
set_case_analysis 1 [get_ports test_mode]

# Shift on, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Crossings between pclk and clk
# ============================================================================

# Both clocks come from the one shift clock here, so the scan links that
# change tree through a lockup latch are timed like any other, on SI pins.
# The functional crossings from pclk end on D pins of clk's scan flops (the
# synchronizers' first stages and the handshakes' data registers). With
# scan_en held at 1 no scan flop samples D in this mode, and in function the
# same paths are asynchronous, bounded by set_max_delay with their hold
# removed (func.sdc). Their hold is removed here too; setup keeps the period.
set_false_path -hold -from [get_clocks pclk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its own arcs carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ============================================================================
# Drivers and loads
# ============================================================================

set apb_inputs    [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs   [get_ports {prdata[*] pready pslverr}]
set core_inputs   [get_ports {rst_n s_grid_tvalid s_grid_tdata[*] s_grid_tuser[*] s_grid_tlast
                              s_chan_tvalid s_chan_tdata[*] s_chan_tlast
                              test_mode scan_en scan_in[*]}]
set core_outputs  [get_ports {s_grid_tready s_chan_tready m_sym_tvalid m_sym_tdata[*] m_sym_tlast
                              scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every output carries 4 fF in shift, the streams included
set_load 4 [all_outputs]

# ============================================================================
# clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Streams, test ports and rst_n, 40% of the shift period each way
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ============================================================================
# pclk interfaces
# ============================================================================

set apb_edge [at_mean_arrival pclk]

# APB4 and presetn, 40% of the shift period each way
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs
