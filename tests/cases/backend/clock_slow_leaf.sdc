source constraints/doppler_func.sdc
set leaf [lindex [get_cells clkbuf_leaf_*] 0]
set_assigned_delay -cell -from [get_pins [get_full_name $leaf]/A] -to [get_pins [get_full_name $leaf]/Y] 150
