# The caller sets corners to a list of {name tag} pairs, such as {{ss SS} {ff FF}}.
source [file join [file dirname [info script]] .. settings.tcl]

# COLUMN
set design doppler_column
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "$project_dir/build/$design"}]
set partition_dir [expr {[info exists env(PARTITION_DIR)] ? $env(PARTITION_DIR) : "$project_dir/build/doppler"}]
# The partition's abstract without its M9 blockage, whose M9 holds nothing but the supply
# straps that the column's straps lie on. The flow makes it from the partition's own.
set partition_lef $build_dir/abstract/doppler.lef
set func_sdc [expr {[info exists env(COLUMN_SDC)] ? $env(COLUMN_SDC) : "$project_dir/constraints/doppler_column_func.sdc"}]
set copies 8
set channel_width 8.208       ;# 19 steps of 0.432 um
set end_height 4.32           ;# 16 rows
set row_halo 0.432
set port_buffer BUFx4_ASAP7_75t_L
set spine_buffer BUFx12f_ASAP7_75t_L
set spine_x 6.48
set spine_span 150.0
set signal_layers M2-M6
set clock_layers M6-M7

# LIBRARIES
proc column_libs {tag} {
    global lib_dir partition_dir
    set libs {}
    foreach flavour {LVT SLVT} {
        lappend libs \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    lappend libs $partition_dir/views/doppler_[string tolower $tag].lib
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] { read_lef $lef }
if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners { lindex $corner 0 }]
    foreach corner $corners {
        lassign $corner name tag
        foreach lib [column_libs $tag] { read_liberty -corner $name $lib }
    }
} else {
    foreach lib [column_libs [lindex $corners 0 1]] { read_liberty $lib }
}
set_thread_count $threads
