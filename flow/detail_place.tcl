# Electrical and timing repair at SS, then legal placement
source $::env(CZC_FLOW)/common.tcl
load_stage 3_3_stitch

# The functional constraints hold scan_en and scan_mode constant, so neither
# buffer_ports nor repair_design would touch their nets. They are released
# here, untimed, so that they get port buffers and scan_en a tree for its
# ten thousand loads.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -setup -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Ports get their own buffers, so that the outside load and drive stay at the edge
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Timing is repaired with some margin, since legalizing the repaired cells
# moves their neighbours
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
report_timing_summary 3_4_detail
source $::env(CZC_FLOW)/report_cells.tcl

save_stage
