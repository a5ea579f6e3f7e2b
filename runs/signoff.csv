name,figure,value
sld_decoder,bench_cycles,29601
sld_decoder,bench_latency_cycles,530
sld_decoder,bench_stall_cycles,0
sld_decoder,bench_workload_end_ns,347319
sld_decoder,bench_workload_start_ns,40131.2
sld_decoder,cell_area_um2,482474
sld_decoder,core_area_um2,4.08054e+06
sld_decoder,die_area_um2,4.19891e+06
sld_decoder,excepted_endpoints,6748
sld_decoder,exceptions,10
sld_decoder,hold_slack_ns,0.058722
sld_decoder,max_delays_ns,12.5
sld_decoder,period_ns,12.5
sld_decoder,power_mw,118.484
sld_decoder,setup_slack_ns,0.621937
sld_decoder,synth_cells,33298
sld_decoder,timed_endpoints,29588
sld_decoder,wire_length_um,2.04245e+06
sld_decoder_compact,bench_cycles,29601
sld_decoder_compact,bench_latency_cycles,530
sld_decoder_compact,bench_stall_cycles,0
sld_decoder_compact,bench_workload_end_ns,347319
sld_decoder_compact,bench_workload_start_ns,40131.2
sld_decoder_compact,cell_area_um2,493930
sld_decoder_compact,core_area_um2,3.05608e+06
sld_decoder_compact,die_area_um2,3.16274e+06
sld_decoder_compact,excepted_endpoints,6466
sld_decoder_compact,exceptions,10
sld_decoder_compact,hold_slack_ns,0.053909
sld_decoder_compact,max_delays_ns,12.5
sld_decoder_compact,period_ns,12.5
sld_decoder_compact,power_mw,119.753
sld_decoder_compact,setup_slack_ns,0.457066
sld_decoder_compact,synth_cells,33304
sld_decoder_compact,timed_endpoints,29465
sld_decoder_compact,wire_length_um,2.13145e+06
sld_decoder_compact_ring,bench_cycles,29601
sld_decoder_compact_ring,bench_latency_cycles,530
sld_decoder_compact_ring,bench_stall_cycles,0
sld_decoder_compact_ring,bench_workload_end_ns,347319
sld_decoder_compact_ring,bench_workload_start_ns,40131.2
sld_decoder_compact_ring,cell_area_um2,493930
sld_decoder_compact_ring,core_area_um2,3.05608e+06
sld_decoder_compact_ring,die_area_um2,3.16274e+06
sld_decoder_compact_ring,excepted_endpoints,6454
sld_decoder_compact_ring,exceptions,10
sld_decoder_compact_ring,hold_slack_ns,0.053903
sld_decoder_compact_ring,max_delays_ns,12.5
sld_decoder_compact_ring,period_ns,12.5
sld_decoder_compact_ring,power_mw,119.753
sld_decoder_compact_ring,setup_slack_ns,0.457067
sld_decoder_compact_ring,synth_cells,33304
sld_decoder_compact_ring,timed_endpoints,29415
sld_decoder_compact_ring,wire_length_um,2.13178e+06
sld_decoder_eco,bench_cycles,29601
sld_decoder_eco,bench_latency_cycles,530
sld_decoder_eco,bench_stall_cycles,0
sld_decoder_eco,bench_workload_end_ns,347319
sld_decoder_eco,bench_workload_start_ns,40131.2
sld_decoder_eco,cell_area_um2,482474
sld_decoder_eco,core_area_um2,4.08054e+06
sld_decoder_eco,die_area_um2,4.19891e+06
sld_decoder_eco,excepted_endpoints,6748
sld_decoder_eco,exceptions,10
sld_decoder_eco,hold_slack_ns,0.058739
sld_decoder_eco,max_delays_ns,12.5
sld_decoder_eco,period_ns,12.5
sld_decoder_eco,power_mw,118.485
sld_decoder_eco,setup_slack_ns,0.621937
sld_decoder_eco,synth_cells,33304
sld_decoder_eco,timed_endpoints,29588
sld_decoder_eco,wire_length_um,2.04286e+06
sld_decoder_ring,bench_cycles,29601
sld_decoder_ring,bench_latency_cycles,530
sld_decoder_ring,bench_stall_cycles,0
sld_decoder_ring,bench_workload_end_ns,347319
sld_decoder_ring,bench_workload_start_ns,40131.2
sld_decoder_ring,cell_area_um2,482474
sld_decoder_ring,core_area_um2,4.08054e+06
sld_decoder_ring,die_area_um2,4.19891e+06
sld_decoder_ring,excepted_endpoints,6736
sld_decoder_ring,exceptions,10
sld_decoder_ring,hold_slack_ns,0.058739
sld_decoder_ring,max_delays_ns,12.5
sld_decoder_ring,period_ns,12.5
sld_decoder_ring,power_mw,118.485
sld_decoder_ring,setup_slack_ns,0.621937
sld_decoder_ring,synth_cells,33304
sld_decoder_ring,timed_endpoints,29538
sld_decoder_ring,wire_length_um,2.04344e+06
