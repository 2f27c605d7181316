# A copy of a placed database with faults planted for the CI gate: LB0
# moved onto LB1, and one cell's VDD pin taken off its net
source $::env(CZC_FLOW)/common.tcl
read_db $::env(CZC_CHECK_ODB)

set srams [find_srams]
set line0 [dict get $srams line0]
$line0 setPlacementStatus PLACED
$line0 setLocation {*}[[dict get $srams line1] getLocation]
$line0 setPlacementStatus FIRM

foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "disconnected [$inst getName]/VDD"
        break
    }
}

write_db $::env(CZC_FAULT_ODB)
