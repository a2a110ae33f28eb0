name,figure,value
fsc_peak,added_cells,3425
fsc_peak,bench_cycles,9060
fsc_peak,bench_samples_per_cycle,64
fsc_peak,cell_area_um2,4010.37
fsc_peak,core_area_um2,5682.7
fsc_peak,die_area_um2,6042.6
fsc_peak,excepted_endpoints,0
fsc_peak,exceptions,2
fsc_peak,hold_slack_ns,0.004974
fsc_peak,period_ns,0.941
fsc_peak,power_mw,3.59643
fsc_peak,setup_slack_ns,0.026529
fsc_peak,synth_cells,22331
fsc_peak,timed_endpoints,20160
fsc_peak,wire_length_um,113906
fsc_slice,added_cells,6140
fsc_slice,bench_cycles,9060
fsc_slice,bench_samples_per_cycle,64
fsc_slice,cell_area_um2,3696.95
fsc_slice,core_area_um2,9944.73
fsc_slice,die_area_um2,10400.4
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.002918
fsc_slice,period_ns,0.941
fsc_slice,power_mw,36.7542
fsc_slice,setup_slack_ns,0.042659
fsc_slice,synth_cells,20595
fsc_slice,timed_endpoints,13914
fsc_slice,wire_length_um,191208
fsc_top,added_cells,16779
fsc_top,aspect_ratio,1.44
fsc_top,bench_cycles,9060
fsc_top,bench_samples_per_cycle,64
fsc_top,cell_area_um2,4450.56
fsc_top,core_area_um2,71689.9
fsc_top,die_area_um2,72900
fsc_top,excepted_endpoints,566
fsc_top,exceptions,26
fsc_top,hold_slack_ns,0.004392
fsc_top,max_delays_ns,7.8815
fsc_top,period_ns,0.941
fsc_top,power_mw,164.353
fsc_top,setup_slack_ns,0.078177
fsc_top,synth_cells,13781
fsc_top,timed_endpoints,33962
fsc_top,wire_length_um,720653
fsc_top_metal,added_cells,16785
fsc_top_metal,aspect_ratio,1.44
fsc_top_metal,bench_cycles,9060
fsc_top_metal,bench_samples_per_cycle,64
fsc_top_metal,cell_area_um2,4450.56
fsc_top_metal,core_area_um2,71689.9
fsc_top_metal,die_area_um2,72900
fsc_top_metal,excepted_endpoints,566
fsc_top_metal,exceptions,26
fsc_top_metal,hold_slack_ns,0.004392
fsc_top_metal,max_delays_ns,7.8815
fsc_top_metal,period_ns,0.941
fsc_top_metal,power_mw,164.354
fsc_top_metal,setup_slack_ns,0.080426
fsc_top_metal,synth_cells,13775
fsc_top_metal,timed_endpoints,33966
fsc_top_metal,wire_length_um,721297
