set mode $env(MODE)
set corner [string tolower $env(CORNER)]
set insertion_limit [expr {[info exists env(INSERTION_LIMIT)] ? $env(INSERTION_LIMIT) : 350}]
set skew_limit [expr {[info exists env(SKEW_LIMIT)] ? $env(SKEW_LIMIT) : 80}]
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $env(NETLIST)
link_design doppler

# CLOCK PATH SLEW LIMITS
# set_max_transition is wrapped while the SDC is read, so that its -clock_path limits are
# known by clock.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    sdc_set_max_transition {*}$args
    if {"-clock_path" ni $args} return
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    foreach clock [get_clocks -quiet [lrange $values 1 end]] {
        set name [get_name $clock]
        if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
            dict set slew_limits $name $limit
        }
    }
}
set ::clock_tree_built 1
foreach sdc $env(SDC) { read_sdc $sdc }
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# A clock gate held enabled by case analysis passes no rising edge in the timer, which would
# leave its registers without a clock. The enables named here are freed for this check; they
# do not touch the clock network otherwise.
if {[info exists env(GATE_ENABLES)]} { unset_case_analysis [get_ports $env(GATE_ENABLES)] }

set faults 0
proc result {text failed} {
    global faults mode corner
    puts "[expr {$failed ? "FAIL" : "PASS"}] $mode $corner $text"
    if {$failed} { incr faults }
}

# INSERTION DELAY AND SKEW
# Every register and SRAM clock pin counts, with the late arrival of its rising edge.
set reached {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) == Inf} {
            result "$name: no arrival at [get_full_name $pin]" 1
            continue
        }
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
        dict set reached [get_full_name $pin] $name
    }
    if {![llength $late]} {
        result "$name: no clock pins reached" 1
        continue
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    result [format "%s: %d clock pins, insertion %.1f ps (limit %s), skew %.1f ps, early %.1f ps (limit %s)" \
        $name [llength $late] $insertion $insertion_limit $skew $early_skew $skew_limit] \
        [expr {$insertion > $insertion_limit || $skew > $skew_limit || $early_skew > $skew_limit}]
}

# Registers that no clock reaches in this mode would drop out of the figures above. Spare
# flops have their clock pins tied low until a fix uses one; they are known by name, and their
# count must be the one expected (SPARE_FLOPS, none where unset).
set missed {}
set spares 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} continue
    if {[string match spare_*/CLK $name]} { incr spares; continue }
    lappend missed $name
}
set spares_expected [expr {[info exists env(SPARE_FLOPS)] && $env(SPARE_FLOPS) ne "" ? $env(SPARE_FLOPS) : 0}]
result "[llength $missed] clock pins reached by no clock [lrange $missed 0 4]" [llength $missed]
result "$spares spare flops with their clock pins tied, $spares_expected expected" [expr {$spares != $spares_expected}]

# SLEW IN THE TREE
set worst {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $worst $name]} {
        result "$name: no pins in the clock network" 1
        continue
    }
    lassign [dict get $worst $name] slew pin
    if {[dict exists $slew_limits $name]} {
        set limit [dict get $slew_limits $name]
        result [format "%s: worst slew %.1f ps at %s (limit %s)" $name $slew $pin $limit] [expr {$slew > $limit}]
    } else {
        result [format "%s: worst slew %.1f ps at %s (the SDC sets no clock path limit)" $name $slew $pin] 0
    }
}

puts "[expr {$faults ? "FAIL" : "PASS"}] $mode $corner clock tree: $faults faults"
exit [expr {$faults ? 1 : 0}]
