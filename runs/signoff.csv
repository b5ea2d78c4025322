name,figure,value
doppler,bench_group_cycles,512.84
doppler,bench_profile_cycles,5641.22
doppler,cell_area_um2,7541.78
doppler,core_area_um2,22120.5
doppler,die_area_um2,22120.5
doppler,excepted_endpoints,536
doppler,exceptions,16
doppler,hold_slack_ns,0.006101
doppler,max_delays_ns,0.941
doppler,period_ns,0.941
doppler,power_mw,53.1244
doppler,setup_slack_ns,0.037999
doppler,synth_cells,48298
doppler,timed_endpoints,31608
doppler,wire_length_um,293979
doppler-eco-ro_write_error,bench_group_cycles,512.84
doppler-eco-ro_write_error,bench_profile_cycles,5641.22
doppler-eco-ro_write_error,cell_area_um2,7542.61
doppler-eco-ro_write_error,core_area_um2,22120.5
doppler-eco-ro_write_error,die_area_um2,22120.5
doppler-eco-ro_write_error,excepted_endpoints,536
doppler-eco-ro_write_error,exceptions,16
doppler-eco-ro_write_error,hold_slack_ns,0.006101
doppler-eco-ro_write_error,max_delays_ns,0.941
doppler-eco-ro_write_error,period_ns,0.941
doppler-eco-ro_write_error,power_mw,53.1245
doppler-eco-ro_write_error,setup_slack_ns,0.037833
doppler-eco-ro_write_error,synth_cells,48788
doppler-eco-ro_write_error,timed_endpoints,31608
doppler-eco-ro_write_error,wire_length_um,294034
doppler_1200,bench_group_cycles,512.87
doppler_1200,bench_profile_cycles,5641.56
doppler_1200,cell_area_um2,7543.78
doppler_1200,core_area_um2,22120.5
doppler_1200,die_area_um2,22120.5
doppler_1200,excepted_endpoints,536
doppler_1200,exceptions,16
doppler_1200,hold_slack_ns,0.005401
doppler_1200,max_delays_ns,0.833
doppler_1200,period_ns,0.833
doppler_1200,power_mw,58.3517
doppler_1200,setup_slack_ns,0.006031
doppler_1200,synth_cells,48788
doppler_1200,timed_endpoints,31608
doppler_1200,wire_length_um,294101
doppler_column,cell_area_um2,270.051
doppler_column,core_area_um2,194063
doppler_column,die_area_um2,194063
doppler_column,excepted_endpoints,64
doppler_column,exceptions,6
doppler_column,hold_slack_ns,0.015731
doppler_column,max_delays_ns,0.941
doppler_column,period_ns,0.941
doppler_column,power_mw,425.112
doppler_column,setup_slack_ns,0.031611
doppler_column,synth_cells,0
doppler_column,timed_endpoints,4112
doppler_column,wire_length_um,56386.3
doppler_column_1200,cell_area_um2,221.514
doppler_column_1200,core_area_um2,194063
doppler_column_1200,die_area_um2,194063
doppler_column_1200,excepted_endpoints,64
doppler_column_1200,exceptions,6
doppler_column_1200,hold_slack_ns,0.006965
doppler_column_1200,max_delays_ns,0.833
doppler_column_1200,period_ns,0.833
doppler_column_1200,power_mw,467.535
doppler_column_1200,setup_slack_ns,0.020898
doppler_column_1200,synth_cells,0
doppler_column_1200,timed_endpoints,4112
doppler_column_1200,wire_length_um,56198.3
doppler_column_release3,cell_area_um2,167.772
doppler_column_release3,core_area_um2,194063
doppler_column_release3,die_area_um2,194063
doppler_column_release3,excepted_endpoints,64
doppler_column_release3,exceptions,6
doppler_column_release3,hold_slack_ns,0.010944
doppler_column_release3,max_delays_ns,0.941
doppler_column_release3,period_ns,0.941
doppler_column_release3,power_mw,421.073
doppler_column_release3,setup_slack_ns,0.053214
doppler_column_release3,synth_cells,0
doppler_column_release3,timed_endpoints,4112
doppler_column_release3,wire_length_um,56296.7
doppler_column_spares,cell_area_um2,217.271
doppler_column_spares,core_area_um2,194063
doppler_column_spares,die_area_um2,194063
doppler_column_spares,excepted_endpoints,64
doppler_column_spares,exceptions,6
doppler_column_spares,hold_slack_ns,0.006913
doppler_column_spares,max_delays_ns,0.941
doppler_column_spares,period_ns,0.941
doppler_column_spares,power_mw,421.097
doppler_column_spares,setup_slack_ns,0.059205
doppler_column_spares,synth_cells,0
doppler_column_spares,timed_endpoints,4112
doppler_column_spares,wire_length_um,56163.5
doppler_column_write_refused,cell_area_um2,217.023
doppler_column_write_refused,core_area_um2,194063
doppler_column_write_refused,die_area_um2,194063
doppler_column_write_refused,excepted_endpoints,64
doppler_column_write_refused,exceptions,6
doppler_column_write_refused,hold_slack_ns,0.007222
doppler_column_write_refused,max_delays_ns,0.941
doppler_column_write_refused,period_ns,0.941
doppler_column_write_refused,power_mw,421.099
doppler_column_write_refused,setup_slack_ns,0.060761
doppler_column_write_refused,synth_cells,0
doppler_column_write_refused,timed_endpoints,4112
doppler_column_write_refused,wire_length_um,56158.7
doppler_release3,bench_group_cycles,512.84
doppler_release3,bench_profile_cycles,5641.22
doppler_release3,cell_area_um2,7522.36
doppler_release3,core_area_um2,22120.5
doppler_release3,die_area_um2,22120.5
doppler_release3,excepted_endpoints,540
doppler_release3,exceptions,16
doppler_release3,hold_slack_ns,0.006637
doppler_release3,max_delays_ns,0.941
doppler_release3,period_ns,0.941
doppler_release3,power_mw,52.9964
doppler_release3,setup_slack_ns,0.036088
doppler_release3,synth_cells,48822
doppler_release3,timed_endpoints,31604
doppler_release3,wire_length_um,303446
doppler_spares,bench_group_cycles,512.84
doppler_spares,bench_profile_cycles,5641.22
doppler_spares,cell_area_um2,7460.72
doppler_spares,core_area_um2,22120.5
doppler_spares,die_area_um2,22120.5
doppler_spares,excepted_endpoints,536
doppler_spares,exceptions,16
doppler_spares,hold_slack_ns,0.00618
doppler_spares,max_delays_ns,0.941
doppler_spares,period_ns,0.941
doppler_spares,power_mw,52.5802
doppler_spares,setup_slack_ns,0.03711
doppler_spares,synth_cells,48788
doppler_spares,timed_endpoints,31608
doppler_spares,wire_length_um,294679
doppler_write_refused,bench_group_cycles,512.84
doppler_write_refused,bench_profile_cycles,5641.22
doppler_write_refused,cell_area_um2,7460.72
doppler_write_refused,core_area_um2,22120.5
doppler_write_refused,die_area_um2,22120.5
doppler_write_refused,excepted_endpoints,536
doppler_write_refused,exceptions,16
doppler_write_refused,hold_slack_ns,0.00618
doppler_write_refused,max_delays_ns,0.941
doppler_write_refused,period_ns,0.941
doppler_write_refused,power_mw,52.582
doppler_write_refused,setup_slack_ns,0.03756
doppler_write_refused,synth_cells,48762
doppler_write_refused,timed_endpoints,31612
doppler_write_refused,wire_length_um,294834
