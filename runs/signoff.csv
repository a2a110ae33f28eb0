name,figure,value
fsc_peak,bench_cycles,8218
fsc_peak,bench_samples_per_cycle,64
fsc_peak,cell_area_um2,4011.03
fsc_peak,core_area_um2,5682.7
fsc_peak,die_area_um2,6042.6
fsc_peak,excepted_endpoints,0
fsc_peak,exceptions,2
fsc_peak,hold_slack_ns,0.009201
fsc_peak,period_ns,0.941
fsc_peak,power_mw,3.6702
fsc_peak,setup_slack_ns,0.032107
fsc_peak,synth_cells,22367
fsc_peak,timed_endpoints,20160
fsc_peak,wire_length_um,120050
