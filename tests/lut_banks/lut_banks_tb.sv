// Banked LUTs at the ports of the block

module lut_banks_tb;

  import piedmont_model_pkg::*;

  piedmont_pins pins ();

  piedmont_harness harness (.pins);

  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 100;
  localparam int REPORT_LIMIT = 12;
  localparam int DRAIN_CYCLES = 120;

  // A sample taken by the input register at edge t is at the lanes' inputs from
  // edge t + 13 and is read from the LUT at edge t + 18
  localparam int LANE_DELAY = 13;
  localparam int ACCESS_DELAY = 18;

  // clk_dp cycles after rst_dp_n rises before the next transfer, and the
  // words that the reset sweep commits, one bank after the other
  localparam int RESET_SETTLE_CYCLES = 60;
  localparam int RESET_SWEEP_LOW = 'h30;
  localparam int RESET_SWEEP_HIGH = 'hB0;

  // Crossings between levels 3 and 4 on consecutive samples that each crossing run must make
  localparam int LEAST_CROSSINGS = 200;

  // Register addresses
  localparam logic [15:0] ADDR_DWELL = 16'h0010;
  localparam logic [15:0] ADDR_NCO_FCW = 16'h0014;
  localparam logic [15:0] ADDR_NCO_RECIP = 16'h0018;
  localparam logic [15:0] ADDR_LUT = 16'h1000;

  // A 3.5 GHz carrier at 1474.56 MHz
  localparam logic [31:0] FCW_3500 = 32'h97E8E38E;
  localparam logic [31:0] RECIP_3500 = 32'h000006BE;

  // Clocks at their functional periods, with hclk and clk_obs off the clk_dp edges
  initial begin
    pins.clk_dp = 1'b0;
    forever #0.339 pins.clk_dp = ~pins.clk_dp;
  end

  initial begin
    pins.hclk = 1'b0;
    #0.901;
    forever #1.25 pins.hclk = ~pins.hclk;
  end

  initial begin
    pins.clk_obs = 1'b0;
    #0.3;
    forever begin
      #1.017 pins.clk_obs = 1'b1;
      #1.018 pins.clk_obs = 1'b0;
    end
  end

  initial begin
    pins.scan_clk = 1'b0;
    forever #5.0 pins.scan_clk = ~pins.scan_clk;
  end

  assign pins.ahb_hready = pins.ahb_hreadyout;

  // Count the edges of every lane's bank gates
  longint bank_edges [4][2];

  always @(posedge harness.dut.g_lane[0].u_lane.u_lut.u_gate_low.gclk) bank_edges[0][0]++;
  always @(posedge harness.dut.g_lane[0].u_lane.u_lut.u_gate_high.gclk) bank_edges[0][1]++;
  always @(posedge harness.dut.g_lane[1].u_lane.u_lut.u_gate_low.gclk) bank_edges[1][0]++;
  always @(posedge harness.dut.g_lane[1].u_lane.u_lut.u_gate_high.gclk) bank_edges[1][1]++;
  always @(posedge harness.dut.g_lane[2].u_lane.u_lut.u_gate_low.gclk) bank_edges[2][0]++;
  always @(posedge harness.dut.g_lane[2].u_lane.u_lut.u_gate_high.gclk) bank_edges[2][1]++;
  always @(posedge harness.dut.g_lane[3].u_lane.u_lut.u_gate_low.gclk) bank_edges[3][0]++;
  always @(posedge harness.dut.g_lane[3].u_lane.u_lut.u_gate_high.gclk) bank_edges[3][1]++;

  // Results
  int compared;
  int with_edges;
  int wrong_frames;
  int run_wrong;
  int commits;
  int commit_faults;
  int reset_writes;
  int reset_write_faults;
  int commit_edge_faults;
  int reset_offsets;
  int reset_offset_faults;
  int reset_written;
  int reset_left_old;
  int reset_requests_in_reset;
  int tx_offsets;
  int tx_offset_faults;
  int tx_written;
  int tx_refused;
  longint tx_least_margin;
  longint tx_least_read_margin;
  int stimulus_errors;
  int reports;

  string bank_name [2] = '{"low", "high"};

  function automatic string response_name(logic response);
    return response === 1'b0 ? "OKAY" : "ERROR";
  endfunction

  function automatic void report(string text);
    reports++;
    if (reports <= REPORT_LIMIT)
      $display("lut_banks: %s", text);
  endfunction

  function automatic void stimulus_error(string text);
    stimulus_errors++;
    $display("lut_banks: stimulus error at %0.3f ns: %s", $realtime, text);
  endfunction

  // Samples for the clk_dp side, one per cycle, idle when the queue is empty
  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    bit valid;
    bit tx_on;
  } sample_t;

  sample_t samples [$];
  piedmont_model model;
  real envelope_gain;

  function automatic sample_t polar_sample(real envelope, real turns, bit valid = 1'b1);
    sample_t sample;
    real amplitude;
    real i;
    real q;

    amplitude = envelope / envelope_gain;
    i = amplitude * $cos(2.0 * 3.14159265358979 * turns);
    q = amplitude * $sin(2.0 * 3.14159265358979 * turns);
    i = i > 32767.0 ? 32767.0 : (i < -32768.0 ? -32768.0 : i);
    q = q > 32767.0 ? 32767.0 : (q < -32768.0 ? -32768.0 : q);
    sample.i = 16'($rtoi(i));
    sample.q = 16'($rtoi(q));
    sample.valid = valid;
    sample.tx_on = 1'b1;
    return sample;
  endfunction

  // What the valid samples read, from the model's level and residuals at a GAIN of 1.0
  int word_reads [256];
  int previous_level;
  int crossings_up;
  int crossings_down;

  function automatic void note_reads();
    int level;

    if (!model.last_valid()) begin
      previous_level = -1;
      return;
    end
    level = model.last_level();
    for (int k = 0; k < 4; k++)
      word_reads[level * 32 + model.last_residual(k) / 512]++;
    if (previous_level == 3 && level == 4)
      crossings_up++;
    if (previous_level == 4 && level == 3)
      crossings_down++;
    previous_level = level;
  endfunction

  // A LUT_HI commit under watch. The model reads the LUT when it steps a sample,
  // 18 cycles before the lanes do, so a commit that the register bank takes at
  // the coming edge is written into the model before the sample of that edge.
  bit watch_commit;
  bit watch_taken;
  int watch_word;
  logic [63:0] watch_value;
  longint first_valid_cycle;
  int first_valid_word;

  function automatic bit commit_taken_next();
    return harness.dut.u_dp_regs.request && harness.dut.u_dp_regs.req_kind == 2'd2
           && !harness.dut.u_dp_regs.refused;
  endfunction

  // Read the frame, present the next sample and step the model
  bit dp_in_reset;
  longint dp_cycle;

  always @(negedge pins.clk_dp) begin
    frame_t frame;
    frame_t expected;
    sample_t sample;

    dp_cycle++;
    frame = {pins.dtc_level, pins.dtc_rise_code, pins.dtc_rise_valid, pins.dtc_fall_code, pins.dtc_fall_valid};
    sample = samples.size() != 0 ? samples.pop_front() : sample_t'('0);
    pins.iq_i = sample.i;
    pins.iq_q = sample.q;
    pins.iq_valid = sample.valid;
    pins.iq_tx_on = sample.tx_on;
    if (model != null) begin
      if (!pins.rst_dp_n) begin
        dp_in_reset = 1'b1;
        if (sample.tx_on)
          stimulus_error("a sample is presented in a clk_dp reset");
      end else begin
        if (dp_in_reset) begin
          dp_in_reset = 1'b0;
          model.reset_dp();
        end
        if (watch_commit && !watch_taken && commit_taken_next()) begin
          model.write_lut(watch_word, watch_value);
          watch_taken = 1'b1;
        end
        expected = model.step(sample.i, sample.q, sample.valid, sample.tx_on);
        note_reads();
        if (sample.valid && sample.tx_on && first_valid_cycle < 0) begin
          first_valid_cycle = dp_cycle;
          first_valid_word = model.last_level() * 32 + model.last_residual(0) / 512;
        end
        compared++;
        if (frame[47:44] != 0 || frame[3:0] != 0)
          with_edges++;
        if (frame !== expected) begin
          wrong_frames++;
          run_wrong++;
          report($sformatf("frame %h in clk_dp cycle %0d, expected %h", frame, dp_cycle, expected));
        end
      end
    end
  end

  // Note each lane's clock edges and each bank write by clk_dp cycle. The bank
  // pins and the lane's request are taken at the falling edge before the edge.
  typedef struct {
    longint cycle;
    int lane;
    int bank;
    int address;
    logic [63:0] data;
  } bank_write_t;

  longint lane_edges [4][$];
  bank_write_t bank_writes [$];
  int requests_taken [4];
  int requests_in_reset [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_watch
    bit write_low;
    bit write_high;
    int address_low;
    int address_high;
    logic [63:0] data_low;
    logic [63:0] data_high;
    bit request;
    bit in_reset;

    always @(negedge pins.clk_dp) begin
      write_low = harness.dut.g_lane[lane].u_lane.u_lut.u_ram_low.ce_in
                  && harness.dut.g_lane[lane].u_lane.u_lut.u_ram_low.we_in;
      address_low = int'(harness.dut.g_lane[lane].u_lane.u_lut.u_ram_low.addr_in);
      data_low = harness.dut.g_lane[lane].u_lane.u_lut.u_ram_low.wd_in;
      write_high = harness.dut.g_lane[lane].u_lane.u_lut.u_ram_high.ce_in
                   && harness.dut.g_lane[lane].u_lane.u_lut.u_ram_high.we_in;
      address_high = int'(harness.dut.g_lane[lane].u_lane.u_lut.u_ram_high.addr_in);
      data_high = harness.dut.g_lane[lane].u_lane.u_lut.u_ram_high.wd_in;
      request = harness.dut.g_lane[lane].u_lane.lut_write;
      in_reset = harness.dut.g_lane[lane].u_lane.rst;
    end

    always @(posedge harness.dut.g_lane[lane].u_lane.clk) begin
      lane_edges[lane].push_back(dp_cycle);
      if (request) begin
        requests_taken[lane]++;
        if (in_reset)
          requests_in_reset[lane]++;
      end
    end

    always @(posedge harness.dut.g_lane[lane].u_lane.u_lut.gclk_low)
      if (write_low)
        bank_writes.push_back('{dp_cycle, lane, 0, address_low, data_low});

    always @(posedge harness.dut.g_lane[lane].u_lane.u_lut.gclk_high)
      if (write_high)
        bank_writes.push_back('{dp_cycle, lane, 1, address_high, data_high});
  end

  function automatic void clear_watch();
    for (int lane = 0; lane < 4; lane++) begin
      lane_edges[lane].delete();
      requests_taken[lane] = 0;
      requests_in_reset[lane] = 0;
    end
    bank_writes.delete();
  endfunction

  // Word of one lane's LUT, read from its bank's array
  function automatic logic [63:0] stored_word(int lane, int word);
    case (2 * lane + word / 128)
      0: return harness.dut.g_lane[0].u_lane.u_lut.u_ram_low.memory[word % 128];
      1: return harness.dut.g_lane[0].u_lane.u_lut.u_ram_high.memory[word % 128];
      2: return harness.dut.g_lane[1].u_lane.u_lut.u_ram_low.memory[word % 128];
      3: return harness.dut.g_lane[1].u_lane.u_lut.u_ram_high.memory[word % 128];
      4: return harness.dut.g_lane[2].u_lane.u_lut.u_ram_low.memory[word % 128];
      5: return harness.dut.g_lane[2].u_lane.u_lut.u_ram_high.memory[word % 128];
      6: return harness.dut.g_lane[3].u_lane.u_lut.u_ram_low.memory[word % 128];
      default: return harness.dut.g_lane[3].u_lane.u_lut.u_ram_high.memory[word % 128];
    endcase
  endfunction

  function automatic int writes_of_lane(int lane);
    int count;

    count = 0;
    foreach (bank_writes[index])
      if (bank_writes[index].lane == lane)
        count++;
    return count;
  endfunction

  // Every lane wrote the word, and nothing else, exactly once. Returns the cycle of
  // the write, or -1 after reporting what was wrong.
  function automatic longint single_write(int word, logic [63:0] value, string what);
    longint cycle;

    cycle = -1;
    for (int lane = 0; lane < 4; lane++) begin
      bank_write_t write;

      if (writes_of_lane(lane) != 1) begin
        report($sformatf("%s of word 0x%02h: lane %0d made %0d bank writes, expected 1", what, word, lane,
                         writes_of_lane(lane)));
        return -1;
      end
      foreach (bank_writes[index])
        if (bank_writes[index].lane == lane)
          write = bank_writes[index];
      if (write.bank != word / 128 || write.address != word % 128 || write.data !== value) begin
        report($sformatf("%s of word 0x%02h: lane %0d wrote 0x%016h to word 0x%02h of the %s bank", what, word, lane,
                         write.data, write.address, bank_name[write.bank]));
        return -1;
      end
      if (lane > 0 && write.cycle != cycle) begin
        report($sformatf("%s of word 0x%02h: lane %0d wrote in cycle %0d, lane 0 in cycle %0d", what, word, lane,
                         write.cycle, cycle));
        return -1;
      end
      cycle = write.cycle;
    end
    return cycle;
  endfunction

  // Every lane holds the same word, which is returned in value
  function automatic bit lanes_agree(int word, output logic [63:0] value, input string what);
    value = stored_word(0, word);
    for (int lane = 1; lane < 4; lane++)
      if (stored_word(lane, word) !== value) begin
        report($sformatf("%s: word 0x%02h holds 0x%016h in lane 0 and 0x%016h in lane %0d", what, word, value,
                         stored_word(lane, word), lane));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // A word that differs from the given one in all four fields
  function automatic logic [63:0] other_word(logic [63:0] old_value);
    logic [63:0] value;
    bit distinct;

    do begin
      value = random_word();
      distinct = 1'b1;
      for (int field = 0; field < 4; field++)
        if (value[16 * field +: 16] == old_value[16 * field +: 16])
          distinct = 1'b0;
    end while (!distinct);
    return value;
  endfunction

  // One single AHB transfer, ending at the first edge with HREADYOUT high
  event address_taken;
  longint address_cycle;
  longint end_cycle;

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                          output logic response);
    int waits;

    @(negedge pins.hclk);
    pins.ahb_hsel = 1'b1;
    pins.ahb_htrans = 2'b10;
    pins.ahb_haddr = address;
    pins.ahb_hwrite = write;
    @(posedge pins.hclk);
    address_cycle = dp_cycle;
    -> address_taken;
    @(negedge pins.hclk);
    pins.ahb_hsel = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    while (pins.ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge pins.hclk);
      waits++;
    end
    if (waits >= WAIT_LIMIT)
      stimulus_error($sformatf("transfer to 0x%04h never ended", address));
    response = pins.ahb_hresp;
    @(posedge pins.hclk);
    end_cycle = dp_cycle;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic response;

    transfer(address, 1'b1, data, response);
    if (response !== 1'b0)
      stimulus_error($sformatf("write of 0x%08h to 0x%04h ended ERROR", data, address));
    else
      model.write_reg(address, data);
  endtask

  task automatic configure(int dwell);
    write_register(ADDR_DWELL, 32'(dwell));
    write_register(ADDR_NCO_FCW, FCW_3500);
    write_register(ADDR_NCO_RECIP, RECIP_3500);
  endtask

  function automatic void take_edges(output longint snapshot [4][2]);
    foreach (bank_edges[lane, bank])
      snapshot[lane][bank] = bank_edges[lane][bank];
  endfunction

  // Every lane's gate of the word's bank passes exactly the given edges, the other bank's none
  function automatic bit bank_edges_are(longint start_edges [4][2], int word, int edges, string what);
    bit good;
    int bank;

    good = 1'b1;
    bank = word / 128;
    for (int lane = 0; lane < 4; lane++) begin
      longint target;
      longint other;

      target = bank_edges[lane][bank] - start_edges[lane][bank];
      other = bank_edges[lane][1 - bank] - start_edges[lane][1 - bank];
      if (target != edges || other != 0) begin
        good = 1'b0;
        report($sformatf("%s of word 0x%02h: lane %0d passed %0d edges to the %s bank and %0d to the %s bank, expected %0d and 0",
                         what, word, lane, target, bank_name[bank], other, bank_name[1 - bank], edges));
      end
    end
    return good;
  endfunction

  // Commit one LUT word, LUT_LO then LUT_HI, and count the bank edges that it takes.
  // Note the longest commit from its address phase to its end, in clk_dp cycles.
  longint commit_cycles;

  task automatic commit(int word, logic [63:0] value);
    longint start_edges [4][2];
    logic response;
    longint cycle;
    bit good;

    take_edges(start_edges);
    clear_watch();
    transfer(ADDR_LUT + 16'(8 * word), 1'b1, value[31:0], response);
    if (response !== 1'b0)
      stimulus_error($sformatf("LUT_LO write of word 0x%02h ended ERROR", word));
    transfer(ADDR_LUT + 16'(8 * word + 4), 1'b1, value[63:32], response);
    if (response !== 1'b0) begin
      stimulus_error($sformatf("LUT_HI commit of word 0x%02h ended ERROR", word));
      return;
    end
    if (end_cycle - address_cycle > commit_cycles)
      commit_cycles = end_cycle - address_cycle;
    model.write_lut(word, value);
    repeat (4) @(negedge pins.clk_dp);
    commits++;
    if (!bank_edges_are(start_edges, word, 1, "commit"))
      commit_faults++;

    // Each lane gate passes two edges, and the bank writes the word at the second
    good = 1'b1;
    cycle = single_write(word, value, "commit");
    for (int lane = 0; lane < 4 && good; lane++) begin
      if (lane_edges[lane].size() != 2) begin
        report($sformatf("commit of word 0x%02h: lane %0d passed %0d edges, expected 2", word, lane,
                         lane_edges[lane].size()));
        good = 1'b0;
      end else if (cycle >= 0 && cycle != lane_edges[lane][1]) begin
        report($sformatf("commit of word 0x%02h: the bank wrote in cycle %0d, lane %0d's edges were in cycles %0d and %0d",
                         word, cycle, lane, lane_edges[lane][0], lane_edges[lane][1]));
        good = 1'b0;
      end
      if (stored_word(lane, word) !== value) begin
        report($sformatf("commit of word 0x%02h: lane %0d holds 0x%016h, expected 0x%016h", word, lane,
                         stored_word(lane, word), value));
        good = 1'b0;
      end
    end
    if (cycle < 0 || !good)
      commit_edge_faults++;
  endtask

  // Run the queued samples, then drop iq_tx_on and wait for the pipeline and TX_ACTIVE
  task automatic run_burst(string name);
    run_wrong = 0;
    wait (samples.size() == 0);
    repeat (DRAIN_CYCLES) @(negedge pins.clk_dp);
    $display("lut_banks: %s, %0d frames wrong", name, run_wrong);
  endtask

  // Words of two tables, each differing from its twin in the other bank in every field
  logic [63:0] table_a [256];
  logic [63:0] table_b [256];

  function automatic logic [63:0] random_word();
    logic [15:0] width;
    logic [15:0] width_slope;
    logic [15:0] phase;
    logic [15:0] phase_slope;

    width = 16'(1024 + $urandom % 30000);
    width_slope = 16'(int'($urandom % 1201) - 600);
    phase = 16'($urandom);
    phase_slope = 16'(int'($urandom % 6001) - 3000);
    return {phase_slope, phase, width_slope, width};
  endfunction

  function automatic void make_table(ref logic [63:0] words [256]);
    for (int word = 0; word < 256; word++) begin
      bit distinct;

      do begin
        words[word] = random_word();
        distinct = 1'b1;
        if (word >= 128)
          for (int field = 0; field < 4; field++)
            if (words[word][16 * field +: 16] == words[word - 128][16 * field +: 16])
              distinct = 1'b0;
      end while (!distinct);
    end
  endfunction

  // Envelope ramp over the whole range and back, so that every breakpoint of every level is read
  task automatic ramp(string name);
    int unread;

    foreach (word_reads[word])
      word_reads[word] = 0;
    $display("lut_banks: ramp %s", name);
    for (int step = 0; step <= 654; step++)
      samples.push_back(polar_sample(200.0 + 200.0 * step, 0.013 * step));
    for (int step = 654; step >= 0; step--)
      samples.push_back(polar_sample(300.0 + 200.0 * step, 0.021 * step));
    run_burst({"ramp ", name});
    unread = 0;
    foreach (word_reads[word])
      if (word_reads[word] == 0) begin
        unread++;
        stimulus_error($sformatf("the ramp %s left word 0x%02h unread", name, word));
      end
    $display("lut_banks: ramp %s read %0d of 256 words", name, 256 - unread);
  endtask

  // Samples across the boundary of levels 3 and 4, in turn and at random, with and without gaps
  task automatic cross_levels(int dwell);
    int up;
    int down;

    configure(dwell);
    crossings_up = 0;
    crossings_down = 0;
    previous_level = -1;
    $display("lut_banks: crossing levels 3 and 4 at DWELL %0d", dwell);
    for (int sample = 0; sample < 400; sample++)
      samples.push_back(polar_sample(sample % 2 == 0 ? 59000.0 : 72000.0, 0.05 * sample));
    for (int sample = 0; sample < 400; sample++)
      samples.push_back(polar_sample(65536.0 + real'(int'($urandom % 24001) - 12000), 0.037 * sample));
    for (int sample = 0; sample < 400; sample++)
      samples.push_back(polar_sample(sample % 2 == 0 ? 60000.0 : 71000.0, 0.029 * sample, $urandom % 8 != 0));
    run_burst($sformatf("crossing at DWELL %0d", dwell));
    up = crossings_up;
    down = crossings_down;
    $display("lut_banks: DWELL %0d gave %0d crossings from level 3 to 4 and %0d from 4 to 3 on consecutive samples",
             dwell, up, down);
    if (up < LEAST_CROSSINGS || down < LEAST_CROSSINGS)
      stimulus_error($sformatf("too few crossings at DWELL %0d", dwell));
  endtask

  // Hold a reset for its minimum length in its own clock, released at a falling edge
  task automatic pulse_dp_reset();
    @(negedge pins.clk_dp);
    pins.rst_dp_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pins.clk_dp);
    @(negedge pins.clk_dp);
    pins.rst_dp_n = 1'b1;
  endtask

  task automatic pulse_bus_reset();
    @(negedge pins.hclk);
    pins.hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pins.hclk);
    @(negedge pins.hclk);
    pins.hresetn = 1'b1;
  endtask

  // LUT_LO in the first transfer that the slave takes after hresetn (its fifth edge), then LUT_HI
  task automatic write_after_bus_reset(int word, logic [63:0] value);
    longint start_edges [4][2];
    logic low_response;
    logic high_response;
    bit good;

    pulse_bus_reset();
    take_edges(start_edges);
    repeat (4) @(posedge pins.hclk);
    transfer(ADDR_LUT + 16'(8 * word), 1'b1, value[31:0], low_response);
    transfer(ADDR_LUT + 16'(8 * word + 4), 1'b1, value[63:32], high_response);
    if (high_response === 1'b0)
      model.write_lut(word, value);
    repeat (4) @(negedge pins.clk_dp);
    reset_writes++;
    good = bank_edges_are(start_edges, word, high_response === 1'b0 ? 1 : 0, "write after hresetn");
    if (low_response !== 1'b0 || high_response !== 1'b0) begin
      good = 1'b0;
      report($sformatf("write of word 0x%02h after hresetn: LUT_LO ended %s and LUT_HI %s, both OKAY expected", word,
                       response_name(low_response), response_name(high_response)));
    end
    $display("lut_banks: hresetn, word 0x%02h written from the fifth hclk edge, %s", word, good ? "PASS" : "FAIL");
    if (!good)
      reset_write_faults++;
  endtask

  // LUT_HI at the first, second, ... hclk edge after rst_dp_n until one is taken. The refused
  // commits name other words, which must keep their contents.
  task automatic write_after_dp_reset(int first_word);
    int offset;
    logic response;
    bit good;

    good = 1'b1;
    response = 1'b1;
    for (offset = 0; offset < 16 && response !== 1'b0; offset++) begin
      longint start_edges [4][2];
      int word;
      logic [63:0] value;

      word = first_word + offset;
      value = random_word();
      transfer(ADDR_LUT + 16'(8 * word), 1'b1, value[31:0], response);
      if (response !== 1'b0)
        stimulus_error($sformatf("LUT_LO write of word 0x%02h ended ERROR", word));
      pulse_dp_reset();
      take_edges(start_edges);
      repeat (offset) @(posedge pins.hclk);
      transfer(ADDR_LUT + 16'(8 * word + 4), 1'b1, value[63:32], response);
      if (response === 1'b0)
        model.write_lut(word, value);
      repeat (4) @(negedge pins.clk_dp);
      if (!bank_edges_are(start_edges, word, response === 1'b0 ? 1 : 0, "commit after rst_dp_n"))
        good = 1'b0;
      $display("lut_banks: rst_dp_n, LUT_HI of word 0x%02h at hclk edge %0d after release ended %s", word, offset + 1,
               response_name(response));
      if (offset == 0 && response === 1'b0)
        stimulus_error("the first hclk edge after rst_dp_n took a commit, so no refused edge was seen");
    end
    if (response !== 1'b0)
      stimulus_error($sformatf("no commit was taken in %0d hclk edges after rst_dp_n", offset));
    reset_writes++;
    $display("lut_banks: rst_dp_n, word 0x%02h written in the first hclk edge allowed, %s", first_word + offset - 1,
             good ? "PASS" : "FAIL");
    if (!good)
      reset_write_faults++;
  endtask

  // Commit a word with rst_dp_n asserted at the falling clk_dp edge after the given
  // number of rising edges from the LUT_HI address phase, held for its minimum length.
  // The word must end old or new in every lane, no other word may change, and the
  // lanes may write only that word, once, before the reset ends.
  logic [63:0] lut_before [4][256];

  task automatic reset_commit(int offset, int word);
    logic [63:0] old_value;
    logic [63:0] value;
    logic [63:0] result_value;
    logic response;
    string result;
    string request;
    bit good;
    int changed;
    longint write_cycle;
    int writes;
    int reports_before;

    reports_before = reports;
    good = lanes_agree(word, old_value, "before the reset sweep");
    value = other_word(old_value);
    transfer(ADDR_LUT + 16'(8 * word), 1'b1, value[31:0], response);
    if (response !== 1'b0)
      stimulus_error($sformatf("LUT_LO write of word 0x%02h ended ERROR", word));
    foreach (lut_before[lane, index])
      lut_before[lane][index] = stored_word(lane, index);
    clear_watch();
    fork
      transfer(ADDR_LUT + 16'(8 * word + 4), 1'b1, value[63:32], response);
      begin
        @(address_taken);
        repeat (offset) @(posedge pins.clk_dp);
        @(negedge pins.clk_dp);
        pins.rst_dp_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge pins.clk_dp);
        @(negedge pins.clk_dp);
        pins.rst_dp_n = 1'b1;
      end
    join
    repeat (RESET_SETTLE_CYCLES) @(negedge pins.clk_dp);

    // Judge the word, then every other word, then the writes that the lanes made
    if (!lanes_agree(word, result_value, "after the reset"))
      good = 1'b0;
    if (result_value === value) begin
      result = "new";
      reset_written++;
    end else if (result_value === old_value) begin
      result = "old";
      reset_left_old++;
    end else begin
      result = $sformatf("corrupt 0x%016h", result_value);
      good = 1'b0;
    end
    changed = 0;
    foreach (lut_before[lane, index])
      if (index != word && stored_word(lane, index) !== lut_before[lane][index])
        changed++;
    if (changed != 0) begin
      report($sformatf("rst_dp_n offset %0d: %0d other words changed", offset, changed));
      good = 1'b0;
    end
    writes = bank_writes.size();
    if (result == "new") begin
      write_cycle = single_write(word, value, $sformatf("rst_dp_n offset %0d", offset));
      if (write_cycle < 0)
        good = 1'b0;
    end else if (writes != 0) begin
      report($sformatf("rst_dp_n offset %0d: %0d bank writes, and the word is not new", offset, writes));
      good = 1'b0;
    end

    // The lanes' reset clears a request that they register in reset
    if (requests_in_reset[0] != 0) begin
      request = "lanes took the request in reset";
      reset_requests_in_reset++;
      if (result == "new") begin
        report($sformatf("rst_dp_n offset %0d: the lanes took the request in reset, and the word was written", offset));
        good = 1'b0;
      end
    end else if (requests_taken[0] != 0) begin
      request = "lanes took the request";
    end else begin
      request = "no request at the lanes";
    end
    for (int lane = 1; lane < 4; lane++)
      if (requests_taken[lane] != requests_taken[0] || requests_in_reset[lane] != requests_in_reset[0]) begin
        report($sformatf("rst_dp_n offset %0d: lane %0d took its request unlike lane 0", offset, lane));
        good = 1'b0;
      end

    if (result == "new")
      model.write_lut(word, value);
    good = good && reports == reports_before;
    reset_offsets++;
    if (!good)
      reset_offset_faults++;
    $display("lut_banks: rst_dp_n offset %0d %s, word 0x%02h, LUT_HI ended %s, %s, word %s, %0d bank writes", offset,
             good ? "PASS" : "FAIL", word, response_name(response), request, result, writes);
  endtask

  task automatic reset_sweep();
    int offsets;

    offsets = int'(commit_cycles) + 2;
    $display("lut_banks: a commit ends %0d clk_dp cycles after its address phase, rst_dp_n swept over %0d offsets",
             commit_cycles, offsets);
    for (int offset = 0; offset < offsets; offset++)
      reset_commit(offset, offset % 2 == 0 ? RESET_SWEEP_LOW + offset : RESET_SWEEP_HIGH + offset);
    if (reset_written == 0 || reset_left_old == 0 || reset_requests_in_reset == 0)
      stimulus_error("the rst_dp_n sweep missed a written word, a word left old or a request taken in reset");
  endtask

  // The word that lane 0 reads for the first sample of a burst, from a model that
  // starts idle with the same registers
  function automatic int first_word(sample_t first);
    piedmont_model probe;

    probe = new(3);
    for (int index = 0; index < 256; index++)
      probe.write_lut(index, 64'h0);
    probe.write_reg(ADDR_DWELL, 32'd0);
    probe.write_reg(ADDR_NCO_FCW, FCW_3500);
    probe.write_reg(ADDR_NCO_RECIP, RECIP_3500);
    void'(probe.step(16'h0, 16'h0, 1'b0, 1'b0));
    void'(probe.step(first.i, first.q, first.valid, first.tx_on));
    return probe.last_level() * 32 + probe.last_residual(0) / 512;
  endfunction

  // Commit the word that a burst reads first, and raise iq_tx_on for the burst at
  // the falling clk_dp edge after the given number of rising edges from the
  // LUT_HI address phase
  task automatic tx_on_commit(int offset, sample_t burst [$]);
    logic [63:0] old_value;
    logic [63:0] value;
    logic [63:0] result_value;
    logic response;
    string result;
    bit good;
    int word;
    longint write_cycle;
    longint margin;
    longint read_margin;
    int reports_before;

    reports_before = reports;
    word = first_word(burst[0]);
    good = lanes_agree(word, old_value, "before the iq_tx_on sweep");
    value = other_word(old_value);
    transfer(ADDR_LUT + 16'(8 * word), 1'b1, value[31:0], response);
    if (response !== 1'b0)
      stimulus_error($sformatf("LUT_LO write of word 0x%02h ended ERROR", word));
    clear_watch();
    watch_word = word;
    watch_value = value;
    watch_taken = 1'b0;
    watch_commit = 1'b1;
    first_valid_cycle = -1;
    run_wrong = 0;
    fork
      transfer(ADDR_LUT + 16'(8 * word + 4), 1'b1, value[63:32], response);
      begin
        @(address_taken);
        repeat (offset) @(posedge pins.clk_dp);
        foreach (burst[index])
          samples.push_back(burst[index]);
      end
    join
    wait (samples.size() == 0);
    repeat (DRAIN_CYCLES) @(negedge pins.clk_dp);
    watch_commit = 1'b0;
    if (first_valid_word != word)
      stimulus_error($sformatf("the burst read word 0x%02h first, not 0x%02h", first_valid_word, word));

    // Judge the response against the bank's decision, then the word and its write
    if ((response === 1'b0) != watch_taken) begin
      report($sformatf("iq_tx_on offset %0d: LUT_HI ended %s, and the register bank %s the commit", offset,
                       response_name(response), watch_taken ? "took" : "refused"));
      good = 1'b0;
    end
    if (!lanes_agree(word, result_value, "after the iq_tx_on sweep"))
      good = 1'b0;
    margin = 0;
    read_margin = 0;
    if (response === 1'b0) begin
      tx_written++;
      result = "written";
      if (result_value !== value) begin
        report($sformatf("iq_tx_on offset %0d: LUT_HI ended OKAY, and word 0x%02h holds 0x%016h", offset, word,
                         result_value));
        good = 1'b0;
      end
      write_cycle = single_write(word, value, $sformatf("iq_tx_on offset %0d", offset));
      if (write_cycle < 0) begin
        good = 1'b0;
      end else begin
        margin = first_valid_cycle + LANE_DELAY - write_cycle;
        read_margin = first_valid_cycle + ACCESS_DELAY - write_cycle;
        if (margin < tx_least_margin)
          tx_least_margin = margin;
        if (read_margin < tx_least_read_margin)
          tx_least_read_margin = read_margin;
        if (read_margin < 1) begin
          report($sformatf("iq_tx_on offset %0d: the burst's first read came %0d cycles after the write", offset,
                           read_margin));
          good = 1'b0;
        end
      end
    end else begin
      tx_refused++;
      result = "refused";
      if (result_value !== old_value || bank_writes.size() != 0) begin
        report($sformatf("iq_tx_on offset %0d: LUT_HI ended ERROR, and the lanes made %0d bank writes", offset,
                         bank_writes.size()));
        good = 1'b0;
      end
    end

    good = good && reports == reports_before;
    tx_offsets++;
    if (!good)
      tx_offset_faults++;
    if (response === 1'b0)
      $display("lut_banks: iq_tx_on offset %0d %s, word 0x%02h %s, first valid sample at the lanes %0d and read %0d cycles after the write, %0d frames wrong",
               offset, good ? "PASS" : "FAIL", word, result, margin, read_margin, run_wrong);
    else
      $display("lut_banks: iq_tx_on offset %0d %s, word 0x%02h %s, %0d frames wrong", offset, good ? "PASS" : "FAIL",
               word, result, run_wrong);
  endtask

  // Two bursts, one reading the low bank first and one the high bank
  task automatic tx_on_sweep();
    sample_t burst [2][$];
    int offsets;

    for (int sample = 0; sample < 30; sample++) begin
      burst[0].push_back(polar_sample(40000.0, 0.05 * sample));
      burst[1].push_back(polar_sample(100000.0, 0.07 * sample));
    end
    offsets = int'(commit_cycles) + 2;
    $display("lut_banks: iq_tx_on raised over %0d offsets of a commit, bursts reading words 0x%02h and 0x%02h first",
             offsets, first_word(burst[0][0]), first_word(burst[1][0]));
    tx_least_margin = 1000;
    tx_least_read_margin = 1000;
    for (int offset = 0; offset < offsets; offset++)
      tx_on_commit(offset, burst[offset % 2]);
    if (tx_written == 0 || tx_refused == 0)
      stimulus_error("the iq_tx_on sweep missed a written or a refused commit");
  endtask

  // Stop a run that hangs
  initial begin
    #150000;
    $display("lut_banks: FAIL the run did not end within 150 us");
    $display("LUT_BANKS FAIL");
    $finish;
  end

  initial begin
    int envelope;
    int phase;
    string verdict;

    // Hold every input and every reset from just after time zero
    pins.idle_inputs();
    pins.rst_dp_n = 1'b1;
    pins.rst_obs_n = 1'b1;
    pins.hresetn = 1'b1;
    #0.05;
    pins.rst_dp_n = 1'b0;
    pins.rst_obs_n = 1'b0;
    pins.hresetn = 1'b0;
    previous_level = -1;
    cordic(16'd16384, 16'd0, envelope, phase);
    envelope_gain = real'(envelope) / 16384.0;
    make_table(table_a);
    make_table(table_b);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge pins.clk_dp);
        @(negedge pins.clk_dp);
        pins.rst_dp_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pins.clk_obs);
        @(negedge pins.clk_obs);
        pins.rst_obs_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pins.hclk);
        @(negedge pins.hclk);
        pins.hresetn = 1'b1;
      end
    join
    model = new(3);
    dp_in_reset = 1'b1;
    repeat (8) @(posedge pins.hclk);

    // Whole LUT from table A, word by word
    $display("lut_banks: loading table A, 256 commits");
    configure(0);
    for (int word = 0; word < 256; word++)
      commit(word, table_a[word]);
    ramp("after table A");
    cross_levels(0);
    cross_levels(1);

    // Levels 3 and 4 from table B, a low-bank and a high-bank word in turn
    $display("lut_banks: rewriting levels 3 and 4 from table B");
    for (int word = 0; word < 32; word++) begin
      commit(8'h60 + word, table_b[8'h60 + word]);
      commit(8'h80 + word, table_b[8'h80 + word]);
    end
    cross_levels(0);
    ramp("after table B");

    // A LUT write in the first transfer allowed after hresetn, to each bank
    write_after_bus_reset(8'h4B, table_b[8'h4B]);
    write_after_bus_reset(8'hB4, table_b[8'hB4]);
    ramp("after hresetn");

    // A LUT commit in the first hclk cycle allowed after rst_dp_n, to each bank
    write_after_dp_reset(8'h20);
    write_after_dp_reset(8'hC0);
    configure(0);
    ramp("after rst_dp_n");

    // rst_dp_n and then a rising iq_tx_on in each clk_dp cycle around a LUT_HI commit
    reset_sweep();
    configure(0);
    tx_on_sweep();
    ramp("after the sweeps");

    // Summary
    $display("lut_banks: %0d stimulus errors", stimulus_errors);
    verdict = wrong_frames == 0 && compared > 0 ? "PASS" : "FAIL";
    $display("lut_banks: frames %s %0d compared, %0d with edges, %0d wrong", verdict, compared, with_edges,
             wrong_frames);
    verdict = commit_faults == 0 && commits > 0 ? "PASS" : "FAIL";
    $display("lut_banks: commits %s %0d commits, %0d with edges outside the word's bank", verdict, commits,
             commit_faults);
    verdict = reset_write_faults == 0 && reset_writes == 4 ? "PASS" : "FAIL";
    $display("lut_banks: writes after reset %s %0d writes, %0d wrong", verdict, reset_writes, reset_write_faults);
    verdict = commit_edge_faults == 0 && commits > 0 ? "PASS" : "FAIL";
    $display("lut_banks: commit edges %s %0d commits, %0d not written at the second lane edge", verdict, commits,
             commit_edge_faults);
    verdict = reset_offset_faults == 0 && reset_offsets > 0 ? "PASS" : "FAIL";
    $display("lut_banks: rst_dp_n sweep %s %0d offsets, %0d written, %0d left old, %0d taken by the lanes in reset, %0d wrong",
             verdict, reset_offsets, reset_written, reset_left_old, reset_requests_in_reset, reset_offset_faults);
    verdict = tx_offset_faults == 0 && tx_offsets > 0 ? "PASS" : "FAIL";
    $display("lut_banks: iq_tx_on sweep %s %0d offsets, %0d written, %0d refused, %0d wrong", verdict, tx_offsets,
             tx_written, tx_refused, tx_offset_faults);
    $display("lut_banks: a written commit's first valid sample reached the lanes %0d and was read %0d cycles after the write at least",
             tx_least_margin, tx_least_read_margin);
    if (reports > REPORT_LIMIT)
      $display("lut_banks: %0d more faults not shown", reports - REPORT_LIMIT);
    if (reports == 0 && stimulus_errors == 0 && compared > 0 && commits > 0 && reset_writes == 4 && reset_offsets > 0
        && tx_offsets > 0)
      $display("LUT_BANKS PASS");
    else
      $display("LUT_BANKS FAIL");
    $finish;
  end

endmodule
