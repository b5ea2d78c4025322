# DESIGN
set design doppler
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "$project_dir/build/$design"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set func_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "$project_dir/constraints/doppler_func.sdc"}]
set pin_file $project_dir/constraints/doppler_pins.csv

# KIT
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeram7_64x28.lef]
set slow_libs {}
foreach flavour {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x28.lib]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
# Same bars as synthesis; scan flops are placed by the swap alone, and clock gates come from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# FLOORPLAN
# Height in steps of 2.16 um (8 rows, 45 M4 tracks) and width in steps of 0.432 um (8 sites,
# 9 M5 tracks), so that abutted copies in the column keep rows, pins and straps on one grid.
set row_step 2.16
set column_step 0.432
# Sized for a growth of 1.2 over the synthesized cells at 54%; see the flow notes.
set die_width [expr {[info exists env(DIE_WIDTH)] ? $env(DIE_WIDTH) : 189.648}]
set die_height [expr {[info exists env(DIE_HEIGHT)] ? $env(DIE_HEIGHT) : 116.64}]
set pingpong_column 15.12
set bank_column 114.48
set macro_halo 2.0
set tap_distance 25

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# PLACEMENT
set place_density 0.62
set scan_chains 8
set scan_clocks {clk clk clk clk clk clk clk pclk}
