name,figure,value
fsc_peak,added_cells,3591
fsc_peak,bench_cycles,9060
fsc_peak,bench_samples_per_cycle,64
fsc_peak,cell_area_um2,4025.49
fsc_peak,core_area_um2,5878.66
fsc_peak,die_area_um2,6246.72
fsc_peak,excepted_endpoints,0
fsc_peak,exceptions,2
fsc_peak,hold_slack_ns,0.004619
fsc_peak,period_ns,0.941
fsc_peak,power_mw,3.65384
fsc_peak,setup_slack_ns,0.017575
fsc_peak,synth_cells,22331
fsc_peak,timed_endpoints,20160
fsc_peak,wire_length_um,116886
fsc_slice,added_cells,7044
fsc_slice,bench_cycles,9060
fsc_slice,bench_samples_per_cycle,64
fsc_slice,cell_area_um2,4113.22
fsc_slice,core_area_um2,10059
fsc_slice,die_area_um2,10517
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.003349
fsc_slice,period_ns,0.941
fsc_slice,power_mw,36.624
fsc_slice,setup_slack_ns,0.03391
fsc_slice,synth_cells,21641
fsc_slice,timed_endpoints,17086
fsc_slice,wire_length_um,191691
fsc_top,added_cells,17338
fsc_top,aspect_ratio,1.44
fsc_top,bench_cycles,9060
fsc_top,bench_samples_per_cycle,64
fsc_top,cell_area_um2,4453.83
fsc_top,core_area_um2,71689.9
fsc_top,die_area_um2,72900
fsc_top,excepted_endpoints,566
fsc_top,exceptions,26
fsc_top,hold_slack_ns,0.00322
fsc_top,max_delays_ns,7.8815
fsc_top,period_ns,0.941
fsc_top,power_mw,164.051
fsc_top,setup_slack_ns,0.065428
fsc_top,synth_cells,13811
fsc_top,timed_endpoints,33966
fsc_top,wire_length_um,715625
