// Piedmont-RFPWM reference model

package piedmont_model_pkg;

  // {dtc_level, dtc_rise_code, dtc_rise_valid, dtc_fall_code, dtc_fall_valid}
  typedef logic [90:0] frame_t;

  localparam int LATENCY = 31;
  localparam int MAX_DEPTH = 5;
  localparam longint PHASE_MASK = 65535;

  localparam int ADDR_DWELL = 'h0010;
  localparam int ADDR_NCO_FCW = 'h0014;
  localparam int ADDR_NCO_RECIP = 'h0018;
  localparam int ADDR_LEVEL_SAT = 'h001C;
  localparam int ADDR_GAIN = 'h0020;
  localparam int ADDR_DPD_TAP = 'h0040;

  localparam int ATAN_TABLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                     652, 326, 163, 81, 41, 20, 10, 5};

  // Edge slice result of one slot, before the end state is known
  typedef struct {
    bit valid;
    bit hv;
    longint dr;
    longint df;
    longint cr;
    longint cf;
  } slot_t;

  function automatic longint sat(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Vectoring CORDIC, also used by tests to check the envelope and phase
  function automatic void cordic(logic [15:0] i, logic [15:0] q, output int envelope, output int phase);
    int x;
    int y;
    int z;
    int z0;
    int x_next;
    int y_next;
    longint scaled;

    // fold the left half plane onto the right one
    if (i[15]) begin
      x = -int'(signed'(i)) * 4;
      y = -int'(signed'(q)) * 4;
      z0 = 1 << 19;
    end else begin
      x = int'(signed'(i)) * 4;
      y = int'(signed'(q)) * 4;
      z0 = 0;
    end
    z = 0;

    // rotate towards the x axis
    for (int step = 0; step < 16; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
        z = z + ATAN_TABLE[step];
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
        z = z - ATAN_TABLE[step];
      end
      x = x_next;
      y = y_next;
    end

    // remove the CORDIC gain
    scaled = longint'(x) * 19898;
    envelope = int'(sat(scaled >> 15, 0, 131071));
    phase = ((z0 + z + 8) & 32'h000f_ffff) >> 4;
  endfunction

  // Rise and fall of one slot from its start state and end state
  function automatic void slot_edges(slot_t slot, bit hn, output bit rise_valid, output logic [9:0] rise_code,
                                     output bit fall_valid, output logic [9:0] fall_code);
    rise_valid = 0;
    fall_valid = 0;
    if (slot.valid) begin
      if (!slot.hv && hn) begin
        rise_valid = 1;
      end else if (slot.hv && !hn) begin
        fall_valid = 1;
      end else if (!slot.hv && slot.dr < slot.df && slot.cr < 1024 && slot.cf <= 1024) begin
        rise_valid = 1;
        fall_valid = 1;
      end else if (slot.hv && slot.df < slot.dr && slot.cf < 1024 && slot.cr <= 1024) begin
        rise_valid = 1;
        fall_valid = 1;
      end
    end
    rise_code = rise_valid ? 10'(sat(slot.cr, 0, 1023)) : '0;
    fall_code = fall_valid ? 10'(sat(slot.cf, 0, 1023)) : '0;
  endfunction

  class piedmont_model;

    // clk_dp registers
    local int dpd_depth;
    local logic [3:0] dwell;
    local logic [31:0] nco_fcw;
    local logic [15:0] nco_recip;
    local logic [15:0] gain [8];
    local logic [31:0] dpd_tap [1:MAX_DEPTH];
    local logic [15:0] level_sat;

    // LUT, kept through a reset
    local logic [63:0] lut [256];
    local bit lut_written [256];

    // level loop: slot 3 errors, slot 0 to 2 error sums and feedback of the last valid samples
    local longint e1;
    local longint e2;
    local longint s1;
    local longint s2;
    local longint s3;
    local longint fb1;
    local longint fb2;
    local longint q1;
    local longint level;
    local longint count;

    // sample history
    local bit tx_on_previous;
    local bit previous_valid;
    local longint previous_envelope;
    local longint previous_phase;
    local logic [31:0] nco_phase;
    local longint width_history [MAX_DEPTH];

    // frame of the previous sample, waiting for the next slot's start state
    local slot_t held_slots [4];
    local longint held_level;
    local frame_t frames [$];

    // observation of the last sample
    local longint sample_envelope;
    local longint sample_phase;
    local longint sample_v;
    local longint sample_fb;
    local longint sample_level;
    local longint sample_slot_envelope [4];
    local longint sample_residual [4];
    local bit sample_valid;
    local bit sample_saturated;
    local longint burst_error;
    local longint burst_clipped;

    function new(int depth = 3);
      if (depth < 2 || depth > MAX_DEPTH)
        $fatal(1, "piedmont_model: DPD depth %0d is outside 2 to %0d", depth, MAX_DEPTH);
      dpd_depth = depth;
      foreach (lut[index]) begin
        lut[index] = '0;
        lut_written[index] = 0;
      end
      reset_dp();
    endfunction

    function void reset_dp();
      dwell = 4'd2;
      nco_fcw = '0;
      nco_recip = '0;
      foreach (gain[index])
        gain[index] = 16'h4000;
      for (int tap = 1; tap <= MAX_DEPTH; tap++)
        dpd_tap[tap] = '0;
      level_sat = '0;

      clear_loop();
      level = 0;
      count = 15;

      tx_on_previous = 0;
      previous_valid = 0;
      previous_envelope = 0;
      previous_phase = 0;
      nco_phase = '0;
      foreach (width_history[index])
        width_history[index] = 0;

      foreach (held_slots[k])
        held_slots[k] = '{default: 0};
      held_level = 0;
      frames.delete();
      repeat (LATENCY - 1)
        frames.push_back('0);

      sample_envelope = 0;
      sample_phase = 0;
      sample_v = 0;
      sample_fb = 0;
      sample_level = 0;
      foreach (sample_residual[k]) begin
        sample_slot_envelope[k] = 0;
        sample_residual[k] = 0;
      end
      sample_valid = 0;
      sample_saturated = 0;
      burst_error = 0;
      burst_clipped = 0;
    endfunction

    function void clear_loop();
      e1 = 0;
      e2 = 0;
      s1 = 0;
      s2 = 0;
      s3 = 0;
      fb1 = 0;
      fb2 = 0;
      q1 = 0;
    endfunction

    function void write_reg(logic [15:0] addr, logic [31:0] data);
      int offset;

      offset = int'(addr);
      if (offset == ADDR_DWELL)
        dwell = data[3:0];
      else if (offset == ADDR_NCO_FCW)
        nco_fcw = data;
      else if (offset == ADDR_NCO_RECIP)
        nco_recip = data[15:0];
      else if (offset == ADDR_LEVEL_SAT)
        level_sat = '0;
      else if (offset >= ADDR_GAIN && offset < ADDR_GAIN + 32 && offset % 4 == 0)
        gain[(offset - ADDR_GAIN) / 4] = data[15:0];
      else if (offset >= ADDR_DPD_TAP && offset < ADDR_DPD_TAP + 4 * MAX_DEPTH && offset % 4 == 0) begin
        if ((offset - ADDR_DPD_TAP) / 4 < dpd_depth)
          dpd_tap[(offset - ADDR_DPD_TAP) / 4 + 1] = data;
      end else
        $error("piedmont_model: write to 0x%04h, which is not a clk_dp register", addr);
    endfunction

    function logic [31:0] read_reg(logic [15:0] addr);
      int offset;

      offset = int'(addr);
      if (offset == ADDR_DWELL)
        return {28'd0, dwell};
      if (offset == ADDR_NCO_FCW)
        return nco_fcw;
      if (offset == ADDR_NCO_RECIP)
        return {16'd0, nco_recip};
      if (offset == ADDR_LEVEL_SAT)
        return {16'd0, level_sat};
      if (offset >= ADDR_GAIN && offset < ADDR_GAIN + 32 && offset % 4 == 0)
        return {16'd0, gain[(offset - ADDR_GAIN) / 4]};
      if (offset >= ADDR_DPD_TAP && offset < ADDR_DPD_TAP + 4 * MAX_DEPTH && offset % 4 == 0)
        return dpd_tap[(offset - ADDR_DPD_TAP) / 4 + 1];
      $error("piedmont_model: read of 0x%04h, which is not a clk_dp register", addr);
      return '0;
    endfunction

    function void write_lut(int unsigned index, logic [63:0] word);
      if (index > 255) begin
        $error("piedmont_model: LUT index %0d is out of range", index);
        return;
      end
      lut[index] = word;
      lut_written[index] = 1;
    endfunction

    function frame_t step(logic [15:0] i, logic [15:0] q, logic iq_valid, logic iq_tx_on);
      bit valid;
      bit first;
      int envelope_cordic;
      int phase_cordic;
      longint envelope;
      longint phase;
      longint envelope_previous;
      longint phase_previous;
      longint feedback_sum;
      longint fb;
      longint v;
      longint candidate;
      longint widths [MAX_DEPTH + 4];
      longint slot_phase [4];
      longint amplitude_phase [4];
      slot_t slots [4];
      frame_t frame;

      if ((^{i, q, iq_valid, iq_tx_on}) === 1'bx)
        $error("piedmont_model: unknown value on the I/Q input");

      // input register flags
      valid = iq_valid && iq_tx_on;
      first = iq_tx_on && !tx_on_previous;
      tx_on_previous = iq_tx_on;

      // polar conversion
      cordic(i, q, envelope_cordic, phase_cordic);
      envelope = longint'(envelope_cordic);
      phase = longint'(phase_cordic);

      // previous sample as seen by the interpolators
      envelope_previous = previous_valid ? previous_envelope : envelope;
      phase_previous = previous_valid ? previous_phase : phase;

      // level loop
      sample_saturated = 0;
      if (first) begin
        clear_loop();
        burst_error = 0;
        burst_clipped = 0;
      end
      feedback_sum = 4 * e1 - 3 * e2 + 5 * s2 - 4 * s3 + 16 * fb1 - 4 * fb2 + q1;
      fb = feedback_sum >>> 4;
      v = envelope + fb;
      if (!valid || v < 0)
        candidate = 0;
      else
        candidate = (v >> 14) < 7 ? (v >> 14) : 7;
      if (candidate != level && count >= longint'(dwell)) begin
        level = candidate;
        count = 1;
      end else if (count < 15) begin
        count = count + 1;
      end

      // every slot's undelivered part, slot 3 apart from the others
      if (valid) begin
        longint slot_sum;
        longint e;

        slot_sum = 0;
        e = 0;
        for (int k = 0; k < 4; k++) begin
          longint x;
          longint bounded;
          longint t;
          longint r;
          longint c;

          // count half of what lies beyond the envelope range
          x = envelope_previous + (((envelope - envelope_previous) * (longint'(k) + 1)) >>> 2) + fb;
          bounded = sat(x, 0, 131072);
          t = bounded + ((x - bounded) >>> 1) - level * 16384;
          r = sat(t, 0, 16383);
          c = sat(t - r, -65536, 65535);
          burst_error += fb - (x - level * 16384 - r);
          burst_clipped += (x - level * 16384 - r) - c;
          if (c != t - r)
            sample_saturated = 1;
          if (k == 3)
            e = c;
          else
            slot_sum += c;
        end
        e2 = e1;
        e1 = e;
        s3 = s2;
        s2 = s1;
        s1 = slot_sum;
        fb2 = fb1;
        fb1 = fb;
        q1 = feedback_sum & 15;
        if (sample_saturated && level_sat != 16'hffff)
          level_sat = level_sat + 16'd1;
      end

      // slot lanes up to the uncorrected width
      for (int k = 0; k < MAX_DEPTH; k++)
        widths[k] = width_history[k];
      for (int k = 0; k < 4; k++) begin
        longint envelope_slot;
        longint residual;
        longint scaled;
        longint frac;
        longint address;
        logic [63:0] word;
        longint interpolated_width;

        envelope_slot = envelope_previous + (((envelope - envelope_previous) * (longint'(k) + 1)) >>> 2);
        residual = sat(envelope_slot + fb - level * 16384, 0, 16383);
        sample_slot_envelope[k] = envelope_slot;
        sample_residual[k] = residual;
        scaled = sat((residual * longint'(gain[level[2:0]])) >> 14, 0, 16383);
        frac = scaled % 512;
        address = level * 32 + scaled / 512;
        if (valid && !lut_written[address[7:0]])
          $error("piedmont_model: a valid slot reads LUT word %0d, which was never written", address);
        word = lut[address[7:0]];
        interpolated_width = sat(longint'(word[15:0]) + ((longint'(signed'(word[31:16])) * frac) >>> 9), 0, 32768);
        amplitude_phase[k] = (longint'(word[47:32]) + ((longint'(signed'(word[63:48])) * frac) >>> 9)) & PHASE_MASK;
        widths[MAX_DEPTH + k] = valid ? interpolated_width : 0;
        slot_phase[k] = (phase_previous + ((longint'(shortint'(phase - phase_previous)) * (longint'(k) + 1)) >>> 2)) & PHASE_MASK;
      end

      // carrier NCO, restarted by every burst
      if (first)
        nco_phase = '0;
      else
        nco_phase = nco_phase + 4 * nco_fcw;

      // predistortion and edge slices
      for (int k = 0; k < 4; k++) begin
        longint width_sum;
        longint phase_sum;
        longint width;
        longint correction;
        longint rho;
        longint phi;
        logic [31:0] carrier;

        width_sum = 0;
        phase_sum = 0;
        for (int tap = 1; tap <= dpd_depth; tap++) begin
          width_sum += longint'(signed'(dpd_tap[tap][15:0])) * widths[MAX_DEPTH + k - tap];
          phase_sum += longint'(signed'(dpd_tap[tap][31:16])) * widths[MAX_DEPTH + k - tap];
        end
        width = sat(widths[MAX_DEPTH + k] + (width_sum >>> 15), 0, 32768);
        correction = (amplitude_phase[k] + (phase_sum >>> 15)) & PHASE_MASK;

        carrier = nco_phase + 32'(k) * nco_fcw;
        phi = longint'(carrier[31:16]);
        rho = (-(slot_phase[k] + correction) - (width >> 1)) & PHASE_MASK;
        slots[k].valid = valid;
        // a slot after an invalid one starts low, because the invalid slot drove no edges
        slots[k].hv = valid && (k > 0 || previous_valid) && (((phi - rho) & PHASE_MASK) < width);
        slots[k].dr = ((rho - phi - 1) & PHASE_MASK) + 1;
        slots[k].df = ((rho + width - phi - 1) & PHASE_MASK) + 1;
        slots[k].cr = (slots[k].dr * longint'(nco_recip)) >> 16;
        slots[k].cf = (slots[k].df * longint'(nco_recip)) >> 16;
      end
      for (int k = 0; k < MAX_DEPTH; k++)
        width_history[k] = widths[4 + k];

      // finish the previous sample's frame with this sample's start state
      frame = '0;
      frame[90:88] = 3'(held_level);
      for (int k = 0; k < 4; k++) begin
        bit rise_valid;
        bit fall_valid;
        logic [9:0] rise_code;
        logic [9:0] fall_code;

        slot_edges(held_slots[k], k < 3 ? held_slots[k + 1].hv : slots[0].hv,
                   rise_valid, rise_code, fall_valid, fall_code);
        frame[48 + 10 * k +: 10] = rise_code;
        frame[44 + k] = rise_valid;
        frame[4 + 10 * k +: 10] = fall_code;
        frame[k] = fall_valid;
      end
      frames.push_back(frame);

      // keep this sample until the next one is stepped
      held_slots = slots;
      held_level = level;
      previous_valid = valid;
      previous_envelope = envelope;
      previous_phase = phase;

      sample_envelope = envelope;
      sample_phase = phase;
      sample_v = v;
      sample_fb = fb;
      sample_level = level;
      sample_valid = valid;

      return frames.pop_front();
    endfunction

    // Observation of the sample stepped last
    function int last_envelope();
      return int'(sample_envelope);
    endfunction

    function int last_phase();
      return int'(sample_phase);
    endfunction

    function int last_level();
      return int'(sample_level);
    endfunction

    function bit last_valid();
      return sample_valid;
    endfunction

    function int last_fb();
      return int'(sample_fb);
    endfunction

    // Interpolated envelope and residual of slot k
    function int last_slot_envelope(int k);
      return int'(sample_slot_envelope[k]);
    endfunction

    function int last_residual(int k);
      return int'(sample_residual[k]);
    endfunction

    // The loop's error hit its saturation bound
    function bit last_saturated();
      return sample_saturated;
    endfunction

    // Only meaningful for a valid sample
    function int last_v();
      return int'(sample_v);
    endfunction

    function int loop_e1();
      return int'(e1);
    endfunction

    function int loop_e2();
      return int'(e2);
    endfunction

    // Slot 0 to 2 error sum of the j-th last valid sample, j = 1 to 3
    function int loop_s(int j);
      return int'(j == 1 ? s1 : j == 2 ? s2 : s3);
    endfunction

    // Feedback of the j-th last valid sample, j = 1 or 2
    function int loop_fb(int j);
      return int'(j == 1 ? fb1 : fb2);
    endfunction

    function int loop_q1();
      return int'(q1);
    endfunction

    // Sum over the burst's valid samples and their four slots of the amplitude
    // delivered (level base plus residual) minus the slot's envelope. The loop's
    // recursion telescopes it to
    // 3 e2 - e1 - s1 - s2 + 4 s3 - 12 fb1 + 4 fb2 - q1 - clipped_sum(),
    // so it stays bounded while nothing is discarded.
    function longint error_sum();
      return burst_error;
    endfunction

    // Sum over the burst of the error that the loop did not count: the half
    // beyond the envelope range and what its saturation discarded
    function longint clipped_sum();
      return burst_clipped;
    endfunction

  endclass

endpackage
