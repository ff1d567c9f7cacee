name,figure,value
kalinite_dpd,bench_cycles,6176
kalinite_dpd,bench_latency_cycles,16
kalinite_dpd,bench_samples_per_cycle,4
kalinite_dpd,cell_area_um2,7377.26
kalinite_dpd,core_area_um2,18941.5
kalinite_dpd,die_area_um2,19550
kalinite_dpd,excepted_endpoints,654
kalinite_dpd,exceptions,24
kalinite_dpd,hold_slack_ns,0.003328
kalinite_dpd,max_delays_ns,0.8889
kalinite_dpd,period_ns,0.8889
kalinite_dpd,power_mw,74.8973
kalinite_dpd,setup_slack_ns,0.035091
kalinite_dpd,synth_cells,53977
kalinite_dpd,timed_endpoints,22874
kalinite_dpd,wire_length_um,264223
kalinite_dpd-eco,bench_cycles,6176
kalinite_dpd-eco,bench_latency_cycles,16
kalinite_dpd-eco,bench_samples_per_cycle,4
kalinite_dpd-eco,cell_area_um2,7391.04
kalinite_dpd-eco,core_area_um2,18941.5
kalinite_dpd-eco,die_area_um2,19550
kalinite_dpd-eco,excepted_endpoints,654
kalinite_dpd-eco,exceptions,24
kalinite_dpd-eco,hold_slack_ns,0.014852
kalinite_dpd-eco,max_delays_ns,0.8889
kalinite_dpd-eco,period_ns,0.8889
kalinite_dpd-eco,power_mw,74.9217
kalinite_dpd-eco,setup_slack_ns,0.035065
kalinite_dpd-eco,synth_cells,53977
kalinite_dpd-eco,timed_endpoints,22874
kalinite_dpd-eco,wire_length_um,264383
kalinite_dpd_40g-base,bench_cycles,6176
kalinite_dpd_40g-base,bench_latency_cycles,16
kalinite_dpd_40g-base,bench_samples_per_cycle,4
kalinite_dpd_40g-base,cell_area_um2,7474.45
kalinite_dpd_40g-base,core_area_um2,18941.5
kalinite_dpd_40g-base,die_area_um2,19550
kalinite_dpd_40g-base,excepted_endpoints,650
kalinite_dpd_40g-base,exceptions,24
kalinite_dpd_40g-base,hold_slack_ns,0.004155
kalinite_dpd_40g-base,max_delays_ns,0.8
kalinite_dpd_40g-base,period_ns,0.8
kalinite_dpd_40g-base,power_mw,83.9761
kalinite_dpd_40g-base,setup_slack_ns,0.025975
kalinite_dpd_40g-base,synth_cells,54447
kalinite_dpd_40g-base,timed_endpoints,22875
kalinite_dpd_40g-base,wire_length_um,260595
kalinite_dpd_40g-eco,bench_cycles,6176
kalinite_dpd_40g-eco,bench_latency_cycles,16
kalinite_dpd_40g-eco,bench_samples_per_cycle,4
kalinite_dpd_40g-eco,cell_area_um2,7468.91
kalinite_dpd_40g-eco,core_area_um2,18941.5
kalinite_dpd_40g-eco,die_area_um2,19550
kalinite_dpd_40g-eco,excepted_endpoints,650
kalinite_dpd_40g-eco,exceptions,24
kalinite_dpd_40g-eco,hold_slack_ns,0.014492
kalinite_dpd_40g-eco,max_delays_ns,0.8
kalinite_dpd_40g-eco,period_ns,0.8
kalinite_dpd_40g-eco,power_mw,83.471
kalinite_dpd_40g-eco,setup_slack_ns,0.034089
kalinite_dpd_40g-eco,synth_cells,54037
kalinite_dpd_40g-eco,timed_endpoints,22866
kalinite_dpd_40g-eco,wire_length_um,262305
kalinite_dpd_mt2-base,bench_cycles,6176
kalinite_dpd_mt2-base,bench_latency_cycles,16
kalinite_dpd_mt2-base,bench_samples_per_cycle,4
kalinite_dpd_mt2-base,cell_area_um2,9772.71
kalinite_dpd_mt2-base,core_area_um2,23201.1
kalinite_dpd_mt2-base,die_area_um2,23868
kalinite_dpd_mt2-base,excepted_endpoints,654
kalinite_dpd_mt2-base,exceptions,24
kalinite_dpd_mt2-base,hold_slack_ns,0.004171
kalinite_dpd_mt2-base,max_delays_ns,0.8889
kalinite_dpd_mt2-base,period_ns,0.8889
kalinite_dpd_mt2-base,power_mw,82.2416
kalinite_dpd_mt2-base,setup_slack_ns,0.032692
kalinite_dpd_mt2-base,synth_cells,73438
kalinite_dpd_mt2-base,timed_endpoints,28131
kalinite_dpd_mt2-base,wire_length_um,328160
kalinite_dpd_mt2-eco,bench_cycles,6176
kalinite_dpd_mt2-eco,bench_latency_cycles,16
kalinite_dpd_mt2-eco,bench_samples_per_cycle,4
kalinite_dpd_mt2-eco,cell_area_um2,9796.14
kalinite_dpd_mt2-eco,core_area_um2,22838.6
kalinite_dpd_mt2-eco,die_area_um2,23500.8
kalinite_dpd_mt2-eco,excepted_endpoints,654
kalinite_dpd_mt2-eco,exceptions,24
kalinite_dpd_mt2-eco,hold_slack_ns,0.013111
kalinite_dpd_mt2-eco,max_delays_ns,0.8889
kalinite_dpd_mt2-eco,period_ns,0.8889
kalinite_dpd_mt2-eco,power_mw,82.375
kalinite_dpd_mt2-eco,setup_slack_ns,0.030035
kalinite_dpd_mt2-eco,synth_cells,73438
kalinite_dpd_mt2-eco,timed_endpoints,28131
kalinite_dpd_mt2-eco,wire_length_um,335446
