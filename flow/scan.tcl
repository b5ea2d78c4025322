# SWAP TO SCAN FLOPS
# The kit's SDFH flops hold QN only, like the DFFHQN flops that synthesis maps to, so the
# swap keeps every net as it is. Flops with an asynchronous reset (the reset synchronizers)
# have no scan twin and stay as they are.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[123]_ASAP7_75t_S?L$} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
    }
    return [llength $flops]
}

# CLOCK DOMAINS
# Register name to clock name, for every register that one clock reaches.
proc register_domains {clocks} {
    set domains {}
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -cells] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {[dict exists $domains $name] && [dict get $domains $name] ne $clock} {
                error "register $name is reached by [dict get $domains $name] and $clock"
            }
            dict set domains $name $clock
        }
    }
    return $domains
}

# A flop whose data input reaches back to a register of another clock: the first stage of a
# synchronizer, or a capture of held data. Neither may end a chain.
proc is_crossing_capture {inst domains} {
    set clock [dict get $domains [$inst getName]]
    set data [sta::db_to_sta_pin [$inst findITerm D]]
    foreach start [get_fanin -to $data -startpoints_only -only_cells -flat] {
        set start_inst [sta::sta_to_db_inst $start]
        if {$start_inst eq "NULL"} continue
        set name [$start_inst getName]
        if {[dict exists $domains $name] && [dict get $domains $name] ne $clock} { return 1 }
    }
    return 0
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAIN ORDER
# Flops are cut into bands of equal count from south to north. Each band runs east along its
# southern half and back west along its northern half, so both ends lie near the west pins.
proc order_chains {flops count} {
    set placed [lmap inst $flops { list $inst {*}[center_of $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $placed $first $last]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        lappend chains [lmap entry [concat $outward $inward] { lindex $entry 0 }]
    }
    return $chains
}

# The last flop must not capture from another clock, and its output must not already drive a
# port; the nearest flop from the end that fits takes the last place.
proc settle_chain_end {chain domains} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        set net [[$inst findITerm QN] getNet]
        if {[is_crossing_capture $inst $domains]} continue
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
        return [concat [lreplace $chain $index $index] [list $inst]]
    }
    error "no flop can end the chain"
}

# STITCH
proc stitch_scan_chains {chain_clocks} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set domains [register_domains [lsort -unique $chain_clocks]]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }

    set chains {}
    foreach clock [lsort -unique $chain_clocks] {
        set members {}
        foreach inst $flops {
            set name [$inst getName]
            if {![dict exists $domains $name]} { error "scan flop $name has no clock" }
            if {[dict get $domains $name] eq $clock} { lappend members $inst }
        }
        set count [llength [lsearch -all $chain_clocks $clock]]
        dict set chains $clock [order_chains $members $count]
    }

    set lengths {}
    foreach clock $chain_clocks index [lsearch -all $chain_clocks *] {
        set chain [lindex [dict get $chains $clock] 0]
        dict set chains $clock [lrange [dict get $chains $clock] 1 end]
        set chain [settle_chain_end $chain $domains]

        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_enable
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_$index\_[llength $lengths]_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties scan_out low; the port moves to the last flop's output, behind an
        # AND with test_mode, so that the functional mode sees a known and quiet pin.
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port disconnect
        set last [lindex $chain end]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
        set box [$last getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
        set output [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $output
        $port connect $output
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
        lappend lengths [llength $chain]
    }
    return $lengths
}

# SCAN ENABLE TREE
# Loads are grouped by place, columns of equal count first and then runs along y, and each
# group gets a buffer at its centre. Levels are added until the port drives one buffer.
proc group_by_place {iterms size} {
    set placed [lmap iterm $iterms { list $iterm {*}[center_of [$iterm getInst]] }]
    set groups_wanted [expr {([llength $placed] + $size - 1) / $size}]
    set columns [expr {max(1, int(ceil(sqrt($groups_wanted))))}]
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set groups {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $total / $columns}]
        set last [expr {($column + 1) * $total / $columns - 1}]
        set members [lsort -integer -index 2 [lrange $placed $first $last]]
        for {set start 0} {$start < [llength $members]} {incr start $size} {
            lappend groups [lrange $members $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

proc build_buffer_tree {net_name fanout buffer_cell prefix} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set level 0
    set buffers 0
    while {1} {
        set groups [group_by_place $loads $fanout]
        set next {}
        foreach group $groups {
            set x_sum 0
            set y_sum 0
            set pins {}
            foreach entry $group {
                lassign $entry iterm x y
                incr x_sum $x
                incr y_sum $y
                lappend pins [sta::db_to_sta_pin $iterm]
            }
            set x [expr {$x_sum / [llength $group]}]
            set y [expr {$y_sum / [llength $group]}]
            set name ${prefix}_${level}_[llength $next]
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name $name]
            lappend next [[sta::sta_to_db_inst $buffer] findITerm A]
            incr buffers
        }
        set loads $next
        incr level
        if {[llength $groups] == 1} break
    }
    return $buffers
}
