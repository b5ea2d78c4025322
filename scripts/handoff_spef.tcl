source [file join [file dirname [info script]] .. flow settings.tcl]
set corners {{ss SS} {tt TT} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(DATABASE)

# PARASITICS
# The kit has one set of extraction rules, which the finish stage uses as well. Each corner is
# extracted on its own so that the files can be compared rather than copied.
foreach corner {ss tt ff} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $env(RESULTS)/doppler_$corner.spef
}
