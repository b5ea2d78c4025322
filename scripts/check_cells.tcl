set slvt_limit [expr {[info exists env(SLVT_LIMIT)] ? $env(SLVT_LIMIT) : 28.0}]
set utilization_limit [expr {[info exists env(UTILIZATION_LIMIT)] ? $env(UTILIZATION_LIMIT) : 54.0}]
set platform_dir $env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_64x28} {
    read_lef $platform_dir/lef/$lef.lef
}
read_def $env(DEF)
set block [ord::get_db_block]

# COUNTS AND AREAS
# Fill carries no logic and is left out of both figures. Taps count in the utilization only.
set cells 0
set slvt 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set square_micron [expr {[$block getDbUnitsPerMicron] ** 2}]
if {!$cells || $core_area <= 0} {
    puts "FAIL cells: no standard cells or no core in $env(DEF)"
    exit 1
}

set faults 0
set share [expr {100.0 * $slvt / $cells}]
set failed [expr {$share > $slvt_limit}]
puts [format "%s SLVT share %.1f%% (%d of %d cells, limit %.0f%%)" [expr {$failed ? "FAIL" : "PASS"}] $share $slvt $cells $slvt_limit]
incr faults $failed
set utilization [expr {100.0 * $area / $core_area}]
set failed [expr {$utilization > $utilization_limit}]
puts [format "%s utilization %.1f%% (%.1f of %.1f um2, limit %.0f%%)" [expr {$failed ? "FAIL" : "PASS"}] \
    $utilization [expr {$area / $square_micron}] [expr {$core_area / $square_micron}] $utilization_limit]
incr faults $failed
exit [expr {$faults ? 1 : 0}]
