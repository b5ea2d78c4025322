source [file join [file dirname [info script]] settings.tcl]
set tag $env(CORNER)
set corner [string tolower $tag]
# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corners [list [list $corner $tag]]
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }

# TIMING VIEW
# The SDC here has no set_driving_cell lines, which would put the clock port's driver into
# every arc of the view. The abstract's session writes no view.
if {![info exists env(ABSTRACT)]} {
    set ::clock_tree_built 1
    read_sdc $env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $env(SPEF)
    write_timing_model -library_name doppler_$corner -cell_name $design $env(RESULTS)/doppler_$corner.lib

    # CLOCK ARRIVAL
    # The column times its ports from the mean arrival at these registers, which its own
    # session cannot see through the view. The means of the early and the late arrivals go
    # with it, since a launch outside takes the late one and a capture the early one.
    set file [open $env(RESULTS)/doppler_${corner}_clock.tcl w]
    foreach clock {clk pclk} {
        set early 0.0
        set late 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            set early [expr {$early + [get_property $pin arrival_min_rise]}]
            set late [expr {$late + [get_property $pin arrival_max_rise]}]
            incr count
        }
        puts $file [format "dict set partition_clock_arrival %s %s {mean %.2f early %.2f late %.2f registers %d}" \
            $tag $clock [mean_clock_arrival $clock] [expr {$early / $count}] [expr {$late / $count}] $count]
    }
    close $file
}

# ABSTRACT
if {[info exists env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT)
}
