proc extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Writes one line per mode and corner and returns the count of misses by kind.
proc report_timing {file stage} {
    set misses {setup 0 hold 0}
    foreach {mode corner scene} $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts $file [format "%s %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $mode $corner \
            $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
        if {$setup < 0} { dict incr misses setup }
        if {$hold < $::hold_margin} { dict incr misses hold }
    }
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    puts $file [format "%s limits slew %d capacitance %d fanout %d" $stage {*}$limits]
    dict set misses limits [tcl::mathop::+ {*}$limits]
    return $misses
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_snapshot {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap pin [$net getITerms] {
            list [[$pin getInst] getName] [[$pin getMTerm] getName]
        }]]
    }
    return $nets
}

# Returns {added removed resized moved swapped} as lists of cell names. A cell that only
# changed its threshold voltage (LVT and SLVT masters share footprint and pins) is swapped,
# not resized.
proc vt_twins {master other} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    regsub {_ASAP7_75t_(L|SL|R)$} $other {} other_base
    expr {$master ne $other && $base eq $other_base}
}

proc cell_changes {before after} {
    set changes {added {} removed {} resized {} moved {} swapped {}}
    dict for {name now} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        set was [dict get $before $name]
        if {[lindex $was 0] ne [lindex $now 0]} {
            if {[vt_twins [lindex $was 0] [lindex $now 0]]} {
                dict lappend changes swapped $name
            } else {
                dict lappend changes resized $name
            }
        }
        if {[lrange $was 1 end] ne [lrange $now 1 end]} { dict lappend changes moved $name }
    }
    dict for {name was} $before {
        if {![dict exists $after $name]} { dict lappend changes removed $name }
    }
    return $changes
}

# LEGALIZE AND ROUTE
# Called after edits made under global_route -start_incremental. Only new and resized cells
# find legal sites; the others are locked meanwhile. Wires of every net whose pins changed or
# moved are taken off before the router runs, because the detailed router keeps wires that it
# finds and would leave them unconnected to new pins.
proc route_changes {file stage cells nets} {
    set changes [cell_changes $cells [cell_snapshot]]
    set free [concat [dict get $changes added] [dict get $changes resized]]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getName] in $free || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set after [cell_snapshot]
    set changes [cell_changes $cells $after]
    set touched {}
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        foreach pin [[$::block findInst $name] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name pins} [net_snapshot] {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
    }
    foreach name [dict keys $touched] {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $::reports/congestion_$stage.rpt
    detailed_route -output_drc $::reports/drc_$stage.rpt -verbose 1

    set violations [router_violations $::reports/drc_$stage.rpt]
    foreach kind {added removed resized moved swapped} {
        foreach name [dict get $changes $kind] {
            set was [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : "-"}]
            set now [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : "-"}]
            puts $::cell_list "$stage $kind $name $was $now"
        }
    }
    puts $file [format "%s cells added %d removed %d resized %d moved %d nets rerouted %d" $stage \
        {*}[lmap kind {added removed resized moved} { llength [dict get $changes $kind] }] [dict size $touched]]
    if {[llength [dict get $changes swapped]]} {
        puts $file [format "%s threshold swaps %d, kept in place and wired as they were" $stage \
            [llength [dict get $changes swapped]]]
    }
    puts $file "$stage router violations $violations"
    return $violations
}

# The router's report holds one block per violation, each opened by a line naming its type.
proc router_violations {path} {
    if {![file exists $path]} { error "no router report $path" }
    set text [read [set channel [open $path]]]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} { error "router report $path has no violation lines to count" }
    return $count
}
