source constraints/doppler_func.sdc
set_max_transition -clock_path 20 [get_clocks clk]
