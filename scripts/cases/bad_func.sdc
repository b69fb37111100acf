# ============================================================================
# bad_func.sdc
# Functional constraints with two faults, for flow_gate.tcl
# ============================================================================

# The soft-symbol outputs have no output delay, so they are unconstrained
# endpoints, and one input delay names a port that does not exist.

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set core_inputs [get_ports {rst_n s_grid_tvalid s_grid_tdata[*] s_grid_tuser[*] s_grid_tlast
                            s_chan_tvalid s_chan_tdata[*] s_chan_tlast test_mode scan_en scan_in[*]}]
set apb_inputs  [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]

set_input_delay  380  -clock clk  $core_inputs
set_input_delay  4000 -clock pclk $apb_inputs
set_input_delay  380  -clock clk  [get_ports s_grid_tdata_typo]
set_output_delay 400  -clock clk  [get_ports {s_grid_tready s_chan_tready scan_out[*]}]
set_output_delay 4000 -clock pclk [get_ports {prdata[*] pready pslverr}]

set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1000  -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
