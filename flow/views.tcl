# Hand-off views of the final block at one corner (CZC_VIEW_CORNER): Liberty
# at every corner, the abstract LEF and the constraints as read at SS
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
set corner $::env(CZC_VIEW_CORNER)
file mkdir $out/views

read_db $out/6_final.odb
read_corner $corner
set_wire_parasitics
read_spef $out/6_final.spef

# The outside driver is left out of the views: write_timing_model would
# count the clock port's driving cell into every arc, and the top adds its
# own drivers.
set file [open constraints/czc_func.sdc]
set text [read $file]
close $file
set file [open $out/views/czc_func_undriven.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_sdc $out/views/czc_func_undriven.sdc

write_timing_model -library_name czc_$corner -cell_name czc $out/views/czc_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/views/czc.lef
    write_sdc $out/views/czc.sdc
}
puts "views: [lsort [glob $out/views/*]]"
