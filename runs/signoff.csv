name,figure,value
roller_tcmux,bench_busy_end_ns,494624
roller_tcmux,bench_busy_start_ns,357080
roller_tcmux,bench_drain_cycles,2408
roller_tcmux,bench_idle_end_ns,530982
roller_tcmux,bench_idle_start_ns,497233
roller_tcmux,bench_punct_drain_cycles,3013
roller_tcmux,bench_strobe_to_spr_cycles,4
roller_tcmux,cell_area_um2,1.00183e+06
roller_tcmux,core_area_um2,2.87097e+06
roller_tcmux,die_area_um2,2.94576e+06
roller_tcmux,excepted_endpoints,15534
roller_tcmux,exceptions,16
roller_tcmux,hold_slack_ns,0.109885
roller_tcmux,max_delays_ns,8.695
roller_tcmux,period_ns,8.695
roller_tcmux,power_mw,9.80799
roller_tcmux,setup_slack_ns,0.451984
roller_tcmux,synth_cells,104046
roller_tcmux,timed_endpoints,44869
roller_tcmux,wire_length_um,3.94165e+06
roller_tcmux_eco,bench_busy_end_ns,474217
roller_tcmux_eco,bench_busy_start_ns,342398
roller_tcmux_eco,bench_drain_cycles,2408
roller_tcmux_eco,bench_idle_end_ns,509062
roller_tcmux_eco,bench_idle_start_ns,476717
roller_tcmux_eco,bench_punct_drain_cycles,3013
roller_tcmux_eco,bench_strobe_to_spr_cycles,4
roller_tcmux_eco,cell_area_um2,1.00202e+06
roller_tcmux_eco,core_area_um2,2.87097e+06
roller_tcmux_eco,die_area_um2,2.94576e+06
roller_tcmux_eco,excepted_endpoints,15534
roller_tcmux_eco,exceptions,16
roller_tcmux_eco,hold_slack_ns,0.110104
roller_tcmux_eco,max_delays_ns,8.333
roller_tcmux_eco,period_ns,8.333
roller_tcmux_eco,power_mw,10.2242
roller_tcmux_eco,setup_slack_ns,0.340259
roller_tcmux_eco,synth_cells,104046
roller_tcmux_eco,timed_endpoints,44869
roller_tcmux_eco,wire_length_um,3.9416e+06
roller_tcmux_eco_round1,bench_busy_end_ns,474217
roller_tcmux_eco_round1,bench_busy_start_ns,342398
roller_tcmux_eco_round1,bench_drain_cycles,2408
roller_tcmux_eco_round1,bench_idle_end_ns,509062
roller_tcmux_eco_round1,bench_idle_start_ns,476717
roller_tcmux_eco_round1,bench_punct_drain_cycles,3013
roller_tcmux_eco_round1,bench_strobe_to_spr_cycles,4
roller_tcmux_eco_round1,cell_area_um2,1.00202e+06
roller_tcmux_eco_round1,core_area_um2,2.87097e+06
roller_tcmux_eco_round1,die_area_um2,2.94576e+06
roller_tcmux_eco_round1,excepted_endpoints,15534
roller_tcmux_eco_round1,exceptions,16
roller_tcmux_eco_round1,hold_slack_ns,0.110271
roller_tcmux_eco_round1,max_delays_ns,8.333
roller_tcmux_eco_round1,period_ns,8.333
roller_tcmux_eco_round1,power_mw,10.2242
roller_tcmux_eco_round1,setup_slack_ns,0.312967
roller_tcmux_eco_round1,synth_cells,104046
roller_tcmux_eco_round1,timed_endpoints,44869
roller_tcmux_eco_round1,wire_length_um,3.9416e+06
