set corners {{ss SS} {ff FF}}
source [file join [file dirname [info script]] setup.tcl]
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Setup and hold at the ports are repaired before, one corner a session, since each corner
# has its own reference. Here only slew, load and wire length are.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# ABUTTED PINS
# The slot bus passes from one instance to the next where their pins meet at the boundary,
# and the router leaves such a net without a wire and so without parasitics. Each gets a
# short wire on the pin layer across the boundary, inside both pins.
set block [ord::get_db_block]
set joined 0
foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [$net getWire] ne "NULL"} continue
    if {![[[[lindex $pins 0] getInst] getMaster] isBlock] || ![[[[lindex $pins 1] getInst] getMaster] isBlock]} continue
    lassign [lmap pin $pins { $pin getBBox }] first second
    if {[$first xMin] != [$second xMin]} continue
    set x [expr {([$first xMin] + [$first xMax]) / 2}]
    set layer [[lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {([$first yMin] + [$first yMax]) / 2}]
    $encoder addPoint $x [expr {([$second yMin] + [$second yMax]) / 2}]
    $encoder end
    incr joined
}
puts "abutted nets joined $joined"

write_db $reports/doppler_column.odb
write_def $reports/doppler_column.def
