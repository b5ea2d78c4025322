set corners {{ss SS} {ff FF}}
source [file join [file dirname [info script]] setup.tcl]
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set block [ord::get_db_block]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SPINES
# Each clock runs from its port buffer on the west edge through a binary tree of buffers in
# the west channel. A node sits at the centre of the instance pins that it serves, so every
# instance sees the same wire lengths and the same cells. A branch longer than spine_span
# gets a repeater at its middle, on both sides alike.
proc spine_cell {name x y} {
    global block spine_buffer
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spine_buffer] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc spine_stage {name input x y} {
    global block
    set inst [spine_cell $name $x $y]
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spine_drive {name net y_from sinks x} {
    global spine_span
    set half [expr {[llength $sinks] / 2}]
    foreach part [list [lrange $sinks 0 $half-1] [lrange $sinks $half end]] side {s n} {
        if {[llength $part] == 1} {
            [lindex $part 0] connect $net
            continue
        }
        set y [expr {([pin_y [lindex $part 0]] + [pin_y [lindex $part end]]) / 2}]
        set input $net
        if {abs($y - $y_from) > $spine_span} {
            set input [spine_stage ${name}${side}r $net $x [expr {($y + $y_from) / 2}]]
        }
        spine_drive ${name}${side} [spine_stage ${name}${side} $input $x $y] $y $part $x
    }
}

set spine_report [open $reports/spine.rpt w]
# The two spines run 2.7 um apart, so that neither couples into one half of the other.
foreach port {clk pclk} x [list $spine_x [expr {$spine_x - 2.7}]] {
    set root [$block findInst port_buffer_$port]
    $root swapMaster [[ord::get_db] findMaster $spine_buffer]
    set net [[$root findITerm Y] getNet]
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    set sinks [lsort -command {apply {{a b} { expr {[pin_y $a] < [pin_y $b] ? -1 : 1} }}} $inputs]
    foreach iterm $sinks { $iterm disconnect }
    set y [expr {([pin_y [lindex $sinks 0]] + [pin_y [lindex $sinks end]]) / 2}]
    $root setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    spine_drive spine_${port}_ $net $y $sinks $x
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match spine_${port}_* [$inst getName]]} { lappend cells $inst }
    }
    puts $spine_report "$port: [llength $sinks] instance pins, [expr {[llength $cells] + 1}] buffers"
}
close $spine_report
foreach inst [$block getInsts] {
    if {[string match spine_* [$inst getName]] || [$inst getName] in {port_buffer_clk port_buffer_pclk}} {
        set_dont_touch [$inst getName]
    }
}
# The spine wires get twice the width and spacing. That halves their resistance and keeps
# the APB and reset wires of the same channel at a distance, so both halves see alike loads.
create_ndr -name spine -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net [$block getNets] {
    if {[string match spine_* [$net getName]] || [$net getName] in {port_net_clk port_net_pclk}} {
        set_dont_touch [$net getName]
        assign_ndr -ndr spine -net [$net getName]
    }
}

# PLACEMENT AND REPAIR
# The shared APB bus and the resets run the full height of the column, so repair buffers
# them along the west channel. Port buffers and the spines stay as placed.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt

write_db $reports/doppler_column.odb
write_def $reports/doppler_column.def
