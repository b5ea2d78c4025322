# One corner a session, so that the constraints count the ports from that corner's mean
# arrival at the instances' registers: setup is repaired at SS and hold at FF.
set tag $env(CORNER)
set corners [list [list [string tolower $tag] $tag]]
source [file join [file dirname [info script]] setup.tcl]
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set ::clock_tree_built 1
set ::column_corner $tag
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT TIMING
# Hold keeps 10 ps, since flat timing reads hold a few picoseconds worse than the
# instances' views.
if {$tag eq "SS"} {
    repair_timing -setup
} else {
    repair_timing -hold -hold_margin 10
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set side [expr {$tag eq "SS" ? "max" : "min"}]
report_worst_slack -$side -digits 1 > $reports/slack_$tag.rpt
report_cell_usage -verbose > $reports/cell_usage_$tag.rpt

write_db $reports/doppler_column_$tag.odb
