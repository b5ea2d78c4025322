source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set block [ord::get_db_block]
set ::clock_tree_built 1

# MODES
# Each mode keeps its own case analysis, so repair sees the shift paths as sign-off times them.
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [corner_libs [string toupper $corner]]
}
set_mode func
set scenes {func ss ss func ff ff shift ss shift_ss shift ff shift_ff}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set clock_tree_layers M5-M7
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set hold_margin 5
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }
if {![info exists setup_options]} { set setup_options {} }
if {![info exists hold_options]} { set hold_options {} }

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

# Returns {added removed resized moved} as lists of cell names.
proc cell_changes {before after} {
    set changes {added {} removed {} resized {} moved {}}
    dict for {name now} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        set was [dict get $before $name]
        if {[lindex $was 0] ne [lindex $now 0]} { dict lappend changes resized $name }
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
    foreach kind {added removed resized moved} {
        foreach name [dict get $changes $kind] {
            set was [expr {[dict exists $cells $name] ? [lindex [dict get $cells $name] 0] : "-"}]
            set now [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : "-"}]
            puts $::cell_list "$stage $kind $name $was $now"
        }
    }
    puts $file [format "%s cells added %d removed %d resized %d moved %d nets rerouted %d" $stage \
        {*}[lmap kind {added removed resized moved} { llength [dict get $changes $kind] }] [dict size $touched]]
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

set report [open $reports/summary.rpt w]
set cell_list [open $reports/cells.rpt w]
set changed 0

# PATCH
# A patch build applies its edits to the released routed database first and routes them, so
# that the repair below times the patched layout on its own wires.
if {[info exists env(PATCH)] && $env(PATCH) ne ""} {
    set cells [cell_snapshot]
    set nets [net_snapshot]
    global_route -start_incremental
    source $env(PATCH)
    if {[route_changes $report patch $cells $nets]} { error "the router left violations after the patch" }
    set changed 1
}

# TIMING ON ROUTED WIRES
extract $reports/doppler.spef
set misses [report_timing $report before]

if {![tcl::mathop::+ {*}[dict values $misses]]} {
    puts $report "nothing to repair"
} else {
    # REPAIR
    # Only the kinds that miss are repaired, to the margins of the routing stage: setup to 0
    # and hold to 5 ps.
    set cells [cell_snapshot]
    set nets [net_snapshot]
    global_route -start_incremental
    if {[dict get $misses limits]} { repair_design }
    if {[dict get $misses setup]} { repair_timing -setup {*}$setup_options }
    if {[dict get $misses hold]} { repair_timing -hold -hold_margin $hold_margin {*}$hold_options }
    set edits [tcl::mathop::+ {*}[lmap {kind names} [cell_changes $cells [cell_snapshot]] { llength $names }]]
    if {$edits == 0} {
        global_route -end_incremental
        puts $report "repair changed no cell"
    } else {
        set violations [route_changes $report repair $cells $nets]
        set changed 1
        extract $reports/doppler.spef
        report_timing $report after
        if {$violations} {
            close $report
            error "the router left $violations violations after repair"
        }
    }
}
close $cell_list

# OUTPUTS
# An unchanged layout is passed on as the very file, so that finish gives the same layout.
if {$changed} {
    write_db $reports/doppler.odb
    write_def $reports/doppler.def
    puts $report "routed database written with the changes"
} else {
    file copy -force [file rootname $env(PREVIOUS)].def $reports/doppler.def
    file copy -force $env(PREVIOUS) $reports/doppler.odb
    # The copy keeps the routed file's date, which make would take as out of date.
    file mtime $reports/doppler.def [clock seconds]
    file mtime $reports/doppler.odb [clock seconds]
    puts $report "routed database passed on unchanged"
}
close $report
