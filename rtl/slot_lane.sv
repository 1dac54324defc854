// Slot lane

module slot_lane #(
    parameter int LANE = 0,
    parameter int DPD_DEPTH = 3
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [2:0]         level,
    input  logic signed [18:0] fb,
    input  logic [16:0]        env_cur,
    input  logic [16:0]        env_prev,
    input  logic               in_valid,
    input  logic [127:0]       gain,
    input  logic [79:0]        wcoef,
    input  logic [79:0]        pcoef,
    input  logic [15:0]        slot_phase,
    input  logic [15:0]        slot_start,
    output logic [15:0]        width_out,
    input  logic [63:0]        width_all,
    output logic [15:0]        width_delayed,
    input  logic [63:0]        width_delayed_all,
    input  logic               lut_write,
    input  logic [7:0]         lut_addr,
    input  logic [63:0]        lut_wdata,
    input  logic               scan_mode,
    output logic [15:0]        width,
    output logic [15:0]        corr,
    output logic [2:0]         level_out,
    output logic               out_valid
);

  localparam int HISTORY = (DPD_DEPTH + 3) / 4;

  // Locate predistortion tap j
  function automatic int tap_lane(int j);
    return (LANE - j + 8) % 4;
  endfunction

  function automatic int tap_delay(int j);
    return (j > LANE) ? (j - LANE + 3) / 4 : 0;
  endfunction

  // A history register of delay 1 feeds only taps of no further delay, and one of delay 2
  // is taken from the other lane's own delayed width
  function automatic bit history_used(int delay, int lane_index);
    bit used;
    used = 1'b0;
    for (int j = 1; j <= DPD_DEPTH; j++) begin
      if (tap_lane(j) == lane_index && (delay == 1 ? tap_delay(j) == 0 : tap_delay(j) >= delay - 1)) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  // Carry valid and level
  logic [11:1]      valid_pipe;
  logic [11:1][2:0] level_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      level_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[10:1], in_valid};
      level_pipe <= {level_pipe[10:1], level};
    end
  end

  // Interpolate envelope
  // The sum is four times the slot's envelope, so the shift by two further down is the
  // only rounding.
  logic [18:0]        envelope_sum_1;
  logic signed [18:0] fb_1;

  always_ff @(posedge clk) begin
    envelope_sum_1 <= 19'((3 - LANE) * env_prev) + 19'((LANE + 1) * env_cur);
    fb_1 <= fb;
  end

  // Add feedback, remove level base, clamp
  logic signed [22:0] offset_sum;
  logic [13:0]        residual_2;
  logic [15:0]        scale_2;

  assign offset_sum = $signed({4'b0, envelope_sum_1}) + $signed({fb_1[18], fb_1[18], fb_1, 2'b00}) - $signed({4'b0, level_pipe[1], 16'b0});

  always_ff @(posedge clk) begin
    if (offset_sum[22]) begin
      residual_2 <= '0;
    end else if (offset_sum[21:16] != '0) begin
      residual_2 <= '1;
    end else begin
      residual_2 <= offset_sum[15:2];
    end
    scale_2 <= gain[16*level_pipe[1]+:16];
  end

  // Scale residual by level gain, one gain byte at a time
  logic [21:0] scaled_low;
  logic [13:0] scaled_low_3;
  logic [21:0] scaled_high_3;

  assign scaled_low = residual_2 * scale_2[7:0];

  always_ff @(posedge clk) begin
    scaled_low_3 <= scaled_low[21:8];
    scaled_high_3 <= residual_2 * scale_2[15:8];
  end

  // Add halves, clamp, register LUT address
  logic [21:0] scaled_sum;
  logic [13:0] amplitude;
  logic [7:0]  address_4;
  logic [8:0]  fraction_4;

  assign scaled_sum = scaled_high_3 + {8'b0, scaled_low_3};
  assign amplitude = (scaled_sum[21:20] != '0) ? '1 : scaled_sum[19:6];

  always_ff @(posedge clk) begin
    address_4 <= {level_pipe[3], amplitude[13:9]};
    fraction_4 <= amplitude[8:0];
  end

  // Register the LUT write request and address in the lane
  // The bank gates' enables then start at lane flops beside the banks. The
  // write reaches the bank one edge after the request, and the lane gate stays
  // open for that edge.
  logic       write_request;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_request <= 1'b0;
    end else begin
      write_request <= lut_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= lut_addr;
  end

  // Read LUT and register its word at the macro
  // The enable is held off in scan mode, so shifting never reads or writes the array.
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_word;
  logic [8:0]  fraction_5;
  logic [8:0]  fraction_6;
  logic [63:0] word_6;

  assign ram_enable = ~scan_mode & (write_request | valid_pipe[4]);
  assign ram_write = ~scan_mode & write_request;
  assign ram_address = write_request ? write_address : address_4;

  lut_ram u_lut (
      .clk    (clk),
      .scan_mode(scan_mode),
      .ce_in  (ram_enable),
      .we_in  (ram_write),
      .addr_in(ram_address),
      .wd_in  (lut_wdata),
      .rd_out (ram_word)
  );

  always_ff @(posedge clk) begin
    fraction_5 <= fraction_4;
    fraction_6 <= fraction_5;
    word_6 <= ram_word;
  end

  // Multiply slopes by fraction
  logic signed [25:0] width_slope_product;
  logic signed [25:0] phase_slope_product;
  logic [15:0]        base_width_7;
  logic [15:0]        base_phase_7;
  logic signed [15:0] width_step_7;
  logic signed [15:0] phase_step_7;

  assign width_slope_product = $signed(word_6[31:16]) * $signed({1'b0, fraction_6});
  assign phase_slope_product = $signed(word_6[63:48]) * $signed({1'b0, fraction_6});

  always_ff @(posedge clk) begin
    base_width_7 <= word_6[15:0];
    base_phase_7 <= word_6[47:32];
    width_step_7 <= width_slope_product[24:9];
    phase_step_7 <= phase_slope_product[24:9];
  end

  // Interpolate width and phase, export width
  logic signed [17:0] width_sum;
  logic [15:0]        width_clamped;
  logic [15:0]        phase_8;

  assign width_sum = $signed({2'b00, base_width_7}) + $signed({{2{width_step_7[15]}}, width_step_7});
  assign width_clamped = width_sum[17] ? 16'd0 : (width_sum > 18'sd32768) ? 16'd32768 : width_sum[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      width_out <= '0;
    end else begin
      width_out <= valid_pipe[7] ? width_clamped : 16'd0;
    end
    phase_8 <= base_phase_7 + phase_step_7;
  end

  // Keep width history of all lanes
  // Every tap reads a register of its own lane one cycle after the exchange, so the
  // route from the other lanes and the multipliers fall in different cycles.
  logic [15:0] history [1:HISTORY+1][4];

  for (genvar delay = 1; delay <= HISTORY + 1; delay++) begin : g_history
    for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : g_lane
      logic [15:0] previous;

      if (delay == 1) begin : g_first
        assign previous = width_all[16*lane_index+:16];
      end else if (delay == 2) begin : g_second
        assign previous = width_delayed_all[16*lane_index+:16];
      end else begin : g_older
        assign previous = history[delay-1][lane_index];
      end

      if (history_used(delay, lane_index)) begin : g_used
        always_ff @(posedge clk) begin
          if (rst) begin
            history[delay][lane_index] <= '0;
          end else begin
            history[delay][lane_index] <= previous;
          end
        end
      end else begin : g_unused
        assign history[delay][lane_index] = '0;
      end
    end
  end

  // Copy coefficients next to multipliers
  // The registers are written only while no valid sample is in flight, and the copy
  // follows one cycle later, so it never differs from them in a cycle that uses it.
  logic [15:0] width_coefficient [1:DPD_DEPTH];
  logic [15:0] phase_coefficient [1:DPD_DEPTH];

  always_ff @(posedge clk) begin
    for (int j = 1; j <= DPD_DEPTH; j++) begin
      width_coefficient[j] <= wcoef[16*(j-1)+:16];
      phase_coefficient[j] <= pcoef[16*(j-1)+:16];
    end
  end

  // Delay own width, add slot and carrier start phase to own phase
  // Every phase term of the edge is a sum modulo 2^16, so the slot's interpolated phase
  // and its carrier start phase are added here, where the phase waits for the taps.
  logic [15:0] own_width_9;
  logic [15:0] phase_9;

  always_ff @(posedge clk) begin
    own_width_9 <= width_out;
    phase_9 <= phase_8 + slot_phase + slot_start;
  end

  assign width_delayed = own_width_9;

  // Multiply coefficients by tap width bytes
  logic [23:0] width_low_10 [1:DPD_DEPTH];
  logic [23:0] width_high_10 [1:DPD_DEPTH];
  logic [23:0] phase_low_10 [1:DPD_DEPTH];
  logic [23:0] phase_high_10 [1:DPD_DEPTH];
  logic [15:0] own_width_10;
  logic [15:0] phase_10;

  for (genvar j = 1; j <= DPD_DEPTH; j++) begin : g_tap
    logic [15:0]        tap_width;
    logic signed [24:0] width_low;
    logic signed [24:0] width_high;
    logic signed [24:0] phase_low;
    logic signed [24:0] phase_high;

    assign tap_width = history[tap_delay(j)+1][tap_lane(j)];
    assign width_low = $signed(width_coefficient[j]) * $signed({1'b0, tap_width[7:0]});
    assign width_high = $signed(width_coefficient[j]) * $signed({1'b0, tap_width[15:8]});
    assign phase_low = $signed(phase_coefficient[j]) * $signed({1'b0, tap_width[7:0]});
    assign phase_high = $signed(phase_coefficient[j]) * $signed({1'b0, tap_width[15:8]});

    always_ff @(posedge clk) begin
      width_low_10[j] <= width_low[23:0];
      width_high_10[j] <= width_high[23:0];
      phase_low_10[j] <= phase_low[23:0];
      phase_high_10[j] <= phase_high[23:0];
    end
  end

  always_ff @(posedge clk) begin
    own_width_10 <= own_width_9;
    phase_10 <= phase_9;
  end

  // Sum taps
  // The phase sum is kept modulo 2^31 because only its bits 30:15 reach the output.
  logic signed [34:0] width_tap_sum;
  logic [30:0]        phase_tap_sum;
  logic signed [19:0] width_correction_11;
  logic [15:0]        phase_correction_11;
  logic [15:0]        own_width_11;
  logic [15:0]        phase_11;

  always_comb begin
    width_tap_sum = '0;
    phase_tap_sum = '0;
    for (int j = 1; j <= DPD_DEPTH; j++) begin
      width_tap_sum = width_tap_sum + {{11{width_low_10[j][23]}}, width_low_10[j]} + {{3{width_high_10[j][23]}}, width_high_10[j], 8'b0};
      phase_tap_sum = phase_tap_sum + {{7{phase_low_10[j][23]}}, phase_low_10[j]} + {phase_high_10[j][22:0], 8'b0};
    end
  end

  always_ff @(posedge clk) begin
    width_correction_11 <= width_tap_sum[34:15];
    phase_correction_11 <= phase_tap_sum[30:15];
    own_width_11 <= own_width_10;
    phase_11 <= phase_10;
  end

  // Apply correction into the output register
  logic signed [20:0] corrected_sum;

  assign corrected_sum = $signed({5'b0, own_width_11}) + width_correction_11;

  always_ff @(posedge clk) begin
    if (corrected_sum[20]) begin
      width <= '0;
    end else if (corrected_sum > 21'sd32768) begin
      width <= 16'd32768;
    end else begin
      width <= corrected_sum[15:0];
    end
    corr <= phase_11 + phase_correction_11;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_out <= '0;
      out_valid <= 1'b0;
    end else begin
      level_out <= level_pipe[11];
      out_valid <= valid_pipe[11];
    end
  end

endmodule
