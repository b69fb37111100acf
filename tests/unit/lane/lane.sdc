# ============================================================================
# lane.sdc
# Stand-alone lane timing at the slow corner
# ============================================================================

# Times in ps

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# y, m and the job come from stager registers; g, l and W through its
# factor and weight selects
set_input_delay 100 -clock clk [get_ports {feed_y* feed_m* job_* rst_n}]
set_input_delay 300 -clock clk [get_ports {feed_g* feed_l* feed_weight*}]
set_output_delay 0  -clock clk [all_outputs]
