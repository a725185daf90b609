name,figure,value
kangra_hds,bench_cycles,22483
kangra_hds,bench_header_latency_cycles,11
kangra_hds,bench_line_rate_pct,99.948
kangra_hds,cell_area_um2,18065.6
kangra_hds,core_area_um2,74742.9
kangra_hds,die_area_um2,77271.7
kangra_hds,excepted_endpoints,3490
kangra_hds,exceptions,10
kangra_hds,hold_slack_ns,0.011671
kangra_hds,max_delays_ns,10.709
kangra_hds,period_ns,0.709
kangra_hds,power_mw,146.931
kangra_hds,setup_slack_ns,0.017698
kangra_hds,synth_cells,90095
kangra_hds,timed_endpoints,117656
kangra_hds,wire_length_um,1.3121e+06
kangra_hds_eco,bench_cycles,22483
kangra_hds_eco,bench_header_latency_cycles,11
kangra_hds_eco,bench_line_rate_pct,99.948
kangra_hds_eco,cell_area_um2,18088.5
kangra_hds_eco,core_area_um2,74742.9
kangra_hds_eco,die_area_um2,77271.7
kangra_hds_eco,eco_instances,147
kangra_hds_eco,excepted_endpoints,3510
kangra_hds_eco,exceptions,10
kangra_hds_eco,hold_slack_ns,0.011671
kangra_hds_eco,max_delays_ns,10.709
kangra_hds_eco,period_ns,0.709
kangra_hds_eco,power_mw,147.017
kangra_hds_eco,setup_slack_ns,0.019585
kangra_hds_eco,synth_cells,111448
kangra_hds_eco,timed_endpoints,117708
kangra_hds_eco,wire_length_um,1.31844e+06
kangra_hds_metal,bench_cycles,22483
kangra_hds_metal,bench_header_latency_cycles,11
kangra_hds_metal,bench_line_rate_pct,99.948
kangra_hds_metal,cell_area_um2,18088.5
kangra_hds_metal,core_area_um2,74742.9
kangra_hds_metal,die_area_um2,77271.7
kangra_hds_metal,excepted_endpoints,3518
kangra_hds_metal,exceptions,10
kangra_hds_metal,hold_slack_ns,0.011671
kangra_hds_metal,max_delays_ns,10.709
kangra_hds_metal,period_ns,0.709
kangra_hds_metal,power_mw,147.031
kangra_hds_metal,setup_slack_ns,0.019694
kangra_hds_metal,synth_cells,111468
kangra_hds_metal,timed_endpoints,117714
kangra_hds_metal,wire_length_um,1.31965e+06
