source [file join [file dirname [info script]] libraries.tcl]
if {[info exists env(VIEW_LIB)]} { read_liberty $env(VIEW_LIB) }
read_verilog $env(NETLIST)
link_design $env(TOP)

# Port delays count from the clock ports here, as the view's arcs do, so the SDC is read as
# before the tree and the clocks are propagated by hand.
set ::clock_tree_built 0
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
if {[info exists env(SPEF)]} { read_spef $env(SPEF) }

# RESET BOUNDS
# The SDC bounds the resets with -ignore_clock_latency, which no Liberty arc can hold: a
# view's arc counts from its clock pin and takes in the clock latency inside the block. Their
# slack under the SDC goes to BOUND_OUT, and the main table times them to the latency-counted
# edge, as the arc does.
set bounds {}
set sdc [open $env(SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_max_delay .* -ignore_clock_latency .*-from (\[get_ports [^]]*\])$} $line -> ports]} {
        lappend bounds [string map {" -ignore_clock_latency" ""} $line] $ports
    }
}
close $sdc
set bound_out [open $env(BOUND_OUT) w]
puts $bound_out "port\tsetup_rise\tsetup_fall"
foreach {line ports} $bounds {
    foreach port [subst $ports] {
        puts $bound_out [join [list [get_full_name $port] [get_property $port slack_max_rise] [get_property $port slack_max_fall]] \t]
    }
    eval $line
}
close $bound_out

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set out [open $env(OUT) w]
puts $out "port\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    # An input that reaches no endpoint still reads a slack from its own delay: write none.
    if {[get_property [get_ports $port] direction] eq "input" && ![llength [find_timing_paths -from [get_ports $port] -path_delay min_max]]} {
        puts $out [join [list $port inf inf inf inf] \t]
        continue
    }
    set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property [get_ports $port] $property }]
    puts $out [join [concat [list $port] $values] \t]
}
close $out
