# A metal-only fix routes its changed nets alone, in a session of its own on the patched DEF.
# Every other net keeps its wires as special wiring, which the router treats as fixed, so no
# wire outside the changed nets can move. The changed nets route on the layers below the
# held ones. The splice then takes their wires from this session's DEF.
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $env(RESULTS)/patched.def
set block [ord::get_db_block]
set reports $env(RESULTS)

# HELD NETS
set file [open $reports/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, changed nets: [llength $changed]"

# ROUTE
set_routing_layers -signal $env(FREE_LAYERS) -clock $env(FREE_LAYERS)
lassign [split $env(FREE_LAYERS) -] bottom top
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/route_drc.rpt -verbose 1
write_def $reports/routed_changes.def
