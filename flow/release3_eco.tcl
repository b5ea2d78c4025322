# Edits of release 3.0's routed block, sourced by the ECO stage in place of a patch. The stage
# then legalizes, reroutes and repairs as for any patch.

# AREA RECOVERY
# Release 3.0 carries more logic than release 1.0 on the same outline, and its routed block
# came out over the specification's 54% utilization. Cells whose output keeps a wide setup
# slack at SS go one size down, those with the most slack first, until the block is under the
# target.
set recovery_target 0.539
set recovery_floor 100

proc um2 {area} { expr {$area / double([$::block getDbUnitsPerMicron]) ** 2} }

proc cell_area {} {
    set area 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    um2 $area
}

proc recovery_slack {inst} {
    set slack 1e6
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && abs($value) < 1e5 && $value < $slack} { set slack $value }
    }
    return $slack
}

proc storage {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

extract $reports/recovery.spef
set die [$block getDieArea]
set outline [um2 [expr {double([$die dx]) * [$die dy]}]]
set area_before [cell_area]
set needed [expr {$area_before - $recovery_target * $outline}]
puts $report [format "recovery before: area %.1f um2, utilization %.3f%%, %.1f um2 over the target" \
    $area_before [expr {100 * $area_before / $outline}] $needed]

# KEPT CELLS
# Clock-tree cells and every cell on a path from an input port or to an output port keep their
# size, so that the column's budgets and hold repair see the same port arcs.
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { dict set kept [[$pin getInst] getName] 1 }
    }
}
foreach direction {INPUT OUTPUT} {
    set front [lmap port [$block getBTerms] {
        if {[$port getIoType] ne $direction || [$port getName] in {clk pclk}} continue
        $port getNet
    }]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set entry [expr {$direction eq "INPUT" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                if {!$entry || [storage [$inst getMaster]] || [dict exists $kept [$inst getName]]} continue
                dict set kept [$inst getName] 1
                foreach other [$inst getITerms] {
                    set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set front $next
    }
}

# SMALLER CELLS
# The same function, threshold and pins, one drive down. The first round takes only the cells
# that the flow uses; the second adds the smallest drives (x1p, xp), which synthesis and repair
# are barred from for their weak drive, as release 2.0's recovery did.
proc families_of {barred_patterns} {
    set families [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*?)x(\d+|\d+p\d+|p\d+)(f)?_ASAP7_75t_(L|SL)$} $name -> function - - threshold]} continue
            if {[llength [get_lib_cells -quiet */$name]] == 0} continue
            set barred 0
            foreach pattern $barred_patterns { if {[string match $pattern $name]} { set barred 1 } }
            if {!$barred} { dict lappend families $function/$threshold $master }
        }
    }
    return $families
}

proc pins_of {master} { lsort [lmap term [$master getMTerms] { $term getName }] }

proc smaller {master families} {
    if {![regexp {^(.*?)x(\d+|\d+p\d+|p\d+)(f)?_ASAP7_75t_(L|SL)$} [$master getName] -> function - - threshold]} { return "" }
    if {![dict exists $families $function/$threshold]} { return "" }
    set best ""
    foreach other [dict get $families $function/$threshold] {
        if {[$other getWidth] >= [$master getWidth] || [pins_of $other] ne [pins_of $master]} continue
        if {$best eq "" || [$other getWidth] > [$best getWidth]} { set best $other }
    }
    return $best
}

set smallest_drives {*x1p*_ASAP7* *xp*_ASAP7*}
set rounds [list first [families_of $dont_use_cells] \
    second [families_of [lmap pattern $dont_use_cells { if {$pattern in $smallest_drives} continue; set pattern }]]]

# DOWNSIZING
# Candidates in order of falling slack, in batches of 200; a cell whose output then falls under
# the floor goes back. A cell goes down one size at most.
set downsized [dict create]
set saved 0.0
set taken_back 0
foreach {round families} $rounds {
    if {$saved >= $needed} break
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} continue
        if {[dict exists $downsized [$inst getName]]} continue
        if {[storage $master] || [regexp {^(TIE|TAP|FILL)} [$master getName]]} continue
        set target [smaller $master $families]
        if {$target eq ""} continue
        set slack [recovery_slack $inst]
        if {$slack <= $recovery_floor} continue
        lappend candidates [list $slack [$inst getName] [$master getName] [$target getName] \
            [um2 [expr {([$master getWidth] - [$target getWidth]) * [$master getHeight]}]]]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    set index 0
    while {$saved < $needed && $index < [llength $candidates]} {
        set batch [lrange $candidates $index [expr {$index + 199}]]
        incr index 200
        foreach candidate $batch {
            lassign $candidate slack name original target gain
            replace_cell [sta::find_instance $name] $target
            dict set downsized $name [list $original $gain]
            set saved [expr {$saved + $gain}]
            puts $cell_list "recovery $name $original $target"
        }
        foreach candidate $batch {
            set name [lindex $candidate 1]
            if {[recovery_slack [$block findInst $name]] >= $recovery_floor} continue
            lassign [dict get $downsized $name] original gain
            replace_cell [sta::find_instance $name] $original
            dict unset downsized $name
            set saved [expr {$saved - $gain}]
            incr taken_back
        }
    }
    puts $report [format "recovery %s round: %d candidates over %d ps, %.1f um2 freed so far" \
        $round [llength $candidates] $recovery_floor $saved]
}

# Hold at FF in both modes: a downsized cell on a path under the hold margin goes back.
set hold_back 0
foreach scene {ff shift_ff} {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_property $pin instance]]
            if {![dict exists $downsized $name]} continue
            lassign [dict get $downsized $name] original gain
            replace_cell [sta::find_instance $name] $original
            dict unset downsized $name
            set saved [expr {$saved - $gain}]
            incr hold_back
        }
    }
}

set area_after [cell_area]
puts $report [format "recovery: %d cells one size down (%d taken back for setup, %d for hold), %.1f um2 freed" \
    [dict size $downsized] $taken_back $hold_back [expr {$area_before - $area_after}]]
puts $report [format "recovery after: area %.1f um2, utilization %.3f%%" $area_after [expr {100 * $area_after / $outline}]]
if {$area_after > $recovery_target * $outline} { error "area recovery left the block over the target" }

# PORT BUFFER
# The tree stage's port buffering leaves rst_n out, since it drives the synchronizers'
# asynchronous set. Synthesis merged the test-mode select of the clk synchronizer into the
# ready flop's logic, which rst_n would then drive with no buffer between, so it gets one here,
# beside its pin. It comes after the recovery, whose timing needs the routed wires whole.
set rst_pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set rst_box [$rst_pin getBBox]
set rst_loads [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $rst_loads -buffer_name input_rst_n -net_name rst_n_buffered \
    -location [list [ord::dbu_to_microns [expr {([$rst_box xMin] + [$rst_box xMax]) / 2 + 2000}]] \
        [ord::dbu_to_microns [expr {([$rst_box yMin] + [$rst_box yMax]) / 2}]]]
puts $report "port buffer: input_rst_n on rst_n before [llength $rst_loads] loads"
