// Polar conversion CORDIC

module polar_cordic (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    input  logic        in_valid,
    input  logic        in_first,
    output logic [16:0] env,
    output logic [15:0] phase,
    output logic        out_valid,
    output logic        out_first
);

    localparam int STAGES = 10;
    localparam int ROTATIONS = 8;

    // Arctangent table, 2^20 per turn
    localparam logic [19:0] ATAN [16] = '{
        20'd131072, 20'd77376, 20'd40884, 20'd20753,
        20'd10417,  20'd5213,  20'd2607,  20'd1304,
        20'd652,    20'd326,   20'd163,   20'd81,
        20'd41,     20'd20,    20'd10,    20'd5
    };

    // Gain correction, 2^15 / K rounded
    localparam logic [14:0] GAIN = 15'd19898;

    // Signed widths of y after the first rotation of each stage and after the
    // stage, which hold every value that a 16-bit I and Q can give
    localparam int MID_WIDTH [ROTATIONS] = '{18, 17, 16, 14, 12, 10, 8, 6};
    localparam int OUT_WIDTH [ROTATIONS-1] = '{18, 16, 15, 13, 11, 9, 7};

    // x never goes negative and stays below 305250, so it is held in 19 bits
    // unsigned. Each stage's two rotation directions are registered and
    // applied to z one stage later, which keeps the angle sums off the x and
    // y carry chains. z starts at the fold angle plus the rounding offset of
    // the final shift, so the phase is its top 16 bits.
    logic [18:0]        x [1:ROTATIONS];
    logic signed [19:0] y [1:ROTATIONS-1];
    logic [19:0]        z [2:ROTATIONS];
    logic [1:0]         turn [1:ROTATIONS];

    logic [STAGES-1:0] valid_pipe;
    logic [STAGES-1:0] first_pipe;

    // Carry the flags
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
            first_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
            first_pipe <= {first_pipe[STAGES-2:0], in_first};
        end
    end

    assign out_valid = valid_pipe[STAGES-1];
    assign out_first = first_pipe[STAGES-1];

    // Fold into the right half plane
    logic [16:0]        fold_i;
    logic signed [17:0] fold_q;
    logic               left_half;
    logic               left_half_delayed;

    always_ff @(posedge clk) begin
        left_half <= in_i[15];
        if (in_i[15]) begin
            fold_i <= 17'(-18'(signed'(in_i)));
            fold_q <= -18'(signed'(in_q));
        end else begin
            fold_i <= 17'(in_i);
            fold_q <= 18'(signed'(in_q));
        end
    end

    // Rotate twice per stage
    for (genvar stage = 0; stage < ROTATIONS; stage++) begin : g_stage
        localparam int FIRST = 2 * stage;
        localparam int SECOND = 2 * stage + 1;

        localparam int MID = MID_WIDTH[stage];

        logic signed [19:0] x_in;
        logic signed [19:0] y_in;
        logic signed [19:0] x_mid;
        logic signed [19:0] y_sum;
        logic signed [19:0] y_mid;
        logic signed [19:0] x_out;
        logic signed [19:0] y_out;

        if (stage == 0) begin : g_scale
            assign x_in = {1'b0, fold_i, 2'b00};
            assign y_in = {fold_q, 2'b00};
        end else begin : g_chain
            assign x_in = {1'b0, x[stage]};
            assign y_in = y[stage];
        end

        always_comb begin
            if (!y_in[19]) begin
                x_mid = x_in + (y_in >>> FIRST);
                y_sum = y_in - (x_in >>> FIRST);
            end else begin
                x_mid = x_in - (y_in >>> FIRST);
                y_sum = y_in + (x_in >>> FIRST);
            end
            y_mid = 20'(signed'(y_sum[MID-1:0]));
            if (!y_mid[19]) begin
                x_out = x_mid + (y_mid >>> SECOND);
                y_out = y_mid - (x_mid >>> SECOND);
            end else begin
                x_out = x_mid - (y_mid >>> SECOND);
                y_out = y_mid + (x_mid >>> SECOND);
            end
        end

        always_ff @(posedge clk) begin
            x[stage+1] <= x_out[18:0];
            turn[stage+1] <= {y_mid[19], y_in[19]};
        end

        // Keep y in the bits that it can reach, and drop it after the last rotation
        if (stage < ROTATIONS - 1) begin : g_keep_y
            localparam int OUT = OUT_WIDTH[stage];

            logic signed [OUT-1:0] y_kept;

            always_ff @(posedge clk) begin
                y_kept <= y_out[OUT-1:0];
            end

            assign y[stage+1] = 20'(y_kept);
        end

        // Apply the previous stage's two angles
        if (stage == 0) begin : g_angle_wait
            always_ff @(posedge clk) begin
                left_half_delayed <= left_half;
            end
        end else begin : g_angle
            localparam int EARLIER = 2 * stage - 2;
            localparam int LATER = 2 * stage - 1;
            localparam logic [19:0] BOTH = ATAN[EARLIER] + ATAN[LATER];
            localparam logic [19:0] APART = ATAN[EARLIER] - ATAN[LATER];

            logic [19:0] angle;
            logic [19:0] z_in;

            always_comb begin
                case (turn[stage])
                    2'b00: angle = BOTH;
                    2'b10: angle = APART;
                    2'b01: angle = -APART;
                    default: angle = -BOTH;
                endcase
            end

            if (stage == 1) begin : g_start
                assign z_in = {left_half_delayed, 19'd8};
            end else begin : g_sum
                assign z_in = z[stage];
            end

            always_ff @(posedge clk) begin
                z[stage+1] <= z_in + angle;
            end
        end
    end

    // Correct the gain
    // Only inputs beyond the unit circle, on the diagonals, reach the clamp.
    logic [33:0] product;
    logic [16:0] envelope;

    assign product = x[ROTATIONS] * GAIN;
    assign envelope = (product[33:32] != 2'b00) ? 17'h1ffff : product[31:15];

    // Apply the last two angles
    localparam logic [19:0] LAST_BOTH = ATAN[14] + ATAN[15];
    localparam logic [19:0] LAST_APART = ATAN[14] - ATAN[15];

    logic [19:0] angle_last;
    logic [19:0] z_last;

    always_comb begin
        case (turn[ROTATIONS])
            2'b00: angle_last = LAST_BOTH;
            2'b10: angle_last = LAST_APART;
            2'b01: angle_last = -LAST_APART;
            default: angle_last = -LAST_BOTH;
        endcase
    end

    assign z_last = z[ROTATIONS] + angle_last;

    always_ff @(posedge clk) begin
        env <= envelope;
        phase <= z_last[19:4];
    end

endmodule
