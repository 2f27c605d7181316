# Abstract LEF and the functional constraints as read at SS, for the hand-off
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
set views $::env(CZC_VIEWS)
file mkdir $views

read_db $out/6_final.odb
read_corner ss
set_wire_parasitics
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CZC_SDC)] ? $::env(CZC_SDC) : "constraints"}]/czc_func.sdc

write_abstract_lef -bloat_occupied_layers $views/czc.lef
write_sdc $views/czc.sdc
puts "abstract: [file tail $views/czc.lef], [file tail $views/czc.sdc]"
