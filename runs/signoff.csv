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
