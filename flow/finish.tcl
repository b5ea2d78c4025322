source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }

# FILL
# Every gap in the rows is filled. The taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
set checks [open $reports/checks.rpt w]
set failed [catch {check_placement -verbose -report_file_name $reports/placement_faults.rpt} message]
puts $checks "placement [expr {$failed ? "FAIL $message" : "PASS"}]"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]
    puts $checks "power_grid $net [expr {$failed ? "FAIL $message" : "PASS"}]"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts $checks "antenna [expr {$antennas ? "FAIL $antennas" : "PASS"}]"
close $checks
drt::check_drc -output_file $reports/drc.rpt

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $reports/doppler.odb
write_def $reports/doppler.def
write_verilog -remove_cells {FILLER* TAPCELL*} $reports/doppler.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/doppler.spef
read_spef $reports/doppler.spef

# TIMING
set summary [open $reports/summary.rpt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_design_area >> $reports/summary.rpt
foreach corner {ss ff} {
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt

# GRID DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# values of the kit's extraction rules. The grid is fed over its M9 straps, as the column
# feeds it, and the activity is the tool's default, not the workload's.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    tee -file $reports/drop_$net.rpt "analyze_power_grid -net $net -corner ss -source_type STRAPS -voltage_file $reports/drop_$net.csv"
}
