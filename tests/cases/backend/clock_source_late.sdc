source constraints/doppler_func.sdc
set_clock_latency -source 200 [get_clocks clk]
