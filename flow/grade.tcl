source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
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
# The scan flops may take their SLVT twins here; their size and footprint stay.
set_dont_use [concat [lsearch -all -inline -not $dont_use_cells SDF*] {SDFL* SDFHx2* SDFHx3* SDFHx4*}]
set clock_tree_layers M5-M7
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set setup_margin 8
set hold_margin 5
set hold_floor 3
set skew_room 20
set skew_buffer BUFx2_ASAP7_75t_L
set recover_slack 60
set swap_options {}
set setup_options {}
set hold_options {}
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }
source $flow_dir/eco_procs.tcl

# Cell area with the SRAMs and taps, over the outline, and the SLVT share of the logic cells.
proc flavour_report {file stage} {
    set area 0
    set cells 0
    set fast 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
    }
    set units [expr {double([$::block getDbUnitsPerMicron])}]
    set die [$::block getDieArea]
    set outline [expr {[$die dx] * [$die dy] / $units / $units}]
    set area [expr {$area / $units / $units}]
    set utilization [expr {100.0 * $area / $outline}]
    puts $file [format "%s cells %d slvt %d (%.2f%%) area %.2f um2 utilization %.3f%%" $stage \
        $cells $fast [expr {100.0 * $fast / $cells}] $area $utilization]
    return $utilization
}

proc worst_paths {file stage} {
    puts $file "$stage worst setup ends at SS"
    set paths [find_timing_paths -path_delay max -scene ss -group_path_count 12 -endpoint_path_count 1]
    set paths [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    foreach item [lrange $paths 0 11] {
        set path [lindex $item 1]
        puts $file [format "  %7.1f %s from %s" [lindex $item 0] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
}

set report [open $reports/summary.rpt w]
set cell_list [open $reports/cells.rpt w]

# TIMING OF RELEASE 1.1 AT 833 PS
extract $reports/doppler.spef
report_timing $report before
flavour_report $report before
worst_paths $report before

set cells [cell_snapshot]
set nets [net_snapshot]
global_route -start_incremental

# EAST PORT
# Every data cell from m_axis_tready to the output registers is SLVT but for one hold buffer.
# It goes if the port's hold at FF, less the buffer's own delay there, stays above the floor.
set east_path [lindex [find_timing_paths -from [get_ports m_axis_tready] -path_delay max -scene ss \
    -group_path_count 1] 0]
set hold_buffer ""
foreach point [get_property $east_path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    if {[string match hold* [get_full_name $inst]] && [get_property [get_property $inst liberty_cell] is_buffer]} {
        set hold_buffer [get_full_name $inst]
        break
    }
}
if {$hold_buffer ne ""} {
    set fast_path [lindex [find_timing_paths -through [get_pins $hold_buffer/Y] -path_delay min -scene ff \
        -group_path_count 1] 0]
    foreach fast_point [get_property $fast_path points] {
        set name [get_full_name [get_property $fast_point pin]]
        if {$name eq "$hold_buffer/A"} { set buffer_in [get_property $fast_point arrival] }
        if {$name eq "$hold_buffer/Y"} { set buffer_out [get_property $fast_point arrival] }
    }
    set delay [expr {$buffer_out - $buffer_in}]
    set hold [get_property $fast_path slack]
    if {$hold - $delay > $hold_floor} {
        remove_buffers [list [get_cells $hold_buffer]]
        puts $report [format "east port: removed %s, FF hold %.1f ps less its %.1f ps" $hold_buffer $hold $delay]
    } else {
        puts $report [format "east port: kept %s, FF hold %.1f ps less its %.1f ps is under %.1f ps" \
            $hold_buffer $hold $delay $hold_floor]
    }
}

# THRESHOLD SWAP
# SLVT twins of the cells on late paths: same footprint and pins, so no cell moves or rewires.
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint {*}$swap_options
flavour_report $report swap

# SIZING
repair_timing -setup -setup_margin $setup_margin {*}$setup_options
flavour_report $report sizing

# USEFUL SKEW
# A register that still misses takes its clock through one more buffer, where its hold at FF
# and the paths that it launches have room for the buffer's delay.
set skewed {}
foreach path [find_timing_paths -path_delay max -scene ss -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set register [get_property $end instance]
    set name [get_full_name $register]
    if {$name in $skewed} continue
    set hold [get_property [lindex [find_timing_paths -to $end -path_delay min -scene ff] 0] slack]
    set launched [find_timing_paths -from $register -path_delay max -scene ss]
    set ahead [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e6}]
    if {$hold > $skew_room && $ahead > $skew_room} {
        insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins -of_objects $register -filter "name == CLK"] \
            -buffer_name skew
        lappend skewed $name
        puts $report [format "useful skew: %s at %.1f ps, hold at FF %.1f ps, paths ahead %.1f ps" \
            $name [get_property $path slack] $hold $ahead]
    } else {
        puts $report [format "useful skew: not at %s, hold at FF %.1f ps, paths ahead %.1f ps" $name $hold $ahead]
    }
}

# RECOVERY
# SLVT cells whose outputs keep more than the recovery slack at SS return to LVT. A change on
# a path under the setup margin is taken back, and the whole pass if the worst slack fell.
proc output_slack {inst} {
    set slack 1e6
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    return $slack
}

# Cells of the clock tree keep their size and threshold, so that latency and skew stay.
proc clock_cell {inst} {
    foreach term [[$::block findInst [get_full_name $inst]] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc recover {file slack_floor} {
    set worst [worst_slack -max -scene ss]
    set changed [dict create]
    foreach inst [get_cells *] {
        if {[catch {get_name [get_property $inst liberty_cell]} master]} continue
        if {[string match *DFF* $master] || [string match SDF* $master]} continue
        if {[clock_cell $inst]} continue
        if {[output_slack $inst] <= $slack_floor} continue
        if {![string match *_SL $master]} continue
        set twin [regsub {_SL$} $master {_L}]
        dict set changed [get_full_name $inst] [list $inst $master]
        replace_cell $inst $twin
    }
    set taken_back 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set back {}
        foreach path [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set name [get_full_name [get_property $pin instance]]
                if {[dict exists $changed $name]} { dict set back $name [dict get $changed $name] }
            }
        }
        if {![dict size $back]} break
        dict for {name item} $back {
            replace_cell {*}$item
            dict unset changed $name
            incr taken_back
        }
    }
    if {[worst_slack -max -scene ss] < min($worst, $::setup_margin)} {
        dict for {name item} $changed { replace_cell {*}$item }
        puts $file [format "recovery: taken back whole, the worst slack at SS fell from %.1f ps" $worst]
        return
    }
    puts $file [format "recovery: %d cells to LVT, %d taken back in %d passes" \
        [expr {[dict size $changed] + $taken_back}] $taken_back $pass]
}

recover $report $recover_slack
flavour_report $report recovery

# HOLD AT FF
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

# ROUTE AND TIME
set violations [route_changes $report grade $cells $nets]
extract $reports/doppler.spef
set misses [report_timing $report after]
flavour_report $report after
worst_paths $report after
if {$violations} {
    close $report
    error "the router left $violations violations"
}

# ROUNDS ON ROUTED WIRES
# Sizing and hold again on the extracted wires, while any end misses, at most twice.
for {set round 1} {$round <= 2 && ([dict get $misses setup] || [dict get $misses hold])} {incr round} {
    set cells [cell_snapshot]
    set nets [net_snapshot]
    global_route -start_incremental
    if {[dict get $misses setup]} { repair_timing -setup -setup_margin $setup_margin {*}$setup_options }
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    set violations [route_changes $report round$round $cells $nets]
    extract $reports/doppler.spef
    set misses [report_timing $report round$round]
    flavour_report $report round$round
    worst_paths $report round$round
    if {$violations} {
        close $report
        error "the router left $violations violations in round $round"
    }
}
close $cell_list

write_db $reports/doppler.odb
write_def $reports/doppler.def
close $report
