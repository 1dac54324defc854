diff --git a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
index a3d21d8..fb6f3bb 100644
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -2,6 +2,7 @@
 
 module ahb_slave (
   input  logic        hclk,
+  input  logic        hresetn,
   input  logic        hrst,
   input  logic        rst_dp_hclk,
   input  logic        rst_obs_hclk,
@@ -335,7 +336,11 @@ module ahb_slave (
   assign state_ready = (state == STATE_IDLE) | (state == STATE_ERROR2) | (state == STATE_ARM);
   assign state_error = (state == STATE_ERROR1) | (state == STATE_ERROR2);
 
-  assign hreadyout = state_ready & ~window_first;
-  assign hresp = state_error | window_first | window_second;
+  // Ready and OKAY from the fall of hresetn.
+  // hrst acts only at the third hclk edge, so the port forces the response
+  // for the whole bus reset. Masters leave reset with hresetn, so a transfer
+  // at the first edge after the release still meets the ERROR window.
+  assign hreadyout = (state_ready & ~window_first) | ~hresetn;
+  assign hresp = (state_error | window_first | window_second) & hresetn;
 
 endmodule
diff --git a/rtl/piedmont.sv b/rtl/piedmont.sv
index 6a0c052..0809774 100644
--- a/rtl/piedmont.sv
+++ b/rtl/piedmont.sv
@@ -330,6 +330,7 @@ module piedmont #(
   // AHB-Lite slave
   ahb_slave u_ahb (
     .hclk            (hclk_root),
+    .hresetn         (hresetn),
     .hrst            (hrst),
     .rst_dp_hclk     (rst_dp_hclk),
     .rst_obs_hclk    (rst_obs_hclk),
