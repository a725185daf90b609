name,figure,value
kangra_hds,bench_cycles,22483
kangra_hds,bench_header_latency_cycles,11
kangra_hds,bench_line_rate_pct,99.948
kangra_hds,cell_area_um2,19493
kangra_hds,core_area_um2,74742.9
kangra_hds,die_area_um2,77271.7
kangra_hds,excepted_endpoints,3458
kangra_hds,exceptions,10
kangra_hds,hold_slack_ns,0.00715
kangra_hds,max_delays_ns,10.709
kangra_hds,period_ns,0.709
kangra_hds,power_mw,220.135
kangra_hds,setup_slack_ns,0.019694
kangra_hds,synth_cells,89511
kangra_hds,timed_endpoints,117216
kangra_hds,wire_length_um,1.3331e+06
