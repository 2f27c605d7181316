# Global route: signals on M2 to M7, and clock nets that drive no register
# on M5 to M7, where their wire estimate was made
source $::env(CZC_FLOW)/common.tcl
source $::env(CZC_FLOW)/clocks.tcl
load_built_stage 4_2_repair

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# Budgets and timing against the routed estimate
estimate_parasitics -global_routing
read_constraints
report_timing_summary 5_1_grt_routed
report_hold

# Repair on the routed estimate. Against extraction of the routed wires,
# the estimate's hold slack is 2.2 ps high on average (standard deviation
# 3.5 ps), and its setup slack 21 ps low but up to 46 ps high on a few paths.
# Hold is repaired to the mean plus two deviations, setup to about the
# 2.5th percentile, and the ECO on extracted wires takes the tail.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "global route: setup [format %.1f [sta::time_sta_ui $setup]] ps, hold [format %.1f [sta::time_sta_ui $hold]] ps"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 25

# A repeater that repair_design drops on a wire over an SRAM may need to go
# about 90 um to the nearest free row (DPL-0036 with the default reach)
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF has no antenna rules, so this check is expected
# to find nothing.
check_antennas -report_file $out/reports/5_1_antennas.txt

global_connect
report_timing_summary 5_1_grt
report_hold
source $::env(CZC_FLOW)/report_cells.tcl

save_stage
