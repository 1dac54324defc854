// Slot phase interpolation

module phase_align (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] phase,
    input  logic        in_valid,
    output logic [63:0] slot_phase
);

    // The sample is delayed as it arrives, and the previous phase and the
    // step are formed only in the last two stages, which keeps the delay
    // line at 17 bits wide. The slot phases join the lanes' own phase at
    // their ninth stage.
    localparam int DELAY = 9;

    logic [15:0]      phase_pipe [DELAY];
    logic [DELAY-1:0] valid_pipe;

    // Delay the sample
    always_ff @(posedge clk) begin
        phase_pipe[0] <= phase;
        for (int stage = 1; stage < DELAY; stage++) begin
            phase_pipe[stage] <= phase_pipe[stage-1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[DELAY-2:0], in_valid};
        end
    end

    // Find the previous phase and the step
    logic [15:0]        phase_now;
    logic               valid_now;
    logic [15:0]        phase_before;
    logic signed [15:0] step;
    logic [15:0]        phase_start;

    assign phase_start = valid_now ? phase_now : phase_pipe[DELAY-1];

    always_ff @(posedge clk) begin
        phase_now <= phase_pipe[DELAY-1];
        phase_before <= phase_start;
        step <= phase_pipe[DELAY-1] - phase_start;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_now <= 1'b0;
        end else begin
            valid_now <= valid_pipe[DELAY-1];
        end
    end

    // Interpolate across the four slots
    logic signed [17:0] step_three;

    assign step_three = 18'(step) + (18'(step) <<< 1);

    always_ff @(posedge clk) begin
        slot_phase[15:0] <= phase_before + 16'(step >>> 2);
        slot_phase[31:16] <= phase_before + 16'(step >>> 1);
        slot_phase[47:32] <= phase_before + 16'(step_three >>> 2);
        slot_phase[63:48] <= phase_now;
    end

endmodule
