// Scan shift flush of every chain

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LENGTH_LIMIT = 1024;
  localparam int SHIFT_LIMIT = 2 * LENGTH_LIMIT + 16;

  logic        clk_dp;
  logic        rst_dp_n;
  logic [15:0] iq_i;
  logic [15:0] iq_q;
  logic        iq_valid;
  logic        iq_tx_on;
  logic [2:0]  dtc_level;
  logic [39:0] dtc_rise_code;
  logic [3:0]  dtc_rise_valid;
  logic [39:0] dtc_fall_code;
  logic [3:0]  dtc_fall_valid;
  logic        clk_obs;
  logic        rst_obs_n;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic        obs_valid;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  piedmont dut (.*);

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
    clk_dp = 1'b0;
    clk_obs = 1'b0;
    hclk = 1'b0;
    rst_dp_n = 1'b1;
    rst_obs_n = 1'b1;
    hresetn = 1'b1;
    iq_i = '0;
    iq_q = '0;
    iq_valid = 1'b0;
    iq_tx_on = 1'b0;
    obs_i = '0;
    obs_q = '0;
    obs_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains from an unknown state", shift_cycles, CHAINS);

    // Shift at 100 MHz: drive with the clock low, observe before it falls
    scan_clk = 1'b0;
    #20.0;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      pattern[cycle] = next_pattern();
      scan_in = pattern[cycle];
      #5.0 scan_clk = 1'b1;
      #4.0 observed[cycle] = scan_out;
      #1.0 scan_clk = 1'b0;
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
