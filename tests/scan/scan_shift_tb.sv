// Scan shift flush of every chain

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LENGTH_LIMIT = 1024;
  localparam int SHIFT_LIMIT = 2 * LENGTH_LIMIT + 16;

  piedmont_pins pins ();

  piedmont_harness harness (.pins);

  int expected_length [CHAINS];
  bit inverted [CHAINS];
  int shift_cycles;
  int failures;
  logic [CHAINS-1:0] pattern [SHIFT_LIMIT];
  logic [CHAINS-1:0] observed [SHIFT_LIMIT];

  // Advance one 16-bit LFSR per chain, each from its own seed
  logic [15:0] lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] next_pattern();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      bits[chain] = lfsr[chain][0];
    end
    return bits;
  endfunction

  initial begin
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'(chain) << 4);

    // Read the chain table from the plusargs
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])) begin
        $display("scan: no length given for chain %0d", chain);
        $error("chain table incomplete");
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $display("scan: no polarity given for chain %0d", chain);
        $error("chain table incomplete");
        $finish;
      end
    end
    shift_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (expected_length[chain] > shift_cycles)
        shift_cycles = expected_length[chain];
    shift_cycles = 2 * shift_cycles + 16;
    if (shift_cycles > SHIFT_LIMIT) begin
      $error("a chain is longer than the bench allows");
      $finish;
    end

    // Hold the functional clocks and every functional input; resets inactive
    pins.clk_dp = 1'b0;
    pins.clk_obs = 1'b0;
    pins.hclk = 1'b0;
    pins.rst_dp_n = 1'b1;
    pins.rst_obs_n = 1'b1;
    pins.hresetn = 1'b1;
    pins.idle_inputs();
    pins.ahb_hready = 1'b1;
    pins.scan_mode = 1'b1;
    pins.scan_en = 1'b1;
    $display("scan: shifting %0d cycles through %0d chains from an unknown state", shift_cycles, CHAINS);

    // Shift at 100 MHz: drive with the clock low, observe before it falls
    pins.scan_clk = 1'b0;
    #20.0;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      pattern[cycle] = next_pattern();
      pins.scan_in = pattern[cycle];
      #5.0 pins.scan_clk = 1'b1;
      #4.0 observed[cycle] = pins.scan_out;
      #1.0 pins.scan_clk = 1'b0;
      if (cycle % 256 == 255)
        $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Judge each chain: X until its last flop is filled, then the input delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int measured;
      int mismatches;
      int unknown_after;
      first_known = -1;
      for (int cycle = 0; cycle < shift_cycles && first_known < 0; cycle++)
        if (!$isunknown(observed[cycle][chain]))
          first_known = cycle;
      measured = first_known < 0 ? -1 : first_known + 1;
      mismatches = 0;
      unknown_after = 0;
      if (measured > 0) begin
        for (int cycle = first_known; cycle < shift_cycles; cycle++) begin
          logic expected;
          expected = pattern[cycle - measured + 1][chain] ^ inverted[chain];
          if ($isunknown(observed[cycle][chain]))
            unknown_after++;
          else if (observed[cycle][chain] !== expected)
            mismatches++;
        end
      end
      if (measured == expected_length[chain] && mismatches == 0 && unknown_after == 0) begin
        $display("scan: chain %0d length %0d %s, %0d bits flushed, PASS", chain, measured,
                 inverted[chain] ? "inverted" : "true", shift_cycles - first_known);
      end else begin
        failures++;
        $display("scan: chain %0d FAIL: length %0d, expected %0d, %0d wrong and %0d unknown bits after the first known",
                 chain, measured, expected_length[chain], mismatches, unknown_after);
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
