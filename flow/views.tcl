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
    # session cannot see through the view.
    set file [open $env(RESULTS)/doppler_${corner}_clock.tcl w]
    foreach clock {clk pclk} {
        puts $file [format "dict set partition_clock_arrival %s %s %.2f" $tag $clock [mean_clock_arrival $clock]]
    }
    close $file
}

# ABSTRACT
if {[info exists env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT)
}
