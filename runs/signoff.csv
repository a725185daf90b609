name,figure,value
kangra_hds,bench_cycles,22483
kangra_hds,bench_header_latency_cycles,11
kangra_hds,bench_line_rate_pct,99.948
kangra_hds,cell_area_um2,19626.1
kangra_hds,core_area_um2,74742.9
kangra_hds,die_area_um2,77271.7
kangra_hds,excepted_endpoints,3458
kangra_hds,exceptions,10
kangra_hds,hold_slack_ns,0.016525
kangra_hds,max_delays_ns,10.709
kangra_hds,period_ns,0.709
kangra_hds,power_mw,218.186
kangra_hds,setup_slack_ns,0.019893
kangra_hds,synth_cells,90084
kangra_hds,timed_endpoints,117244
kangra_hds,wire_length_um,1.2082e+06
kangra_hds_eco,bench_cycles,22483
kangra_hds_eco,bench_header_latency_cycles,11
kangra_hds_eco,bench_line_rate_pct,99.948
kangra_hds_eco,cell_area_um2,19652.9
kangra_hds_eco,core_area_um2,74742.9
kangra_hds_eco,die_area_um2,77271.7
kangra_hds_eco,eco_instances,219
kangra_hds_eco,excepted_endpoints,3478
kangra_hds_eco,exceptions,10
kangra_hds_eco,hold_slack_ns,0.016398
kangra_hds_eco,max_delays_ns,10.709
kangra_hds_eco,period_ns,0.709
kangra_hds_eco,power_mw,218.268
kangra_hds_eco,setup_slack_ns,0.000499
kangra_hds_eco,synth_cells,139915
kangra_hds_eco,timed_endpoints,117296
kangra_hds_eco,wire_length_um,1.21463e+06
