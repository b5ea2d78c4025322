# Run as: gatesyn tools/synth_column.tcl OUT_DIR SDC PARTITION_LIB RTL_FILES...
# PARTITION_LIB is the partition's slow timing view, or "-" to keep doppler a black box by its RTL ports.
lassign $argv out_dir sdc_file partition_lib
set rtl_files [lrange $argv 3 end]
set top doppler_column
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}
set_thread_count $threads

# DESIGN
# The partition is a cell of its own timing view when it has one. Without it, its RTL gives
# the ports and the body is not built.
if {$partition_lib ne "-"} {
    read_liberty $partition_lib
    read_rtl -top $top {*}[lsearch -all -inline -not $rtl_files */doppler.sv]
} else {
    read_rtl -top $top -blackbox doppler {*}$rtl_files
}

read_sdc -read_dir /opt/signoff $sdc_file
synthesize
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/doppler_column.v
