// Reference model self-test

module model_selftest;
  import piedmont_model_pkg::*;

  localparam real TURN = 65536.0;
  localparam real PI = 3.14159265358979;

  // Bounds that the loop state sets on the error sum and on fb
  localparam longint ERROR_SUM_LIMIT = 64'd3407919;
  localparam longint FB_LIMIT = 64'd122882;

  int passed;
  int failed;
  int errors;
  piedmont_model model;
  longint unsigned random_state;

  // stream checker state
  bit output_high;
  bit frame_valid [$];
  int dwell_min;
  int frames_since_change;
  logic [2:0] previous_level;
  int rises;
  int falls;
  int valid_frames;
  longint worst_error;
  longint clipped_total;

  function automatic longint unsigned random_next();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state >> 33;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;

    span = longint'(high) - longint'(low) + 1;
    return low + int'(random_next() % span);
  endfunction

  function automatic void complain(string message);
    errors++;
    if (errors <= 5)
      $display("  error: %s", message);
  endfunction

  function automatic void finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endfunction

  // Start a stream from reset with the given depth and dwell
  function automatic void start_stream(int depth, int dwell);
    model = new(depth);
    model.write_reg(16'h0010, 32'(dwell));
    dwell_min = dwell;
    output_high = 0;
    frame_valid.delete();
    repeat (LATENCY)
      frame_valid.push_back(0);
    frames_since_change = 15;
    previous_level = 0;
    rises = 0;
    falls = 0;
    valid_frames = 0;
    worst_error = 0;
    clipped_total = 0;
  endfunction

  // Fill the LUT with widths that grow with amplitude and a slow AM-PM turn
  function automatic void load_smooth_lut();
    for (int index = 0; index < 256; index++) begin
      int width;
      int slope;

      width = index * 120;
      slope = 120;
      model.write_lut(index, {16'(slope / 4), 16'(index * 40), 16'(slope), 16'(width)});
    end
  endfunction

  function automatic void load_random_lut();
    for (int index = 0; index < 256; index++) begin
      logic [31:0] low;
      logic [31:0] high;

      low = 32'(random_next());
      high = 32'(random_next());
      model.write_lut(index, {high, low});
    end
  endfunction

  function automatic void set_carrier(logic [31:0] fcw);
    int step;

    step = int'(fcw[31:16]);
    model.write_reg(16'h0014, fcw);
    model.write_reg(16'h0018, 32'((67108864 + step / 2) / step > 65535 ? 65535 : (67108864 + step / 2) / step));
  endfunction

  // Step one cycle and check the frame that comes out
  function automatic void drive(logic [15:0] i, logic [15:0] q, bit iq_valid, bit iq_tx_on);
    frame_t frame;
    bit sample_valid;
    logic [2:0] level;

    frame = model.step(i, q, iq_valid, iq_tx_on);
    frame_valid.push_back(iq_valid && iq_tx_on);
    sample_valid = frame_valid.pop_front();

    // check the loop's accumulated error after every valid sample
    if (model.last_valid()) begin
      longint expected;

      // the recursion telescopes the sum to the loop state
      expected = 3 * longint'(model.loop_e2()) - longint'(model.loop_e1()) - longint'(model.loop_s(1))
                 - longint'(model.loop_s(2)) + 4 * longint'(model.loop_s(3)) - 12 * longint'(model.loop_fb(1))
                 + 4 * longint'(model.loop_fb(2)) - longint'(model.loop_q1()) - model.clipped_sum();
      if (model.error_sum() != expected)
        complain($sformatf("error sum %0d, loop state gives %0d", model.error_sum(), expected));
      if (model.clipped_sum() == 0 && (model.error_sum() > ERROR_SUM_LIMIT || model.error_sum() < -ERROR_SUM_LIMIT))
        complain($sformatf("error sum %0d out of bounds without clipping", model.error_sum()));
      if (longint'(model.loop_fb(1)) > FB_LIMIT || longint'(model.loop_fb(1)) < -FB_LIMIT)
        complain($sformatf("feedback %0d beyond its bound", model.loop_fb(1)));
      if (model.error_sum() > worst_error)
        worst_error = model.error_sum();
      if (-model.error_sum() > worst_error)
        worst_error = -model.error_sum();
      clipped_total += (model.clipped_sum() != 0);
    end

    // level changes keep the minimum dwell
    level = frame[90:88];
    if (level != previous_level) begin
      if (frames_since_change < dwell_min)
        complain($sformatf("level %0d to %0d after %0d frames", previous_level, level, frames_since_change));
      frames_since_change = 1;
    end else if (frames_since_change < 15) begin
      frames_since_change++;
    end
    previous_level = level;

    // invalid samples carry no edges and start low
    if (!sample_valid) begin
      if (frame[47:44] != 0 || frame[3:0] != 0)
        complain("presence flag in the frame of an invalid sample");
      if (output_high)
        complain("output high at the start of an invalid sample's frame");
    end else begin
      valid_frames++;
    end

    // edges alternate, slot by slot
    for (int k = 0; k < 4; k++) begin
      bit rise_valid;
      bit fall_valid;
      logic [9:0] rise_code;
      logic [9:0] fall_code;

      rise_valid = frame[44 + k];
      fall_valid = frame[k];
      rise_code = frame[48 + 10 * k +: 10];
      fall_code = frame[4 + 10 * k +: 10];
      if ((!rise_valid && rise_code != 0) || (!fall_valid && fall_code != 0))
        complain("code without its presence flag");
      rises += rise_valid;
      falls += fall_valid;
      if (rise_valid && fall_valid) begin
        if (!output_high && rise_code > fall_code)
          complain($sformatf("slot %0d starts low but falls at %0d before rising at %0d", k, fall_code, rise_code));
        if (output_high && fall_code > rise_code)
          complain($sformatf("slot %0d starts high but rises at %0d before falling at %0d", k, rise_code, fall_code));
      end else if (rise_valid) begin
        if (output_high)
          complain($sformatf("slot %0d rises while high", k));
        output_high = 1;
      end else if (fall_valid) begin
        if (!output_high)
          complain($sformatf("slot %0d falls while low", k));
        output_high = 0;
      end
    end
  endfunction

  // Envelope and phase of the polar conversion against real arithmetic
  task automatic test_cordic();
    int worst_envelope;
    int worst_phase;

    worst_envelope = 0;
    worst_phase = 0;
    for (int trial = 0; trial < 200000; trial++) begin
      logic [15:0] i;
      logic [15:0] q;
      int envelope;
      int phase;
      real magnitude;
      real expected;
      real phase_error;
      real limit;

      if (trial < 4) begin
        i = trial[0] ? 16'h8000 : 16'h7fff;
        q = trial[1] ? 16'h8000 : 16'h7fff;
      end else begin
        i = 16'(random_next());
        q = 16'(random_next());
        if (trial % 2 == 0) begin
          i = 16'(int'(signed'(i)) >>> random_range(0, 12));
          q = 16'(int'(signed'(q)) >>> random_range(0, 12));
        end
      end
      cordic(i, q, envelope, phase);
      magnitude = $sqrt(real'(int'(signed'(i))) ** 2 + real'(int'(signed'(q))) ** 2);

      // the fixed-point envelope lies within about 8 LSB of 4 |IQ|, clamped
      expected = 4.0 * magnitude > 131071.0 ? 131071.0 : 4.0 * magnitude;
      if (envelope - expected > 10.0 || envelope - expected < -10.0)
        complain($sformatf("envelope %0d for (%0d, %0d), expected %.1f", envelope, signed'(i), signed'(q), expected));
      if ($rtoi(expected - envelope) > worst_envelope)
        worst_envelope = $rtoi(expected - envelope);
      if ($rtoi(envelope - expected) > worst_envelope)
        worst_envelope = $rtoi(envelope - expected);

      // small samples lose phase resolution in the 20-bit datapath
      if (magnitude >= 16.0) begin
        phase_error = real'(phase) - $atan2(real'(int'(signed'(q))), real'(int'(signed'(i)))) / (2.0 * PI) * TURN;
        while (phase_error > TURN / 2)
          phase_error -= TURN;
        while (phase_error < -TURN / 2)
          phase_error += TURN;
        limit = magnitude >= 8192.0 ? 2.0 : 2.0 + 16384.0 / magnitude;
        if (phase_error > limit || phase_error < -limit)
          complain($sformatf("phase %0d for (%0d, %0d) is %.1f LSB off", phase, signed'(i), signed'(q), phase_error));
        if (magnitude >= 8192.0 && $rtoi(phase_error < 0 ? -phase_error : phase_error) > worst_phase)
          worst_phase = $rtoi(phase_error < 0 ? -phase_error : phase_error);
      end
    end
    $display("  worst envelope error %0d LSB, worst phase error above 8192 %0d LSB", worst_envelope, worst_phase);
    finish_test("cordic");
  endtask

  // Registers read back as written, with unlisted bits and unused taps at 0
  task automatic test_registers();
    model = new(3);
    if (model.read_reg(16'h0010) != 2 || model.read_reg(16'h0020) != 32'h4000 || model.read_reg(16'h0014) != 0)
      complain("reset values");
    model.write_reg(16'h0010, 32'hffff_fff7);
    model.write_reg(16'h0014, 32'h1234_5678);
    model.write_reg(16'h0018, 32'hdead_beef);
    model.write_reg(16'h003c, 32'h8765_4321);
    model.write_reg(16'h0048, 32'h1111_2222);
    model.write_reg(16'h004c, 32'h3333_4444);
    if (model.read_reg(16'h0010) != 32'h7)
      complain("DWELL keeps bits 3:0 only");
    if (model.read_reg(16'h0014) != 32'h1234_5678)
      complain("NCO_FCW");
    if (model.read_reg(16'h0018) != 32'h0000_beef)
      complain("NCO_RECIP keeps bits 15:0 only");
    if (model.read_reg(16'h003c) != 32'h0000_4321)
      complain("GAIN[7] keeps bits 15:0 only");
    if (model.read_reg(16'h0048) != 32'h1111_2222)
      complain("DPD_TAP[3] at depth 3");
    if (model.read_reg(16'h004c) != 0)
      complain("DPD_TAP[4] above depth 3 reads 0");
    model.reset_dp();
    if (model.read_reg(16'h0014) != 0 || model.read_reg(16'h0048) != 0 || model.read_reg(16'h0010) != 2)
      complain("reset restores the register values");
    finish_test("registers");
  endtask

  // A sample's level reaches dtc_level exactly 31 cycles after it is presented
  task automatic test_latency();
    int first_level_frame;

    start_stream(3, 0);
    load_smooth_lut();
    first_level_frame = -1;
    for (int cycle = 0; cycle < 80; cycle++) begin
      bit transmit;
      frame_t frame;

      transmit = cycle >= 7;
      frame = model.step(16'd30000, 16'd0, transmit, transmit);
      if (frame != 0 && first_level_frame < 0)
        first_level_frame = cycle;
      if (cycle < LATENCY && frame != 0)
        complain("frame not zero after reset");
    end
    if (first_level_frame != 7 + LATENCY)
      complain($sformatf("first frame at cycle %0d, expected %0d", first_level_frame, 7 + LATENCY));
    finish_test("latency");
  endtask

  // A constant sample at a fixed carrier gives one rise and one fall per carrier cycle
  task automatic test_constant_carrier(logic [31:0] fcw, int width, int phase_offset);
    int window_start_rises;
    int window_start_falls;
    real cycles;

    start_stream(3, 2);
    set_carrier(fcw);
    for (int index = 0; index < 256; index++)
      model.write_lut(index, {16'd0, 16'(phase_offset), 16'd0, 16'(width)});
    for (int cycle = 0; cycle < 40; cycle++)
      drive(16'd25000, 16'd9000, cycle >= 4, cycle >= 4);
    window_start_rises = rises;
    window_start_falls = falls;
    for (int cycle = 0; cycle < 400; cycle++)
      drive(16'd25000, 16'd9000, 1, 1);
    cycles = 1600.0 * real'(fcw) / 4294967296.0;
    if (real'(rises - window_start_rises) > cycles + 1.0 || real'(rises - window_start_rises) < cycles - 1.0)
      complain($sformatf("%0d rises in %.1f carrier cycles", rises - window_start_rises, cycles));
    if (real'(falls - window_start_falls) > cycles + 1.0 || real'(falls - window_start_falls) < cycles - 1.0)
      complain($sformatf("%0d falls in %.1f carrier cycles", falls - window_start_falls, cycles));
    finish_test($sformatf("constant carrier fcw=%08h width=%0d", fcw, width));
  endtask

  // Random samples, gaps and bursts, with stream properties checked every cycle
  task automatic test_random_stream(int seed, int depth, bit full_scale);
    int step;
    int angle;
    int amplitude;
    int burst_left;
    int gap_left;
    bit transmit;

    random_state = longint'(seed);
    start_stream(depth, random_range(0, 15));
    if (full_scale)
      load_random_lut();
    else
      load_smooth_lut();
    for (int level = 0; level < 8; level++)
      model.write_reg(16'(32 + 4 * level), 32'(random_range(12000, 20000)));

    // draw one value per statement, because operand order is free in SystemVerilog
    for (int tap = 1; tap <= depth; tap++) begin
      logic [15:0] width_coefficient;
      logic [15:0] phase_coefficient;

      width_coefficient = 16'(random_range(-3000, 3000));
      phase_coefficient = 16'(random_range(-3000, 3000));
      model.write_reg(16'(64 + 4 * (tap - 1)), {phase_coefficient, width_coefficient});
    end
    step = random_range('h0100, 'hd000);
    set_carrier({16'(step), 16'(random_range(0, 65535))});

    angle = 0;
    amplitude = 20000;
    burst_left = random_range(20, 300);
    gap_left = 0;
    transmit = 1;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      logic [15:0] i;
      logic [15:0] q;
      bit iq_valid;

      // bursts and gaps
      if (transmit && burst_left == 0) begin
        transmit = 0;
        gap_left = random_range(1, 70);
      end else if (!transmit && gap_left == 0) begin
        transmit = 1;
        burst_left = random_range(20, 300);
      end
      if (transmit)
        burst_left--;
      else
        gap_left--;
      iq_valid = random_range(0, 19) != 0;

      // samples, either a slow rotation or arbitrary values
      if (full_scale) begin
        i = 16'(random_next());
        q = 16'(random_next());
      end else begin
        angle += random_range(-900, 900);
        amplitude += random_range(-1500, 1500);
        if (amplitude < 0)
          amplitude = 0;
        if (amplitude > 32000)
          amplitude = 32000;
        i = 16'($rtoi(amplitude * $cos(real'(angle) / TURN * 2.0 * PI)));
        q = 16'($rtoi(amplitude * $sin(real'(angle) / TURN * 2.0 * PI)));
      end
      drive(i, q, iq_valid, transmit);
    end
    for (int cycle = 0; cycle < 64; cycle++)
      drive(16'd0, 16'd0, 0, 0);
    if (output_high)
      complain("output high after the drain");
    if (previous_level != 0)
      complain("level not 0 after the drain");
    if (valid_frames < 1000 || rises < 100)
      complain($sformatf("stream too quiet: %0d valid frames, %0d rises", valid_frames, rises));
    $display("  %0d valid frames, %0d rises, worst error sum %0d, %0d samples after clipping", valid_frames, rises,
             worst_error, clipped_total);
    if (full_scale)
      finish_test($sformatf("random stream seed=%0d depth=%0d full scale", seed, depth));
    else
      finish_test($sformatf("random stream seed=%0d depth=%0d smooth", seed, depth));
  endtask

  // A burst after a long gap gives the frames of a burst after reset
  task automatic test_burst_restart();
    piedmont_model fresh;
    frame_t expected [$];
    frame_t frame;

    fresh = new(3);
    fresh.write_reg(16'h0010, 32'd6);
    start_stream(3, 6);
    set_carrier(32'h3a00_1234);
    fresh.write_reg(16'h0014, model.read_reg(16'h0014));
    fresh.write_reg(16'h0018, model.read_reg(16'h0018));
    for (int index = 0; index < 256; index++) begin
      logic [63:0] word;

      word = {16'(index), 16'(index * 7), 16'(index * 3), 16'(index * 100)};
      model.write_lut(index, word);
      fresh.write_lut(index, word);
    end

    // wind the loop up with a hard step, then stop and restart
    random_state = 99;
    for (int cycle = 0; cycle < 60; cycle++)
      drive(cycle % 8 < 4 ? 16'd32000 : 16'd500, 16'(random_next()), 1, 1);
    for (int cycle = 0; cycle < 30; cycle++)
      drive(16'd0, 16'd0, 0, 0);
    random_state = 7;
    for (int cycle = 0; cycle < 100; cycle++) begin
      logic [15:0] i;
      logic [15:0] q;

      i = cycle < 60 ? 16'(random_next()) : 16'd0;
      q = cycle < 60 ? 16'(random_next()) : 16'd0;
      frame = model.step(i, q, cycle < 60, cycle < 60);
      if (cycle >= LATENCY)
        expected.push_back(frame);
    end
    random_state = 7;
    for (int cycle = 0; cycle < 100; cycle++) begin
      logic [15:0] i;
      logic [15:0] q;

      i = cycle < 60 ? 16'(random_next()) : 16'd0;
      q = cycle < 60 ? 16'(random_next()) : 16'd0;
      frame = fresh.step(i, q, cycle < 60, cycle < 60);
      if (cycle >= LATENCY && frame != expected.pop_front())
        complain($sformatf("frame %0d of the second burst differs from a burst after reset", cycle));
    end
    finish_test("burst restart");
  endtask

  // A lone pulse or dip at DWELL 0 leaves an error beyond the envelope range,
  // and the held envelope at the range end must let it die out
  task automatic test_range_pulse(logic [15:0] held, logic [15:0] pulse, string name);
    int worst_fb;
    int delivered;

    start_stream(3, 0);
    load_smooth_lut();
    worst_fb = 0;
    for (int sample = 0; sample < 110; sample++) begin
      drive(sample == 5 || sample >= 106 ? pulse : held, 16'd0, 1, 1);
      if (sample >= 36 && sample < 106) begin
        if (model.last_fb() > worst_fb)
          worst_fb = model.last_fb();
        if (-model.last_fb() > worst_fb)
          worst_fb = -model.last_fb();
      end
    end

    // the last pulse sample is delivered like the first
    delivered = 0;
    for (int k = 0; k < 4; k++)
      delivered += model.last_level() * 16384 + model.last_residual(k);
    $display("  largest |fb| from 31 to 100 samples after the pulse %0d, last pulse sample delivers %0d for %0d",
             worst_fb, delivered / 4, model.last_envelope());
    if (worst_fb >= 16384)
      complain($sformatf("|fb| reaches %0d more than 30 samples after the pulse", worst_fb));
    for (int cycle = 0; cycle < 64; cycle++)
      drive(16'd0, 16'd0, 0, 0);
    finish_test(name);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    random_state = 1;

    test_cordic();
    test_registers();
    test_latency();
    test_constant_carrier(32'hb645_a1ca, 9000, 1000);
    test_constant_carrier(32'h5dc0_0000, 20000, 30000);
    test_constant_carrier(32'h2000_3039, 2000, 5000);
    test_burst_restart();
    test_range_pulse(16'd0, 16'd15000, "range pulse from envelope 0");
    test_range_pulse(16'd32767, 16'd17767, "range dip from full scale");
    for (int depth = 2; depth <= 5; depth++) begin
      test_random_stream(depth * 11, depth, 0);
      test_random_stream(depth * 13, depth, 1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
