set corners {{ss SS}}
source [file join [file dirname [info script]] setup.tcl]
read_db $env(PREVIOUS)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# INSTANCE STRAPS
# The instances bring their supplies as M9 straps at a regular pitch. Their pitch, width
# and offsets set those of the column's own M9 pattern, whose offset is a strap's centre.
set layer [[ord::get_db_tech] findLayer M9]
set inst [$block findInst u_carrier_0]
set x0 [lindex [$inst getLocation] 0]
set straps {}
foreach net {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            dict lappend straps $net [list [expr {$x0 + [$box xMin]}] [expr {$x0 + [$box xMax]}]]
        }
    }
}
set power [lsort -integer -index 0 [dict get $straps VDD]]
set ground [lsort -integer -index 0 [dict get $straps VSS]]
set strap_pitch [expr {[lindex $power 1 0] - [lindex $power 0 0]}]
set strap_width [expr {[lindex $power 0 1] - [lindex $power 0 0]}]
set ground_offset [expr {([lindex $ground 0 0] + $strap_width / 2) % $strap_pitch}]
set strap_spacing [expr {([lindex $power 0 0] - [lindex $ground 0 0] - $strap_width) % $strap_pitch}]
puts [format "instance straps: pitch %.3f, width %.3f, first VSS centre %.3f, gap %.3f um" \
    [ord::dbu_to_microns $strap_pitch] [ord::dbu_to_microns $strap_width] \
    [ord::dbu_to_microns $ground_offset] [ord::dbu_to_microns $strap_spacing]]

# CHANNEL GRID
# The instances block every layer, so the grid below M9 lives in the channels alone. The
# side channels run rails up to a pair of M9 straps of their own. The end channels are
# 4.32 um tall and get a narrow M8 pair at the pitch of the two ends, kept 1.16 um from the
# instances. The regular M8 pairs are centred between them and counted, so that none
# reaches into an end channel. Offsets are strap centres.
set m8_pitch 12.96
set m8_pair 4.8
set m8_room [expr {$die_height - 2 * $end_height - 1.0}]
set m8_pairs [expr {int(($m8_room - $m8_pair) / $m8_pitch) + 1}]
set m8_offset [expr {$end_height + 0.5 + ($m8_room - ($m8_pairs - 1) * $m8_pitch - $m8_pair) / 2 + 0.8}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.184 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.368 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset \
    -number_of_straps [expr {2 * $m8_pairs}]
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 1.0 -pitch [expr {$die_height - $end_height}] -offset 1.41

# M9 STRAPS
# The first set lines up with the instance straps and meets the end channels' M8. The
# second puts one pair into each side channel.
add_pdn_stripe -grid core -layer M9 -width [ord::dbu_to_microns $strap_width] \
    -spacing [ord::dbu_to_microns $strap_spacing] -pitch [ord::dbu_to_microns $strap_pitch] \
    -offset [ord::dbu_to_microns $ground_offset] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$die_width - $channel_width}] -offset 2.0 \
    -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Same wider cut pitches as the partition, which pdngen's own break the kit's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
pdngen

# STRAPS OVER THE INSTANCES
# pdngen stops its straps at the instances, whose abstract blocks M8 and below. Each
# instance strap is carried over the whole height of the die, so that the straps of all
# eight join the end channels' grid and the bumps.
foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach strap [dict get $straps $net] {
        odb::dbSBox_create $swire $layer {*}[linsert $strap 1 [$die yMin]] [$die yMax] STRIPE
    }
}

# pdngen runs the end pieces of its M9 straps 9 nm past the die, which the router counts as
# outside, so they are clipped to the die. The rails keep their overhang.
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set clipped [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
            if {$clipped eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$clipped $shape
        }
    }
}

# SUPPLY PINS
# Every M9 strap that spans the die is a pin of its net, and nothing else.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $bpin setPlacementStatus FIRM
}

# CONNECTIVITY
set checks [open $env(RESULTS)/checks.rpt w]
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $env(RESULTS)/power_grid_$net.rpt} message]
    puts $checks "power_grid $net [expr {$failed ? "FAIL $message" : "PASS"}]"
}
close $checks

write_db $env(RESULTS)/doppler_column.odb
write_def $env(RESULTS)/doppler_column.def
