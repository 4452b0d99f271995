name,figure,value
track_group,bench_output_samples_per_cycle,14.4
track_group,cell_area_um2,471465
track_group,core_area_um2,1.04858e+06
track_group,die_area_um2,1.06654e+06
track_group,excepted_endpoints,0
track_group,exceptions,5
track_group,hold_slack_ns,0.035745
track_group,period_ns,7.14
track_group,power_mw,45.763
track_group,setup_slack_ns,-0.238799
track_group,synth_cells,35942
track_group,timed_endpoints,19727
track_group,wire_length_um,1.32838e+06
