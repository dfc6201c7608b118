name,figure,value
dsu_bank,bench_hit_latency_cycles,11
dsu_bank,bench_hit_stream_cycles,1034
dsu_bank,bench_peel_stream_cycles,1034
dsu_bank,cell_area_um2,3024.91
dsu_bank,core_area_um2,8398.08
dsu_bank,die_area_um2,8398.08
dsu_bank,excepted_endpoints,0
dsu_bank,exceptions,8
dsu_bank,hold_slack_ns,0.009398
dsu_bank,period_ns,1.25
dsu_bank,power_mw,30.434
dsu_bank,setup_slack_ns,0.048947
dsu_bank,synth_cells,14878
dsu_bank,timed_endpoints,41016
dsu_bank,wire_length_um,136727
dsu_bank_1ghz,bench_hit_latency_cycles,11
dsu_bank_1ghz,bench_hit_stream_cycles,1034
dsu_bank_1ghz,bench_peel_stream_cycles,1034
dsu_bank_1ghz,cell_area_um2,3056.51
dsu_bank_1ghz,core_area_um2,8398.08
dsu_bank_1ghz,die_area_um2,8398.08
dsu_bank_1ghz,excepted_endpoints,0
dsu_bank_1ghz,exceptions,8
dsu_bank_1ghz,hold_slack_ns,0.007455
dsu_bank_1ghz,period_ns,1
dsu_bank_1ghz,power_mw,38.6956
dsu_bank_1ghz,setup_slack_ns,0.023525
dsu_bank_1ghz,synth_cells,14983
dsu_bank_1ghz,timed_endpoints,41016
dsu_bank_1ghz,wire_length_um,137594
dsu_top,bench_hit_latency_cycles,11
dsu_top,bench_hit_stream_cycles,1034
dsu_top,bench_peel_stream_cycles,1034
dsu_top,cell_area_um2,4147.27
dsu_top,core_area_um2,96745.9
dsu_top,die_area_um2,96745.9
dsu_top,excepted_endpoints,15053
dsu_top,exceptions,23
dsu_top,hold_slack_ns,0.013912
dsu_top,max_delays_ns,19.9375
dsu_top,period_ns,1.25
dsu_top,power_mw,260.466
dsu_top,setup_slack_ns,0.124897
dsu_top,synth_cells,21634
dsu_top,timed_endpoints,55983
dsu_top,wire_length_um,571121
dsu_top-release-1.2,bench_hit_latency_cycles,11
dsu_top-release-1.2,bench_hit_stream_cycles,1034
dsu_top-release-1.2,bench_peel_stream_cycles,1034
dsu_top-release-1.2,cell_area_um2,4152.49
dsu_top-release-1.2,core_area_um2,96745.9
dsu_top-release-1.2,die_area_um2,96745.9
dsu_top-release-1.2,excepted_endpoints,21841
dsu_top-release-1.2,exceptions,23
dsu_top-release-1.2,hold_slack_ns,0.011922
dsu_top-release-1.2,max_delays_ns,19.9375
dsu_top-release-1.2,period_ns,1.25
dsu_top-release-1.2,power_mw,252.718
dsu_top-release-1.2,setup_slack_ns,0.088578
dsu_top-release-1.2,synth_cells,21677
dsu_top-release-1.2,timed_endpoints,55593
dsu_top-release-1.2,wire_length_um,563824
dsu_top-release-1.3,bench_hit_latency_cycles,11
dsu_top-release-1.3,bench_hit_stream_cycles,1034
dsu_top-release-1.3,bench_peel_stream_cycles,1034
dsu_top-release-1.3,cell_area_um2,4152.49
dsu_top-release-1.3,core_area_um2,96745.9
dsu_top-release-1.3,die_area_um2,96745.9
dsu_top-release-1.3,excepted_endpoints,21841
dsu_top-release-1.3,exceptions,23
dsu_top-release-1.3,hold_slack_ns,0.014972
dsu_top-release-1.3,max_delays_ns,19.9375
dsu_top-release-1.3,period_ns,1.25
dsu_top-release-1.3,power_mw,252.718
dsu_top-release-1.3,setup_slack_ns,0.088531
dsu_top-release-1.3,synth_cells,21677
dsu_top-release-1.3,timed_endpoints,55593
dsu_top-release-1.3,wire_length_um,563827
dsu_top_1ghz,bench_hit_latency_cycles,11
dsu_top_1ghz,bench_hit_stream_cycles,1034
dsu_top_1ghz,bench_peel_stream_cycles,1034
dsu_top_1ghz,cell_area_um2,4208.39
dsu_top_1ghz,core_area_um2,96745.9
dsu_top_1ghz,die_area_um2,96745.9
dsu_top_1ghz,excepted_endpoints,15053
dsu_top_1ghz,exceptions,23
dsu_top_1ghz,hold_slack_ns,0.011274
dsu_top_1ghz,max_delays_ns,18.85
dsu_top_1ghz,period_ns,1
dsu_top_1ghz,power_mw,324.163
dsu_top_1ghz,setup_slack_ns,0.002933
dsu_top_1ghz,synth_cells,21064
dsu_top_1ghz,timed_endpoints,55983
dsu_top_1ghz,wire_length_um,565612
