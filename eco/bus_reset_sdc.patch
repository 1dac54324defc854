diff --git a/constraints/piedmont_func.sdc b/constraints/piedmont_func.sdc
index 5b3b6ad..0c2b867 100644
--- a/constraints/piedmont_func.sdc
+++ b/constraints/piedmont_func.sdc
@@ -75,12 +75,19 @@ set_output_delay {*}$arrival(hclk) -max 1100.0 $ahb_outputs
 set_output_delay {*}$arrival(hclk) -min 0.0 $ahb_outputs
 
 # Asynchronous resets
-# Each reset port reaches only the clear pins of its reset synchronizers, which
+# Each reset port reaches the clear pins of its reset synchronizers, which
 # release on their own clock, so the port path is bounded to one clk_dp period
-# to keep the synchronizers of one reset together, and removal is not timed.
+# to keep the synchronizers of one reset together. Recovery and removal at the
+# first synchronizer flop are not timed, so a release is taken at one of two
+# edges.
 set reset_ports [get_ports {rst_dp_n rst_obs_n hresetn}]
 set_max_delay $clk_dp_period -ignore_clock_latency -from $reset_ports
 set_false_path -hold -from $reset_ports
+# hresetn also forces ahb_hreadyout high and ahb_hresp low through one gate
+# each, without a clock, as AHB-Lite asks of a slave in reset. A master samples
+# them at its next hclk edge, so that path gets one hclk period, less the bus's
+# output budget, in place of the bound above.
+set_max_delay 2500.0 -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
 
 # Crossings between clk_dp and hclk
 # Register, LUT and status data are held while a toggle crosses through a
