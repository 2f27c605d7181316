# A copy of a placed database with five floorplan faults planted, for
# showing that check_floorplan fails: LB1 turned to R0, so that its pins face
# the east edge, chain_out_sync moved one M4 track up, a wire on M8 on the
# net of rst_n, the easternmost M9 VDD strap left out, and a die one site
# wider than the frozen outline; and four spare faults: module 00 without its
# XOR, an input of module 01 moved off its tie, module 03's NOR2 no longer
# dont_touch, and every module moved into the southwest corner
source $::env(CZC_FLOW)/common.tcl
read_db $::env(CZC_CHECK_ODB)

set line1 [dict get [find_srams] line1]
set location [$line1 getLocation]
$line1 setPlacementStatus PLACED
$line1 setOrient R0
$line1 setLocation {*}$location
$line1 setPlacementStatus FIRM

set pin [lindex [[[block] findBTerm chain_out_sync] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set moved [list [$box xMin] [expr {[$box yMin] + 48}] [$box xMax] [expr {[$box yMax] + 48}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved

set net [[[block] findBTerm rst_n] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint [dbu 10.0] [dbu 20.0]
$encoder addPoint [dbu 40.0] [dbu 20.0]
$encoder end

set m9 [[ord::get_db_tech] findLayer M9]
set east ""
foreach swire [[[block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9 && ($east eq "" || [$wire xMin] > [$east xMin])} {
            set east $wire
        }
    }
}
odb::dbSBox_destroy $east

set die [[block] getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]
[block] setDieArea $wider

foreach name {spare_00_tie spare_01_tie} {
    [[block] findNet $name] setDoNotTouch 0
}
[[block] findInst spare_00_xor] setDoNotTouch 0
odb::dbInst_destroy [[block] findInst spare_00_xor]
[[block] findInst spare_01_nand0] setDoNotTouch 0
[[[block] findInst spare_01_nand0] findITerm A] connect [[[block] findBTerm scan_en] getNet]
[[block] findInst spare_01_nand0] setDoNotTouch 1
foreach name {spare_00_tie spare_01_tie} {
    [[block] findNet $name] setDoNotTouch 1
}
[[block] findInst spare_03_nor0] setDoNotTouch 0
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setLocation [dbu 2.16] [dbu 2.16]
    }
}

write_db $::env(CZC_FAULT_ODB)
