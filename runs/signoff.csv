name,figure,value
pnc_top,bench_lanes,1
pnc_top,bench_latency_cycles,4400
pnc_top,bench_symbol_cycles,7024
pnc_top,latency_margin_cycles,168
pnc_top,latency_spread_cycles,0
pnc_top,synth_cells,94116
