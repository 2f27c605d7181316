--- a/constraints/czc_func.sdc
+++ b/constraints/czc_func.sdc
@@ -54,14 +54,27 @@
 set_input_delay {*}$core -max 450 [get_ports pix_out_ready]
 set_input_delay {*}$core -min 0 [get_ports pix_out_ready]
 
-# AHB-Lite slave; hresetn is released on an hclk edge like a bus signal
-set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
+# AHB-Lite slave
+set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
 set_input_delay {*}$fabric -max 1250 $ahb_inputs
 set_input_delay {*}$fabric -min 0 $ahb_inputs
 set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
 set_output_delay {*}$fabric -max 1250 $ahb_outputs
 set_output_delay {*}$fabric -min 0 $ahb_outputs
 
+# Fabric reset
+# hresetn is released on an hclk edge with the bus inputs' budget. It may be
+# asserted at any time, asynchronously to hclk, and the fall keeps the same
+# budget: its setup check bounds the wire to every fabric register.
+set_input_delay {*}$fabric -max 1250 [get_ports hresetn]
+set_input_delay {*}$fabric -min 0 [get_ports hresetn]
+# hresetn: no hold check on the assertion, which can come at any time, so
+# each register that samples it may take it an edge apart from the others.
+# That is safe because hresetn reaches neither the command holding registers'
+# clock gate enable nor their inputs through logic (the hold load check,
+# make hold-load, on the RTL and on the final netlist).
+set_false_path -hold -fall_from [get_ports hresetn]
+
 # Scan ports, 40% of the period of the clock that shifts them; chain 7 shifts
 # on hclk, and the test controls count from clk
 set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
