Release 1.3 RTL: count of saturated level-loop samples, register LEVEL_SAT at 0x001C

--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -162,7 +162,7 @@
   assign at_id = haddr[15:2] == 14'h0000;
   assign at_status = haddr[15:2] == 14'h0001;
   assign at_arm = haddr[15:2] == 14'h0002;
-  assign at_dp_register = (haddr[15:2] >= 14'h0004 && haddr[15:2] <= 14'h0006) || (haddr[15:2] >= 14'h0008 && haddr[15:2] <= 14'h0014);
+  assign at_dp_register = haddr[15:2] >= 14'h0004 && haddr[15:2] <= 14'h0014;
   assign at_lut = haddr[15:11] == 5'b00010;
   assign at_tx_capture = haddr[15:10] == 6'b001000;
   assign at_obs_capture = haddr[15:10] == 6'b001100;
--- a/rtl/dp_register_bank.sv
+++ b/rtl/dp_register_bank.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]  req_wdata,
   input  logic [31:0]  lut_low,
   input  logic         tx_active,
+  input  logic         saturated,
   output logic         ack_toggle,
   output logic         ack_error,
   output logic [31:0]  read_data,
@@ -35,6 +36,7 @@
   localparam logic [4:0] INDEX_DWELL = 5'd4;
   localparam logic [4:0] INDEX_FCW = 5'd5;
   localparam logic [4:0] INDEX_RECIP = 5'd6;
+  localparam logic [4:0] INDEX_LEVEL_SAT = 5'd7;
 
   logic        link_rst;
   logic        req_sync;
@@ -42,13 +44,15 @@
   logic        request;
   logic        refused;
   logic        write_go;
-  logic [15:0] register_select;
-  logic [15:0] write_select;
+  logic [16:0] register_select;
+  logic [16:0] write_select;
   logic        read_go;
   logic        fail_go;
   logic        enable_bank;
   logic        gclk_bank;
   logic [31:0] read_mux;
+  logic        saturated_seen;
+  logic [15:0] level_sat;
 
   // Either domain's reset returns the receiver to idle
   assign link_rst = rst | hrst;
@@ -84,7 +88,7 @@
       read_go <= request & (req_kind == KIND_READ);
       fail_go <= request & refused;
       lut_write <= {4{lut_open}};
-      write_select <= register_select & {16{request & (req_kind == KIND_WRITE) & ~refused}};
+      write_select <= register_select & {17{request & (req_kind == KIND_WRITE) & ~refused}};
       if (write_go | read_go | fail_go | lut_write[0]) begin
         ack_toggle <= ~ack_toggle;
         ack_error <= fail_go;
@@ -103,11 +107,24 @@
     for (int tap = 1; tap <= 5; tap++) begin
       register_select[10 + tap] = req_addr[4:0] == 5'(15 + tap);
     end
+    register_select[16] = req_addr[4:0] == INDEX_LEVEL_SAT;
   end
 
-  // Open the bank gate for one write edge, and for every edge in reset
+  // Open the bank gate for one write edge, for the count of each saturated
+  // sample, and for every edge in reset
   always_ff @(posedge clk) begin
-    enable_bank <= (request & (req_kind != KIND_READ) & ~refused) | rst;
+    enable_bank <= (request & (req_kind != KIND_READ) & ~refused) | rst | saturated;
+  end
+
+  // Hold the mark for the gated edge that counts it.
+  // It is on the free clock, so it returns to 0 after the mark while the
+  // bank gate is closed again.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_seen <= 1'b0;
+    end else begin
+      saturated_seen <= saturated;
+    end
   end
 
   clock_gate u_gate_bank (
@@ -174,6 +191,16 @@
     assign pcoef[16*(tap-1) +: 16] = phase_coef;
   end
 
+  // Count saturated samples up to 0xFFFF. A write of any value clears the
+  // count.
+  always_ff @(posedge gclk_bank) begin
+    if (rst || write_select[16]) begin
+      level_sat <= '0;
+    end else if (saturated_seen && level_sat != 16'hffff) begin
+      level_sat <= level_sat + 16'd1;
+    end
+  end
+
   // Stage the LUT word for the lanes' write edge
   always_ff @(posedge gclk_bank) begin
     if (lut_open) begin
@@ -191,6 +218,7 @@
     for (int tap = 1; tap <= 5; tap++) begin
       read_mux = read_mux | ({32{register_select[10 + tap]}} & {pcoef[16*(tap-1) +: 16], wcoef[16*(tap-1) +: 16]});
     end
+    read_mux = read_mux | ({32{register_select[16]}} & {16'd0, level_sat});
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/level_selector.sv
+++ b/rtl/level_selector.sv
@@ -11,7 +11,8 @@
     output logic signed [18:0] fb,
     output logic [16:0]        env_cur,
     output logic [16:0]        env_prev,
-    output logic               out_valid
+    output logic               out_valid,
+    output logic               saturated
 );
 
     // Input register
@@ -408,4 +409,77 @@
         end
     end
 
+    // Mark a saturated sample
+    // The mark is taken behind the loop, from the registered slot 0 value,
+    // envelope and feedback and then the output level, so that no net of the
+    // decision loop gains a load. A slot counts when the clamp of its c acts,
+    // that is when t is below -2^16 or above 2^16 + 2^14 - 2. The slot values
+    // are monotonic in k, so slots 0 and 3 hold the extremes and slots 1 and
+    // 2 never saturate alone. Slot 3's value is v, formed again from the
+    // envelope and the feedback over two cycles, the low 15 bits in the first.
+    logic signed [19:0] mark_halved [0:1];
+    logic signed [5:0]  mark_top;
+    logic               mark_ones;
+    logic [15:0]        mark_low;
+    logic [1:0]         mark_env_high;
+    logic signed [3:0]  mark_fb_high;
+    logic signed [4:0]  mark_high;
+    logic signed [19:0] mark_v;
+    logic signed [5:0]  mark_top_v;
+    logic               mark_ones_v;
+    logic signed [6:0]  mark_offset [0:1];
+    logic [1:0]         mark_slot;
+
+    always_ff @(posedge clk) begin
+        mark_low <= {1'b0, env_loop[14:0]} + {1'b0, feedback_loop[14:0]};
+        mark_env_high <= env_loop[16:15];
+        mark_fb_high <= feedback_loop[18:15];
+    end
+
+    assign mark_high = 5'(mark_fb_high) + signed'({3'b000, mark_env_high}) + signed'({4'b0000, mark_low[15]});
+    assign mark_v = {mark_high, mark_low[14:0]};
+
+    // Halve what lies beyond the envelope range, as for the slot errors
+    always_comb begin
+        for (int k = 0; k < 2; k++) begin
+            logic signed [19:0] value;
+            value = (k == 0) ? slot_loop[0] : mark_v;
+            if (value[19]) begin
+                mark_halved[k] = value >>> 1;
+            end else if (value[18:17] != 2'b00) begin
+                mark_halved[k] = (value >>> 1) + 20'sd65536;
+            end else begin
+                mark_halved[k] = value;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        mark_top <= mark_halved[0][19:14];
+        mark_ones <= &mark_halved[0][13:0];
+    end
+
+    assign mark_top_v = mark_halved[1][19:14];
+    assign mark_ones_v = &mark_halved[1][13:0];
+
+    // Compare with the level of the same sample, now in the output register
+    always_comb begin
+        for (int k = 0; k < 2; k++) begin
+            logic signed [5:0] top;
+            logic              ones;
+            top = (k == 0) ? mark_top : mark_top_v;
+            ones = (k == 0) ? mark_ones : mark_ones_v;
+            mark_offset[k] = 7'(top) - signed'({4'b0000, level});
+            mark_slot[k] = (mark_offset[k] < -7'sd4) || (mark_offset[k] > 7'sd4) || (mark_offset[k] == 7'sd4 && ones);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            saturated <= 1'b0;
+        end else begin
+            saturated <= out_valid && (mark_slot != 2'd0);
+        end
+    end
+
 endmodule
--- a/rtl/piedmont.sv
+++ b/rtl/piedmont.sv
@@ -85,6 +85,7 @@
   logic [16:0]  select_env_cur;
   logic [16:0]  select_env_prev;
   logic         select_valid;
+  logic         select_saturated;
 
   logic [63:0]  slot_phase;
   logic [63:0]  slot_start;
@@ -207,7 +208,8 @@
     .fb        (select_fb),
     .env_cur   (select_env_cur),
     .env_prev  (select_env_prev),
-    .out_valid (select_valid)
+    .out_valid (select_valid),
+    .saturated (select_saturated)
   );
 
   phase_align u_phase (
@@ -306,6 +308,7 @@
     .req_wdata    (req_wdata),
     .lut_low      (lut_low),
     .tx_active    (tx_active),
+    .saturated    (select_saturated),
     .ack_toggle   (ack_toggle),
     .ack_error    (ack_error),
     .read_data    (dp_read_data),
