# OUTSIDE CLOCK REFERENCE
# The registers outside the column are clocked at the mean arrival at all instances'
# registers. Where the instances are timing views, no register is seen and at_mean_arrival
# gives the bare clock, which would time every port from the ideal edge at the clk pin, about
# 370 ps ahead of the registers at SS. The reference is then the instance clock pin nearest
# the mean of all instances' pins, and the partition's own mean arrival from its clk pin, as
# its routed tree gives it, is added: the mean of the late arrivals where the outside
# register launches (input delays, output hold), and of the early ones where it captures
# (output setup, input hold), as a register of the column's own would be timed.
# The session names its corner in SIGNOFF_CORNER (sign-off) or column_corner (the column's
# port repair). Sessions with several corners repair no port timing, and there the late
# arrivals are the slow corner's and the early ones the fast corner's, which bounds every
# check from the pessimistic side.
proc column_reference {clock} {
    set edge [at_mean_arrival $clock]
    if {"-reference_pin" in $edge || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list $edge 0.0 0.0]
    }

    # Before the spines are built (early runs on the synthesis netlist) the clock reaches
    # the instances unbuffered and their trees are not in view, so there is nothing to add.
    if {![llength [get_cells -quiet spine_${clock}_*]]} {
        return [list $edge 0.0 0.0]
    }

    # INSTANCE PINS
    set times {}
    foreach pin [get_pins u_carrier_*/$clock] {
        dict set times $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set nearest ""
    dict for {pin time} $times {
        if {$nearest eq "" || abs($time - $mean) < abs([dict get $times $nearest] - $mean)} { set nearest $pin }
    }
    set residual [expr {$mean - [dict get $times $nearest]}]

    # PARTITION ARRIVAL
    # The views of the partition that the flow places, else of the one that the column's
    # constraints name in column_partition, else release 1.0's.
    if {[info exists ::env(PARTITION_DIR)]} {
        set views [file join $::env(PARTITION_DIR) views]
    } elseif {[info exists ::column_partition]} {
        set views [file join $::column_partition views]
    } else {
        set views [file join [file dirname [info script]] .. build doppler views]
    }
    set partition_clock_arrival {}
    foreach tag {SS TT FF} {
        set file [file join $views doppler_[string tolower $tag]_clock.tcl]
        if {[file exists $file]} { source $file }
    }
    if {[info exists ::SIGNOFF_CORNER]} {
        set late_corner $::SIGNOFF_CORNER
        set early_corner $::SIGNOFF_CORNER
    } elseif {[info exists ::column_corner]} {
        set late_corner $::column_corner
        set early_corner $::column_corner
    } else {
        set late_corner SS
        set early_corner FF
    }
    foreach tag [list $late_corner $early_corner] {
        if {![dict exists $partition_clock_arrival $tag $clock]} {
            error "column_reference: no mean arrival of $clock at $tag in $views; build the partition's views first"
        }
    }
    set late [expr {[dict get $partition_clock_arrival $late_corner $clock late] + $residual}]
    set early [expr {[dict get $partition_clock_arrival $early_corner $clock early] + $residual}]
    return [list [list -clock $clock -reference_pin $nearest] $late $early]
}

lassign [column_reference clk] clk_edge clk_late clk_early
lassign [column_reference pclk] pclk_edge pclk_late pclk_early
