set corners {{ss SS}}
source [file join [file dirname [info script]] setup.tcl]

read_verilog $env(NETLIST)
link_design $design
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# OUTLINE
# The instances are abutted in one stack, with channels for the port buffers to the west and
# east and a few rows to the south and north for the slot bus ends.
set master [[ord::get_db] findMaster doppler]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$width + 2 * $channel_width}]
set die_height [expr {$copies * $height + 2 * $end_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
puts [format "column %.3f x %.3f um, instances %.3f x %.3f um" $die_width $die_height $width $height]

# INSTANCES
for {set copy 0} {$copy < $copies} {incr copy} {
    set name u_carrier_$copy
    place_macro -macro_name $name -location [list $channel_width [expr {$end_height + $copy * $height}]] \
        -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# A port of one instance faces the instance pin that it feeds, on the same layer. Ports
# shared by all instances lie on the west edge at mid-height: clocks and resets at the mean
# of their instance pins, so that the spine is balanced, and the APB bus below them.
proc instance_pins {bterm} {
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
    return $pins
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set shared {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [instance_pins $bterm]
    if {[llength $pins] != 1} {
        lappend shared $name
        continue
    }
    lassign [pin_centre [lindex $pins 0]] x y
    if {$x < $channel_width + 0.1} {
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    } elseif {$x > $channel_width + $width - 0.1} {
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
    } elseif {$y < $end_height + 0.1} {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
    }
}

set spine_ports {rst_n clk pclk presetn}
foreach name $spine_ports {
    set pins [instance_pins [$block findBTerm $name]]
    set y_sum 0
    foreach iterm $pins {
        set y_sum [expr {$y_sum + [lindex [pin_centre $iterm] 1]}]
    }
    set y [expr {$y_sum / [llength $pins]}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    if {$name eq "rst_n"} { set bus_top [expr {$y - 0.96}] }
}
set bus {}
foreach name $shared {
    if {$name ni $spine_ports} { lappend bus $name }
}
set index 0
foreach name [lsort -dictionary $bus] {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 [expr {$bus_top - 0.384 * $index}]] \
        -force_to_die_boundary
    incr index
}

# ROWS AND TAPS
# Taps also go into the channel rows, which are too short for the tap command to fill.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} { dict lappend tapped {*}[lreverse [$inst getLocation]] }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dict exists $tapped [$box yMin]]} {
        set inside 0
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { incr inside }
        }
        if {$inside} continue
    }
    set inst [odb::dbInst_create $block $tap_master TAP_CHANNEL_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
}
puts "channel taps $added"

# PORT BUFFERS
# Every port gets its own buffer, placed between the port and the instance pin, or beside
# the port where the net is shared. The net at the port keeps the port's name, and the
# instance side gets a new one, so that netlist, DEF and SPEF name every net alike.
proc buffer_port {bterm cell x y} {
    set block [ord::get_db_block]
    set name [regsub -all {[][]} [$bterm getName] _]
    set net [$bterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm [$net getITerms] { $iterm disconnect; $iterm connect $inner }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[llength [instance_pins $bterm]] > 1} {
        set x [expr {$channel_width / 4}]
    } elseif {$x < 0.1} {
        set x [expr {$channel_width / 2}]
    } elseif {$x > $die_width - 0.1} {
        set x [expr {$die_width - $channel_width / 2}]
    } elseif {$y < 0.1} {
        set y [expr {$end_height / 2}]
    } else {
        set y [expr {$die_height - $end_height / 2}]
    }
    buffer_port $bterm $port_buffer $x $y
}
detailed_placement
check_placement -verbose

write_db $env(RESULTS)/doppler_column.odb
write_def $env(RESULTS)/doppler_column.def
