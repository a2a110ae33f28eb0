name,figure,value
fsc_peak,added_cells,3006
fsc_peak,bench_cycles,8218
fsc_peak,bench_samples_per_cycle,64
fsc_peak,cell_area_um2,3958.22
fsc_peak,core_area_um2,5682.7
fsc_peak,die_area_um2,6042.6
fsc_peak,excepted_endpoints,0
fsc_peak,exceptions,2
fsc_peak,hold_slack_ns,0.002424
fsc_peak,period_ns,0.941
fsc_peak,power_mw,3.60148
fsc_peak,setup_slack_ns,0.016142
fsc_peak,synth_cells,22331
fsc_peak,timed_endpoints,20160
fsc_peak,wire_length_um,113864
fsc_slice,added_cells,5887
fsc_slice,bench_cycles,8218
fsc_slice,bench_samples_per_cycle,64
fsc_slice,cell_area_um2,3671.62
fsc_slice,core_area_um2,9944.73
fsc_slice,die_area_um2,10400.4
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.001916
fsc_slice,period_ns,0.941
fsc_slice,power_mw,36.9954
fsc_slice,setup_slack_ns,0.060023
fsc_slice,synth_cells,20595
fsc_slice,timed_endpoints,13914
fsc_slice,wire_length_um,189552
fsc_top,added_cells,16546
fsc_top,aspect_ratio,1.44
fsc_top,bench_cycles,8218
fsc_top,bench_samples_per_cycle,64
fsc_top,cell_area_um2,4339.94
fsc_top,core_area_um2,71689.9
fsc_top,die_area_um2,72900
fsc_top,excepted_endpoints,566
fsc_top,exceptions,26
fsc_top,hold_slack_ns,0.003477
fsc_top,max_delays_ns,7.8815
fsc_top,period_ns,0.941
fsc_top,power_mw,165.858
fsc_top,setup_slack_ns,0.063926
fsc_top,synth_cells,13681
fsc_top,timed_endpoints,33890
fsc_top,wire_length_um,702587
fsc_top_eco,aspect_ratio,1.44
fsc_top_eco,bench_cycles,9060
fsc_top_eco,bench_samples_per_cycle,64
fsc_top_eco,cell_area_um2,4359.17
fsc_top_eco,core_area_um2,71689.9
fsc_top_eco,die_area_um2,72900
fsc_top_eco,excepted_endpoints,566
fsc_top_eco,exceptions,26
fsc_top_eco,hold_slack_ns,0.003482
fsc_top_eco,max_delays_ns,7.8815
fsc_top_eco,period_ns,0.941
fsc_top_eco,power_mw,165.048
fsc_top_eco,setup_slack_ns,0.041666
fsc_top_eco,synth_cells,13781
fsc_top_eco,timed_endpoints,33962
fsc_top_eco,wire_length_um,705343
