name,figure,value
pnc_top,bench_lanes,1
pnc_top,bench_latency_cycles,4400
pnc_top,bench_symbol_cycles,7024
pnc_top,cell_area_um2,17788
pnc_top,core_area_um2,46662.5
pnc_top,die_area_um2,50574.2
pnc_top,excepted_endpoints,335
pnc_top,exceptions,9
pnc_top,hold_slack_ns,0.003736
pnc_top,latency_margin_cycles,168
pnc_top,latency_spread_cycles,0
pnc_top,max_delays_ns,11
pnc_top,period_ns,1
pnc_top,power_mw,66.5138
pnc_top,setup_slack_ns,0.012762
pnc_top,synth_cells,96933
pnc_top,timed_endpoints,86518
pnc_top,wire_length_um,859333
