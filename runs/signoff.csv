name,figure,value
mie,bench_gbytes_per_s,22.623
mie,bench_workload_end_ns,15184.7
mie,bench_workload_start_ns,9526.7
mie,cell_area_um2,4351.63
mie,core_area_um2,33590
mie,die_area_um2,34154.5
mie,excepted_endpoints,332
mie,exceptions,15
mie,hold_slack_ns,0.006744
mie,max_delays_ns,0.943
mie,period_ns,0.943
mie,power_mw,63.9092
mie,setup_slack_ns,0.060113
mie,synth_cells,18763
mie,timed_endpoints,28457
mie,wire_length_um,325301
mie_compact,bench_gbytes_per_s,22.623
mie_compact,bench_workload_end_ns,22084.6
mie_compact,bench_workload_start_ns,16426.6
mie_compact,cell_area_um2,5020.99
mie_compact,core_area_um2,26705.9
mie_compact,die_area_um2,27209.8
mie_compact,excepted_endpoints,332
mie_compact,exceptions,15
mie_compact,hold_slack_ns,0.007412
mie_compact,max_delays_ns,0.943
mie_compact,period_ns,0.943
mie_compact,power_mw,63.353
mie_compact,setup_slack_ns,0.121512
mie_compact,synth_cells,19652
mie_compact,timed_endpoints,29719
mie_compact,wire_length_um,322874
mie_fast,bench_gbytes_per_s,25.61
mie_fast,bench_workload_end_ns,21336.9
mie_fast,bench_workload_start_ns,16338.9
mie_fast,cell_area_um2,4751.24
mie_fast,core_area_um2,33590
mie_fast,die_area_um2,34154.5
mie_fast,excepted_endpoints,332
mie_fast,exceptions,15
mie_fast,hold_slack_ns,0.003418
mie_fast,max_delays_ns,0.833
mie_fast,period_ns,0.833
mie_fast,power_mw,66.3682
mie_fast,setup_slack_ns,0.043336
mie_fast,synth_cells,20500
mie_fast,timed_endpoints,30957
mie_fast,wire_length_um,342781
mie_final,bench_gbytes_per_s,22.623
mie_final,bench_workload_end_ns,22084.6
mie_final,bench_workload_start_ns,16426.6
mie_final,cell_area_um2,4781.42
mie_final,core_area_um2,33590
mie_final,die_area_um2,34154.5
mie_final,excepted_endpoints,332
mie_final,exceptions,15
mie_final,hold_slack_ns,0.003464
mie_final,max_delays_ns,0.943
mie_final,period_ns,0.943
mie_final,power_mw,63.3105
mie_final,setup_slack_ns,0.048834
mie_final,synth_cells,20603
mie_final,timed_endpoints,31013
mie_final,wire_length_um,338792
mie_gfmul,cell_area_um2,1063.76
mie_gfmul,core_area_um2,1679.62
mie_gfmul,die_area_um2,1749.6
mie_gfmul,excepted_endpoints,0
mie_gfmul,exceptions,2
mie_gfmul,hold_slack_ns,0.007524
mie_gfmul,period_ns,0.943
mie_gfmul,power_mw,4.43287
mie_gfmul,setup_slack_ns,0.149833
mie_gfmul,synth_cells,7530
mie_gfmul,timed_endpoints,1720
mie_gfmul,wire_length_um,38814.8
mie_gfmul_fast,cell_area_um2,1063.76
mie_gfmul_fast,core_area_um2,1679.62
mie_gfmul_fast,die_area_um2,1749.6
mie_gfmul_fast,excepted_endpoints,0
mie_gfmul_fast,exceptions,2
mie_gfmul_fast,hold_slack_ns,0.007511
mie_gfmul_fast,period_ns,0.833
mie_gfmul_fast,power_mw,5.01934
mie_gfmul_fast,setup_slack_ns,0.108226
mie_gfmul_fast,synth_cells,7530
mie_gfmul_fast,timed_endpoints,1720
mie_gfmul_fast,wire_length_um,38814.8
mie_metal,bench_gbytes_per_s,22.623
mie_metal,bench_workload_end_ns,22084.6
mie_metal,bench_workload_start_ns,16426.6
mie_metal,cell_area_um2,4781.42
mie_metal,core_area_um2,33590
mie_metal,die_area_um2,34154.5
mie_metal,excepted_endpoints,332
mie_metal,exceptions,15
mie_metal,hold_slack_ns,0.003464
mie_metal,max_delays_ns,0.943
mie_metal,period_ns,0.943
mie_metal,power_mw,63.3111
mie_metal,setup_slack_ns,0.045245
mie_metal,synth_cells,20042
mie_metal,timed_endpoints,31017
mie_metal,wire_length_um,339325
mie_quad,bench_gbytes_per_s,33.934
mie_quad,bench_workload_end_ns,22084.6
mie_quad,bench_workload_start_ns,16426.6
mie_quad,cell_area_um2,5033.23
mie_quad,core_area_um2,37033.2
mie_quad,die_area_um2,37625.7
mie_quad,excepted_endpoints,332
mie_quad,exceptions,15
mie_quad,hold_slack_ns,0.008034
mie_quad,max_delays_ns,0.943
mie_quad,period_ns,0.943
mie_quad,power_mw,68.6486
mie_quad,setup_slack_ns,0.032504
mie_quad,synth_cells,21294
mie_quad,timed_endpoints,33290
mie_quad,wire_length_um,333838
