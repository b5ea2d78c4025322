source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

read_verilog $env(NETLIST)
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# OUTLINE
foreach {size step} [list $die_width $column_step $die_height $row_step] {
    if {abs($size / $step - round($size / $step)) > 1e-6} { error "outline $size is off the $step um grid" }
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The ping-pong buffers sit between ingest and the lanes with their pins facing the lanes.
# The banks stand in two columns where the lanes end, back to back: the western pair faces
# the lanes and the eastern pair the cluster unit, and the channel between the southern and
# northern pairs carries the taps east. The history table takes the south-east corner.
set block [ord::get_db_block]
set sram_height 42.0
set history_width 14.63
set sram_width 16.72
set top_edge [expr {$die_height - $sram_height}]
# The bank pairs stand one column step apart. Their obstructions cover M1 to M4 whole, and
# any gap under the 0.072 um that wide M4 needs is a spacing fault along the full edge.
set east_banks [expr {$bank_column + $sram_width + $column_step}]
set macro_places [dict create \
    u_pingpong_0 [list $pingpong_column 0 MY] \
    u_pingpong_1 [list $pingpong_column $top_edge MY] \
    u_bank_0 [list $bank_column 0 R0] \
    u_bank_1 [list $east_banks 0 MY] \
    u_bank_2 [list $bank_column $top_edge R0] \
    u_bank_3 [list $east_banks $top_edge MY] \
    u_history [list [expr {$die_width - $history_width}] 0 R0]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [dict size $macro_places]} {
    error "found [llength $macros] macros, expected [dict size $macro_places]"
}
foreach inst $macros {
    set name [$inst getName]
    set matches {}
    foreach unit [dict keys $macro_places] {
        if {[regexp "(^|\[./\])$unit\[./\]" $name]} { lappend matches $unit }
    }
    if {[llength $matches] != 1} { error "macro $name belongs to no single memory of the floorplan" }
    lassign [dict get $macro_places [lindex $matches 0]] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict unset macro_places [lindex $matches 0]
}

# PINS
# One line of the pin file places a port or a bus, bit by bit from the first offset.
set pins [open $pin_file]
gets $pins
while {[gets $pins line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line ,] side layer bus first step
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $bus -> base low high]} {
        set names {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend names "$base\[$bit\]"
        }
    } else {
        set names [list $bus]
    }
    set index 0
    foreach name $names {
        set offset [expr {$first + $index * $step}]
        incr index
        switch $side {
            west { set location [list 0 $offset] }
            east { set location [list $die_width $offset] }
            south { set location [list $offset 0] }
            north { set location [list $offset $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}
close $pins
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] is missing from the pin file" }
}

# KEEP-OUTS
# Rows stop 2 um short of every macro. The channel between the bank pairs has pins on neither
# side and carries the taps east over its full width, so global placement keeps it free.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
create_blockage -region [list $bank_column [expr {$sram_height + $macro_halo}] \
    [expr {$east_banks + $sram_width}] [expr {$top_edge - $macro_halo}]] -soft

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SCAN FLOPS
puts "swapped [swap_scan_flops] flops to scan flops"

write_db $env(RESULTS)/doppler.odb
write_def $env(RESULTS)/doppler.def
