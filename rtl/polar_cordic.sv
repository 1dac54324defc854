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

    // x never goes negative and stays below 305250, so it is held in 19 bits
    // unsigned. z starts at the fold angle plus the rounding offset of the
    // final shift, so the phase is its top 16 bits.
    logic [18:0]        x [ROTATIONS + 1];
    logic signed [19:0] y [ROTATIONS + 1];
    logic [19:0]        z [ROTATIONS + 1];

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
    logic signed [19:0] wide_i;
    logic signed [19:0] wide_q;

    assign wide_i = {{2{in_i[15]}}, in_i, 2'b00};
    assign wide_q = {{2{in_q[15]}}, in_q, 2'b00};

    always_ff @(posedge clk) begin
        if (in_i[15]) begin
            x[0] <= 19'(-wide_i);
            y[0] <= -wide_q;
            z[0] <= 20'h80008;
        end else begin
            x[0] <= 19'(wide_i);
            y[0] <= wide_q;
            z[0] <= 20'h00008;
        end
    end

    // Rotate twice per stage
    for (genvar stage = 0; stage < ROTATIONS; stage++) begin : g_stage
        localparam int FIRST = 2 * stage;
        localparam int SECOND = 2 * stage + 1;

        logic signed [19:0] x_in;
        logic signed [19:0] x_mid;
        logic signed [19:0] y_mid;
        logic [19:0]        z_mid;
        logic signed [19:0] x_out;
        logic signed [19:0] y_out;
        logic [19:0]        z_out;

        assign x_in = {1'b0, x[stage]};

        always_comb begin
            if (!y[stage][19]) begin
                x_mid = x_in + (y[stage] >>> FIRST);
                y_mid = y[stage] - (x_in >>> FIRST);
                z_mid = z[stage] + ATAN[FIRST];
            end else begin
                x_mid = x_in - (y[stage] >>> FIRST);
                y_mid = y[stage] + (x_in >>> FIRST);
                z_mid = z[stage] - ATAN[FIRST];
            end
            if (!y_mid[19]) begin
                x_out = x_mid + (y_mid >>> SECOND);
                y_out = y_mid - (x_mid >>> SECOND);
                z_out = z_mid + ATAN[SECOND];
            end else begin
                x_out = x_mid - (y_mid >>> SECOND);
                y_out = y_mid + (x_mid >>> SECOND);
                z_out = z_mid - ATAN[SECOND];
            end
        end

        always_ff @(posedge clk) begin
            x[stage+1] <= x_out[18:0];
            y[stage+1] <= y_out;
            z[stage+1] <= z_out;
        end
    end

    // Correct the gain
    // x stays at or below 305250 for every input, so the corrected envelope
    // stays below 92680 and the clamp at 131071 is left out.
    logic [33:0] product;

    assign product = x[ROTATIONS] * GAIN;

    always_ff @(posedge clk) begin
        env <= product[32:16];
        phase <= z[ROTATIONS][19:4];
    end

endmodule
