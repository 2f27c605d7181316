# Cell counts and Vt share, without taps, end caps, fill and decap
set counts [dict create total 0 buffers 0 flops 0 scan 0 slvt 0]
set area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts total
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[regexp {^SDF} $name]} { dict incr counts scan }
    if {[string match *_SL $name]} { dict incr counts slvt }
}
set file [open $out/reports/${stage}_cells.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
puts $file [format "cell_area_um2 %.1f" $area]
puts $file [format "slvt_share %.4f" [expr {double([dict get $counts slvt]) / [dict get $counts total]}]]
close $file
puts "cells: [dict get $counts total] ([expr {[dict get $counts total] - [dict get $counts buffers]}] without buffers),\
 [dict get $counts flops] flops ([dict get $counts scan] scan), SLVT [format %.1f%% [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]],\
 area [format %.1f $area] um2"
