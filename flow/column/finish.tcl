set corners {{ss SS} {tt TT} {ff FF}}
source [file join [file dirname [info script]] setup.tcl]
read_db $env(PREVIOUS)
set reports $env(RESULTS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
set checks [open $reports/checks.rpt w]
set failed [catch {check_placement -verbose -report_file_name $reports/placement_faults.rpt} message]
puts $checks "placement [expr {$failed ? "FAIL $message" : "PASS"}]"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]
    puts $checks "power_grid $net [expr {$failed ? "FAIL $message" : "PASS"}]"
}
close $checks
drt::check_drc -output_file $reports/drc.rpt

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $reports/doppler_column.odb
write_def $reports/doppler_column.def
write_verilog -remove_cells {FILLER* TAPCELL*} $reports/doppler_column.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/doppler_column.spef
read_spef $reports/doppler_column.spef

# SPINES
# The arrival at each instance's clock pin, midway between early and late, at every
# corner. The spread between instances must stay within the specification's 10 ps.
set max_skew 10.0
set spine [open $reports/spine.rpt w]
set spine_failed 0
foreach clock {clk pclk} {
    foreach corner {ss tt ff} {
        set arrivals {}
        for {set copy 0} {$copy < $copies} {incr copy} {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 u_carrier_$copy/$clock }
            if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                error "no rising arrival at u_carrier_$copy/$clock: $text"
            }
            lappend arrivals [expr {($early + $late) / 2}]
        }
        set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { set spine_failed 1 }
        puts $spine [format "%s %s %s skew %.1f ps, arrivals %s" $verdict $clock $corner $skew \
            [join [lmap time $arrivals { format %.1f $time }] " "]]
    }
}
close $spine

# TIMING
# With all corners loaded, the constraints take the slow corner's reference for setup and
# the fast corner's for hold, so this slack is a record only. Sign-off and flat timing judge
# the port budgets.
set summary [open $reports/summary.rpt w]
puts $summary "bounds only: the outside registers at the late arrivals of SS and the early ones of FF"
foreach corner {ss tt ff} {
    puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $summary
report_design_area >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage -verbose > $reports/cell_usage.rpt

# GRID DROP
# The bumps feed the M9 straps. Each instance draws the power that the partition's own
# estimate gives, and the channel cells draw their computed power.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
for {set copy 0} {$copy < $copies} {incr copy} {
    set_pdnsim_inst_power -inst u_carrier_$copy -power [expr {$env(PARTITION_POWER_MW) * 1e-3}]
}
set max_drop 2.0
set drop_failed 0
set drop [open $reports/drop.rpt w]
foreach net {VDD VSS} {
    tee -quiet -file $reports/drop_$net.rpt "analyze_power_grid -net $net -corner ss \
        -vsrc $env(BUMPS_DIR)/$net.vsrc -voltage_file $reports/drop_$net.csv"
    set text [read [set file [open $reports/drop_$net.rpt]]]
    close $file
    if {![regexp {Percentage drop\s*:\s*(\S+) %} $text -> percent]} {
        set percent unread
        set verdict FAIL
    } else {
        set verdict [expr {$percent <= $max_drop ? "PASS" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} { set drop_failed 1 }
    puts $drop "$verdict $net drop $percent % of the supply at SS, at most $max_drop %"
}
close $drop

if {$spine_failed} { error "clock spine skew over $max_skew ps, see $reports/spine.rpt" }
if {$drop_failed} { error "grid drop over $max_drop %, see $reports/drop.rpt" }
