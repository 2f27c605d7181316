# Fill, the final database and DEF, the netlist, then extracted timing
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
load_built_stage 5_4_eco_route

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source $::env(CZC_FLOW)/report_cells.tcl

# No net may share an instance's name, or its SPEF nodes read as that
# instance's pins
set clashes {}
foreach net [[block] getNets] {
    if {[[block] findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "[llength $clashes] nets named like instances: [lrange $clashes 0 9]"
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage
write_def $out/6_final.def
write_verilog $out/6_final.v

# Extracted parasitics, one SPEF for the kit's single rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef
read_constraints
report_timing_summary 6_final
report_hold
