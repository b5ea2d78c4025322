source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set clock_tree_layers M5-M7
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }

proc report_slack {file stage} {
    set report [open $file a]
    foreach corner {ss ff} {
        puts $report [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $report
}
file delete $reports/summary.rpt

# GLOBAL ROUTE
# Routing stops here on any overflow.
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_slack $reports/summary.rpt global_route

# REPAIR ON GLOBAL ROUTES
# Shift paths stay in view for hold repair, as after the tree.
set hold_margin 5
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_slack $reports/summary.rpt repaired

# Detailed routing starts only with setup within 2% of the period at the slow corner.
set setup_floor -19
if {[worst_slack -max -corner ss] < $setup_floor} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
    error "setup misses by [worst_slack -max -corner ss] ps on global routes, more than [expr {-$setup_floor}] ps"
}

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so this only confirms that none apply.
check_antennas -report_file $reports/antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# REPAIR ON ROUTED WIRES
# A stage hook may bring a repair on extracted wires that routes its own changes.
if {[llength [info procs repair_routed]]} { repair_routed }
write_db $reports/doppler.odb
write_def $reports/doppler.def
