# Global placement, timing driven
source $::env(CZC_FLOW)/common.tcl
load_stage 2_5_scan

# Synthesis buffers are removed; repair buffers the placed wires afresh
remove_buffers

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
global_connect
report_timing_summary 3_1_global

save_stage
