name,figure,value
caloundra_gemm,bench_block_latency_cycles,344
caloundra_gemm,bench_idle_end_ns,4848.2
caloundra_gemm,bench_idle_start_ns,3878.2
caloundra_gemm,bench_macs_per_cycle,252.06
caloundra_gemm,bench_pe_columns,4
caloundra_gemm,bench_workload_end_ns,3878.2
caloundra_gemm,bench_workload_start_ns,153.2
caloundra_gemm,cell_area_um2,4573.7
caloundra_gemm,core_area_um2,192307
caloundra_gemm,die_area_um2,194214
caloundra_gemm,excepted_endpoints,306
caloundra_gemm,exceptions,15
caloundra_gemm,hold_slack_ns,0.000361
caloundra_gemm,macs_per_cycle_per_column,63.015
caloundra_gemm,max_delays_ns,11.111
caloundra_gemm,period_ns,1.111
caloundra_gemm,power_mw,79.9624
caloundra_gemm,setup_slack_ns,0.027738
caloundra_gemm,synth_cells,22606
caloundra_gemm,timed_endpoints,49928
caloundra_gemm,wire_length_um,641578
gemm_tile,bench_block_latency_cycles,344
gemm_tile,bench_idle_end_ns,4848.2
gemm_tile,bench_idle_start_ns,3878.2
gemm_tile,bench_macs_per_cycle,252.06
gemm_tile,bench_pe_columns,4
gemm_tile,bench_workload_end_ns,3878.2
gemm_tile,bench_workload_start_ns,153.2
gemm_tile,cell_area_um2,3574.99
gemm_tile,core_area_um2,5838.49
gemm_tile,die_area_um2,6173.24
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.006957
gemm_tile,period_ns,1.111
gemm_tile,power_mw,3.30274
gemm_tile,setup_slack_ns,0.030779
gemm_tile,synth_cells,27338
gemm_tile,timed_endpoints,15055
gemm_tile,wire_length_um,113118
