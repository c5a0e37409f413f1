--- a/constraints/che.sdc
+++ b/constraints/che.sdc
@@ -90,6 +90,14 @@
 set_input_delay 0 -clock hclk [get_ports hresetn]
 # The resets assert at any time and are released through che_reset_sync, and test_mode and scan_en
 # are static in functional operation, so each is bounded by one clk_core period from the pin.
-set_max_delay 941.18 -ignore_clock_latency -from [get_ports {rst_core_n hresetn test_mode scan_en}]
-# No clock launches these inputs, so a hold check has no reference.
+set_max_delay 941.18 -ignore_clock_latency -from [get_ports {rst_core_n test_mode scan_en}]
+# hresetn keeps that bound to every register, the recovery of the two response flops included.
+# Its path through their asynchronous set and clear to hreadyout and hresp is timed instead as an
+# AHB output launched at the hclk edge where the pin arrives, so it is bounded by one hclk period
+# less the 1.0 ns output budget and the setup uncertainty.
+set_max_delay 941.18 -ignore_clock_latency -from [get_ports hresetn] -to [all_registers]
+# No clock launches these inputs, so a hold check has no reference. This also leaves out the
+# removal check of the two response flops: at the release the synchronized reset still holds the
+# register bank and the master drives IDLE, so their next state equals the value that the pin held,
+# whichever edge takes the release (make eco-proofs, reset_release_async).
 set_false_path -hold -from [get_ports {rst_core_n hresetn test_mode scan_en}]
--- a/constraints/che_func.sdc
+++ b/constraints/che_func.sdc
@@ -4,4 +4,4 @@
 set_case_analysis 0 [get_ports test_mode]
 set_case_analysis 0 [get_ports scan_en]
 
-source constraints/che.sdc
+source build/eco/src/constraints/che.sdc
