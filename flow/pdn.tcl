source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/setup.tcl
read_db $env(PREVIOUS)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Horizontal straps repeat in steps of 2.16 um and vertical ones in steps of 0.432 um, so
# that copies abutted in the column join strap to strap. The supply pins are the M9 straps.
# Offsets are strap centres, VSS first.
# Every other M6 strap lies under an M8 strap of its net, so that current reaches M6 through
# a stacked via instead of along M7. M6 alternates its nets every 3.24 um, which puts a
# strap of each over the 6 um history table, and its offset keeps every line clear of the
# SRAM grid edges at 7.0, 43.0 and 73.64 um.
set strap_pitch 5.184
set strap_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.952 -pitch 6.48 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.368 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.64 -pitch 12.96 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.96 -offset 2.0

# STRAPS AT ROW ENDS
# Rows stop 2 um short of a macro, and the regular M5 pitch can leave the last 3 um of a row
# fed along its rails alone, where two clock buffers read 7.2 mV of drop. A row end with no
# strap of either net within 1 um gets an M5 pair of its own 0.5 um inside it.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$die xMax]} { lappend row_ends [list [ord::dbu_to_microns [$box xMax]] -1] }
    if {[$box xMin] > [$die xMin]} { lappend row_ends [list [ord::dbu_to_microns [$box xMin]] 1] }
}
foreach end [lsort -unique $row_ends] {
    lassign $end x side
    set reach 0
    foreach centre [list $strap_offset [expr {$strap_offset + 0.192}]] {
        set gap [expr {fmod($side * ($centre - $x) + 100 * $strap_pitch, $strap_pitch)}]
        if {$gap < 0.06} { set gap [expr {$gap + $strap_pitch}] }
        set reach [expr {max($reach, $gap)}]
    }
    if {$reach <= 1.0} continue
    set first [expr {$side < 0 ? $x - 0.692 : $x + 0.5}]
    puts [format "row end at %.3f um: nearest regular pair %.2f um away, pair added at %.3f um" $x $reach $first]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $first -number_of_straps 2
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch than pdngen's own,
# which breaks the via spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAMs bring their supplies as M4 stripes; the core's M5 straps cross them. The grid
# halo stays inside the row cut, so the rails next to a macro still reach a strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x28} \
    -halo {1 1 1 1}
# Half the core pitch: the SRAMs draw their current at the middle of each M4 stripe, and
# more straps shorten that run and add vias to M6.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.592 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY PINS
# pdngen makes pins of every rail and strap that reaches the outline. Only the M9 straps
# stay, since the column joins its copies on M9 alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M9"} {
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
    $bpin setPlacementStatus FIRM
}

write_db $env(RESULTS)/doppler.odb
