--- a/constraints/fvp_crossings.sdc
+++ b/constraints/fvp_crossings.sdc
@@ -27,4 +27,4 @@
   set_false_path -hold -from [get_ports rst_core_n]
 }
 # hresetn into the clk_core reset synchronizer and its bypass, bounded the same way
-set_max_delay [expr {$bus_test_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
+set_max_delay [expr {$bus_input_delay + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
--- a/constraints/fvp_ports.sdc
+++ b/constraints/fvp_ports.sdc
@@ -52,7 +52,9 @@
 # which would add the tree's latency to a path that never meets the tree.
 set_input_delay -clock clk_core -max $core_test_delay [get_ports rst_core_n]
 set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
-set_input_delay {*}$bus_outside -max $bus_test_delay [get_ports hresetn]
+# hresetn is released on hclk and the address-phase registers sample it, so it takes the bus's
+# input budget in func and bist
+set_input_delay {*}$bus_outside -max $bus_input_delay [get_ports hresetn]
 set_input_delay {*}$bus_outside -min 0 [get_ports hresetn]
 
 # test and bist pins, south edge
