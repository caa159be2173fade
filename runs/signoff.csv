name,figure,value
roller_tcmux,bench_busy_end_ns,502972
roller_tcmux,bench_busy_start_ns,360080
roller_tcmux,bench_drain_cycles,9865
roller_tcmux,bench_idle_end_ns,533982
roller_tcmux,bench_idle_start_ns,505581
roller_tcmux,bench_punct_drain_cycles,9865
roller_tcmux,bench_strobe_to_spr_cycles,4
roller_tcmux,cell_area_um2,996606
roller_tcmux,core_area_um2,2.87097e+06
roller_tcmux,die_area_um2,2.94576e+06
roller_tcmux,excepted_endpoints,15062
roller_tcmux,exceptions,16
roller_tcmux,hold_slack_ns,0.125702
roller_tcmux,max_delays_ns,8.695
roller_tcmux,period_ns,8.695
roller_tcmux,power_mw,11.9338
roller_tcmux,setup_slack_ns,0.232701
roller_tcmux,synth_cells,105307
roller_tcmux,timed_endpoints,44413
roller_tcmux,wire_length_um,3.97698e+06
roller_tcmux_eco,bench_busy_end_ns,482243
roller_tcmux_eco,bench_busy_start_ns,345298
roller_tcmux_eco,bench_drain_cycles,9865
roller_tcmux_eco,bench_idle_end_ns,511962
roller_tcmux_eco,bench_idle_start_ns,484743
roller_tcmux_eco,bench_punct_drain_cycles,9865
roller_tcmux_eco,bench_strobe_to_spr_cycles,4
roller_tcmux_eco,cell_area_um2,996721
roller_tcmux_eco,core_area_um2,2.87097e+06
roller_tcmux_eco,die_area_um2,2.94576e+06
roller_tcmux_eco,excepted_endpoints,15062
roller_tcmux_eco,exceptions,16
roller_tcmux_eco,hold_slack_ns,0.125415
roller_tcmux_eco,max_delays_ns,8.333
roller_tcmux_eco,period_ns,8.333
roller_tcmux_eco,power_mw,12.4431
roller_tcmux_eco,setup_slack_ns,0.281561
roller_tcmux_eco,synth_cells,105307
roller_tcmux_eco,timed_endpoints,44413
roller_tcmux_eco,wire_length_um,3.97695e+06
roller_tcmux_eco_round1,bench_busy_end_ns,482243
roller_tcmux_eco_round1,bench_busy_start_ns,345298
roller_tcmux_eco_round1,bench_drain_cycles,9865
roller_tcmux_eco_round1,bench_idle_end_ns,511962
roller_tcmux_eco_round1,bench_idle_start_ns,484743
roller_tcmux_eco_round1,bench_punct_drain_cycles,9865
roller_tcmux_eco_round1,bench_strobe_to_spr_cycles,4
roller_tcmux_eco_round1,cell_area_um2,996717
roller_tcmux_eco_round1,core_area_um2,2.87097e+06
roller_tcmux_eco_round1,die_area_um2,2.94576e+06
roller_tcmux_eco_round1,excepted_endpoints,15062
roller_tcmux_eco_round1,exceptions,16
roller_tcmux_eco_round1,hold_slack_ns,0.125435
roller_tcmux_eco_round1,max_delays_ns,8.333
roller_tcmux_eco_round1,period_ns,8.333
roller_tcmux_eco_round1,power_mw,12.4432
roller_tcmux_eco_round1,setup_slack_ns,0.281592
roller_tcmux_eco_round1,synth_cells,105307
roller_tcmux_eco_round1,timed_endpoints,44413
roller_tcmux_eco_round1,wire_length_um,3.97693e+06
