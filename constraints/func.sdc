# ============================================================================
# func.sdc
# Functional mode constraints of pnc_top
# ============================================================================

# Times in ps, capacitances in fF

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Test mode off, so the SRAM enables and test muxes take the functional path
set_case_analysis 0 [get_ports test_mode]

# Scan shift off, so every scan flop takes D and every clock gate its enable
set_case_analysis 0 [get_ports scan_en]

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

set grid_inputs   [get_ports {s_grid_tvalid s_grid_tdata[*] s_grid_tuser[*] s_grid_tlast}]
set chan_inputs   [get_ports {s_chan_tvalid s_chan_tdata[*] s_chan_tlast}]
set stream_ready  [get_ports {s_grid_tready s_chan_tready}]
set sym_outputs   [get_ports {m_sym_tvalid m_sym_tdata[*] m_sym_tlast}]
set apb_inputs    [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs   [get_ports {prdata[*] pready pslverr}]
set test_inputs   [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 2 [concat $stream_ready $sym_outputs]
set_load 4 [concat $apb_outputs $test_outputs]

# ============================================================================
# clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Grid and channel-table streams from the abutting partition
set_input_delay  {*}$core_edge -max 380 [concat $grid_inputs $chan_inputs]
set_input_delay  {*}$core_edge -min 0   [concat $grid_inputs $chan_inputs]

# Stream handshakes and soft symbols to the abutting partition
set_output_delay {*}$core_edge -max 400 [concat $stream_ready $sym_outputs]
set_output_delay {*}$core_edge -min 0   [concat $stream_ready $sym_outputs]

# rst_n is launched by a clk flop of the reset controller. It reaches the
# handshake outputs through the reset-gating AND, so it has a real budget.
set_input_delay  {*}$core_edge -max 300 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports rst_n]

# Test ports carry no functional data here. After stitching, scan_out is
# driven by the last flop of a chain and is timed like any core output.
set_input_delay  {*}$core_edge -max 400 $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs
set_output_delay {*}$core_edge -max 400 $test_outputs
set_output_delay {*}$core_edge -min 0   $test_outputs

# ============================================================================
# pclk interfaces
# ============================================================================

set apb_edge [at_mean_arrival pclk]

# APB4, 4 ns each way
set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# presetn comes from a pclk flop of the reset controller
set_input_delay  {*}$apb_edge -max 4000 [get_ports presetn]
set_input_delay  {*}$apb_edge -min 0    [get_ports presetn]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# The two clocks are asynchronous and cross only through synchronizers and
# four-phase handshakes. Each crossing is bounded by the capturing period,
# without the trees' latencies, so that data never lags its qualifier by
# more than one capturing cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000  -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between unrelated edges, and the first stage of each
# synchronizer absorbs any early arrival.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
