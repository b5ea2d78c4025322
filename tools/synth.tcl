# Run as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top doppler
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# SS corner, LVT first so that it sets the units, then SLVT, macros last.
foreach vt {L SL} {
    set tag [expr {$vt eq "L" ? "LVT" : "SLVT"}]
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops themselves come in after the
# floorplan. The weak x1p and xp sizes stay out as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $threads

# DESIGN
# Registers keep their names and polarity, so that the netlist pairs with the RTL register by
# register. This must come before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$rtl_files

# CONSTRAINTS
# Synthesis sees 5% more late derate than layout, to leave room for placement and the tree.
read_sdc -read_dir /opt/signoff $sdc_file
set_timing_derate -late 1.10
set_timing_derate -cell_delay -late 1.15 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Inner stages guide the equivalence check.
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/doppler.v
