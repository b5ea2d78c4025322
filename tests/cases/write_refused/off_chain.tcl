# The used spare flop taken off its chain: the flop after it takes its scan input from the net
# that feeds the spare, and the spare's own scan input is left open.
proc next_scan_input {net} {
    set front [list $net]
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
            }
        }
        set front $next
    }
    error "no scan input found"
}

set block [ord::get_db_block]
set spare [$block findInst spare_reg_file_3_sdfh]
set spare_input [$spare findITerm SI]
set feed [$spare_input getNet]
set output [[$spare findITerm QN] getNet]
if {$output eq "NULL"} { error "spare_reg_file_3_sdfh drives no net, so it is on no chain already" }
set following [next_scan_input $output]
$spare_input disconnect
$following disconnect
$following connect $feed
