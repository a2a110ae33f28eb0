name,figure,value
fsc_peak,bench_cycles,8218
fsc_peak,bench_samples_per_cycle,64
fsc_peak,cell_area_um2,3993.46
fsc_peak,core_area_um2,5682.7
fsc_peak,die_area_um2,6042.6
fsc_peak,excepted_endpoints,0
fsc_peak,exceptions,2
fsc_peak,hold_slack_ns,0.012383
fsc_peak,period_ns,0.941
fsc_peak,power_mw,3.6234
fsc_peak,setup_slack_ns,0.028751
fsc_peak,synth_cells,22338
fsc_peak,timed_endpoints,20160
fsc_peak,wire_length_um,119389
fsc_slice,bench_cycles,8218
fsc_slice,bench_samples_per_cycle,64
fsc_slice,cell_area_um2,3749.6
fsc_slice,core_area_um2,11602.2
fsc_slice,die_area_um2,12096
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.012432
fsc_slice,period_ns,0.941
fsc_slice,power_mw,36.8646
fsc_slice,setup_slack_ns,0.04119
fsc_slice,synth_cells,20595
fsc_slice,timed_endpoints,13914
fsc_slice,wire_length_um,235807
fsc_top,bench_cycles,8218
fsc_top,bench_samples_per_cycle,64
fsc_top,cell_area_um2,4845.27
fsc_top,core_area_um2,86115.3
fsc_top,die_area_um2,87500
fsc_top,excepted_endpoints,566
fsc_top,exceptions,26
fsc_top,hold_slack_ns,0.011701
fsc_top,max_delays_ns,7.8815
fsc_top,period_ns,0.941
fsc_top,power_mw,165.394
fsc_top,setup_slack_ns,0.028579
fsc_top,synth_cells,13668
fsc_top,timed_endpoints,33870
fsc_top,wire_length_um,683986
