name,figure,value
kangra_hds,bench_cycles,23026
kangra_hds,bench_header_latency_cycles,11
kangra_hds,bench_line_rate_pct,99.951
kangra_hds,cell_area_um2,18717.8
kangra_hds,core_area_um2,74742.9
kangra_hds,die_area_um2,77271.7
kangra_hds,excepted_endpoints,3500
kangra_hds,exceptions,10
kangra_hds,hold_slack_ns,0.011066
kangra_hds,max_delays_ns,10.709
kangra_hds,period_ns,0.709
kangra_hds,power_mw,149.87
kangra_hds,setup_slack_ns,0.028982
kangra_hds,synth_cells,92343
kangra_hds,timed_endpoints,120626
kangra_hds,wire_length_um,1.31764e+06
kangra_hds_eco,bench_cycles,23026
kangra_hds_eco,bench_header_latency_cycles,11
kangra_hds_eco,bench_line_rate_pct,99.951
kangra_hds_eco,cell_area_um2,18742.3
kangra_hds_eco,core_area_um2,74742.9
kangra_hds_eco,die_area_um2,77271.7
kangra_hds_eco,eco_instances,157
kangra_hds_eco,excepted_endpoints,3520
kangra_hds_eco,exceptions,10
kangra_hds_eco,hold_slack_ns,0.010291
kangra_hds_eco,max_delays_ns,10.709
kangra_hds_eco,period_ns,0.709
kangra_hds_eco,power_mw,149.955
kangra_hds_eco,setup_slack_ns,0.025894
kangra_hds_eco,synth_cells,117509
kangra_hds_eco,timed_endpoints,120678
kangra_hds_eco,wire_length_um,1.32344e+06
kangra_hds_metal,bench_cycles,23026
kangra_hds_metal,bench_header_latency_cycles,11
kangra_hds_metal,bench_line_rate_pct,99.951
kangra_hds_metal,cell_area_um2,18742.3
kangra_hds_metal,core_area_um2,74742.9
kangra_hds_metal,die_area_um2,77271.7
kangra_hds_metal,excepted_endpoints,3528
kangra_hds_metal,exceptions,10
kangra_hds_metal,hold_slack_ns,0.010291
kangra_hds_metal,max_delays_ns,10.709
kangra_hds_metal,period_ns,0.709
kangra_hds_metal,power_mw,149.968
kangra_hds_metal,setup_slack_ns,0.025639
kangra_hds_metal,synth_cells,117535
kangra_hds_metal,timed_endpoints,120684
kangra_hds_metal,wire_length_um,1.32447e+06
