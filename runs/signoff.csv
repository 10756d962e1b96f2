name,figure,value
gemm_engine,bench_cycles_per_row,2
gemm_engine,bench_latency_cycles,15
gemm_engine,cell_area_um2,9694.91
gemm_engine,core_area_um2,210534
gemm_engine,die_area_um2,212576
gemm_engine,excepted_endpoints,256
gemm_engine,exceptions,10
gemm_engine,hold_slack_ns,0.003639
gemm_engine,max_delays_ns,10.889
gemm_engine,period_ns,0.889
gemm_engine,power_mw,266.942
gemm_engine,setup_slack_ns,0.004186
gemm_engine,synth_cells,53251
gemm_engine,timed_endpoints,34760
gemm_engine,wire_length_um,1.32256e+06
gemm_tile,bench_cycles_per_row,2
gemm_tile,bench_latency_cycles,15
gemm_tile,cell_area_um2,6734.15
gemm_tile,core_area_um2,11088.1
gemm_tile,die_area_um2,11556.9
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.003296
gemm_tile,period_ns,0.889
gemm_tile,power_mw,21.5236
gemm_tile,setup_slack_ns,0.001212
gemm_tile,synth_cells,48051
gemm_tile,timed_endpoints,17976
gemm_tile,wire_length_um,215287
