Release 1.3 reference model: count of saturated samples, register LEVEL_SAT at 0x001C

--- a/model/piedmont_model.sv
+++ b/model/piedmont_model.sv
@@ -12,6 +12,7 @@
   localparam int ADDR_DWELL = 'h0010;
   localparam int ADDR_NCO_FCW = 'h0014;
   localparam int ADDR_NCO_RECIP = 'h0018;
+  localparam int ADDR_LEVEL_SAT = 'h001C;
   localparam int ADDR_GAIN = 'h0020;
   localparam int ADDR_DPD_TAP = 'h0040;
 
@@ -110,6 +111,7 @@
     local logic [15:0] nco_recip;
     local logic [15:0] gain [8];
     local logic [31:0] dpd_tap [1:MAX_DEPTH];
+    local logic [15:0] level_sat;
 
     // LUT, kept through a reset
     local logic [63:0] lut [256];
@@ -172,6 +174,7 @@
         gain[index] = 16'h4000;
       for (int tap = 1; tap <= MAX_DEPTH; tap++)
         dpd_tap[tap] = '0;
+      level_sat = '0;
 
       clear_loop();
       level = 0;
@@ -228,6 +231,8 @@
         nco_fcw = data;
       else if (offset == ADDR_NCO_RECIP)
         nco_recip = data[15:0];
+      else if (offset == ADDR_LEVEL_SAT)
+        level_sat = '0;
       else if (offset >= ADDR_GAIN && offset < ADDR_GAIN + 32 && offset % 4 == 0)
         gain[(offset - ADDR_GAIN) / 4] = data[15:0];
       else if (offset >= ADDR_DPD_TAP && offset < ADDR_DPD_TAP + 4 * MAX_DEPTH && offset % 4 == 0) begin
@@ -247,6 +252,8 @@
         return nco_fcw;
       if (offset == ADDR_NCO_RECIP)
         return {16'd0, nco_recip};
+      if (offset == ADDR_LEVEL_SAT)
+        return {16'd0, level_sat};
       if (offset >= ADDR_GAIN && offset < ADDR_GAIN + 32 && offset % 4 == 0)
         return {16'd0, gain[(offset - ADDR_GAIN) / 4]};
       if (offset >= ADDR_DPD_TAP && offset < ADDR_DPD_TAP + 4 * MAX_DEPTH && offset % 4 == 0)
@@ -358,6 +365,8 @@
         fb2 = fb1;
         fb1 = fb;
         q1 = feedback_sum & 15;
+        if (sample_saturated && level_sat != 16'hffff)
+          level_sat = level_sat + 16'd1;
       end
 
       // slot lanes up to the uncorrected width
