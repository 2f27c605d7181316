# Timing repair on the built tree: setup at SS, hold at SS and FF
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
load_built_stage 4_1_cts
report_timing_summary 4_2_before

# Hold is repaired with a margin, since the routed wires move it by a few ps
# either way. The kit's delay cells (HB*xp67) are barred with the other
# smallest cells, and freed for this step only: each one does the work of
# two or three buffers on the scan links.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 25
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
report_timing_summary 4_2_repair
report_hold
source $::env(CZC_FLOW)/report_cells.tcl

save_stage
