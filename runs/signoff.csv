name,figure,value
appleby_maps,bench_map_cycles,877
appleby_maps,cell_area_um2,487784
appleby_maps,core_area_um2,6.85275e+06
appleby_maps,die_area_um2,6.96721e+06
appleby_maps,excepted_endpoints,96
appleby_maps,exceptions,10
appleby_maps,hold_slack_ns,0.101562
appleby_maps,max_delays_ns,12.5
appleby_maps,period_ns,12.5
appleby_maps,power_mw,124.693
appleby_maps,setup_slack_ns,0.921628
appleby_maps,synth_cells,35491
appleby_maps,timed_endpoints,47887
appleby_maps,wire_length_um,3.17926e+06
