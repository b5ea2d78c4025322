# The 1.2 GHz grade (doppler_1200): release 1.1's block with clk at 833 ps. Only the
# period, the port budgets and the bounds that follow the period differ from release 1.0's.
# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift and the test reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# STREAM IN (clk)
# The specification's 375 ps (45% of 833 ps) plus the column's share, 103 ps: release 1.1
# measured +68.2 ps on the worst s_axis path at the partition and +35.3 ps in flat column
# timing (a share of 32.9 ps on top of its 70 ps reserve). See the back-end notes, section
# "Grade constraints".
set_input_delay {*}$clk_edge -max 478 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_edge -min 0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$clk_edge -max 478 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports s_axis_tready]

# STREAM OUT (clk)
# The specification's 542 ps (65% of 833 ps) plus the column's share, 87 ps: release 1.1
# measured +38.0 ps at the partition and +21.6 ps in flat column timing on the east port (a
# share of 16.4 ps on top of its 70 ps reserve).
set_input_delay {*}$clk_edge -max 629 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_edge -max 629 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_edge -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]

# SLOT TIMING (clk)
# Abutted neighbours see each other's inside as their outside, so each half of the slot path
# (pin to register, register to pin) keeps within the specification's 292 ps less 10 ps of skew
# between instances. That leaves 833 - 282 = 551 ps outside.
set_input_delay {*}$clk_edge -max 551 [get_ports {slot_in[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {slot_in[*]}]
set_output_delay {*}$clk_edge -max 551 [get_ports {slot_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {slot_out[*]}]

# REGISTER BUS (pclk)
set_input_delay {*}$pclk_edge -max 2000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$pclk_edge -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. The serial ports are idle in functional
# operation, but the chain ends stay timed with half of the period outside.
set_input_delay {*}$clk_edge -max 417 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_edge -max 417 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pclk_edge -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and presetn are asserted asynchronously and released through two-flop synchronizers,
# so their pins get a bound of one clk period instead of a budget, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk meet only at two-flop synchronizers and at the held address, data and read
# data of the four-phase request and acknowledge handshake. Each direction is bounded by one
# clk period so that the held words settle before the synchronized request is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning; the handshake holds the data instead.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
