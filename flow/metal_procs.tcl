# Queries and edits shared by the metal-only fixes, which rewire release 2.0's spare cells on
# its final routed database and leave every cell where it is.
source [file join [file dirname [info script]] settings.tcl]
set held_layers [expr {[info exists env(HELD_LAYERS)] ? $env(HELD_LAYERS) : {M7 M8 M9 V6 V7 V8}}]
set changed_nets {}
set used_spares {}
set untouched {}

# NETLIST QUERIES
proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

proc register {pattern} {
    set found [registers $pattern]
    if {[llength $found] != 1} { error "metal fix: [llength $found] instances match $pattern" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal fix: [$inst getName]/$pin is on no net" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc sinks {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "metal fix: [$inst getName] has no output"
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Nets in the combinational fan-in of a net, up to depth gates back; registers end the walk.
proc fan_in {net depth} {
    set found {}
    set front [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach item $front {
            set driver [driver_of $item]
            if {$driver eq "" || [is_register [$driver getInst]]} continue
            foreach input [input_nets [$driver getInst]] {
                if {[lsearch -exact $found $input] < 0} {
                    lappend found $input
                    lappend next $input
                }
            }
        }
        set front $next
    }
    return $found
}

# Inverters and buffers between a net and a register's QN: the number of inverters, or -1
# where the path has any other cell.
proc inversions_from {net register} {
    set count 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return -1 }
        set inst [$driver getInst]
        if {$inst eq $register} { return $count }
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr count
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [lindex [input_nets $inst] 0]
    }
}

proc held_layers_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
            }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lmap layer [lsort -unique $layers] { expr {[lsearch -exact $::held_layers $layer] >= 0 ? $layer : [continue]} }]
}

# The reset inputs of the flops' next-state logic are the inputs of its gates, other than
# inverters and buffers, within three gates of each D, that lead back to the reset register
# through inverters and buffers only. The one nearest to the register,
# through which the others pass, is the flops' reset. From there the walk goes up that path
# to the first net with no wire on a held layer. The register's QN is the reset's
# complement, so an even count of inverters from it gives an active-low reset.
proc cells_to {net register} {
    set count 0
    while {[set driver [driver_of $net]] ne "" && [$driver getInst] ne $register} {
        incr count
        set net [lindex [input_nets [$driver getInst]] 0]
    }
    return $count
}

proc passes {net through register} {
    while {$net ne $through} {
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getInst] eq $register} { return 0 }
        set net [lindex [input_nets [$driver getInst]] 0]
    }
    return 1
}

proc reset_source {flops reset_register} {
    set inputs {}
    foreach flop $flops {
        set d [pin_net $flop D]
        foreach net [concat [list $d] [fan_in $d 2]] {
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set gate [$driver getInst]
            if {[is_register $gate] || [regexp {^(INV|BUF)} [[$gate getMaster] getName]]} continue
            foreach input [input_nets $gate] {
                if {[inversions_from $input $reset_register] >= 0} { lappend inputs $input }
            }
        }
    }
    if {[llength $inputs] == 0} { error "metal fix: no reset input near the flops" }
    set inputs [lsort -unique $inputs]
    set net [lindex [lsort -command {apply {{a b} {
        expr {[cells_to $a $::reset_register_for_sort] - [cells_to $b $::reset_register_for_sort]}
    }}} [lmap input $inputs { set ::reset_register_for_sort $reset_register; set input }]] 0]
    foreach input $inputs {
        if {![passes $input $net $reset_register]} { error "metal fix: reset input [$input getName] does not pass [$net getName]" }
    }
    set walked "the flops' reset inputs are [join [lmap input $inputs { $input getName }] {, }], all driven from [$net getName]"
    while {[llength [set layers [held_layers_of $net]]] > 0} {
        set driver [[driver_of $net] getInst]
        append walked ", which has wires on [join $layers {, }] and is driven by [$driver getName]\
            ([[$driver getMaster] getName]), so the flag takes that cell's input"
        set net [lindex [input_nets $driver] 0]
    }
    set active_high [expr {[inversions_from $net $reset_register] % 2 == 1}]
    return [list $net $active_high $walked]
}

# PLACES
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# SPARES
# A group is named by the prefix of its cells, spare_<unit>_<index>.
proc nearest_group {unit x y exclude} {
    set best {}
    foreach flop [registers "spare_${unit}_*_sdfh"] {
        set group [string range [$flop getName] 0 end-5]
        if {[lsearch -exact $exclude $group] >= 0} continue
        lassign [centroid [registers "${group}_*"]] group_x group_y
        set cost [distance $x $y $group_x $group_y]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $group] }
    }
    if {$best eq ""} { error "metal fix: no spare group of $unit left" }
    return [lindex $best 1]
}

proc spare {group cell} {
    set inst [$::block findInst ${group}_$cell]
    if {$inst eq "NULL"} { error "metal fix: no spare ${group}_$cell" }
    return $inst
}

# SCAN CHAINS
# The flop before a scan flop is found from its SI through buffers and inverters. Spare flops
# with a tied SI start no link.
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        set master [[$inst getMaster] getName]
        if {![string match INV* $master] && ![string match BUF* $master]} { return "" }
        set net [lindex [input_nets $inst] 0]
    }
    return ""
}

proc scan_neighbours {flops x y} {
    set before [dict create]
    set after [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        set source [scan_source $inst]
        if {$source ne ""} {
            dict set before $inst $source
            dict set after $source $inst
        }
    }

    # The chain of the first flop, walked to both ends
    set chain [list [lindex $flops 0]]
    set inst [lindex $flops 0]
    while {[dict exists $before $inst]} {
        set inst [dict get $before $inst]
        lappend chain $inst
    }
    set inst [lindex $flops 0]
    while {[dict exists $after $inst]} {
        set inst [dict get $after $inst]
        lappend chain $inst
    }
    foreach flop $flops {
        if {[lsearch -exact $chain $flop] < 0} { error "metal fix: [$flop getName] is on another chain" }
    }

    set best {}
    foreach second $chain {
        if {![dict exists $before $second]} continue
        set first [dict get $before $second]
        lassign [centroid [list $first]] x0 y0
        lassign [centroid [list $second]] x1 y1
        set cost [expr {[distance $x0 $y0 $x $y] + [distance $x $y $x1 $y1]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $first $second] }
    }
    lassign $best cost first second
    return [list $first $second [pin_net $second SI]]
}

# EDITS
# A spare keeps its dont-touch mark, which is lifted only for the edit.
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "metal fix: net $name exists" }
    set net [odb::dbNet_create $::block $name]
    lappend ::changed_nets $name
    return $net
}

proc unlock {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::untouched $object
    }
}

proc use_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal fix: [$inst getName] has no pin $pin" }
    unlock $inst
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        unlock $old
        $iterm disconnect
        lappend ::changed_nets [$old getName]
        set kind [expr {[string match spare_* [$old getName]] ? "tie net" : "net"}]
        puts $::changes "disconnect [$inst getName]/$pin from $kind [$old getName]"
    }
    unlock $net
    $iterm connect $net
    lappend ::changed_nets [$net getName]
    if {[string match spare_* [$inst getName]] && [lsearch -exact $::used_spares [$inst getName]] < 0} {
        lappend ::used_spares [$inst getName]
    }
    puts $::changes "connect [$inst getName]/$pin ([[$inst getMaster] getName]) to [$net getName]"
}

# Every changed net loses its wires, after a check that none of them lies on a held layer.
# The patched DEF then carries the changed nets unrouted for the held-layer route.
proc finish_edits {changes results} {
    set ::changed_nets [lsort -unique $::changed_nets]
    foreach name $::changed_nets {
        set net [$::block findNet $name]
        set layers [held_layers_of $net]
        if {[llength $layers] > 0} { error "metal fix: changed net $name has wires on [join $layers {, }]" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach object $::untouched { $object setDoNotTouch 1 }
    puts $changes "changed nets: [llength $::changed_nets]"
    puts $changes "used spares: [llength $::used_spares]"
    set file [open $results/changed_nets.txt w]
    puts $file [join $::changed_nets \n]
    close $file
    set file [open $results/used_spares.txt w]
    puts $file [join [lsort $::used_spares] \n]
    close $file
    write_db $results/patched.odb
    write_def $results/patched.def
}
