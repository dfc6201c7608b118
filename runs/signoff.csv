name,figure,value
dsu_bank,bench_hit_latency_cycles,11
dsu_bank,bench_hit_stream_cycles,1034
dsu_bank,bench_peel_stream_cycles,1034
dsu_bank,cell_area_um2,2928.68
dsu_bank,core_area_um2,8398.08
dsu_bank,die_area_um2,8398.08
dsu_bank,excepted_endpoints,0
dsu_bank,exceptions,8
dsu_bank,hold_slack_ns,0.009912
dsu_bank,period_ns,1.25
dsu_bank,power_mw,30.3474
dsu_bank,setup_slack_ns,0.055389
dsu_bank,synth_cells,14878
dsu_bank,timed_endpoints,41016
dsu_bank,wire_length_um,134174
