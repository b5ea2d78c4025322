name,figure,value
doppler,bench_group_cycles,512.84
doppler,bench_profile_cycles,5641.22
doppler,cell_area_um2,7537.36
doppler,core_area_um2,23410.1
doppler,die_area_um2,23410.1
doppler,excepted_endpoints,536
doppler,exceptions,16
doppler,hold_slack_ns,0.008727
doppler,max_delays_ns,0.941
doppler,period_ns,0.941
doppler,power_mw,53.1429
doppler,setup_slack_ns,0.056733
doppler,synth_cells,48708
doppler,timed_endpoints,31608
doppler,wire_length_um,300374
