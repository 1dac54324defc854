// Noise-shaped supply level selector

module level_selector (
    input  logic               clk,
    input  logic               rst,
    input  logic [16:0]        env,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic [3:0]         dwell_min,
    output logic [2:0]         level,
    output logic signed [18:0] fb,
    output logic [16:0]        env_cur,
    output logic [16:0]        env_prev,
    output logic               out_valid,
    output logic               saturated
);

    // Input register
    // Besides the sample, it takes 16 env plus every term of the feedback sum
    // F but 4 e1 and 5 s2, formed in the cycle before, so the loop cycle adds
    // only the newest slot 3 error and slot_term. slot_term is 5 s2 when s2 is
    // the slot sum taken late in that cycle, else 0. The envelope counts as 0
    // in an invalid sample, so no unknown envelope after reset enters the sum.
    logic [16:0]        env_in;
    logic signed [17:0] step;
    logic               valid_in;
    logic               first_in;
    logic signed [24:0] partial;
    logic signed [21:0] slot_term;
    logic signed [24:0] partial_next;
    logic signed [21:0] slot_term_next;

    // Take the step from the previous envelope, 0 after an invalid sample
    always_ff @(posedge clk) begin
        env_in <= env;
        step <= valid_in ? signed'({1'b0, env_in}) - signed'({1'b0, env}) : 18'sd0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_in <= 1'b0;
            first_in <= 1'b0;
            partial <= 25'sd0;
            slot_term <= 22'sd0;
        end else begin
            valid_in <= in_valid;
            first_in <= in_first;
            partial <= partial_next;
            slot_term <= slot_term_next;
        end
    end

    // Loop state
    // error_1 is the slot 3 error and fb_1 the feedback of the last valid
    // sample. slot_sum_1 and slot_sum_2 are the slot 0 to 2 error sums of the
    // last valid samples whose sums are known.
    logic signed [16:0] error_1;
    logic signed [18:0] fb_1;
    logic signed [18:0] slot_sum_1;
    logic signed [18:0] slot_sum_2;
    logic [2:0]         level_now;
    logic [3:0]         count;

    // Sum the envelope and the feedback
    // |fb| stays within 122,882, so v and the offsets fit 20 bits. The three
    // operands pass one carry-save row, shared by v, by its offsets against
    // the held level's base and the saturation points, by the feedback and by
    // the slot values, so that the decision only drives the final selects.
    localparam logic signed [24:0] SPAN_16 = 25'sd262128;
    localparam logic signed [24:0] TOP_32 = 25'sd2097120;
    localparam logic signed [24:0] HIGH_32 = 25'sd1572896;

    logic signed [24:0] newest_16;
    logic signed [24:0] slot_16;
    logic signed [24:0] save_sum;
    logic signed [24:0] save_carry;
    logic signed [24:0] held_base_16;
    logic signed [24:0] held_base_32;
    logic signed [24:0] sum_16;
    logic signed [24:0] held_offset_16;
    logic signed [24:0] held_excess_16;
    logic signed [24:0] top_excess_32;
    logic signed [24:0] held_low_32;
    logic signed [24:0] held_high_32;
    logic signed [19:0] sum;
    logic signed [19:0] held_offset;
    logic signed [19:0] held_excess;
    logic signed [19:0] top_excess;
    logic signed [19:0] held_low;
    logic signed [19:0] held_high;

    assign newest_16 = 25'(error_1) <<< 2;
    assign slot_16 = 25'(slot_term);
    assign save_sum = partial ^ slot_16 ^ newest_16;
    assign save_carry = ((partial & slot_16) | (partial & newest_16) | (slot_16 & newest_16)) <<< 1;
    assign held_base_16 = {4'b0000, level_now, 18'd0};
    assign held_base_32 = {3'b000, level_now, 19'd0};
    assign sum_16 = save_sum + save_carry;
    assign held_offset_16 = save_sum + save_carry - held_base_16;
    assign held_excess_16 = save_sum + save_carry - held_base_16 - SPAN_16;
    assign top_excess_32 = save_sum + save_carry - TOP_32;
    assign held_low_32 = save_sum + save_carry - held_base_32;
    assign held_high_32 = save_sum + save_carry + HIGH_32 - held_base_32;
    assign sum = 20'(sum_16 >>> 4);
    assign held_offset = 20'(held_offset_16 >>> 4);
    assign held_excess = 20'(held_excess_16 >>> 4);
    assign top_excess = 20'(top_excess_32 >>> 5);
    assign held_low = 20'(held_low_32 >>> 5);
    assign held_high = 20'(held_high_32 >>> 5);

    // Pick the candidate level
    logic [2:0] candidate;

    always_comb begin
        if (!valid_in || sum[19]) begin
            candidate = 3'd0;
        end else if (sum[18:17] != 2'b00) begin
            candidate = 3'd7;
        end else begin
            candidate = sum[16:14];
        end
    end

    // Hold the level for the minimum dwell
    logic dwell_done;
    logic change;

    assign dwell_done = count >= dwell_min;
    assign change = (candidate != level_now) && dwell_done;

    // Saturate the undelivered part of slot 3 for either outcome
    // Only half of what lies beyond the envelope range is counted, so every
    // sum from v below 0 or from 2^17 up is taken in 32nds and shifted by 5.
    // At exactly 2^17 both forms agree.
    localparam logic signed [16:0] ERROR_MIN = 17'h10000;
    localparam logic signed [16:0] ERROR_MAX = 17'h0ffff;

    logic signed [16:0] error_held;
    logic signed [16:0] error_moved;
    logic signed [19:0] sum_half;

    assign sum_half = 20'(sum_16 >>> 5);

    always_comb begin
        if (sum[19]) begin
            error_held = (held_low < -20'sd65536) ? ERROR_MIN : 17'(held_low);
        end else if (held_offset[19]) begin
            error_held = (held_offset < -20'sd65536) ? ERROR_MIN : 17'(held_offset);
        end else if (sum[18:17] != 2'b00) begin
            error_held = (held_high > 20'sd65535) ? ERROR_MAX : 17'(held_high);
        end else if (held_offset[19:14] != 6'd0) begin
            error_held = (held_excess > 20'sd65535) ? ERROR_MAX : 17'(held_excess);
        end else begin
            error_held = 17'sd0;
        end
    end

    always_comb begin
        if (sum[19]) begin
            error_moved = (sum_half < -20'sd65536) ? ERROR_MIN : 17'(sum_half);
        end else if (sum[18:17] != 2'b00) begin
            error_moved = (top_excess > 20'sd65535) ? ERROR_MAX : 17'(top_excess);
        end else begin
            error_moved = 17'sd0;
        end
    end

    // Take the feedback and the slot values
    // Slot k lies (3 - k) (env_prev - env) / 4 from slot 3, rounded down, and
    // slot 3 is v itself. The slot values are summed from the carry-save row
    // beside v, not from v. Their errors are taken in the next cycle, once
    // the level is known.
    logic [16:0]        env_loop;
    logic               valid_loop;
    logic [16:0]        env_used;
    logic signed [19:0] step_3;
    logic signed [19:0] offset [0:2];
    logic signed [24:0] slot_sum_16 [0:2];
    logic signed [24:0] feedback_16;
    logic signed [18:0] feedback;
    logic signed [18:0] feedback_loop;
    logic signed [19:0] slot_next [0:2];
    logic signed [19:0] slot_loop [0:2];

    assign env_used = valid_in ? env_in : 17'd0;
    assign step_3 = (20'(step) <<< 1) + 20'(step);
    assign offset[0] = step_3 >>> 2;
    assign offset[1] = 20'(step >>> 1);
    assign offset[2] = 20'(step >>> 2);
    assign feedback_16 = save_sum + save_carry - signed'({4'b0000, env_used, 4'd0});
    assign feedback = 19'(feedback_16 >>> 4);

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            slot_sum_16[k] = save_sum + save_carry + (25'(offset[k]) <<< 4);
            slot_next[k] = 20'(slot_sum_16[k] >>> 4);
        end
    end

    always_ff @(posedge clk) begin
        env_loop <= env_in;
        feedback_loop <= feedback;
        for (int k = 0; k < 3; k++) begin
            slot_loop[k] <= slot_next[k];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_loop <= 1'b0;
        end else begin
            valid_loop <= valid_in;
        end
    end

    // Saturate the undelivered part of the last sample's slots 0 to 2
    // level_now still holds that sample's level in this cycle. A slot value
    // beyond the envelope range is first halved towards it. Only the top six
    // bits meet the level, so the compares use them alone. A slot above the
    // span gives its offset and a flag, and the 16383 that the residual
    // delivers is taken off once for all flagged slots.
    logic signed [19:0] slot_value [0:2];
    logic signed [6:0]  slot_top [0:2];
    logic [13:0]        slot_low [0:2];
    logic signed [17:0] slot_raw [0:2];
    logic               slot_above [0:2];
    logic [1:0]         above_count;
    logic signed [18:0] above_sum;
    logic signed [18:0] slot_sum_new;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (slot_loop[k][19]) begin
                slot_value[k] = slot_loop[k] >>> 1;
            end else if (slot_loop[k][18:17] != 2'b00) begin
                slot_value[k] = (slot_loop[k] >>> 1) + 20'sd65536;
            end else begin
                slot_value[k] = slot_loop[k];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            slot_top[k] = 7'(signed'(slot_value[k][19:14])) - signed'({4'b0000, level_now});
            slot_low[k] = slot_value[k][13:0];
            slot_above[k] = slot_top[k] > 7'sd0;
            if (slot_top[k] < -7'sd4) begin
                slot_raw[k] = -18'sd65536;
            end else if (slot_top[k] > 7'sd4 || (slot_top[k] == 7'sd4 && slot_low[k] == 14'h3fff)) begin
                slot_raw[k] = 18'sd81918;
            end else if (slot_top[k] != 7'sd0) begin
                slot_raw[k] = {slot_top[k][3:0], slot_low[k]};
            end else begin
                slot_raw[k] = 18'sd0;
            end
        end
    end

    assign above_count = 2'(slot_above[0]) + 2'(slot_above[1]) + 2'(slot_above[2]);
    assign above_sum = 19'(above_count) * 19'sd16383;

    // Compress the three slot errors
    logic signed [21:0] raw_wide [0:2];
    logic signed [21:0] raw_sum;
    logic signed [21:0] raw_carry;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            raw_wide[k] = 22'(slot_raw[k]);
        end
    end

    assign raw_sum = raw_wide[0] ^ raw_wide[1] ^ raw_wide[2];
    assign raw_carry = ((raw_wide[0] & raw_wide[1]) | (raw_wide[0] & raw_wide[2]) | (raw_wide[1] & raw_wide[2])) <<< 1;
    assign slot_sum_new = 19'(raw_sum + raw_carry - 22'(above_sum));

    // Form 5 s from the compressed sum and carry
    // The sum, the carry, both shifted by two and the span constant for the
    // flagged slots pass three more carry-save rows and a single final adder,
    // because this cycle closes the loop that feeds each sample's slot errors
    // to the sample after next.
    logic signed [21:0] above_five;
    logic signed [21:0] sum_four;
    logic signed [21:0] carry_four;
    logic signed [21:0] five_sum_1;
    logic signed [21:0] five_carry_1;
    logic signed [21:0] five_sum_2;
    logic signed [21:0] five_carry_2;
    logic signed [21:0] five_sum_3;
    logic signed [21:0] five_carry_3;
    logic signed [21:0] slot_five;

    always_comb begin
        case (above_count)
            2'd0: above_five = 22'sd0;
            2'd1: above_five = -22'sd81915;
            2'd2: above_five = -22'sd163830;
            default: above_five = -22'sd245745;
        endcase
    end

    assign sum_four = raw_sum <<< 2;
    assign carry_four = raw_carry <<< 2;
    assign five_sum_1 = raw_sum ^ raw_carry ^ sum_four;
    assign five_carry_1 = ((raw_sum & raw_carry) | (raw_sum & sum_four) | (raw_carry & sum_four)) <<< 1;
    assign five_sum_2 = five_sum_1 ^ five_carry_1 ^ carry_four;
    assign five_carry_2 = ((five_sum_1 & five_carry_1) | (five_sum_1 & carry_four) | (five_carry_1 & carry_four)) <<< 1;
    assign five_sum_3 = five_sum_2 ^ five_carry_2 ^ above_five;
    assign five_carry_3 = ((five_sum_2 & five_carry_2) | (five_sum_2 & above_five) | (five_carry_2 & above_five)) <<< 1;
    assign slot_five = five_sum_3 + five_carry_3;

    // Advance the partial sum to the next sample
    // After a valid sample the terms of F other than 4 e1 grow by
    // e1 + 5 s1 - 4 s2 - 4 fb1 of the state before it, and slot_term joins
    // partial; after an invalid one they stay. When the last sample was valid,
    // its s1 is the sum taken in this cycle, and 5 s1 goes to slot_term. A
    // burst start on either sample clears the state.
    logic               clear_next;
    logic               advance;
    logic [16:0]        env_next;
    logic signed [18:0] state_sum_1;
    logic signed [18:0] state_sum_2;

    assign clear_next = in_first || first_in;
    assign advance = valid_in && !clear_next;
    assign env_next = in_valid ? env : 17'd0;
    assign state_sum_1 = valid_loop ? 19'sd0 : slot_sum_1;
    assign state_sum_2 = valid_loop ? slot_sum_1 : slot_sum_2;

    always_comb begin
        if (clear_next) begin
            partial_next = signed'({4'b0000, env_next, 4'd0});
        end else if (advance) begin
            partial_next = signed'({4'b0000, env_next, 4'd0}) + partial - signed'({4'b0000, env_used, 4'd0})
                           + 25'(error_1) + 25'(slot_term) + (25'(state_sum_1) <<< 2) + 25'(state_sum_1)
                           - (25'(state_sum_2) <<< 2) - (25'(fb_1) <<< 2);
        end else begin
            partial_next = signed'({4'b0000, env_next, 4'd0}) + partial - signed'({4'b0000, env_used, 4'd0});
        end
    end

    always_comb begin
        if (clear_next) begin
            slot_term_next = 22'sd0;
        end else if (!valid_in) begin
            slot_term_next = slot_term;
        end else if (valid_loop) begin
            slot_term_next = slot_five;
        end else begin
            slot_term_next = 22'sd0;
        end
    end

    // Update the loop
    // e1 clears in the cycle before a burst's first sample, which keeps the
    // burst start off the loop's path.
    always_ff @(posedge clk) begin
        if (rst) begin
            error_1 <= 17'sd0;
            fb_1 <= 19'sd0;
            level_now <= 3'd0;
            count <= 4'd15;
        end else begin
            if (in_first) begin
                error_1 <= 17'sd0;
            end else if (valid_in) begin
                error_1 <= change ? error_moved : error_held;
            end
            if (valid_in) begin
                fb_1 <= feedback;
            end else if (first_in) begin
                fb_1 <= 19'sd0;
            end
            if (change) begin
                level_now <= candidate;
                count <= 4'd1;
            end else if (count != 4'd15) begin
                count <= count + 4'd1;
            end
        end
    end

    // Shift in the last sample's slot sum once it is known
    always_ff @(posedge clk) begin
        if (rst || first_in) begin
            slot_sum_1 <= 19'sd0;
            slot_sum_2 <= 19'sd0;
        end else if (valid_loop) begin
            slot_sum_1 <= slot_sum_new;
            slot_sum_2 <= slot_sum_1;
        end
    end

    // Register the output
    always_ff @(posedge clk) begin
        env_cur <= env_loop;
        env_prev <= out_valid ? env_cur : env_loop;
        fb <= feedback_loop;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            level <= 3'd0;
            out_valid <= 1'b0;
        end else begin
            level <= level_now;
            out_valid <= valid_loop;
        end
    end

    // Mark a saturated sample
    // The mark is taken behind the loop, from the registered slot 0 value,
    // envelope and feedback and then the output level, so that no net of the
    // decision loop gains a load. A slot counts when the clamp of its c acts,
    // that is when t is below -2^16 or above 2^16 + 2^14 - 2. The slot values
    // are monotonic in k, so slots 0 and 3 hold the extremes and slots 1 and
    // 2 never saturate alone. Slot 3's value is v, formed again from the
    // envelope and the feedback over two cycles, the low 15 bits in the first.
    logic signed [19:0] mark_halved [0:1];
    logic signed [5:0]  mark_top;
    logic               mark_ones;
    logic [15:0]        mark_low;
    logic [1:0]         mark_env_high;
    logic signed [3:0]  mark_fb_high;
    logic signed [4:0]  mark_high;
    logic signed [19:0] mark_v;
    logic signed [5:0]  mark_top_v;
    logic               mark_ones_v;
    logic signed [6:0]  mark_offset [0:1];
    logic [1:0]         mark_slot;

    always_ff @(posedge clk) begin
        mark_low <= {1'b0, env_loop[14:0]} + {1'b0, feedback_loop[14:0]};
        mark_env_high <= env_loop[16:15];
        mark_fb_high <= feedback_loop[18:15];
    end

    assign mark_high = 5'(mark_fb_high) + signed'({3'b000, mark_env_high}) + signed'({4'b0000, mark_low[15]});
    assign mark_v = {mark_high, mark_low[14:0]};

    // Halve what lies beyond the envelope range, as for the slot errors
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            logic signed [19:0] value;
            value = (k == 0) ? slot_loop[0] : mark_v;
            if (value[19]) begin
                mark_halved[k] = value >>> 1;
            end else if (value[18:17] != 2'b00) begin
                mark_halved[k] = (value >>> 1) + 20'sd65536;
            end else begin
                mark_halved[k] = value;
            end
        end
    end

    always_ff @(posedge clk) begin
        mark_top <= mark_halved[0][19:14];
        mark_ones <= &mark_halved[0][13:0];
    end

    assign mark_top_v = mark_halved[1][19:14];
    assign mark_ones_v = &mark_halved[1][13:0];

    // Compare with the level of the same sample, now in the output register
    always_comb begin
        for (int k = 0; k < 2; k++) begin
            logic signed [5:0] top;
            logic              ones;
            top = (k == 0) ? mark_top : mark_top_v;
            ones = (k == 0) ? mark_ones : mark_ones_v;
            mark_offset[k] = 7'(top) - signed'({4'b0000, level});
            mark_slot[k] = (mark_offset[k] < -7'sd4) || (mark_offset[k] > 7'sd4) || (mark_offset[k] == 7'sd4 && ones);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            saturated <= 1'b0;
        end else begin
            saturated <= out_valid && (mark_slot != 2'd0);
        end
    end

endmodule
