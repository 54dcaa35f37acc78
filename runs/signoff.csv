name,figure,value
dpe_quad,bench_columns_per_kcycle,1000
dpe_quad,bench_full_end_ns,3037
dpe_quad,bench_full_start_ns,539
dpe_quad,bench_idle_end_ns,3909
dpe_quad,bench_idle_start_ns,3076
dpe_quad,bench_latency_cycles,14
dpe_quad,cell_area_um2,3038.71
dpe_quad,core_area_um2,82912.8
dpe_quad,die_area_um2,82912.8
dpe_quad,excepted_endpoints,7420
dpe_quad,exceptions,16
dpe_quad,hold_slack_ns,0.015704
dpe_quad,max_delays_ns,1.206
dpe_quad,period_ns,0.833
dpe_quad,power_mw,288.89
dpe_quad,setup_slack_ns,0.026556
dpe_quad,synth_cells,15072
dpe_quad,timed_endpoints,22093
dpe_quad,wire_length_um,291781
dpe_quad_status,bench_columns_per_kcycle,1000
dpe_quad_status,bench_full_end_ns,3037
dpe_quad_status,bench_full_start_ns,539
dpe_quad_status,bench_idle_end_ns,3909
dpe_quad_status,bench_idle_start_ns,3076
dpe_quad_status,bench_latency_cycles,14
dpe_quad_status,cell_area_um2,3038.71
dpe_quad_status,core_area_um2,82912.8
dpe_quad_status,die_area_um2,82912.8
dpe_quad_status,excepted_endpoints,7356
dpe_quad_status,exceptions,16
dpe_quad_status,hold_slack_ns,0.015704
dpe_quad_status,max_delays_ns,1.206
dpe_quad_status,period_ns,0.833
dpe_quad_status,power_mw,288.9
dpe_quad_status,setup_slack_ns,0.026556
dpe_quad_status,synth_cells,14558
dpe_quad_status,timed_endpoints,22093
dpe_quad_status,wire_length_um,292464
dpe_tile,bench_columns_per_kcycle,1000
dpe_tile,bench_full_end_ns,3037
dpe_tile,bench_full_start_ns,539
dpe_tile,bench_idle_end_ns,3909
dpe_tile,bench_idle_start_ns,3076
dpe_tile,bench_latency_cycles,14
dpe_tile,cell_area_um2,4647.87
dpe_tile,core_area_um2,10774.2
dpe_tile,die_area_um2,16062.4
dpe_tile,excepted_endpoints,11498
dpe_tile,exceptions,15
dpe_tile,hold_slack_ns,0.012566
dpe_tile,max_delays_ns,1.293
dpe_tile,period_ns,0.833
dpe_tile,power_mw,67.12
dpe_tile,setup_slack_ns,0.032888
dpe_tile,synth_cells,26090
dpe_tile,timed_endpoints,28930
dpe_tile,wire_length_um,209580
dpe_tile_status,bench_columns_per_kcycle,1000
dpe_tile_status,bench_full_end_ns,3037
dpe_tile_status,bench_full_start_ns,539
dpe_tile_status,bench_idle_end_ns,3909
dpe_tile_status,bench_idle_start_ns,3076
dpe_tile_status,bench_latency_cycles,14
dpe_tile_status,cell_area_um2,4647.87
dpe_tile_status,core_area_um2,10774.2
dpe_tile_status,die_area_um2,16062.4
dpe_tile_status,excepted_endpoints,11434
dpe_tile_status,exceptions,15
dpe_tile_status,hold_slack_ns,0.013185
dpe_tile_status,max_delays_ns,1.293
dpe_tile_status,period_ns,0.833
dpe_tile_status,power_mw,67.1219
dpe_tile_status,setup_slack_ns,0.032447
dpe_tile_status,synth_cells,26028
dpe_tile_status,timed_endpoints,28930
dpe_tile_status,wire_length_um,210067
