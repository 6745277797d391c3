name,figure,value
scb_channel,bench_beat_per_kcycle,1000
scb_channel,bench_cycles,10281
scb_channel,bench_insert_per_kcycle,1000
scb_channel,bench_lookup_per_kcycle,501
scb_channel,cell_area_um2,3985.36
scb_channel,core_area_um2,11798
scb_channel,die_area_um2,12376
scb_channel,excepted_endpoints,0
scb_channel,exceptions,3
scb_channel,hold_slack_ns,0.008537
scb_channel,period_ns,1
scb_channel,power_mw,49.1941
scb_channel,setup_slack_ns,0.01175
scb_channel,synth_cells,20653
scb_channel,timed_endpoints,26110
scb_channel,wire_length_um,246536
scb_channel_final,bench_beat_per_kcycle,1000
scb_channel_final,bench_cycles,10281
scb_channel_final,bench_insert_per_kcycle,1000
scb_channel_final,bench_lookup_per_kcycle,501
scb_channel_final,cell_area_um2,3963.7
scb_channel_final,core_area_um2,11835.1
scb_channel_final,die_area_um2,12376
scb_channel_final,excepted_endpoints,0
scb_channel_final,exceptions,3
scb_channel_final,hold_slack_ns,0.008133
scb_channel_final,period_ns,1
scb_channel_final,power_mw,49.086
scb_channel_final,setup_slack_ns,0.010721
scb_channel_final,synth_cells,20653
scb_channel_final,timed_endpoints,26062
scb_channel_final,wire_length_um,238114
scb_top,bench_beat_per_kcycle,1000
scb_top,bench_cycles,10281
scb_top,bench_insert_per_kcycle,1000
scb_top,bench_lookup_per_kcycle,501
scb_top,cell_area_um2,5260.89
scb_top,core_area_um2,133318
scb_top,die_area_um2,135005
scb_top,excepted_endpoints,460
scb_top,exceptions,13
scb_top,hold_slack_ns,0.005991
scb_top,max_delays_ns,1
scb_top,multicycles,3
scb_top,period_ns,1
scb_top,power_mw,398.97
scb_top,setup_slack_ns,0.001752
scb_top,synth_cells,14398
scb_top,timed_endpoints,36234
scb_top,wire_length_um,720880
scb_top_final,bench_beat_per_kcycle,1000
scb_top_final,bench_cycles,10281
scb_top_final,bench_insert_per_kcycle,1000
scb_top_final,bench_lookup_per_kcycle,501
scb_top_final,cell_area_um2,5104.97
scb_top_final,core_area_um2,129330
scb_top_final,die_area_um2,130985
scb_top_final,excepted_endpoints,460
scb_top_final,exceptions,13
scb_top_final,hold_slack_ns,0.009731
scb_top_final,max_delays_ns,1
scb_top_final,multicycles,3
scb_top_final,period_ns,1
scb_top_final,power_mw,397.596
scb_top_final,setup_slack_ns,0.015682
scb_top_final,synth_cells,14398
scb_top_final,timed_endpoints,36234
scb_top_final,wire_length_um,707074
