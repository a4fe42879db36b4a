name,figure,value
woodruff_cem,bench_latency_cycles,44
woodruff_cem,bench_sample_cycles,16
woodruff_cem,cell_area_um2,785546
woodruff_cem,core_area_um2,2.43052e+06
woodruff_cem,core_aspect,1.49781
woodruff_cem,die_area_um2,2.49994e+06
woodruff_cem,excepted_endpoints,11380
woodruff_cem,exceptions,15
woodruff_cem,hold_slack_ns,0.064433
woodruff_cem,max_delays_ns,53.0425
woodruff_cem,period_ns,8.695
woodruff_cem,power_mw,23.6134
woodruff_cem,setup_slack_ns,0.106304
woodruff_cem,synth_cells,95023
woodruff_cem,timed_endpoints,20915
woodruff_cem,wire_length_um,2.81531e+06
woodruff_cem_compact,bench_latency_cycles,44
woodruff_cem_compact,bench_sample_cycles,16
woodruff_cem_compact,cell_area_um2,792624
woodruff_cem_compact,core_area_um2,2.1131e+06
woodruff_cem_compact,core_aspect,1.49995
woodruff_cem_compact,die_area_um2,2.17786e+06
woodruff_cem_compact,excepted_endpoints,11601
woodruff_cem_compact,exceptions,21
woodruff_cem_compact,hold_slack_ns,0.058621
woodruff_cem_compact,max_delays_ns,53.0425
woodruff_cem_compact,period_ns,8.695
woodruff_cem_compact,power_mw,22.4836
woodruff_cem_compact,setup_slack_ns,0.064781
woodruff_cem_compact,synth_cells,95247
woodruff_cem_compact,timed_endpoints,29700
woodruff_cem_compact,wire_length_um,2.59305e+06
woodruff_cem_eco1,bench_latency_cycles,44
woodruff_cem_eco1,bench_sample_cycles,16
woodruff_cem_eco1,cell_area_um2,787783
woodruff_cem_eco1,core_area_um2,2.43052e+06
woodruff_cem_eco1,core_aspect,1.49781
woodruff_cem_eco1,die_area_um2,2.49994e+06
woodruff_cem_eco1,excepted_endpoints,11606
woodruff_cem_eco1,exceptions,21
woodruff_cem_eco1,hold_slack_ns,0.002667
woodruff_cem_eco1,max_delays_ns,53.0425
woodruff_cem_eco1,period_ns,8.695
woodruff_cem_eco1,power_mw,23.6931
woodruff_cem_eco1,setup_slack_ns,0.107821
woodruff_cem_eco1,synth_cells,95247
woodruff_cem_eco1,timed_endpoints,29705
woodruff_cem_eco1,wire_length_um,2.83806e+06
