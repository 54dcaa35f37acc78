name,figure,value
dpe_tile,bench_columns_per_kcycle,1000
dpe_tile,bench_full_end_ns,3411
dpe_tile,bench_full_start_ns,597
dpe_tile,bench_idle_end_ns,4392
dpe_tile,bench_idle_start_ns,3454
dpe_tile,bench_latency_cycles,14
dpe_tile,cell_area_um2,4690.56
dpe_tile,core_area_um2,10774.2
dpe_tile,die_area_um2,16062.4
dpe_tile,excepted_endpoints,262
dpe_tile,exceptions,13
dpe_tile,hold_slack_ns,0.012821
dpe_tile,max_delays_ns,0.938
dpe_tile,period_ns,0.938
dpe_tile,power_mw,59.0091
dpe_tile,setup_slack_ns,0.038957
dpe_tile,synth_cells,25853
dpe_tile,timed_endpoints,28912
dpe_tile,wire_length_um,205538
