Release 1.3 testbench: checks of LEVEL_SAT at 0x001C against the model, across bursts, clears and resets

--- a/tb/piedmont_bench_pkg.sv
+++ b/tb/piedmont_bench_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [15:0] ADDR_DWELL = 16'h0010;
   localparam logic [15:0] ADDR_NCO_FCW = 16'h0014;
   localparam logic [15:0] ADDR_NCO_RECIP = 16'h0018;
+  localparam logic [15:0] ADDR_LEVEL_SAT = 16'h001C;
   localparam logic [15:0] ADDR_GAIN = 16'h0020;
   localparam logic [15:0] ADDR_DPD_TAP = 16'h0040;
   localparam logic [15:0] ADDR_LUT = 16'h1000;
--- a/tb/piedmont_bench.sv
+++ b/tb/piedmont_bench.sv
@@ -115,6 +115,10 @@
   int matched_slots [longint];
   longint first_nonzero_frame;
 
+  // model's saturation count after each stepped cycle, and saturated samples since the start
+  logic [15:0] level_sat_seen [longint];
+  longint saturated_samples = 0;
+
   // Count rising edges of clk_dp while the reset input is low, and since it was last low
   always @(negedge pins.rst_dp_n)
     dp_reset_edges = 0;
@@ -157,6 +161,7 @@
     bit accepted;
     bit delayed_valid;
     int matched;
+    logic [31:0] level_sat;
 
     dp_cycle++;
     frame = {pins.dtc_level, pins.dtc_rise_code, pins.dtc_rise_valid, pins.dtc_fall_code, pins.dtc_fall_valid};
@@ -192,6 +197,10 @@
       tx_history_cycle.push_back(dp_cycle);
     end
     expected = model.step(applied.i, applied.q, applied.valid, applied.tx_on);
+    level_sat = model.read_reg(ADDR_LEVEL_SAT);
+    level_sat_seen[dp_cycle] = level_sat[15:0];
+    if (model.last_saturated())
+      saturated_samples++;
     delayed_valid = valid_line.pop_front();
     valid_line.push_back(applied.valid && applied.tx_on);
 
@@ -230,6 +239,15 @@
       dp_cycle_work();
   end
 
+  // Model count after the sample of a clk_dp cycle
+  function automatic logic [15:0] level_sat_at(longint cycle);
+    if (!level_sat_seen.exists(cycle)) begin
+      fail($sformatf("no model saturation count for clk_dp cycle %0d", cycle));
+      return 16'h0;
+    end
+    return level_sat_seen[cycle];
+  endfunction
+
   // clk_obs side
 
   int obs_live_edges = 0;
@@ -726,6 +744,74 @@
         dp_write(ADDR_GAIN + 16'(4 * level), {16'h0, gain});
     endtask
 
+    // Saturation count
+
+    // Full scale and zero in turn, which saturates c in many samples at every DWELL
+    task send_saturating(int count);
+      for (int n = 0; n < count; n++)
+        send(n % 2 == 0 ? make_sample(32767, 32767, 1'b1, 1'b1) : make_sample(0, 0, 1'b1, 1'b1));
+    endtask
+
+    // Compare LEVEL_SAT with the model once the transmitter is idle
+    task check_level_sat(string what);
+      logic [31:0] expected;
+
+      expected = model.read_reg(ADDR_LEVEL_SAT);
+      note($sformatf("%s: LEVEL_SAT %0d expected", what, expected));
+      check_read(ADDR_LEVEL_SAT, expected, $sformatf("LEVEL_SAT %s", what));
+    endtask
+
+    task clear_level_sat();
+      dp_write(ADDR_LEVEL_SAT, $urandom);
+      check_read(ADDR_LEVEL_SAT, 32'h0, "LEVEL_SAT after a clear");
+    endtask
+
+    // Read LEVEL_SAT while samples may be arriving. A sample's count reaches the
+    // register 16 clk_dp cycles after the input register takes it, and the bank
+    // takes the count somewhere inside the transfer, so the value must lie between
+    // the model's count 17 cycles before the transfer and 15 cycles before its end.
+    task read_level_sat_live(inout logic [15:0] previous, input string what);
+      ahb_result_t result;
+      longint start_cycle;
+      logic [15:0] low;
+      logic [15:0] high;
+
+      start_cycle = dp_cycle;
+      bus_read(ADDR_LEVEL_SAT, EXPECT_OKAY, result);
+      if (!result.done || result.error)
+        return;
+      low = level_sat_at(start_cycle - 17);
+      high = level_sat_at(dp_cycle - 15);
+      if (result.rdata[31:16] != 16'h0 || result.rdata[15:0] < low || result.rdata[15:0] > high)
+        fail($sformatf("%s: LEVEL_SAT reads 0x%08h while transmitting, the model counted %0d to %0d", what,
+                       result.rdata, low, high));
+      if (result.rdata[15:0] < previous)
+        fail($sformatf("%s: LEVEL_SAT fell from %0d to %0d", what, previous, result.rdata[15:0]));
+      previous = result.rdata[15:0];
+    endtask
+
+    // Read LEVEL_SAT until every queued sample is sent, with one write among the
+    // reads that must be refused and leave the count as it was
+    task watch_level_sat(string what);
+      logic [15:0] previous;
+      int reads;
+      bit refused;
+
+      previous = 16'h0;
+      reads = 0;
+      refused = 0;
+      while (sample_queue.size() != 0) begin
+        read_level_sat_live(previous, what);
+        reads++;
+        if (!refused && sample_queue.size() != 0) begin
+          dp_write(ADDR_LEVEL_SAT, $urandom, EXPECT_ERROR);
+          refused = 1;
+        end
+      end
+      if (reads < 2 || !refused)
+        fail($sformatf("%s: the burst ended after %0d LEVEL_SAT reads, too short to watch", what, reads));
+    endtask
+
     // Captures
 
     task read_capture(bit observation, output logic [31:0] entries [256]);
@@ -967,6 +1053,9 @@
         fail($sformatf("latency is %0d cycles, the specification gives %0d", first_nonzero_frame - start_cycle,
                        LATENCY));
       wait_tx_idle();
+
+      // read after the stream window, so that the activity for power stays as it was
+      check_level_sat("workload");
     endtask
 
     // Transmitter off and bus idle with every clock running
@@ -1006,6 +1095,7 @@
         register_addresses.push_back(ADDR_GAIN + 16'(4 * level));
       for (int tap = 0; tap < 5; tap++)
         register_addresses.push_back(ADDR_DPD_TAP + 16'(4 * tap));
+      register_addresses.push_back(ADDR_LEVEL_SAT);
       foreach (register_addresses[index])
         check_dp_register(register_addresses[index]);
 
@@ -1021,6 +1111,9 @@
       bus_read(ADDR_DWELL, EXPECT_OKAY, result);
       if (result.waits < 2)
         fail($sformatf("clk_dp register read took %0d wait states, it must cross to clk_dp", result.waits));
+      bus_read(ADDR_LEVEL_SAT, EXPECT_OKAY, result);
+      if (result.waits < 2)
+        fail($sformatf("LEVEL_SAT read took %0d wait states, it must cross to clk_dp", result.waits));
 
       // depth check on the taps
       for (int tap = 0; tap < 5; tap++) begin
@@ -1032,7 +1125,7 @@
 
       // unmapped addresses, both directions
       note("ahb: error responses");
-      error_reads = '{16'h000c, 16'h001c, 16'h0054, 16'h005c, 16'h0060, 16'h0ffc, 16'h1800, 16'h1ffc, 16'h2400,
+      error_reads = '{16'h000c, 16'h009c, 16'h0054, 16'h005c, 16'h0060, 16'h0ffc, 16'h1800, 16'h1ffc, 16'h2400,
                       16'h2ffc, 16'h3400, 16'h4000, 16'h8000, 16'hfffc};
       foreach (error_reads[index]) begin
         bus_read(error_reads[index], EXPECT_ERROR, result);
@@ -1069,6 +1162,8 @@
       for (int offset = 1; offset < 4; offset++) begin
         bus_write(ADDR_DWELL + 16'(offset), 32'd9, EXPECT_ERROR, result);
         bus_read(ADDR_ID + 16'(offset), EXPECT_ERROR, result);
+        bus_write(ADDR_LEVEL_SAT + 16'(offset), 32'd0, EXPECT_ERROR, result);
+        bus_read(ADDR_LEVEL_SAT + 16'(offset), EXPECT_ERROR, result);
       end
       check_dp_register(ADDR_DWELL);
 
@@ -1129,8 +1224,10 @@
       dp_write(ADDR_GAIN + 16'd8, 32'h2000, EXPECT_ERROR);
       dp_write(ADDR_DWELL, 32'd7, EXPECT_ERROR);
       dp_write(ADDR_NCO_FCW, 32'h1, EXPECT_ERROR);
+      dp_write(ADDR_LEVEL_SAT, 32'hffff_ffff, EXPECT_ERROR);
       check_dp_register(ADDR_GAIN + 16'd8);
       check_dp_register(ADDR_NCO_FCW);
+      check_dp_register(ADDR_LEVEL_SAT);
       ahb_requests.delete();
       ahb_requests.push_back(request(ADDR_LUT + 16'(8 * 64), 1'b1, 32'h0fff_3000));
       ahb_requests.push_back(request(ADDR_LUT + 16'(8 * 64 + 4), 1'b1, 32'h0000_0400));
@@ -1143,6 +1240,7 @@
       // the drain still counts as transmitting
       dp_write(ADDR_DWELL, 32'd7, EXPECT_ERROR);
       check_dp_register(ADDR_DWELL);
+      dp_write(ADDR_LEVEL_SAT, 32'h0, EXPECT_ERROR);
       wait_tx_idle();
 
       // LUT_HI alone commits the word staged while transmitting
@@ -1311,6 +1409,8 @@
         check_capture(1'b1, history_start + 255, history_start + 256, "observation capture after re-arm");
       end
       obs_valid_budget = -1;
+      wait_tx_idle();
+      check_level_sat("capture");
     endtask
 
     // Back-to-back bursts, gaps, and a full LUT reload while the transmitter is off
@@ -1346,16 +1446,20 @@
       end_burst();
       dp_cycles(LATENCY + 20);
       wait_tx_idle();
+      check_level_sat("bursts");
     endtask
 
     // Level steps every cycle and at every hold, for every DWELL
     task run_levels();
+      longint saturated_before;
+
       build_lut(lut_table, 0.01, 1.0);
       program_transmit(3.5e9, 1'b0);
       set_gains(16'h0);
       load_lut_bases();
 
       for (int dwell = 0; dwell < 16; dwell++) begin
+        saturated_before = saturated_samples;
         wait_tx_idle();
         dp_write(ADDR_DWELL, 32'(dwell));
         note($sformatf("levels: DWELL %0d", dwell));
@@ -1376,9 +1480,167 @@
           send(polar_sample(level_magnitude(4, 9), 0.6));
         for (int n = 0; n < 30; n++)
           send(polar_sample(level_magnitude(random_range(0, top_level), random_range(0, 20)), uniform()));
+        watch_level_sat($sformatf("levels, DWELL %0d", dwell));
         end_burst();
         dp_cycles(LATENCY + 20);
+
+        // count of both bursts, kept over every even DWELL and cleared after every odd one
+        wait_tx_idle();
+        check_level_sat($sformatf("levels, DWELL %0d", dwell));
+        if (saturated_samples == saturated_before)
+          fail($sformatf("levels: no sample saturated at DWELL %0d, so LEVEL_SAT went unchecked", dwell));
+        if (dwell % 2 == 1)
+          clear_level_sat();
       end
+
+      level_sat_bounds();
+      level_sat_hold();
+    endtask
+
+    // Envelope of exactly the given value, found through the model's CORDIC
+    function sample_t envelope_sample(int target);
+      int envelope;
+      int phase;
+      int base;
+
+      base = int'(real'(target) / envelope_gain);
+      for (int i = base - 6; i <= base + 1; i++) begin
+        for (int q = 0; q < 800; q++) begin
+          piedmont_model_pkg::cordic(16'(i), 16'(q), envelope, phase);
+          if (envelope == target)
+            return make_sample(i, q, 1'b1, 1'b1);
+          if (envelope > target)
+            break;
+        end
+      end
+      fail($sformatf("no sample has the envelope %0d", target));
+      return make_sample(0, 0, 1'b1, 1'b1);
+    endfunction
+
+    // Envelope of a first sample that puts slot 0 of the next sample, of envelope next, at value
+    function int slot0_start(int value, int next);
+      int guess;
+
+      guess = (4 * value - next) / 3;
+      for (int start = guess - 8; start <= guess + 8; start++)
+        if (start + ((next - start) >>> 2) == value)
+          return start;
+      fail($sformatf("no first envelope puts slot 0 at %0d before %0d", value, next));
+      return guess;
+    endfunction
+
+    // Send a case and see that the model saturates exactly the samples it aims at
+    task send_bound_case(sample_t samples [$], int saturated, string what);
+      longint saturated_before;
+
+      saturated_before = saturated_samples;
+      foreach (samples[index])
+        send(samples[index]);
+      wait_sent();
+      if (saturated_samples - saturated_before != longint'(saturated))
+        fail($sformatf("levels: %s saturated %0d samples in the model, the case aims at %0d", what,
+                       saturated_samples - saturated_before, saturated));
+      send_empty(40, 1'b0);
+    endtask
+
+    // Slots 0 and 3 on each bound of c and one step past it. The first sample of
+    // each burst lies in its level's span, so the second starts with fb = 0.
+    task level_sat_bounds();
+      sample_t samples [$];
+      sample_t top;
+      sample_t zero;
+
+      note("levels: slots on the bounds of c");
+      top = make_sample(32767, 32767, 1'b1, 1'b1);
+      zero = make_sample(0, 0, 1'b1, 1'b1);
+      wait_tx_idle();
+      dp_write(ADDR_DWELL, 32'd0);
+
+      // slot 0 below level 7 on a rise, t = -65536 and -65537
+      for (int step = 0; step < 2; step++) begin
+        samples = '{envelope_sample(slot0_start(49152 - step, 131071)), top};
+        send_bound_case(samples, step, $sformatf("slot 0 at t = %0d", -65536 - step));
+      end
+
+      // slot 0 above level 0 on a fall, t = 81918 and 81919
+      for (int step = 0; step < 2; step++) begin
+        samples = '{envelope_sample(slot0_start(81918 + step, 0)), zero};
+        send_bound_case(samples, step, $sformatf("slot 0 at t = %0d", 81918 + step));
+      end
+      end_burst();
+      dp_cycles(LATENCY + 20);
+      wait_tx_idle();
+      check_level_sat("levels, slot 0 on the bounds");
+
+      // slot 3 under a level that the dwell holds
+      dp_write(ADDR_DWELL, 32'd15);
+      for (int step = 0; step < 2; step++) begin
+        samples = '{envelope_sample(120000), envelope_sample(49152 - step)};
+        send_bound_case(samples, step, $sformatf("slot 3 at t = %0d", -65536 - step));
+      end
+
+      // level 7 for one sample, back to 0 after the dwell, then held at 0
+      for (int step = 0; step < 2; step++) begin
+        samples = '{envelope_sample(120000)};
+        repeat (16)
+          samples.push_back(make_sample(0, 0, 1'b0, 1'b0));
+        samples.push_back(envelope_sample(8000));
+        samples.push_back(envelope_sample(81918 + step));
+        send_bound_case(samples, step, $sformatf("slot 3 at t = %0d", 81918 + step));
+      end
+
+      // one-sample bursts one bit short of the upper bound, under level 0 held by the dwell
+      for (int group = 0; group < 3; group++) begin
+        samples = '{envelope_sample(120000)};
+        repeat (16)
+          samples.push_back(make_sample(0, 0, 1'b0, 1'b0));
+        for (int bit_index = 1 + 5 * group; bit_index <= 5 + 5 * group && bit_index < 14; bit_index++) begin
+          samples.push_back(envelope_sample(81919 - (1 << bit_index)));
+          samples.push_back(make_sample(0, 0, 1'b0, 1'b0));
+        end
+        send_bound_case(samples, 0, $sformatf("slots at t = 81919 less one bit, group %0d", group));
+      end
+      end_burst();
+      dp_cycles(LATENCY + 20);
+      wait_tx_idle();
+      check_level_sat("levels, slot 3 on the bounds");
+    endtask
+
+    // Saturate more than 65535 samples in one burst and see the count stop at
+    // 0xFFFF, stay there through another burst, and restart after a clear
+    task level_sat_hold();
+      longint saturated_before;
+
+      note("levels: LEVEL_SAT up to its hold at 0xFFFF");
+      dp_write(ADDR_DWELL, 32'd0);
+      clear_level_sat();
+      saturated_before = saturated_samples;
+      send_saturating(66000);
+      watch_level_sat("levels, hold");
+      end_burst();
+      dp_cycles(LATENCY + 20);
+      wait_tx_idle();
+      note($sformatf("levels: %0d saturated samples since the clear", saturated_samples - saturated_before));
+      if (saturated_samples - saturated_before <= 65535)
+        fail($sformatf("levels: only %0d samples saturated, too few to reach the hold",
+                       saturated_samples - saturated_before));
+      check_read(ADDR_LEVEL_SAT, 32'h0000_ffff, "LEVEL_SAT after more than 65535 saturated samples");
+      check_level_sat("levels, hold");
+
+      // another burst leaves it at 0xFFFF
+      send_saturating(300);
+      end_burst();
+      dp_cycles(LATENCY + 20);
+      wait_tx_idle();
+      check_read(ADDR_LEVEL_SAT, 32'h0000_ffff, "LEVEL_SAT held at 0xFFFF after another burst");
+
+      // a clear from the hold
+      clear_level_sat();
+      send_saturating(100);
+      end_burst();
+      dp_cycles(LATENCY + 20);
+      wait_tx_idle();
+      check_level_sat("levels, after a clear from the hold");
     endtask
 
     // Width and phase swept slowly across slot boundaries, at carriers near both limits
@@ -1436,6 +1698,8 @@
         end_burst();
         dp_cycles(LATENCY + 8);
       end
+      wait_tx_idle();
+      check_level_sat("sweep");
     endtask
 
     // Large predistortion coefficients at the built depth
@@ -1459,6 +1723,7 @@
       end_burst();
       dp_cycles(LATENCY + 8);
       wait_tx_idle();
+      check_level_sat("dpd");
     endtask
 
     // Each reset alone in mid-traffic, swept across handshakes, and all together
@@ -1467,6 +1732,7 @@
       ahb_result_t result;
       int handshake_waits;
       int obs_start;
+      logic [15:0] live_count;
 
       build_lut(lut_table, 0.01, 1.0);
       program_transmit(3.5e9, 1'b0);
@@ -1476,8 +1742,13 @@
       // rst_dp_n alone, samples still arriving while it is low
       note("resets: rst_dp_n in mid-traffic");
       arm(2'b01, EXPECT_OKAY);
+      send_saturating(120);
       send_base_traffic(2000, 3, 10);
       dp_cycles(300);
+      live_count = 16'h0;
+      read_level_sat_live(live_count, "before rst_dp_n in mid-traffic");
+      if (level_sat_at(dp_cycle) == 16'h0)
+        fail("resets: no sample saturated before rst_dp_n, so its clear of LEVEL_SAT went unchecked");
       // held for 60 cycles, so that three accesses fit while hclk sees the reset
       fork
         pulse_dp_reset(60);
@@ -1499,6 +1770,13 @@
       check_dp_register(ADDR_NCO_FCW);
       check_dp_register(ADDR_DWELL);
       check_dp_register(ADDR_GAIN);
+
+      // the traffic after the reset stays on level 3 and saturates nothing
+      live_count = 16'h0;
+      read_level_sat_live(live_count, "after rst_dp_n in mid-traffic");
+      if (live_count != 16'h0 || level_sat_at(dp_cycle) != 16'h0)
+        fail($sformatf("resets: LEVEL_SAT %0d, model %0d after rst_dp_n in mid-traffic", live_count,
+                       level_sat_at(dp_cycle)));
       wait_sent();
       end_burst();
       dp_cycles(LATENCY + 4);
@@ -1506,10 +1784,27 @@
       set_carrier(3.5e9);
       set_gains(16'h0);
 
+      // rst_dp_n alone with a count standing, and a LEVEL_SAT read on the first edge after it
+      note("resets: rst_dp_n alone with LEVEL_SAT counting");
+      send_saturating(60);
+      end_burst();
+      dp_cycles(LATENCY + 4);
+      wait_tx_idle();
+      check_level_sat("before rst_dp_n alone");
+      if (model.read_reg(ADDR_LEVEL_SAT) == 32'h0)
+        fail("resets: no sample saturated before rst_dp_n alone");
+      pulse_dp_reset();
+      bus_read(ADDR_LEVEL_SAT, EXPECT_ERROR, result);
+      wait_status(DP_RESET, 1'b0, 20, "clk_dp reset released");
+      check_read(ADDR_LEVEL_SAT, 32'h0, "LEVEL_SAT after rst_dp_n alone");
+      set_carrier(3.5e9);
+      set_gains(16'h0);
+
       // hresetn alone, unseen by the datapath
       note("resets: hresetn in mid-traffic");
       obs_valid_budget = -1;
       arm(2'b10, EXPECT_OKAY);
+      send_saturating(60);
       send_signal(1200, 1.0, 0);
       dp_cycles(200);
       pulse_bus_reset();
@@ -1524,6 +1819,9 @@
       wait_tx_idle();
       check_dp_register(ADDR_NCO_FCW);
       check_dp_register(ADDR_GAIN + 16'd12);
+      check_level_sat("after hresetn in mid-traffic");
+      if (model.read_reg(ADDR_LEVEL_SAT) == 32'h0)
+        fail("resets: no sample saturated around hresetn, so its keeping of LEVEL_SAT went unchecked");
 
       // rst_obs_n alone while its capture runs
       note("resets: rst_obs_n in mid-traffic");
@@ -1553,6 +1851,10 @@
       end_burst();
       wait_tx_idle();
 
+      // rst_obs_n alone leaves the count, read on the first edge after it
+      pulse_obs_reset();
+      check_level_sat("on the first edge after rst_obs_n");
+
       // transfers on the first five edges after hresetn
       note("resets: transfers on the edges after hresetn");
       for (int edge_index = 1; edge_index <= 5; edge_index++) begin
@@ -1565,6 +1867,28 @@
         check_dp_register(ADDR_DWELL);
       end
 
+      // LEVEL_SAT read, then written, on each of the first five edges after hresetn
+      if (model.read_reg(ADDR_LEVEL_SAT) == 32'h0)
+        fail("resets: LEVEL_SAT is 0, so hresetn could not show that it keeps the count");
+      for (int edge_index = 1; edge_index <= 5; edge_index++) begin
+        pulse_bus_reset();
+        repeat (edge_index - 1)
+          @(posedge bus_clock);
+        if (edge_index <= 4)
+          bus_read(ADDR_LEVEL_SAT, EXPECT_ERROR, result);
+        else
+          check_level_sat("read on the fifth edge after hresetn");
+      end
+      for (int edge_index = 1; edge_index <= 5; edge_index++) begin
+        pulse_bus_reset();
+        repeat (edge_index - 1)
+          @(posedge bus_clock);
+        dp_write(ADDR_LEVEL_SAT, $urandom, edge_index <= 4 ? EXPECT_ERROR : EXPECT_OKAY);
+        repeat (6)
+          @(posedge bus_clock);
+        check_level_sat($sformatf("after a write on edge %0d after hresetn", edge_index));
+      end
+
       // length of an undisturbed LUT commit
       lut_write(32, lut_table[32]);
       handshake_waits = ahb_results[1].waits;
@@ -1700,6 +2024,27 @@
       dp_cycles(LATENCY + 4);
       wait_status(DP_RESET, 1'b0, 20, "clk_dp reset released");
       check_dp_register(ADDR_DWELL);
+
+      // all three again while the count rises, then a LEVEL_SAT read on the first edge after them
+      note("resets: all three together with LEVEL_SAT counting");
+      wait_tx_idle();
+      set_gains(16'h0);
+      send_saturating(100);
+      send_base_traffic(300, 3, 0);
+      dp_cycles(60);
+      live_count = 16'h0;
+      read_level_sat_live(live_count, "before all three resets");
+      if (level_sat_at(dp_cycle) == 16'h0)
+        fail("resets: no sample saturated before all three resets");
+      pulse_all_resets();
+      bus_read(ADDR_LEVEL_SAT, EXPECT_ERROR, result);
+      wait_sent();
+      end_burst();
+      dp_cycles(LATENCY + 4);
+      wait_status(DP_RESET, 1'b0, 20, "clk_dp reset released");
+      wait_tx_idle();
+      check_read(ADDR_LEVEL_SAT, 32'h0, "LEVEL_SAT after all three resets");
+      check_level_sat("after all three resets");
       obs_valid_budget = -1;
     endtask
 
@@ -1804,6 +2149,7 @@
         register_addresses.push_back(ADDR_GAIN + 16'(4 * level));
       for (int tap = 0; tap < 5; tap++)
         register_addresses.push_back(ADDR_DPD_TAP + 16'(4 * tap));
+      register_addresses.push_back(ADDR_LEVEL_SAT);
       foreach (register_addresses[index])
         check_dp_register(register_addresses[index]);
       rest_tx_on = 0;
@@ -1926,6 +2272,41 @@
         check_dp_register(addr);
       end
 
+      // rst_dp_n in each clk_dp cycle of a LEVEL_SAT read and of a LEVEL_SAT write, with a count standing
+      note("reset_handshakes: rst_dp_n across LEVEL_SAT accesses");
+      for (int offset = 0; offset < handshake_cycles; offset++) begin
+        for (int write = 0; write < 2; write++) begin
+          logic [31:0] count;
+
+          send_saturating(40);
+          end_burst();
+          dp_cycles(LATENCY + 4);
+          wait_tx_idle();
+          count = model.read_reg(ADDR_LEVEL_SAT);
+          if (count == 32'h0)
+            fail("reset_handshakes: no sample saturated before a LEVEL_SAT access");
+          fork
+            begin
+              if (write == 1)
+                bus_write(ADDR_LEVEL_SAT, 32'hffff_ffff, EXPECT_ANY, result);
+              else
+                bus_read(ADDR_LEVEL_SAT, EXPECT_ANY, result);
+            end
+            begin
+              address_edge();
+              dp_reset_after(offset);
+            end
+          join
+          if (write == 0 && result.done && !result.error && result.rdata !== count)
+            fail($sformatf("LEVEL_SAT read cut by rst_dp_n ended OKAY with 0x%08h, not the count %0d before it",
+                           result.rdata, count));
+          bus_read(ADDR_LEVEL_SAT, EXPECT_ERROR, result);
+          wait_status(DP_RESET, 1'b0, 20, "clk_dp reset released");
+          check_read(ADDR_LEVEL_SAT, 32'h0, $sformatf("LEVEL_SAT after rst_dp_n %0d cycles into a %s", offset,
+                                                      write == 1 ? "write" : "read"));
+        end
+      end
+
       // hresetn in each clk_dp cycle of a register read and of a LUT commit
       note("reset_handshakes: hresetn across a clk_dp read and a LUT commit");
       dp_write(ADDR_NCO_RECIP, 32'd1438);
@@ -2138,9 +2519,11 @@
       check_read(ADDR_STATUS, 32'h0, "STATUS in scan mode");
       dp_write(ADDR_DWELL, 32'd4);
       dp_write(ADDR_GAIN + 16'd12, 32'h3c00);
-      register_addresses = '{ADDR_DWELL, ADDR_NCO_FCW, ADDR_NCO_RECIP, ADDR_GAIN + 16'd12, ADDR_DPD_TAP};
+      register_addresses = '{ADDR_DWELL, ADDR_NCO_FCW, ADDR_NCO_RECIP, ADDR_GAIN + 16'd12, ADDR_DPD_TAP,
+                             ADDR_LEVEL_SAT};
       foreach (register_addresses[index])
         check_dp_register(register_addresses[index]);
+      send_saturating(40);
       send_signal(200, 1.0, 10);
       end_burst();
       dp_cycles(LATENCY + 4);
@@ -2209,6 +2592,8 @@
       end_burst();
       foreach (register_addresses[index])
         check_dp_register(register_addresses[index]);
+      if (model.read_reg(ADDR_LEVEL_SAT) == 32'h0)
+        fail("scan: no sample saturated, so the reset pulses could not show that they leave LEVEL_SAT");
       send_signal(100, 1.0, 0);
       end_burst();
       dp_cycles(LATENCY + 4);
