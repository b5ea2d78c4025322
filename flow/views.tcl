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
# every arc of the view.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
write_timing_model -library_name doppler_$corner -cell_name $design $env(RESULTS)/doppler_$corner.lib

# ABSTRACT
if {[info exists env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $env(ABSTRACT)
}
