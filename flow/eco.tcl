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

source $flow_dir/eco_procs.tcl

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
