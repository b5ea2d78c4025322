source [file join [file dirname [info script]] settings.tcl]
set corners {{ss SS} {ff FF}}
source $flow_dir/corners.tcl
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set block [ord::get_db_block]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists env(STAGE_HOOK)] && $env(STAGE_HOOK) ne ""} { source $env(STAGE_HOOK) }

# PORT BUFFERS
# Every data port gets a buffer of its own, so that the column sees one known cell behind each
# pin. Scan enable and test mode leave case analysis for this step, which skips constant inputs.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CLOCK WIRES
# The tree is routed on M5 to M7, so it is estimated with M5, whose resistance is less than
# half of the platform's clock value.
set clock_tree_layers M5-M7
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own that is not balanced with the
# registers, so their clock pins leave the net until the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# TREE
# A stage hook may add options of its own tree builder in tree_options.
set clock_buffer BUFx12f_ASAP7_75t_L
if {![info exists tree_options]} { set tree_options {} }
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_buffer $clock_buffer -apply_ndr none {*}$tree_options

# SRAMS ON THE REGISTER TREE
# An SRAM clock pin joins the net of the nearest register leaf buffer. Where that buffer is
# further than 15 um, the SRAM gets a copy of it beside its pin, fed from the same net, so
# that the long wire lies ahead of a buffer as it does for the registers.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {![string match {BUF*} [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                foreach load [$out getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                        lappend leaves $inst
                        break
                    }
                }
                lappend next $out
            }
        }
        set nets $next
    }
    return $leaves
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

set near_limit 15000
set copies 0
foreach pair $sram_clocks {
    lassign $pair sram net
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set leaves [register_leaves $net]
    if {![llength $leaves]} { error "no leaf buffer under [$net getName] for [$sram getName]" }
    set distances {}
    foreach leaf $leaves {
        lappend distances [list $leaf [distance $leaf $x $y]]
    }
    set nearest [lindex [lsort -integer -index 1 $distances] 0]
    lassign $nearest leaf gap
    if {$gap <= $near_limit} {
        $pin connect [[$leaf findITerm Y] getNet]
        puts [format "%s on %s at %.1f um" [$sram getName] [$leaf getName] [expr {$gap / 1000.0}]]
        continue
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$copies]
    set copy_net [odb::dbNet_create $block clknet_sram_$copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $pin connect $copy_net
    set side [expr {$x < ([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2 ? -1 : 1}]
    $copy setLocation [expr {$x + $side * 3000}] $y
    $copy setPlacementStatus PLACED
    puts [format "%s on %s, a copy of %s at %.1f um" [$sram getName] [$copy getName] [$leaf getName] [expr {$gap / 1000.0}]]
    incr copies
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival. Scan enable and test mode stay free
# during repair so that shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# CLOCK NET RULE
# Double spacing on the tree's layers. The width stays single because wider wire would need
# wider cuts than the kit's vias have, and the router then writes it as taper.
create_ndr -name clock_spaced -spacing {M5:M7 *2}
assign_ndr -ndr clock_spaced -all_clocks

# REPAIR
# Hold is repaired 5 ps past zero because flat timing of the column reads hold inside an
# instance a few ps worse than timing of the instance alone.
set hold_margin 5
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
set summary [open $reports/summary.rpt w]
foreach corner {ss ff} {
    puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_design_area >> $reports/summary.rpt
foreach corner {ss ff} {
    report_clock_latency -scenes $corner -digits 1 > $reports/latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/doppler.odb
write_def $reports/doppler.def
