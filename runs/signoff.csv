name,figure,value
parisol_cmp,bench_result_latency_2160p_cycles,7034
parisol_cmp,bench_result_latency_2160p_late_cycles,7560
parisol_cmp,bench_result_latency_scaled_cycles,7286
parisol_cmp,bench_statistics_span_2160p_cycles,1361
parisol_cmp,cell_area_um2,859444
parisol_cmp,core_area_um2,3.94996e+06
parisol_cmp,die_area_um2,4.03682e+06
parisol_cmp,die_aspect,1.57814
parisol_cmp,excepted_endpoints,444
parisol_cmp,exceptions,16
parisol_cmp,hold_slack_ns,0.066426
parisol_cmp,max_delays_ns,12.12
parisol_cmp,period_ns,12.12
parisol_cmp,power_mw,98.8002
parisol_cmp,setup_slack_ns,0.169672
parisol_cmp,synth_cells,51721
parisol_cmp,timed_endpoints,72421
parisol_cmp,wire_length_um,4.15858e+06
