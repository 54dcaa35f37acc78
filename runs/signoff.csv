name,figure,value
dpe_quad,bench_columns_per_kcycle,1000
dpe_quad,bench_full_end_ns,3411
dpe_quad,bench_full_start_ns,597
dpe_quad,bench_idle_end_ns,4392
dpe_quad,bench_idle_start_ns,3454
dpe_quad,bench_latency_cycles,14
dpe_quad,cell_area_um2,3030.63
dpe_quad,core_area_um2,82912.8
dpe_quad,die_area_um2,82912.8
dpe_quad,excepted_endpoints,266
dpe_quad,exceptions,13
dpe_quad,hold_slack_ns,0.014482
dpe_quad,max_delays_ns,0.938
dpe_quad,period_ns,0.938
dpe_quad,power_mw,254.861
dpe_quad,setup_slack_ns,0.013231
dpe_quad,synth_cells,14927
dpe_quad,timed_endpoints,22055
dpe_quad,wire_length_um,291304
dpe_tile,bench_columns_per_kcycle,1000
dpe_tile,bench_full_end_ns,3411
dpe_tile,bench_full_start_ns,597
dpe_tile,bench_idle_end_ns,4392
dpe_tile,bench_idle_start_ns,3454
dpe_tile,bench_latency_cycles,14
dpe_tile,cell_area_um2,4766.8
dpe_tile,core_area_um2,10774.2
dpe_tile,die_area_um2,16062.4
dpe_tile,excepted_endpoints,262
dpe_tile,exceptions,13
dpe_tile,hold_slack_ns,0.014224
dpe_tile,max_delays_ns,0.938
dpe_tile,period_ns,0.938
dpe_tile,power_mw,59.2974
dpe_tile,setup_slack_ns,0.036143
dpe_tile,synth_cells,25963
dpe_tile,timed_endpoints,28912
dpe_tile,wire_length_um,207576
