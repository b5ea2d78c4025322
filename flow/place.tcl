source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
tee -file $reports/read_sdc.log "read_sdc $func_sdc"
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists env(PLACE_HOOK)]} { source $env(PLACE_HOOK) }

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
puts "scan chain lengths [stitch_scan_chains $scan_clocks]"
# The scan enable reaches every flop and clock gate, so it gets its own tree by place. It is
# constant in functional mode, where repair would leave it alone.
puts "scan enable buffers [build_buffer_tree scan_en 24 BUFx4_ASAP7_75t_L scan_enable]"

# PLACEMENT WITH THE CHAINS
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
file delete $reports/ports.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt
foreach ports {s_axis_* m_axis_* slot_in* slot_out* apb_*} {
    report_checks -path_delay max -through [get_ports $ports] -format end -digits 1 >> $reports/ports.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
# Input delays are left out on purpose: the asynchronous resets have a bound instead.
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock \
    -loops -generated_clocks > $reports/check_setup.rpt

# LEGALITY AND SUPPLIES
set checks [open $reports/checks.rpt w]
set failed [catch {check_placement -verbose -report_file_name $reports/placement_faults.rpt} message]
puts $checks "placement [expr {$failed ? "FAIL $message" : "PASS"}]"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]
    puts $checks "power_grid $net [expr {$failed ? "FAIL $message" : "PASS"}]"
}
close $checks

write_db $env(RESULTS)/doppler.odb
write_def $env(RESULTS)/doppler.def
write_verilog $env(RESULTS)/doppler.v
