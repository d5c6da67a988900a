name,figure,value
parisol_cmp,bench_result_latency_2160p_cycles,7030
parisol_cmp,bench_result_latency_scaled_cycles,7271
parisol_cmp,bench_statistics_span_2160p_cycles,1357
parisol_cmp,cell_area_um2,865362
parisol_cmp,core_area_um2,3.94996e+06
parisol_cmp,die_area_um2,4.03682e+06
parisol_cmp,excepted_endpoints,434
parisol_cmp,exceptions,16
parisol_cmp,hold_slack_ns,0.037684
parisol_cmp,max_delays_ns,12.12
parisol_cmp,period_ns,12.12
parisol_cmp,power_mw,104.249
parisol_cmp,setup_slack_ns,-0.574612
parisol_cmp,synth_cells,50787
parisol_cmp,timed_endpoints,79012
parisol_cmp,wire_length_um,4.32472e+06
