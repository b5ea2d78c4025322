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
# The spines end on the instances' clock pins, so their wires are estimated as signal wires,
# at about twice their routed delay on M6 and M7. At FF that doubles the spread between the
# spine's branches, which hold repair then pads in every port path. A column built with
# SPINE_WIRE_LAYER estimates signal wires on that layer in its hold session: the spines come
# within a few picoseconds of routed, and the short channel wires read faster, which is the
# cautious side for hold.
if {[info exists env(SPINE_WIRE_LAYER)] && $tag eq "FF"} { set_wire_rc -signal -layer $env(SPINE_WIRE_LAYER) }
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
