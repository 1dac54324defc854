// Gated-clock edge counts

module gating_tb;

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

  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 100;

  // A sample taken by the input register at edge t is counted at edge t + 16,
  // and its lanes read their LUT banks at edge t + 18
  localparam int COUNT_DELAY = 16;
  localparam int ACCESS_DELAY = 18;
  localparam int SATURATING_SAMPLES = 400;

  // Register addresses
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CAPTURE_ARM = 16'h0008;
  localparam logic [15:0] ADDR_DWELL = 16'h0010;
  localparam logic [15:0] ADDR_NCO_FCW = 16'h0014;
  localparam logic [15:0] ADDR_NCO_RECIP = 16'h0018;
  localparam logic [15:0] ADDR_LEVEL_SAT = 16'h001C;
  localparam logic [15:0] ADDR_GAIN = 16'h0020;
  localparam logic [15:0] ADDR_DPD_TAP = 16'h0040;
  localparam logic [15:0] ADDR_LUT = 16'h1000;

  // Gates, in the order of the report
  localparam int GATES = 18;
  localparam int FRONT = 0;
  localparam int LEVEL = 1;
  localparam int LANE0 = 2;
  localparam int CAPTURE = 6;
  localparam int BANK = 7;
  localparam int OBS = 8;
  localparam int STORE = 9;
  localparam int LUT_BANKS = 10;

  string gate_name [GATES] = '{"front", "level", "lane0", "lane1", "lane2", "lane3", "capture", "bank", "obs", "store",
                               "lut0low", "lut0high", "lut1low", "lut1high", "lut2low", "lut2high", "lut3low",
                               "lut3high"};

  // Clocks at their functional periods. The offsets keep hclk and clk_obs
  // edges off the clk_dp falling edges, where the phases begin and end.
  initial begin
    clk_dp = 1'b0;
    forever #0.4069 clk_dp = ~clk_dp;
  end

  initial begin
    hclk = 1'b0;
    #0.901;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    clk_obs = 1'b0;
    #0.3;
    forever begin
      #1.017 clk_obs = 1'b1;
      #1.018 clk_obs = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  assign ahb_hready = ahb_hreadyout;

  // Count root and gated edges
  longint dp_edges;
  longint obs_edges;
  longint bus_edges;
  longint scan_edges;
  int edges [GATES];

  // Step the model with the sample that the input register takes, and note
  // the bank edge that counts each saturated sample and the LUT bank edge of
  // each valid sample
  piedmont_model_pkg::piedmont_model model;
  longint count_edges [$];
  longint access_edges [2][$];

  always @(posedge clk_dp) begin
    dp_edges++;
    if (model != null) begin
      if (!rst_dp_n) begin
        model.reset_dp();
      end else begin
        void'(model.step(iq_i, iq_q, iq_valid, iq_tx_on));
        if (model.last_saturated())
          count_edges.push_back(dp_edges + COUNT_DELAY);
        if (model.last_valid())
          access_edges[model.last_level() / 4].push_back(dp_edges + ACCESS_DELAY);
      end
    end
  end

  always @(posedge clk_obs) obs_edges++;
  always @(posedge hclk) bus_edges++;
  always @(posedge scan_clk) scan_edges++;

  always @(posedge dut.u_gate.u_gate_front.gclk) edges[FRONT]++;
  always @(posedge dut.u_gate.u_gate_level.gclk) edges[LEVEL]++;
  always @(posedge dut.u_gate.u_gate_lane0.gclk) edges[LANE0]++;
  always @(posedge dut.u_gate.u_gate_lane1.gclk) edges[LANE0 + 1]++;
  always @(posedge dut.u_gate.u_gate_lane2.gclk) edges[LANE0 + 2]++;
  always @(posedge dut.u_gate.u_gate_lane3.gclk) edges[LANE0 + 3]++;
  always @(posedge dut.u_gate.u_gate_capture.gclk) edges[CAPTURE]++;
  always @(posedge dut.u_dp_regs.u_gate_bank.gclk) edges[BANK]++;
  always @(posedge dut.u_obs_capture.u_gate_obs.gclk) edges[OBS]++;
  always @(posedge dut.u_ahb.u_gate_store.gclk) edges[STORE]++;
  always @(posedge dut.g_lane[0].u_lane.u_lut.u_gate_low.gclk) edges[LUT_BANKS]++;
  always @(posedge dut.g_lane[0].u_lane.u_lut.u_gate_high.gclk) edges[LUT_BANKS + 1]++;
  always @(posedge dut.g_lane[1].u_lane.u_lut.u_gate_low.gclk) edges[LUT_BANKS + 2]++;
  always @(posedge dut.g_lane[1].u_lane.u_lut.u_gate_high.gclk) edges[LUT_BANKS + 3]++;
  always @(posedge dut.g_lane[2].u_lane.u_lut.u_gate_low.gclk) edges[LUT_BANKS + 4]++;
  always @(posedge dut.g_lane[2].u_lane.u_lut.u_gate_high.gclk) edges[LUT_BANKS + 5]++;
  always @(posedge dut.g_lane[3].u_lane.u_lut.u_gate_low.gclk) edges[LUT_BANKS + 6]++;
  always @(posedge dut.g_lane[3].u_lane.u_lut.u_gate_high.gclk) edges[LUT_BANKS + 7]++;

  // Observation samples, valid in every cycle while obs_on is set
  bit obs_on;

  always @(negedge clk_obs) begin
    obs_i = 16'($urandom);
    obs_q = 16'($urandom);
    obs_valid = obs_on;
  end

  // Phase bookkeeping
  string phase_name;
  int phase_start [GATES];
  int minimum [GATES];
  int maximum [GATES];
  longint phase_dp;
  longint phase_obs;
  longint phase_bus;
  longint phase_scan;
  int phase_saturated;
  int passed;
  int failed;
  int stimulus_errors;

  task automatic begin_phase(string name);
    phase_name = name;
    for (int gate = 0; gate < GATES; gate++) begin
      phase_start[gate] = edges[gate];
      minimum[gate] = 0;
      maximum[gate] = 0;
    end
    phase_dp = dp_edges;
    phase_obs = obs_edges;
    phase_bus = bus_edges;
    $display("gating: phase %s", name);
  endtask

  function automatic void expect_edges(int gate, int low, int high);
    minimum[gate] = low;
    maximum[gate] = high;
  endfunction

  // Expect the same count on every clk_dp gate of the transmit path
  function automatic void expect_transmit(int low, int high);
    for (int gate = FRONT; gate <= LANE0 + 3; gate++)
      expect_edges(gate, low, high);
  endfunction

  // Expect LUT commits on each lane's gate of the low and the high bank
  function automatic void expect_commits(int low, int high);
    for (int lane = 0; lane < 4; lane++) begin
      expect_edges(LUT_BANKS + 2 * lane, low, low);
      expect_edges(LUT_BANKS + 2 * lane + 1, high, high);
    end
  endfunction

  // Edges of a queue that lie in the phase so far
  function automatic int edges_in_phase(longint marks [$]);
    int count;

    count = 0;
    foreach (marks[index])
      if (marks[index] > phase_dp && marks[index] <= dp_edges)
        count++;
    return count;
  endfunction

  // The bank gate passes one more edge for each saturated sample counted in the phase,
  // and each lane's LUT bank gate one for each valid sample read from its bank
  task automatic end_phase();
    int count;
    bit good;
    string expected;
    int reads [2];

    phase_saturated = edges_in_phase(count_edges);
    minimum[BANK] += phase_saturated;
    maximum[BANK] += phase_saturated;
    for (int bank = 0; bank < 2; bank++) begin
      reads[bank] = edges_in_phase(access_edges[bank]);
      for (int lane = 0; lane < 4; lane++) begin
        minimum[LUT_BANKS + 2 * lane + bank] += reads[bank];
        maximum[LUT_BANKS + 2 * lane + bank] += reads[bank];
      end
    end
    $display("gating: %s took %0d clk_dp, %0d clk_obs and %0d hclk edges, %0d saturated samples counted",
             phase_name, dp_edges - phase_dp, obs_edges - phase_obs, bus_edges - phase_bus, phase_saturated);
    $display("gating: %s read levels 0 to 3 in %0d valid samples and levels 4 to 7 in %0d", phase_name, reads[0],
             reads[1]);
    for (int gate = 0; gate < GATES; gate++) begin
      count = edges[gate] - phase_start[gate];
      good = count >= minimum[gate] && count <= maximum[gate];
      if (minimum[gate] == maximum[gate])
        expected = $sformatf("%0d", minimum[gate]);
      else
        expected = $sformatf("%0d to %0d", minimum[gate], maximum[gate]);
      $display("gating: %-10s %-8s %s %0d edges, expected %s", phase_name, gate_name[gate], good ? "PASS" : "FAIL",
               count, expected);
      if (good)
        passed++;
      else
        failed++;
    end
  endtask

  // LEVEL_SAT must hold the model's count, which is also the number of
  // saturated samples since the clear
  int level_sat_failures;

  function automatic void check_level_sat(logic [31:0] value, int saturated);
    logic [31:0] expected;
    bit good;

    expected = model.read_reg(ADDR_LEVEL_SAT);
    good = value === expected && expected == 32'(saturated);
    $display("gating: %-10s LEVEL_SAT %s reads %0d, expected %0d, %0d saturated samples", phase_name,
             good ? "PASS" : "FAIL", value, expected, saturated);
    if (!good)
      level_sat_failures++;
  endfunction

  function automatic void stimulus_error(string text);
    stimulus_errors++;
    $display("gating: stimulus error at %0.3f ns: %s", $realtime, text);
  endfunction

  // One single AHB transfer, ending at the first edge with HREADYOUT high
  longint transfer_end_dp;
  longint transfer_end_obs;

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic response);
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= WAIT_LIMIT)
      stimulus_error($sformatf("transfer to 0x%04h never ended", address));
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(posedge hclk);
    transfer_end_dp = dp_edges;
    transfer_end_obs = obs_edges;
  endtask

  task automatic expect_transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                                 input logic expected_response);
    logic [31:0] read_data;
    logic response;

    transfer(address, write, write_data, read_data, response);
    if (response !== expected_response)
      stimulus_error($sformatf("%s of 0x%04h ended %s", write ? "write" : "read", address,
                               response ? "ERROR" : "OKAY"));

    // Mirror every clk_dp register write that was taken
    if (write && response === 1'b0 && address >= ADDR_DWELL && address < ADDR_LUT)
      model.write_reg(address, write_data);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic response;

    transfer(ADDR_STATUS, 1'b0, 32'h0, status, response);
    if (response !== 1'b0)
      stimulus_error("STATUS read ended ERROR");
  endtask

  // Present one sample at the next falling edge of clk_dp
  task automatic present(bit tx_on, bit valid);
    @(negedge clk_dp);
    iq_tx_on = tx_on;
    iq_valid = valid;
    iq_i = 16'($urandom);
    iq_q = 16'($urandom);
  endtask

  task automatic present_value(logic [15:0] i, logic [15:0] q);
    @(negedge clk_dp);
    iq_tx_on = 1'b1;
    iq_valid = 1'b1;
    iq_i = i;
    iq_q = q;
  endtask

  // Run a burst of samples, then drop iq_tx_on and wait for the edge that samples it low
  task automatic burst(int samples, int gap_percent);
    for (int sample = 0; sample < samples; sample++)
      present(1'b1, int'($urandom % 100) >= gap_percent);
    present(1'b0, 1'b0);
    @(negedge clk_dp);
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) @(negedge clk_dp);
  endtask

  // Hold a reset for its minimum length in its own clock and count the edges while it is low.
  // The port is released at a falling edge, away from the synchronizer's sampling edge.
  task automatic pulse_reset(input int domain, output int low_edges);
    longint start;

    case (domain)
      0: begin
        start = dp_edges;
        rst_dp_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_dp);
        @(negedge clk_dp);
        rst_dp_n = 1'b1;
        low_edges = int'(dp_edges - start);
      end
      1: begin
        start = obs_edges;
        rst_obs_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_obs);
        @(negedge clk_obs);
        rst_obs_n = 1'b1;
        low_edges = int'(obs_edges - start);
      end
      default: begin
        start = bus_edges;
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        low_edges = int'(bus_edges - start);
      end
    endcase
  endtask

  // Stop a run that hangs
  initial begin
    #60000;
    $display("gating: FAIL the run did not end within 60 us");
    $display("GATING FAIL");
    $finish;
  end

  initial begin
    logic [31:0] status;
    int low_edges;
    longint arm_end_dp;
    longint arm_end_obs;
    int after_arm_dp;
    int after_arm_obs;
    int writes;
    int saturated_before;
    int saturated;
    logic [31:0] read_data;
    logic response;

    passed = 0;
    failed = 0;
    stimulus_errors = 0;
    level_sat_failures = 0;
    obs_on = 1'b0;

    // Mark every LUT word written in the model, which checks LUT reads.
    // The LUT does not reach the level loop, which is all that is compared.
    model = new(3);
    for (int index = 0; index < 256; index++)
      model.write_lut(index, 64'h0);

    // Hold every input and every reset from time zero
    rst_dp_n = 1'b0;
    rst_obs_n = 1'b0;
    hresetn = 1'b0;
    iq_i = '0;
    iq_q = '0;
    iq_valid = 1'b0;
    iq_tx_on = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Release the resets and let every domain leave reset. The enables
    // start unknown, so this first reset is not judged.
    $display("gating: resets asserted");
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_dp);
        @(negedge clk_dp);
        rst_dp_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_obs);
        @(negedge clk_obs);
        rst_obs_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);
    @(negedge clk_dp);

    // Transmitter off, bus idle, no capture
    begin_phase("idle");
    idle_cycles(1000);
    end_phase();

    // Write every clk_dp register that exists at any depth, then read each back
    begin_phase("registers");
    writes = 0;
    expect_transfer(ADDR_DWELL, 1'b1, 32'd3, 1'b0);
    expect_transfer(ADDR_NCO_FCW, 1'b1, 32'hB64AAAAB, 1'b0);
    expect_transfer(ADDR_NCO_RECIP, 1'b1, 32'd1438, 1'b0);
    writes += 3;
    for (int level = 0; level < 8; level++) begin
      expect_transfer(ADDR_GAIN + 16'(4 * level), 1'b1, 32'h4000 + 32'(level), 1'b0);
      writes++;
    end
    for (int tap = 1; tap <= 3; tap++) begin
      expect_transfer(ADDR_DPD_TAP + 16'(4 * (tap - 1)), 1'b1, 32'h0010_0020 * 32'(tap), 1'b0);
      writes++;
    end
    expect_transfer(ADDR_DWELL, 1'b0, 32'h0, 1'b0);
    expect_transfer(ADDR_NCO_FCW, 1'b0, 32'h0, 1'b0);
    expect_transfer(ADDR_NCO_RECIP, 1'b0, 32'h0, 1'b0);
    for (int level = 0; level < 8; level++)
      expect_transfer(ADDR_GAIN + 16'(4 * level), 1'b0, 32'h0, 1'b0);
    for (int tap = 1; tap <= 3; tap++)
      expect_transfer(ADDR_DPD_TAP + 16'(4 * (tap - 1)), 1'b0, 32'h0, 1'b0);
    idle_cycles(40);
    expect_edges(BANK, writes, writes);
    expect_edges(STORE, 1, writes);
    end_phase();

    // Commit eight LUT words, LUT_LO then LUT_HI, the first three in the low bank.
    // Each commit takes two lane edges, one to register the request and one to write.
    begin_phase("lut");
    for (int index = 0; index < 8; index++) begin
      int word;

      word = index < 3 ? 'h7D + index : 'h80 + 31 * (index - 3);
      expect_transfer(ADDR_LUT + 16'(8 * word), 1'b1, 32'(word * 96), 1'b0);
      expect_transfer(ADDR_LUT + 16'(8 * word + 4), 1'b1, 32'h0, 1'b0);
    end
    idle_cycles(40);
    for (int lane = 0; lane < 4; lane++)
      expect_edges(LANE0 + lane, 2 * 8, 2 * 8);
    expect_commits(3, 5);
    expect_edges(BANK, 8, 8);
    expect_edges(STORE, 1, 16);
    end_phase();

    // Transmit 300 samples with gaps in iq_valid. A register write meets
    // TX_ACTIVE and is refused, and a register read is answered.
    begin_phase("transmit");
    fork
      burst(300, 10);
      begin
        idle_cycles(20);
        expect_transfer(ADDR_DWELL, 1'b1, 32'd5, 1'b1);
        expect_transfer(ADDR_DWELL, 1'b0, 32'h0, 1'b0);
      end
    join
    expect_transmit(300, 300);
    expect_edges(STORE, 0, 1);
    end_phase();

    // The drain is 64 cycles, and the enables follow it one edge late
    begin_phase("drain");
    idle_cycles(200);
    expect_transmit(65, 65);
    end_phase();

    // Full-scale envelope steps every five samples at a dwell of 8, which the
    // loop cannot follow, so the clamp of c acts in many samples
    begin_phase("saturating");
    expect_transfer(ADDR_DWELL, 1'b1, 32'd8, 1'b0);
    expect_transfer(ADDR_LEVEL_SAT, 1'b1, 32'h0, 1'b0);
    saturated_before = count_edges.size();
    for (int sample = 0; sample < SATURATING_SAMPLES; sample++) begin
      if ((sample / 5) % 2 == 0)
        present_value(16'sd32767, 16'sd32767);
      else
        present_value(16'sd0, 16'sd0);
    end
    present(1'b0, 1'b0);
    @(negedge clk_dp);
    idle_cycles(200);
    saturated = count_edges.size() - saturated_before;
    if (saturated == 0)
      stimulus_error("no sample saturated, so the bank gate's count went unchecked");
    transfer(ADDR_LEVEL_SAT, 1'b0, 32'h0, read_data, response);
    if (response !== 1'b0)
      stimulus_error("LEVEL_SAT read ended ERROR");
    check_level_sat(read_data, saturated);
    expect_transfer(ADDR_DWELL, 1'b1, 32'd3, 1'b0);
    idle_cycles(40);
    expect_transmit(SATURATING_SAMPLES + 65, SATURATING_SAMPLES + 65);
    expect_edges(BANK, 3, 3);
    expect_edges(STORE, 1, 3);
    end_phase();

    // Arm both captures in a burst with a valid sample in every cycle of both clocks
    begin_phase("capture");
    obs_on = 1'b1;
    fork
      burst(600, 0);
      begin
        idle_cycles(50);
        expect_transfer(ADDR_CAPTURE_ARM, 1'b1, 32'h3, 1'b0);
      end
    join
    idle_cycles(600);
    obs_on = 1'b0;
    read_status(status);
    if (status[2:1] != 2'b11)
      stimulus_error($sformatf("STATUS 0x%08h after the captures, both done flags expected", status));
    idle_cycles(40);
    expect_transmit(665, 665);
    expect_edges(CAPTURE, 257, 257);
    expect_edges(OBS, 257, 258);
    expect_edges(STORE, 0, 1);
    end_phase();

    // Arm both captures with no sample coming, so both stay armed
    begin_phase("armed");
    expect_transfer(ADDR_CAPTURE_ARM, 1'b1, 32'h3, 1'b0);
    arm_end_dp = transfer_end_dp;
    arm_end_obs = transfer_end_obs;
    idle_cycles(600);
    read_status(status);
    if (status[4:1] != 4'b0000)
      stimulus_error($sformatf("STATUS 0x%08h while armed, no pending or done flag expected", status));
    idle_cycles(40);
    after_arm_dp = int'(dp_edges - arm_end_dp);
    after_arm_obs = int'(obs_edges - arm_end_obs);
    expect_edges(CAPTURE, after_arm_dp - 4, after_arm_dp);
    expect_edges(OBS, after_arm_obs - 4, after_arm_obs);
    expect_edges(STORE, 0, 1);
    end_phase();

    // Reset the bus in the armed captures, which stops both
    begin_phase("bus reset");
    pulse_reset(2, low_edges);
    repeat (40) @(posedge hclk);
    @(negedge clk_dp);
    expect_edges(STORE, low_edges + 2, low_edges + 2);
    expect_edges(CAPTURE, 4, 4);
    expect_edges(OBS, 4, 4);
    end_phase();

    // Reset clk_dp alone
    begin_phase("dp reset");
    pulse_reset(0, low_edges);
    idle_cycles(40);
    expect_transmit(low_edges + 2, low_edges + 2);
    expect_edges(CAPTURE, low_edges + 2, low_edges + 2);
    expect_edges(BANK, low_edges + 2, low_edges + 2);
    end_phase();

    // Reset clk_obs alone
    begin_phase("obs reset");
    pulse_reset(1, low_edges);
    repeat (20) @(posedge clk_obs);
    @(negedge clk_dp);
    expect_edges(OBS, low_edges + 2, low_edges + 2);
    end_phase();

    // Idle again after the resets
    begin_phase("idle again");
    idle_cycles(1000);
    end_phase();

    // Scan mode with scan_en low, where every gate passes every scan_clk edge. The
    // phase starts once the root muxes have switched, so a glitch there is not counted.
    @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge scan_clk);
    begin_phase("scan");
    phase_scan = scan_edges;
    repeat (100) @(negedge scan_clk);
    for (int gate = 0; gate < GATES; gate++)
      expect_edges(gate, int'(scan_edges - phase_scan), int'(scan_edges - phase_scan));
    end_phase();

    $display("gating: %0d stimulus errors", stimulus_errors);
    $display("gating: %0d LEVEL_SAT read-backs wrong", level_sat_failures);
    $display("gating: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && stimulus_errors == 0 && level_sat_failures == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL");
    $finish;
  end

endmodule
