# One mode's constraints (CZC_HANDOFF_MODE) as the block was timed, written out
# at SS for the hand-off, in sta
set out $::env(CZC_OUT)
set kit $::env(CZC_KIT)
set mode $::env(CZC_HANDOFF_MODE)
set folder $::env(CZC_HANDOFF)
if {$mode ni {func shift}} {
    error "unknown mode '$mode'"
}

# Cells and SRAMs at SS, as in flow/abutment.tcl
suppress_msg 1212
set libraries [lsort [glob -nocomplain $kit/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib]]
if {[llength $libraries] != 10} {
    error "found [llength $libraries] Liberty files for ss, expected 10"
}
foreach master {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
    lappend libraries $kit/$master.lib
}
foreach lib $libraries {
    read_liberty $lib
}

read_verilog $out/6_final.v
link_design czc
read_spef $out/6_final.spef

# The port budgets count from the mean clock arrival at the registers. The
# written file holds them as delays from a reference register's clock pin, so
# it reads without the sign-off command's SDC procedures.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CZC_SDC)] ? $::env(CZC_SDC) : "constraints"}]/czc_$mode.sdc
read_sdc $sdc
file mkdir $folder
write_sdc -no_timestamp $folder/czc_$mode.sdc
puts "handoff: czc_$mode.sdc from $sdc at ss"
