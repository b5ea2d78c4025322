# LIBRARIES BY CORNER
# The caller sets corners to a list of {name tag} pairs, such as {{ss SS} {ff FF}}. LVT comes
# first so that it sets the units (ps, fF). The SRAMs have one typical view, read at every corner.
proc corner_libs {tag} {
    global lib_dir macro_libs
    set libs {}
    foreach flavour {LVT SLVT} {
        lappend libs \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    concat $libs $macro_libs
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners { lindex $corner 0 }]
    foreach corner $corners {
        lassign $corner name tag
        foreach lib [corner_libs $tag] { read_liberty -corner $name $lib }
    }
} else {
    foreach lib [corner_libs [lindex $corners 0 1]] { read_liberty $lib }
}
set_thread_count $threads
