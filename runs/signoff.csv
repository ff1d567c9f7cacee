name,figure,value
kalinite_dpd,bench_cycles,6176
kalinite_dpd,bench_latency_cycles,16
kalinite_dpd,bench_samples_per_cycle,4
kalinite_dpd,cell_area_um2,7401.52
kalinite_dpd,core_area_um2,18941.5
kalinite_dpd,die_area_um2,19550
kalinite_dpd,excepted_endpoints,654
kalinite_dpd,exceptions,24
kalinite_dpd,hold_slack_ns,0.005168
kalinite_dpd,max_delays_ns,0.8889
kalinite_dpd,period_ns,0.8889
kalinite_dpd,power_mw,74.2647
kalinite_dpd,setup_slack_ns,0.011919
kalinite_dpd,synth_cells,54192
kalinite_dpd,timed_endpoints,22883
kalinite_dpd,wire_length_um,255315
kalinite_dpd-eco,bench_cycles,6176
kalinite_dpd-eco,bench_latency_cycles,16
kalinite_dpd-eco,bench_samples_per_cycle,4
kalinite_dpd-eco,cell_area_um2,7417.47
kalinite_dpd-eco,core_area_um2,18941.5
kalinite_dpd-eco,die_area_um2,19550
kalinite_dpd-eco,excepted_endpoints,654
kalinite_dpd-eco,exceptions,24
kalinite_dpd-eco,hold_slack_ns,0.012553
kalinite_dpd-eco,max_delays_ns,0.8889
kalinite_dpd-eco,period_ns,0.8889
kalinite_dpd-eco,power_mw,74.2877
kalinite_dpd-eco,setup_slack_ns,0.031456
kalinite_dpd-eco,synth_cells,54192
kalinite_dpd-eco,timed_endpoints,22883
kalinite_dpd-eco,wire_length_um,255489
