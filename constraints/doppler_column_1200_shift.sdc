# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift: every flop takes its scan input, and the synchronized resets come from the pins.
set_case_analysis 1 [get_ports {scan_en[*] test_mode[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn scan_en[*] test_mode[*] scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast[*] s_axis_tvalid[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {m_axis_tready[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {slot_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {apb_paddr[*] apb_psel[*] apb_penable apb_pwrite apb_pwdata[*]}]
set_load 10 [get_ports {s_axis_tready[*]}]
set_load 15 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast[*] m_axis_tvalid[*]}]
set_load 4 [get_ports {slot_out[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready[*] apb_pslverr[*]}]
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
# The grade's partition gives the clock arrival inside the instances, unless the flow names
# another in PARTITION_DIR.
set ::column_partition [file join [file dirname [info script]] .. build doppler-1200]
source [file join [file dirname [info script]] doppler_column_reference.tcl]

# SCAN PORTS
# Chains 0 to 6 of every instance shift on clk and chain 7 on pclk. Half of the period lies
# outside, less 30 ps for the port buffer and channel.
set clk_scan_in {}
set clk_scan_out {}
set pclk_scan_in {}
set pclk_scan_out {}
for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit % 8 == 7} {
        lappend pclk_scan_in "scan_in\[$bit\]"
        lappend pclk_scan_out "scan_out\[$bit\]"
    } else {
        lappend clk_scan_in "scan_in\[$bit\]"
        lappend clk_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay {*}$clk_edge -max [expr {4970 + $clk_late}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_edge -min $clk_early [get_ports $clk_scan_in]
set_output_delay {*}$clk_edge -max [expr {4970 - $clk_early}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_edge -min [expr {-$clk_late}] [get_ports $clk_scan_out]
set_input_delay {*}$pclk_edge -max [expr {4970 + $pclk_late}] [get_ports $pclk_scan_in]
set_input_delay {*}$pclk_edge -min $pclk_early [get_ports $pclk_scan_in]
set_output_delay {*}$pclk_edge -max [expr {4970 - $pclk_early}] [get_ports $pclk_scan_out]
set_output_delay {*}$pclk_edge -min [expr {-$pclk_late}] [get_ports $pclk_scan_out]

# FUNCTIONAL PORTS
# The neighbours keep their functional budgets while the chains shift.
set_input_delay {*}$clk_edge -max [expr {375 + $clk_late}] [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast[*] s_axis_tvalid[*]}]
set_input_delay {*}$clk_edge -min $clk_early [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast[*] s_axis_tvalid[*]}]
set_output_delay {*}$clk_edge -max [expr {375 - $clk_early}] [get_ports {s_axis_tready[*]}]
set_output_delay {*}$clk_edge -min [expr {-$clk_late}] [get_ports {s_axis_tready[*]}]
set_input_delay {*}$clk_edge -max [expr {542 + $clk_late}] [get_ports {m_axis_tready[*]}]
set_input_delay {*}$clk_edge -min $clk_early [get_ports {m_axis_tready[*]}]
set_output_delay {*}$clk_edge -max [expr {542 - $clk_early}] [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast[*] m_axis_tvalid[*]}]
set_output_delay {*}$clk_edge -min [expr {-$clk_late}] [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast[*] m_axis_tvalid[*]}]
set_input_delay {*}$clk_edge -max [expr {292 + $clk_late}] [get_ports {slot_in[*]}]
set_input_delay {*}$clk_edge -min $clk_early [get_ports {slot_in[*]}]
set_output_delay {*}$clk_edge -max [expr {292 - $clk_early}] [get_ports {slot_out[*]}]
set_output_delay {*}$clk_edge -min [expr {-$clk_late}] [get_ports {slot_out[*]}]
set_input_delay {*}$pclk_edge -max [expr {2000 + $pclk_late}] [get_ports {apb_paddr[*] apb_psel[*] apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_edge -min $pclk_early [get_ports {apb_paddr[*] apb_psel[*] apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$pclk_edge -max [expr {2000 - $pclk_early}] [get_ports {apb_prdata[*] apb_pready[*] apb_pslverr[*]}]
set_output_delay {*}$pclk_edge -min [expr {-$pclk_late}] [get_ports {apb_prdata[*] apb_pready[*] apb_pslverr[*]}]

# RESETS
# In test mode the resets reach the flops straight from the pins, without synchronizers,
# so the pins get a bound of one functional clk period and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
