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
    output logic               out_valid
);

    // Register the input
    logic [16:0] env_in;
    logic        valid_in;
    logic        first_in;

    always_ff @(posedge clk) begin
        env_in <= env;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_in <= 1'b0;
            first_in <= 1'b0;
        end else begin
            valid_in <= in_valid;
            first_in <= in_first;
        end
    end

    // Loop state
    logic signed [16:0] error_1;
    logic signed [16:0] error_2;
    logic [2:0]         level_now;
    logic [3:0]         count;

    // Clear the error terms at the start of a burst
    logic signed [19:0] term_1;
    logic signed [19:0] term_2;
    logic signed [19:0] envelope;

    // Drop to first order once the dwell can clip
    // The second-order loop winds up on the dwell's clipping error from a
    // dwell of 2 on, so the error is fed back once and e2 is left out.
    logic second_order;

    assign second_order = dwell_min < 4'd2;
    assign term_1 = first_in ? 20'sd0 : second_order ? 20'(error_1) <<< 1 : 20'(error_1);
    assign term_2 = (first_in || !second_order) ? 20'sd0 : 20'(error_2);
    assign envelope = {3'b000, env_in};

    // Sum the envelope and the feedback
    // The sum is also formed against the held level's base and against the
    // saturation points in parallel, so the decision only drives the final
    // selects.
    logic signed [19:0] sum;
    logic signed [19:0] held_offset;
    logic signed [19:0] held_excess;
    logic signed [19:0] top_excess;
    logic signed [18:0] feedback;

    assign sum = envelope + term_1 - term_2;
    assign held_offset = envelope + term_1 - term_2 - {3'b000, level_now, 14'd0};
    assign held_excess = envelope + term_1 - term_2 - {3'b000, level_now, 14'd0} - 20'sd16383;
    assign top_excess = envelope + term_1 - term_2 - 20'sd131071;
    assign feedback = 19'(term_1 - term_2);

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

    // Saturate the undelivered part for either outcome
    localparam logic signed [16:0] ERROR_MIN = 17'h10000;
    localparam logic signed [16:0] ERROR_MAX = 17'h0ffff;

    logic signed [16:0] error_held;
    logic signed [16:0] error_moved;

    always_comb begin
        if (held_offset[19]) begin
            error_held = (held_offset < -20'sd65536) ? ERROR_MIN : 17'(held_offset);
        end else if (held_offset[19:14] != 6'd0) begin
            error_held = (held_excess > 20'sd65535) ? ERROR_MAX : 17'(held_excess);
        end else begin
            error_held = 17'sd0;
        end
    end

    always_comb begin
        if (sum[19]) begin
            error_moved = (sum < -20'sd65536) ? ERROR_MIN : 17'(sum);
        end else if (sum[18:17] != 2'b00) begin
            error_moved = (top_excess > 20'sd65535) ? ERROR_MAX : 17'(top_excess);
        end else begin
            error_moved = 17'sd0;
        end
    end

    // Update the loop
    always_ff @(posedge clk) begin
        if (rst) begin
            error_1 <= 17'sd0;
            error_2 <= 17'sd0;
            level_now <= 3'd0;
            count <= 4'd15;
        end else begin
            if (valid_in) begin
                error_1 <= change ? error_moved : error_held;
                error_2 <= first_in ? 17'sd0 : error_1;
            end else if (first_in) begin
                error_1 <= 17'sd0;
                error_2 <= 17'sd0;
            end
            if (change) begin
                level_now <= candidate;
                count <= 4'd1;
            end else if (count != 4'd15) begin
                count <= count + 4'd1;
            end
        end
    end

    // Keep the sample beside its decision
    logic [16:0]        env_loop;
    logic signed [18:0] feedback_loop;
    logic               valid_loop;

    always_ff @(posedge clk) begin
        env_loop <= env_in;
        feedback_loop <= feedback;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_loop <= 1'b0;
        end else begin
            valid_loop <= valid_in;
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

endmodule
