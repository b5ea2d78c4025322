# LIBRARIES BY CORNER
# LVT comes first, so that it sets the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [string tolower $env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavour {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# ROUTED PARTITION
read_verilog $env(NETLIST)
link_design doppler
foreach corner $corners { read_spef -corner $corner $env(SPEF_DIR)/doppler_$corner.spef }

# CONSTRAINTS
# The project's SDC finds the clock arrival through the sign-off helper, which needs the tree
# marked as built. With several corners loaded, the helper takes the register whose arrival
# is nearest the mean at all of them. A resolved SDC must stand alone, clocks included.
if {$env(KIND) eq "source"} {
    set ::clock_tree_built 1
    read_sdc $env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $env(SDC)
    foreach name {at_mean_arrival mean_clock_arrival} {
        if {[info commands $name] ne ""} { puts "helper $name" }
    }
}
foreach clock [all_clocks] {
    puts "propagated [get_name $clock] [get_property $clock is_propagated]"
}

# SLACK
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
        puts "worst $corner $check [sta::format_time [sta::worst_slack_scene $scene $side] 3]"
    }
}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        get_property [get_ports $port] $property
    }]
    puts "port $port [join $values]"
}

# RESOLVED SDC
# write_sdc names the chosen register's clock pin as the reference of every port budget.
if {[info exists env(OUT)]} {
    write_sdc -no_timestamp -digits 3 $env(OUT)
}
