# Run by openroad on the placed DEF: DEF=... openroad -exit scripts/check_floorplan.tcl
# CASE names an optional script that damages the design first, for the check's own test.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $env(DEF)
read_sdc $func_sdc
if {[info exists env(CASE)] && $env(CASE) ne ""} { source $env(CASE) }

set block [ord::get_db_block]
set faults 0
proc result {name ok text} {
    global faults
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} { incr faults }
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc near {a b} { expr {abs($a - $b) < 0.0015} }

# LIMITS
set limits [read [open $project_dir/signoff/doppler.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set on_grid [expr {abs($width / 0.432 - round($width / 0.432)) < 1e-6 && abs($height / 2.16 - round($height / 2.16)) < 1e-6}]
result outline [expr {$on_grid && [$die xMin] == 0 && [$die yMin] == 0 && [$core dx] == [$die dx] && [$core dy] == [$die dy]}] \
    "die $width x $height um, core equal to die, width in 0.432 um and height in 2.16 um steps"
set ratio [expr {$width / $height}]
result aspect [expr {$ratio > 1.55 && $ratio < 1.65}] [format "width over height %.3f (1.6 planned)" $ratio]

# CELLS
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Filler is left out, so that a metal-only fix, which starts from the filled layout, is
    # measured as a stage's DEF before fill is.
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast_cells }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
result utilization [expr {$utilization <= 0.54}] [format "%.1f%% of the core (54%% at most, routed)" [expr {100 * $utilization}]]
set share [expr {double($fast_cells) / $cells}]
result slvt_share [expr {$share <= 0.28}] [format "%d of %d logic cells SLVT, %.1f%% (28%% at most)" $fast_cells $cells [expr {100 * $share}]]

# MACROS
# Memory, band in x, pin side, and whether it sits at the south or north edge.
set plan [list \
    u_pingpong_0 {15 32 east south} \
    u_pingpong_1 {15 32 east north} \
    u_bank_0 {110 150 west south} \
    u_bank_1 {110 150 east south} \
    u_bank_2 {110 150 west north} \
    u_bank_3 {110 150 east north} \
    u_history [list 145 $width west south]]
result macro_count [expr {[llength $macros] == [dict size $plan]}] "[llength $macros] macros, [dict size $plan] planned"
foreach inst $macros {
    set name [$inst getName]
    set unit [lindex [regexp -inline {u_(pingpong|bank)_\d|u_history} $name] 0]
    if {![dict exists $plan $unit]} {
        result macro_$name 0 "not in the plan"
        continue
    }
    lassign [dict get $plan $unit] left right side edge
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set fixed [expr {$status in {FIRM LOCKED COVER}}]
    set inside [expr {[um [$box xMin]] >= $left - 0.5 && [um [$box xMax]] <= $right + 0.5}]
    set flush [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    # The kit's views have all pins on the west edge in R0 and MX.
    set facing [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    result macro_$unit [expr {$fixed && $inside && $flush && $facing eq $side}] \
        "$status, x [um [$box xMin]] to [um [$box xMax]] (band $left to $right), $edge edge [expr {$flush ? "flush" : "not flush"}], pins face $facing (planned $side)"
}
proc overlap {first second margin} {
    expr {[$first xMax] > [$second xMin] - $margin && [$first xMin] < [$second xMax] + $margin &&
          [$first yMax] > [$second yMin] - $margin && [$first yMin] < [$second yMax] + $margin}
}
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {[$first getId] < [$second getId] && [overlap [$first getBBox] [$second getBBox] 0]} { incr overlaps }
    }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# KEEP-OUTS
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach macro $macros {
        if {[overlap [$inst getBBox] [$macro getBBox] $halo]} { incr intruders }
    }
}
result keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PINS
set pins [open $pin_file]
gets $pins
set planned {}
while {[gets $pins line] >= 0} {
    lassign [split $line ,] side layer bus first step
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $bus -> base low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set planned "$base\[$bit\]" [list $side $layer [expr {$first + ($bit - $low) * $step}]]
        }
    } else {
        dict set planned $bus [list $side $layer $first]
    }
}
close $pins
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {![dict exists $planned $name]} { lappend misplaced "$name (not in the pin file)"; continue }
    lassign [dict get $planned $name] side layer offset
    set bpin [lindex [$bterm getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    switch $side {
        west { set ok [expr {[$shape xMin] == [$die xMin] && [near $y $offset]}] }
        east { set ok [expr {[$shape xMax] == [$die xMax] && [near $y $offset]}] }
        south { set ok [expr {[$shape yMin] == [$die yMin] && [near $x $offset]}] }
        north { set ok [expr {[$shape yMax] == [$die yMax] && [near $x $offset]}] }
    }
    if {!$ok || [[$shape getTechLayer] getName] ne $layer} {
        lappend misplaced "$name at ($x, $y) on [[$shape getTechLayer] getName], planned $side $layer $offset"
    }
}
result pins [expr {[llength $misplaced] == 0 && $signal_ports == [dict size $planned]}] \
    "$signal_ports ports, [dict size $planned] in the pin file, [llength $misplaced] off their side, layer or offset[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
foreach net {VDD VSS} {
    set layers [lsort -unique [lmap box [[lindex [[$block findBTerm $net] getBPins] 0] getBoxes] { [$box getTechLayer] getName }]]
    result supply_pins_$net [expr {$layers eq $top_supply_layer}] "pins on $layers ($top_supply_layer planned)"
}

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
result routing_layers [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= $limit && [[$tech findLayer $top_clock] getRoutingLevel] <= $limit}] \
    "signals $signal_layers, clocks $clock_layers, $top_layer at most"

# SCAN
set domains {}
set timing_cells {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        dict set domains $name $clock
        dict set timing_cells $name $cell
    }
}
# A spare flop is unused while its clock pin is open or on a tie cell's net, and the unused
# ones must number SPARE_FLOPS less the spares that a fix names in USED_SPARES. A named spare
# is checked as a scan flop, and must be on a chain and on SPARE_CLOCK (clk by default).
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$pin getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set used_spares [expr {[info exists env(USED_SPARES)] ? $env(USED_SPARES) : ""}]
set spare_clock [expr {[info exists env(SPARE_CLOCK)] && $env(SPARE_CLOCK) ne "" ? $env(SPARE_CLOCK) : "clk"}]
set plain {}
set scan {}
set spares 0
set spare_faults {}
set spare_total [expr {[info exists env(SPARE_FLOPS)] && $env(SPARE_FLOPS) ne "" ? $env(SPARE_FLOPS) : 0}]
set spares_expected [expr {$spare_total - [llength $used_spares]}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        if {![string match SDFH* $master]} continue
        if {[tied [$inst findITerm CLK]]} {
            incr spares
        } elseif {$name in $used_spares} {
            dict set scan $name $inst
        } else {
            lappend spare_faults "$name is clocked by [[[$inst findITerm CLK] getNet] getName] but not named in USED_SPARES"
        }
        continue
    }
    if {[string match SDFH* $master]} { dict set scan $name $inst }
    if {[regexp {^DFF[HL]Q} $master]} { lappend plain $name }
}
result scan_swap [expr {[llength $plain] == 0}] "[dict size $scan] scan flops, [llength $plain] plain flops without an asynchronous reset"
set used_text [expr {[llength $used_spares] ? " ($spare_total less [llength $used_spares] used)" : ""}]
result spare_flops [expr {$spares == $spares_expected && [llength $spare_faults] == 0}] \
    "$spares spare flops out of the chains, $spares_expected expected$used_text[expr {[llength $spare_faults] ? ", [lrange $spare_faults 0 3]" : ""}]"

# Whether a net is a port's, or its copy through buffers and inverters
proc driven_from {net port} {
    set target [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        if {$net eq $target} { return 1 }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# Cell pins and port names reached from a net through buffers and inverters alone, which
# repair may have put in, and through the AND with test_mode in front of each scan output.
proc reached_pins {net} {
    set found {}
    set ports {}
    set front [list $net]
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set gate_of_test [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"
                    && [driven_from [[$inst findITerm B] getNet] test_mode]}]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || $gate_of_test} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                } else {
                    lappend found $iterm
                }
            }
            foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        }
        set front $next
    }
    return [list $found $ports]
}

set chained {}
set lengths {}
set chain_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clock [lindex $scan_clocks $index]
    set length 0
    set last ""
    set ends 0
    while {$net ne "NULL"} {
        set next ""
        lassign [reached_pins $net] reached ports
        set ends [expr {"scan_out\[$index\]" in $ports}]
        foreach pin $reached {
            if {[[$pin getMTerm] getName] eq "SI" && [dict exists $scan [[$pin getInst] getName]]} { set next [$pin getInst] }
        }
        if {$next eq ""} break
        set name [$next getName]
        if {[dict exists $chained $name]} { lappend chain_faults "chain $index loops at $name"; break }
        dict set chained $name $index
        if {![dict exists $domains $name] || [dict get $domains $name] ne $clock} { lappend chain_faults "$name in chain $index is not on $clock" }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends} { lappend chain_faults "chain $index does not reach scan_out\[$index\]" }
    if {$last ne ""} {
        set data [[dict get $timing_cells [$last getName]] find_pin D]
        foreach start [get_fanin -to $data -startpoints_only -only_cells -flat] {
            set start_inst [sta::sta_to_db_inst $start]
            if {$start_inst eq "NULL"} continue
            set start_name [$start_inst getName]
            if {[dict exists $domains $start_name] && [dict get $domains $start_name] ne $clock} {
                lappend chain_faults "chain $index ends on [$last getName], which captures from [dict get $domains $start_name]"
                break
            }
        }
    }
    lappend lengths $length
}
set unchained [expr {[dict size $scan] - [dict size $chained]}]
# SCAN_LENGTHS, where given, holds the length that each chain must have.
set lengths_ok 1
set lengths_text ""
if {[info exists env(SCAN_LENGTHS)] && $env(SCAN_LENGTHS) ne ""} {
    set lengths_ok [expr {[join $lengths] eq [join $env(SCAN_LENGTHS)]}]
    set lengths_text " ([join $env(SCAN_LENGTHS)] expected)"
}
result scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $lengths_ok}] \
    "lengths $lengths$lengths_text, $unchained scan flops in no chain[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 3]" : ""}]"
foreach name $used_spares {
    set inst [$block findInst $name]
    if {![string match spare_* $name] || $inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        result used_spare 0 "$name is no spare scan flop of the design"
    } elseif {![dict exists $scan $name]} {
        result used_spare 0 "$name has its clock pin tied, on no chain"
    } elseif {![dict exists $chained $name]} {
        result used_spare 0 "$name is on no chain"
    } else {
        set clock [expr {[dict exists $domains $name] ? [dict get $domains $name] : "no clock"}]
        result used_spare [expr {$clock eq $spare_clock}] "$name on chain [dict get $chained $name], clocked by $clock ($spare_clock expected)"
    }
}
set clk_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
result scan_balance [expr {$spread <= 2}] "clk chains differ by $spread flops"

# Every scan enable pin is reached from the port through buffers alone, and the port drives few.
set port_net [[$block findBTerm scan_en] getNet]
set reached 0
set depth 0
set front [list $port_net]
while {[llength $front] && $depth < 8} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            }
        }
    }
    set front $next
    incr depth
}
set gates [llength [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
set port_loads [llength [$port_net getITerms]]
result scan_enable [expr {$reached == [dict size $scan] + $gates && $port_loads <= 4}] \
    "$reached of [expr {[dict size $scan] + $gates}] enable pins behind buffers, $port_loads loads on the port"

puts [expr {$faults ? "FAIL check_floorplan: $faults faults" : "PASS check_floorplan"}]
if {$faults} { exit 1 }
