name,figure,value
tfu_slice,bench_cycles,4000
tfu_slice,bench_hits_per_kcycle,1000
tfu_slice,cell_area_um2,4875.52
tfu_slice,core_area_um2,13730.9
tfu_slice,die_area_um2,13730.9
tfu_slice,excepted_endpoints,0
tfu_slice,exceptions,2
tfu_slice,hold_slack_ns,0.00449
tfu_slice,period_ns,0.937
tfu_slice,power_mw,69.0928
tfu_slice,setup_slack_ns,0.035839
tfu_slice,synth_cells,22248
tfu_slice,timed_endpoints,33700
tfu_slice,wire_length_um,192068
tfu_slice-b0,bench_cycles,4000
tfu_slice-b0,bench_hits_per_kcycle,1000
tfu_slice-b0,cell_area_um2,4886.52
tfu_slice-b0,core_area_um2,13730.9
tfu_slice-b0,die_area_um2,13730.9
tfu_slice-b0,excepted_endpoints,0
tfu_slice-b0,exceptions,2
tfu_slice-b0,hold_slack_ns,0.001545
tfu_slice-b0,period_ns,0.937
tfu_slice-b0,power_mw,69.106
tfu_slice-b0,setup_slack_ns,0.035838
tfu_slice-b0,synth_cells,22248
tfu_slice-b0,timed_endpoints,33700
tfu_slice-b0,wire_length_um,192254
tfu_slice-d0,bench_cycles,4000
tfu_slice-d0,bench_hits_per_kcycle,1000
tfu_slice-d0,cell_area_um2,4897.28
tfu_slice-d0,core_area_um2,13730.9
tfu_slice-d0,die_area_um2,13730.9
tfu_slice-d0,excepted_endpoints,0
tfu_slice-d0,exceptions,2
tfu_slice-d0,hold_slack_ns,0.002676
tfu_slice-d0,period_ns,0.937
tfu_slice-d0,power_mw,68.7385
tfu_slice-d0,setup_slack_ns,0.016637
tfu_slice-d0,synth_cells,22248
tfu_slice-d0,timed_endpoints,33700
tfu_slice-d0,wire_length_um,192519
tfu_slice-e0,bench_cycles,4000
tfu_slice-e0,bench_hits_per_kcycle,1000
tfu_slice-e0,cell_area_um2,4907.1
tfu_slice-e0,core_area_um2,13730.9
tfu_slice-e0,die_area_um2,13730.9
tfu_slice-e0,excepted_endpoints,0
tfu_slice-e0,exceptions,2
tfu_slice-e0,hold_slack_ns,0.002677
tfu_slice-e0,period_ns,0.937
tfu_slice-e0,power_mw,34.8385
tfu_slice-e0,setup_slack_ns,0.016663
tfu_slice-e0,synth_cells,22052
tfu_slice-e0,timed_endpoints,33732
tfu_slice-e0,wire_length_um,193174
tfu_top,bench_cycles,4000
tfu_top,bench_hits_per_kcycle,1000
tfu_top,cell_area_um2,5568.64
tfu_top,core_area_um2,21089
tfu_top,die_area_um2,76927.8
tfu_top,excepted_endpoints,324
tfu_top,exceptions,8
tfu_top,hold_slack_ns,0.004178
tfu_top,max_delays_ns,0.937
tfu_top,period_ns,0.937
tfu_top,power_mw,308.424
tfu_top,setup_slack_ns,0.057893
tfu_top,synth_cells,18769
tfu_top,timed_endpoints,39416
tfu_top,wire_length_um,775978
tfu_top-b0,bench_cycles,4000
tfu_top-b0,bench_hits_per_kcycle,1000
tfu_top-b0,cell_area_um2,5571.98
tfu_top-b0,core_area_um2,21089
tfu_top-b0,die_area_um2,76927.8
tfu_top-b0,excepted_endpoints,324
tfu_top-b0,exceptions,8
tfu_top-b0,hold_slack_ns,0.002537
tfu_top-b0,max_delays_ns,0.937
tfu_top-b0,period_ns,0.937
tfu_top-b0,power_mw,308.489
tfu_top-b0,setup_slack_ns,0.05167
tfu_top-b0,synth_cells,18769
tfu_top-b0,timed_endpoints,39416
tfu_top-b0,wire_length_um,786176
tfu_top-c0,bench_cycles,4000
tfu_top-c0,bench_hits_per_kcycle,1000
tfu_top-c0,cell_area_um2,5415.07
tfu_top-c0,core_area_um2,18612.9
tfu_top-c0,die_area_um2,74451.8
tfu_top-c0,excepted_endpoints,324
tfu_top-c0,exceptions,8
tfu_top-c0,hold_slack_ns,0.004583
tfu_top-c0,max_delays_ns,0.937
tfu_top-c0,period_ns,0.937
tfu_top-c0,power_mw,307.876
tfu_top-c0,setup_slack_ns,0.013944
tfu_top-c0,synth_cells,18855
tfu_top-c0,timed_endpoints,39416
tfu_top-c0,wire_length_um,760998
tfu_top-d0,bench_cycles,4000
tfu_top-d0,bench_hits_per_kcycle,1000
tfu_top-d0,cell_area_um2,5415.07
tfu_top-d0,core_area_um2,18612.9
tfu_top-d0,die_area_um2,74451.8
tfu_top-d0,excepted_endpoints,324
tfu_top-d0,exceptions,8
tfu_top-d0,hold_slack_ns,0.004583
tfu_top-d0,max_delays_ns,0.937
tfu_top-d0,period_ns,0.937
tfu_top-d0,power_mw,306.405
tfu_top-d0,setup_slack_ns,0.013944
tfu_top-d0,synth_cells,18855
tfu_top-d0,timed_endpoints,39416
tfu_top-d0,wire_length_um,760998
tfu_top-e0,bench_cycles,4000
tfu_top-e0,bench_hits_per_kcycle,1000
tfu_top-e0,cell_area_um2,5416.64
tfu_top-e0,core_area_um2,18612.9
tfu_top-e0,die_area_um2,74451.8
tfu_top-e0,excepted_endpoints,324
tfu_top-e0,exceptions,8
tfu_top-e0,hold_slack_ns,0.004582
tfu_top-e0,max_delays_ns,0.937
tfu_top-e0,period_ns,0.937
tfu_top-e0,power_mw,164.745
tfu_top-e0,setup_slack_ns,0.016171
tfu_top-e0,synth_cells,18755
tfu_top-e0,timed_endpoints,39422
tfu_top-e0,wire_length_um,761046
