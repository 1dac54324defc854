// Carrier phase accumulator

module carrier_nco (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_first,
    input  logic [31:0] fcw,
    output logic [63:0] slot_start
);

    // Only the first flag is delayed, and the accumulator sits at the end.
    // The start phases join the lanes' own phase at their ninth stage.
    localparam int DELAY = 9;

    logic [DELAY-1:0] first_pipe;

    // Delay the first flag
    always_ff @(posedge clk) begin
        if (rst) begin
            first_pipe <= '0;
        end else begin
            first_pipe <= {first_pipe[DELAY-2:0], in_first};
        end
    end

    // Register the step beside the accumulator
    // NCO_FCW is written only while the transmitter is off, so the extra
    // register only delays a new value that no sample uses yet.
    logic [31:0] step;
    logic [31:0] step_double;
    logic [31:0] step_triple;

    always_ff @(posedge clk) begin
        step <= fcw;
        step_double <= {fcw[30:0], 1'b0};
        step_triple <= fcw + {fcw[30:0], 1'b0};
    end

    // Advance four slots per sample
    // The accumulator moves in steps of 4 * fcw from 0, so its two low bits
    // are always 0 and are not stored.
    logic [31:2] accumulator;

    always_ff @(posedge clk) begin
        if (first_pipe[DELAY-1]) begin
            accumulator <= '0;
        end else begin
            accumulator <= accumulator + step[29:0];
        end
    end

    // Offset each slot's start phase
    logic [31:0] slot_0;
    logic [31:0] slot_1;
    logic [31:0] slot_2;
    logic [31:0] slot_3;

    assign slot_0 = {accumulator, 2'b00};
    assign slot_1 = slot_0 + step;
    assign slot_2 = slot_0 + step_double;
    assign slot_3 = slot_0 + step_triple;

    always_ff @(posedge clk) begin
        slot_start[15:0] <= slot_0[31:16];
        slot_start[31:16] <= slot_1[31:16];
        slot_start[47:32] <= slot_2[31:16];
        slot_start[63:48] <= slot_3[31:16];
    end

endmodule
