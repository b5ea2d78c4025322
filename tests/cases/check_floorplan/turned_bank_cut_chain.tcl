# A floorplan fault and a scan fault, which check_floorplan must both report: u_bank_1 turned
# so that its pins face the other bank, and the scan input of one flop in chain 3 left open.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_bank_1.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}
