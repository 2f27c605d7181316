# Two abutted czc copies, functional mode (ps, fF)

# Clocks
# One clk port feeds both copies. The engine's spine is taken as ideal up to
# each copy's clk pin, so both copies see the same arrival and only their own
# trees are propagated.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name west_hclk -period 2500 [get_ports west_hclk]
create_clock -name east_hclk -period 2500 [get_ports east_hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Test controls
# Functional mode: the reset synchronizers are in use and their scan bypass is off.
set_case_analysis 0 [get_ports {west_scan_mode east_scan_mode}]
# Functional mode: flops capture D and the clock gates follow their enables.
set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

# Drivers and loads
# The clocks get no driving cell, as in the views' own constraints.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 2 [get_ports chain_out_*]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Frame chain, into the west copy and out of the east copy
set_input_delay {*}$core -max 350 [get_ports chain_in_*]
set_input_delay {*}$core -min 0 [get_ports chain_in_*]
set_output_delay {*}$core -max 350 [get_ports chain_out_*]
set_output_delay {*}$core -min 0 [get_ports chain_out_*]

# Pixel input, north edge
set_input_delay {*}$core -max 400 [get_ports {*_pix_in_valid *_pix_in_data* *_pix_in_sor *_pix_in_sof}]
set_input_delay {*}$core -min 0 [get_ports {*_pix_in_valid *_pix_in_data* *_pix_in_sor *_pix_in_sof}]
set_output_delay {*}$core -max 400 [get_ports *_pix_in_ready]
set_output_delay {*}$core -min 0 [get_ports *_pix_in_ready]

# Pixel output, south edge
set_output_delay {*}$core -max 450 [get_ports {*_pix_out_valid *_pix_out_data* *_pix_out_sor *_pix_out_sof}]
set_output_delay {*}$core -min 0 [get_ports {*_pix_out_valid *_pix_out_data* *_pix_out_sor *_pix_out_sof}]
set_input_delay {*}$core -max 450 [get_ports *_pix_out_ready]
set_input_delay {*}$core -min 0 [get_ports *_pix_out_ready]

# Scan ports and test controls on clk
set core_scan_in [get_ports {*_scan_in[0] *_scan_in[1] *_scan_in[2] *_scan_in[3] *_scan_in[4] *_scan_in[5] *_scan_in[6]}]
set core_scan_out [get_ports {*_scan_out[0] *_scan_out[1] *_scan_out[2] *_scan_out[3] *_scan_out[4] *_scan_out[5] *_scan_out[6]}]
set_input_delay {*}$core -max 400 [concat $core_scan_in [get_ports {*_scan_en *_scan_mode}]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports {*_scan_en *_scan_mode}]]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# AHB-Lite slave and scan chain 7 of each copy, on its own hclk
foreach side {west east} {
    set fabric [at_mean_arrival ${side}_hclk]
    set ahb_inputs [get_ports "${side}_hresetn ${side}_ahb_hsel ${side}_ahb_haddr* ${side}_ahb_htrans* ${side}_ahb_hwrite ${side}_ahb_hsize* ${side}_ahb_hready ${side}_ahb_hwdata*"]
    set_input_delay {*}$fabric -max 1250 $ahb_inputs
    set_input_delay {*}$fabric -min 0 $ahb_inputs
    set ahb_outputs [get_ports "${side}_ahb_hrdata* ${side}_ahb_hreadyout ${side}_ahb_hresp"]
    set_output_delay {*}$fabric -max 1250 $ahb_outputs
    set_output_delay {*}$fabric -min 0 $ahb_outputs
    set_input_delay {*}$fabric -max 1000 [get_ports "${side}_scan_in\[7\]"]
    set_input_delay {*}$fabric -min 0 [get_ports "${side}_scan_in\[7\]"]
    set_output_delay {*}$fabric -max 1000 [get_ports "${side}_scan_out\[7\]"]
    set_output_delay {*}$fabric -min 0 [get_ports "${side}_scan_out\[7\]"]
}

# Asynchronous resets
# rst_n is asynchronous to clk and only enters each copy's reset
# synchronizer. It is launched at time zero of the ideal clk, so that the
# bound below has a start.
set_input_delay 0 -clock clk [get_ports *_rst_n]
# rst_n: we bound its wire to one core period; the synchronizer takes care of
# when it arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_ports *_rst_n]
# rst_n: no hold check on an asynchronous input, see the bound above.
set_false_path -hold -from [get_ports *_rst_n]

# Crossings between clk and each copy's hclk
# The clocks are asynchronous and every crossing goes through a
# synchronizer, so each path only needs its delay bounded to one core period,
# and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {west_hclk east_hclk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {west_hclk east_hclk}] -to [get_clocks clk]
# No hold check between asynchronous clocks, see the bounds above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {west_hclk east_hclk}]
# No hold check between asynchronous clocks, see the bounds above.
set_false_path -hold -from [get_clocks {west_hclk east_hclk}] -to [get_clocks clk]
