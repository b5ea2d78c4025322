# The 1.2 GHz grade in shift mode: release 1.0's shift constraints with the grade's
# functional port budgets, which the 10 ns shift clock leaves far from binding.
# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift: every flop takes its scan input, and the synchronized resets come from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their arcs carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports m_axis_tready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {slot_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_load 10 [get_ports s_axis_tready]
set_load 15 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load 4 [get_ports {slot_out[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk; half of the period lies outside.
set_input_delay {*}$clk_edge -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_edge -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pclk_edge -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The neighbours keep their functional budgets while the chains shift.
set_input_delay {*}$clk_edge -max 478 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_edge -min 0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$clk_edge -max 478 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]
set_input_delay {*}$clk_edge -max 629 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_edge -max 629 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_edge -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$clk_edge -max 551 [get_ports {slot_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {slot_in[*]}]
set_output_delay {*}$clk_edge -max 551 [get_ports {slot_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {slot_out[*]}]
set_input_delay {*}$pclk_edge -max 2000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$pclk_edge -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# RESETS
# In test mode the resets reach the flops straight from the pins, without synchronizers,
# so the pins get a bound of one functional clk period and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The functional crossings stay bounded while the chains shift: two-flop synchronizers and
# the held words of the register handshake, one clk period each way.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning; the handshake holds the data instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
