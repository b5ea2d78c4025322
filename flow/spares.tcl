source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1

# MODES
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [corner_libs [string toupper $corner]]
}
set_mode func
set scenes {func ss ss func ff ff shift ss shift_ss shift ff shift_ff}

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock M5-M7
set hold_margin 5
set output_floor 130
set downsize_floor 135
set setup_loss 2.0
set spare_share 0.01
set utilization_limit 0.54
set channel_margin 0.0
set units {ingest transform tap_round cluster correlator rotator slot_timing axis_out reg_file apb_bridge}
set control_units {cluster reg_file apb_bridge slot_timing axis_out}
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }
source $flow_dir/eco_procs.tcl

set units_per_micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {dbu} { expr {$dbu / $::units_per_micron} }
proc dbu {microns} { expr {round($microns * $::units_per_micron)} }

# Cell area with the SRAMs and taps over the outline, fill left out
proc area_report {file stage} {
    set area 0
    set cells 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {![$master isBlock]} { incr cells }
    }
    set die [$::block getDieArea]
    set outline [expr {[um [$die dx]] * [um [$die dy]]}]
    set area [expr {[um [um $area]]}]
    puts $file [format "%s cells %d area %.2f um2 of %.2f, utilization %.3f%%, %.2f um2 under %.0f%%" $stage \
        $cells $area $outline [expr {100.0 * $area / $outline}] [expr {$::utilization_limit * $outline - $area}] \
        [expr {100 * $::utilization_limit}]]
    return [expr {$::utilization_limit * $outline - $area}]
}

# Unconstrained pins read INF or nothing
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e5}
}

proc output_slack {inst} {
    set slack 1e6
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[finite $value] && $value < $slack} { set slack $value }
    }
    return $slack
}

proc sta_cell {name} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} { error "no instance $name in the timer" }
    return $inst
}

# Endpoint slack at SS in 10 ps bins, and the ends under the output floor
proc slack_histogram {file stage} {
    set bins [dict create]
    set under {}
    foreach end [concat [get_pins */D] [get_pins */SE] [all_outputs]] {
        set slack [get_property $end slack_max]
        if {![finite $slack]} continue
        set bin [expr {int(floor($slack / 10.0)) * 10}]
        dict incr bins $bin
        if {$slack < $::output_floor} { lappend under [get_full_name $end] }
    }
    set line "$stage endpoint slack at SS:"
    foreach bin [lsort -integer [dict keys $bins]] {
        if {$bin >= 300} { dict incr bins 300 0; continue }
        append line " $bin:[dict get $bins $bin]"
    }
    set above 0
    dict for {bin count} $bins { if {$bin >= 300} { incr above $count } }
    puts $file "$line 300+:$above"
    puts $file [format "%s ends under %d ps: %d" $stage $::output_floor [llength $under]]
    return $under
}

set report [open $reports/summary.rpt w]
set cell_list [open $reports/cells.rpt w]

# TIMING OF RELEASE 1.1
extract $reports/doppler.spef
report_timing $report before
set room_before [area_report $report before]
# The spare budget is one per cent of release 1.1's standard-cell area, taps and fill left out.
set standard_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAP|FILL)} [$master getName]]} continue
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set ends_before [slack_histogram $report before]
set setup_before [worst_slack -max -scene ss]
set setup_floor [expr {$setup_before - $setup_loss}]
set cells [cell_snapshot]
set nets [net_snapshot]
global_route -start_incremental

# KEPT CELLS
# The clock tree, registers, clock gates and every cell on a path from an input or to an
# output keep their cells, so that the tree and the block's arcs stay as released.
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] { dict set kept [[$pin getInst] getName] clock }
}
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

# Forward from the data inputs and back from the outputs, through logic up to the registers
# and SRAMs
set front {}
foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getName] ni {clk pclk}} { lappend front [$port getNet] }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || [sequential $inst] || [dict exists $kept [$inst getName]]} continue
            dict set kept [$inst getName] port
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set front $next
}
set front [lmap port [$block getBTerms] { if {[$port getIoType] eq "OUTPUT"} { $port getNet } else { continue } }]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isOutputSignal] || [sequential $inst] || [dict exists $kept [$inst getName]]} continue
            dict set kept [$inst getName] port
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
            }
        }
    }
    set front $next
}
puts $report [format "kept: %d clock-tree and %d port-path cells" \
    [llength [lsearch -all [dict values $kept] clock]] [llength [lsearch -all [dict values $kept] port]]]

# SMALLER CELLS
# A family is a cell's function and threshold, the name without its drive strength; a smaller
# cell must have the same pin names.
proc family {master} {
    if {![regexp {^(.*?)x(\d+|\d+p\d+|p\d+)(f)?_ASAP7_75t_(L|SL)$} $master -> function - - threshold]} { return "" }
    return $function/$threshold
}

proc pin_names {master} {
    lsort [lmap term [$master getMTerms] { $term getName }]
}

# The first attempt takes only the cells that the flow may use. The second adds the smallest
# drives (the x1p and xp sizes), which the flow bars from synthesis and repair for their weak
# drive: where a cell keeps 135 ps at its output and the slew, capacitance and fanout limits,
# drive is not wanted, and the spare groups are made of such cells too.
proc cell_families {barred_patterns} {
    set families [dict create]
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[family $name] eq ""} continue
            if {[llength [get_lib_cells -quiet */$name]] == 0} continue
            set barred 0
            foreach pattern $barred_patterns { if {[string match $pattern $name]} { set barred 1 } }
            if {$barred} continue
            dict lappend families [family $name] $master
        }
    }
    return $families
}
set smallest_drives {*x1p*_ASAP7* *xp*_ASAP7*}
set attempts [list first [cell_families $::dont_use_cells] \
    second [cell_families [lmap pattern $::dont_use_cells { if {$pattern in $smallest_drives} continue; set pattern }]]]

proc smaller_cell {master} {
    set width [$master getWidth]
    set best ""
    set key [family [$master getName]]
    if {$key eq "" || ![dict exists $::families $key]} { return "" }
    foreach other [dict get $::families $key] {
        if {[$other getWidth] >= $width || [pin_names $other] ne [pin_names $master]} continue
        if {$best eq "" || [$other getWidth] > [$best getWidth]} { set best $other }
    }
    return $best
}

# DOWNSIZING
# One size down at a time, while the output keeps the floor and more, on the released wires.
# Cells whose output then falls under the floor go back, until none does.
set downsized [dict create]
foreach {attempt families} $attempts {
    for {set step 1} {$step <= ($attempt eq "first" ? 3 : 5)} {incr step} {
        set changed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[dict exists $kept $name] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} continue
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAP|FILL)} [$master getName]]} continue
            set smaller [smaller_cell $master]
            if {$smaller eq ""} continue
            if {[output_slack [sta_cell $name]] <= $downsize_floor} continue
            if {![dict exists $downsized $name]} { dict set downsized $name [$master getName] }
            replace_cell [sta_cell $name] [$smaller getName]
            puts $cell_list "$attempt$step $name [$master getName] [$smaller getName]"
            incr changed
        }
        set reverted 0
        for {set pass 0} {$pass < 10} {incr pass} {
            set back {}
            dict for {name original} $downsized {
                if {[output_slack [sta_cell $name]] < $downsize_floor} { lappend back $name }
            }
            if {![llength $back]} break
            foreach name $back {
                replace_cell [sta_cell $name] [dict get $downsized $name]
                dict unset downsized $name
                incr reverted
            }
        }
        puts $report [format "downsize %s attempt step %d: %d cells one size down, %d taken back in %d passes" \
            $attempt $step $changed $reverted $pass]
        if {$changed == 0} break
    }
    area_report $report "downsize $attempt attempt"
}

# Hold at FF and the electrical limits: a downsized cell on a failing path or pin goes back.
proc failing_cells {} {
    set cells {}
    foreach scene {ff shift_ff} {
        foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $::hold_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} { dict set cells [get_full_name [get_property $pin instance]] 1 }
            }
        }
    }
    # Pins over a slew, capacitance or fanout limit, as the timer lists them, and their nets' drivers
    set file $::reports/limits_downsized.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*(\S+)/([^/\s]+)\s+\S+} $line -> name pin_name]} continue
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        dict set cells $name 1
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} continue
        # A slow edge passes through one more cell, so the drivers one level up count too.
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set driver [$pin getInst]
            dict set cells [$driver getName] 1
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                foreach upper [[$input getNet] getITerms] {
                    if {[$upper isOutputSignal]} { dict set cells [[$upper getInst] getName] 1 }
                }
            }
        }
    }
    close $channel
    return [dict keys $cells]
}

set limited 0
for {set pass 0} {$pass < 10} {incr pass} {
    set back [lmap name [failing_cells] { if {[dict exists $downsized $name]} { set name } else { continue } }]
    if {![llength $back]} break
    foreach name $back {
        replace_cell [sta_cell $name] [dict get $downsized $name]
        dict unset downsized $name
        incr limited
    }
}
puts $report "downsize: $limited cells back for hold or electrical limits in $pass passes"

# Every path under the floor loses its downsized cells, until none holds one.
set on_paths 0
for {set pass 0} {$pass < 20} {incr pass} {
    set back {}
    foreach path [find_timing_paths -path_delay max -scene ss -slack_max $downsize_floor -group_path_count 20000 \
            -endpoint_path_count 4] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_property $pin instance]]
            if {[dict exists $downsized $name]} { dict set back $name 1 }
        }
    }
    if {![dict size $back]} break
    foreach name [dict keys $back] {
        replace_cell [sta_cell $name] [dict get $downsized $name]
        dict unset downsized $name
        incr on_paths
    }
}
puts $report "downsize: $on_paths cells back from paths under $downsize_floor ps in $pass passes"
report_timing $report downsized
set room [area_report $report downsized]
slack_histogram $report downsized

# SPARE COUNT
# One per cent of the standard-cell area, or what the recovery freed if that is less
set group_cells {
    sdfh SDFHx1 nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33
    inv_0 INVx1 inv_1 INVx1 aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 buf BUFx2
    tielo TIELOx1 tiehi TIEHIx1
}
set group_width 0
set group_area 0.0
dict for {suffix cell} $group_cells {
    set master [$::db findMaster ${cell}_ASAP7_75t_L]
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set wanted [expr {int($spare_share * $standard_area / $group_area)}]
set affordable [expr {int(floor($room / $group_area))}]
set group_count [expr {min($wanted, $affordable)}]
puts $report [format "spares: 1%% of release 1.1's %.1f um2 is %d groups of %.3f um2, %.2f um2 free for %d; placing %d" \
    $standard_area $wanted $group_area $room $affordable $group_count]

# UNITS
# A logic cell belongs to the unit of the registers that it feeds first, traced back from the
# registers' data pins level by level; registers take their unit from their names.
set unit_of [dict create]
set front {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} continue
    if {![regexp {^u_([a-z_]+?)(_[0-9]+)?[./]} [$inst getName] -> unit] || $unit ni $units} continue
    dict set unit_of [$inst getName] $unit
    lappend front $inst
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $unit_of [$inst getName]]
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] in {SI SE CLK}} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set source_master [$source getMaster]
                if {[$source_master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$source_master getName]]} continue
                if {[dict exists $unit_of [$source getName]]} continue
                dict set unit_of [$source getName] $unit
                lappend next $source
            }
        }
    }
    set front $next
}
# Logic that feeds only SRAMs or ports takes the unit of the registers that drive it.
set front [lmap name [dict keys $unit_of] { $block findInst $name }]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $unit_of [$inst getName]]
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] eq "CLOCK"} continue
            foreach load [[$pin getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set target [$load getInst]
                set target_master [$target getMaster]
                if {[$target_master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$target_master getName]]} continue
                if {[dict exists $unit_of [$target getName]]} continue
                dict set unit_of [$target getName] $unit
                lappend next $target
            }
        }
    }
    set front $next
}
set unit_cells [dict create]
foreach unit $units { dict set unit_cells $unit {} }
dict for {name unit} $unit_of { dict lappend unit_cells $unit [$block findInst $name] }

# Groups in proportion to each unit's cells, control units counted twice, at least two each;
# the rest by largest remainder.
set weights [dict create]
set total 0
foreach unit $units {
    set weight [llength [dict get $unit_cells $unit]]
    if {$unit in $control_units} { set weight [expr {2 * $weight}] }
    dict set weights $unit $weight
    incr total $weight
}
set free_groups [expr {$group_count - 2 * [llength $units]}]
if {$free_groups < 0} {
    close $report
    error "only $group_count spare groups fit, fewer than two for each of [llength $units] units"
}
set groups_of [dict create]
set remainders {}
set given 0
foreach unit $units {
    set share [expr {double($free_groups) * [dict get $weights $unit] / $total}]
    dict set groups_of $unit [expr {2 + int(floor($share))}]
    incr given [expr {int(floor($share))}]
    lappend remainders [list $unit [expr {$share - floor($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$free_groups - $given - 1}]] {
    dict incr groups_of [lindex $item 0]
}
foreach unit $units {
    puts $report [format "unit %-12s cells %6d groups %d" $unit [llength [dict get $unit_cells $unit]] \
        [dict get $groups_of $unit]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# FREE SITES
# Gaps between placed cells in each row, with downsized cells counted at their released width
# so that any of them can still go back. Rows in the channel between the banks are closed.
set banks [lmap inst [$block getInsts] { if {[string match u_bank_* [$inst getName]] && [[$inst getMaster] isBlock]} { set inst } else { continue } }]
set channel_x_min 1e12
set channel_y_min 1e12
set channel_x_max -1e12
set channel_y_max -1e12
foreach bank $banks {
    set box [$bank getBBox]
    set channel_x_min [expr {min($channel_x_min, [$box xMin])}]
    set channel_y_min [expr {min($channel_y_min, [$box yMin])}]
    set channel_x_max [expr {max($channel_x_max, [$box xMax])}]
    set channel_y_max [expr {max($channel_y_max, [$box yMax])}]
}
set margin [dbu $channel_margin]
set channel [list [expr {$channel_x_min - $margin}] [expr {$channel_y_min - $margin}] \
    [expr {$channel_x_max + $margin}] [expr {$channel_y_max + $margin}]]
puts $report [format "channel between the banks closed to spares: %.2f %.2f %.2f %.2f um" \
    {*}[lmap value $channel { um $value }]]

proc released_width {inst} {
    set name [$inst getName]
    if {[dict exists $::downsized $name]} {
        return [[$::db findMaster [dict get $::downsized $name]] getWidth]
    }
    return [[$inst getMaster] getWidth]
}

proc row_gaps {} {
    set occupied [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        dict lappend occupied $y [list $x [expr {$x + [released_width $inst]}]]
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach row [$::block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
            dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
        # Rows are cut around the SRAMs and their halo, so several rows share a y: a gap is
        # clipped to its own row.
        set start [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span left right
            set end [expr {min($left, [$box xMax])}]
            if {$end > $start} { lappend gaps [list $y $start $end $site [$row getOrient]] }
            set start [expr {max($start, $right)}]
            if {$start >= [$box xMax]} break
        }
    }
    return $gaps
}

# SITES
# The sites come from scripts/spare_sites.py: k-means bins of each unit's cells, one group per
# bin in the free gap nearest its centroid outside the channel, then groups moved one at a time
# until every logic cell has a group within reach (see its header and the back-end notes).
set spare_reach 19.5
set sites_in $reports/spare_sites.in
set sites_out $reports/spare_sites.txt
set channel_file [open $sites_in w]
puts $channel_file "group $group_width"
dict for {suffix cell} $group_cells {
    puts $channel_file "cell $suffix [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]"
}
puts $channel_file "row_height [[[lindex [$block getRows] 0] getBBox] dy]"
puts $channel_file "channel [join $channel]"
puts $channel_file "reach [dbu $spare_reach]"
foreach gap [row_gaps] { puts $channel_file "gap [join $gap]" }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAP|FILL|DECAP)} $master]} continue
    set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "-"}]
    puts $channel_file "logic [$inst getName] $unit [join [centre $inst]]"
}
foreach unit $units { puts $channel_file "quota $unit [dict get $groups_of $unit]" }
close $channel_file
exec python3 [file join $flow_dir .. scripts spare_sites.py] $sites_in $sites_out
set sites [dict create]
set channel_file [open $sites_out]
foreach line [split [read $channel_file] "\n"] {
    switch -- [lindex $line 0] {
        place { dict set sites "[lindex $line 1] [lindex $line 2]" [lindex $line 3] [lrange $line 4 6] }
        move - centring - reach { puts $report "spares: $line" }
    }
}
close $channel_file

# PLACEMENT AND TIES
set low_inputs {sdfh {D SI SE CLK} nor2_0 {A B} nor2_1 {A B} inv_0 {A} inv_1 {A} oai22 {A1 A2 B1 B2} xor2 {A B} buf {A}}
set high_inputs {nand2_0 {A B} nand2_1 {A B} aoi22 {A1 A2 B1 B2}}
set placed 0
foreach unit $units {
    for {set index 0} {$index < [dict get $groups_of $unit]} {incr index} {
        set prefix spare_${unit}_$index
        set instances [dict create]
        dict for {suffix cell} $group_cells {
            lassign [dict get $sites "$unit $index" $suffix] x y orient
            set master [$::db findMaster ${cell}_ASAP7_75t_L]
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set instances $suffix $inst
        }
        set low [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        [[dict get $instances tielo] findITerm L] connect $low
        [[dict get $instances tiehi] findITerm H] connect $high
        dict for {suffix pins} $low_inputs {
            foreach pin $pins { [[dict get $instances $suffix] findITerm $pin] connect $low }
        }
        dict for {suffix pins} $high_inputs {
            foreach pin $pins { [[dict get $instances $suffix] findITerm $pin] connect $high }
        }
        foreach inst [dict values $instances] { $inst setDoNotTouch 1 }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        incr placed
    }
}
global_connect
puts $report [format "spares: %d groups placed, %d cells" $placed [expr {$placed * [dict size $group_cells]}]]

# ROUTE AND TIME
# Downsized cells keep their origin: they stay locked while the spares are legalized.
set held {}
dict for {name original} $downsized {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set violations [route_changes $report spares $cells $nets]
foreach inst $held { $inst setPlacementStatus PLACED }
extract $reports/doppler.spef
set misses [report_timing $report after]
area_report $report after
slack_histogram $report after

# FINAL RULES
# Every downsized cell keeps the output floor on the routed wires, no end falls under it
# through a downsized cell, and the block keeps its setup and hold.
set under_floor {}
dict for {name original} $downsized {
    if {[output_slack [sta_cell $name]] < $output_floor} { lappend under_floor $name }
}
set fallen 0
set before [dict create]
foreach name $ends_before { dict set before $name 1 }
foreach end [concat [get_pins */D] [get_pins */SE] [all_outputs]] {
    set slack [get_property $end slack_max]
    if {![finite $slack] || $slack >= $output_floor || [dict exists $before [get_full_name $end]]} continue
    set paths [find_timing_paths -to $end -path_delay max -scene ss]
    if {![llength $paths]} continue
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [dict exists $downsized [get_full_name [get_property $pin instance]]]} {
            incr fallen
            break
        }
    }
}
set setup [worst_slack -max -scene ss]
set hold [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene shift_ff])}]
puts $report [format "downsized cells %d, under %d ps on routed wires %d, ends fallen under it through them %d" \
    [dict size $downsized] $output_floor [llength $under_floor] $fallen]
puts $report [format "setup at SS %.1f ps (release 1.1 %.1f ps, floor %.1f ps), hold at FF %.1f ps (floor %d ps)" \
    $setup $setup_before $setup_floor $hold $hold_margin]
dict for {name original} $downsized {
    puts $cell_list "downsized $name $original [[[$block findInst $name] getMaster] getName]"
}
close $cell_list

set faults {}
if {$violations} { lappend faults "the router left $violations violations" }
if {[llength $under_floor]} { lappend faults "[llength $under_floor] downsized cells under $output_floor ps" }
if {$fallen} { lappend faults "$fallen ends fell under $output_floor ps through a downsized cell" }
if {$setup < $setup_floor} { lappend faults "setup at SS $setup ps under $setup_floor ps" }
if {$hold < $hold_margin} { lappend faults "hold at FF $hold ps under $hold_margin ps" }
if {[dict get $misses limits]} { lappend faults "[dict get $misses limits] slew, capacitance or fanout misses" }
write_db $reports/doppler.odb
write_def $reports/doppler.def
close $report
if {[llength $faults]} { error [join $faults "; "] }
