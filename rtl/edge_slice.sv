// Edge slice

module edge_slice #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] width,
    input  logic [15:0] corr,
    input  logic [2:0]  level,
    input  logic        in_valid,
    input  logic [15:0] recip,
    output logic        h_early,
    output logic        h_late,
    input  logic        h_next,
    output logic        rise_valid,
    output logic        fall_valid,
    output logic [9:0]  rise_code,
    output logic [9:0]  fall_code,
    output logic [2:0]  level_out
);

  // Carry valid and level
  logic [4:1]      valid_pipe;
  logic [4:1][2:0] level_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      level_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:1], in_valid};
      level_pipe <= {level_pipe[3:1], level};
    end
  end

  // Offset slot start from rise target
  // corr already holds the slot's phase and its carrier start phase.
  logic [15:0] pulse_offset_1;
  logic [15:0] width_1;

  always_ff @(posedge clk) begin
    pulse_offset_1 <= corr + {1'b0, width[15:1]};
    width_1 <= width;
  end

  // Find start state and edge distances
  // Lane 0 of a sample that follows an invalid one starts low, because the invalid slot
  // drove no edges and the slot before it ended low.
  logic [15:0] offset;
  logic [15:0] fall_offset;
  logic        previous_valid;
  logic [16:0] rise_distance_2;
  logic [16:0] fall_distance_2;
  logic        high_2;

  assign offset = pulse_offset_1;
  assign fall_offset = width_1 + ~offset;
  assign previous_valid = (LANE == 0) ? valid_pipe[2] : 1'b1;

  always_ff @(posedge clk) begin
    rise_distance_2 <= 17'h10000 - {1'b0, offset};
    fall_distance_2 <= {1'b0, fall_offset} + 17'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      high_2 <= 1'b0;
    end else begin
      high_2 <= valid_pipe[1] & previous_valid & (offset < width_1);
    end
  end

  // Copy reciprocal next to multipliers
  // The register is written only while no valid sample is in flight, and the copy
  // follows one cycle later, so it never differs from it in a cycle that uses it.
  logic [15:0] reciprocal;

  always_ff @(posedge clk) begin
    reciprocal <= recip;
  end

  // Multiply distances by reciprocal bytes
  logic [24:0] rise_low_product;
  logic [24:0] fall_low_product;
  logic [16:0] rise_low_3;
  logic [24:0] rise_high_3;
  logic [16:0] fall_low_3;
  logic [24:0] fall_high_3;
  logic        rise_first_3;
  logic        fall_first_3;

  assign rise_low_product = rise_distance_2 * reciprocal[7:0];
  assign fall_low_product = fall_distance_2 * reciprocal[7:0];

  always_ff @(posedge clk) begin
    rise_low_3 <= rise_low_product[24:8];
    rise_high_3 <= rise_distance_2 * reciprocal[15:8];
    fall_low_3 <= fall_low_product[24:8];
    fall_high_3 <= fall_distance_2 * reciprocal[15:8];
    rise_first_3 <= rise_distance_2 < fall_distance_2;
    fall_first_3 <= fall_distance_2 < rise_distance_2;
  end

  // Pass start state on, one stage ahead of h_late
  // Lane 3 ends in the state in which lane 0 of the next sample starts, and that sample is
  // one stage behind, so lane 3 reads this copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      h_early <= 1'b0;
    end else begin
      h_early <= high_2;
    end
  end

  // Add halves and saturate codes
  logic [24:0] rise_sum;
  logic [24:0] fall_sum;
  logic [9:0]  rise_code_4;
  logic [9:0]  fall_code_4;
  logic        rise_inside_4;
  logic        fall_inside_4;
  logic        rise_near_4;
  logic        fall_near_4;
  logic        rise_first_4;
  logic        fall_first_4;

  assign rise_sum = rise_high_3 + {8'b0, rise_low_3};
  assign fall_sum = fall_high_3 + {8'b0, fall_low_3};

  always_ff @(posedge clk) begin
    rise_inside_4 <= rise_sum[24:18] == '0;
    fall_inside_4 <= fall_sum[24:18] == '0;
    rise_near_4 <= (rise_sum[24:18] == '0) || (rise_sum[24:8] == 17'h00400);
    fall_near_4 <= (fall_sum[24:18] == '0) || (fall_sum[24:8] == 17'h00400);
    rise_code_4 <= (rise_sum[24:18] == '0) ? rise_sum[17:8] : '1;
    fall_code_4 <= (fall_sum[24:18] == '0) ? fall_sum[17:8] : '1;
    rise_first_4 <= rise_first_3;
    fall_first_4 <= fall_first_3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_late <= 1'b0;
    end else begin
      h_late <= h_early;
    end
  end

  // Choose edges from start and end states
  logic both_edges;
  logic rise_edge;
  logic fall_edge;

  assign both_edges = h_late ? (h_next & fall_first_4 & fall_inside_4 & rise_near_4) : (~h_next & rise_first_4 & rise_inside_4 & fall_near_4);
  assign rise_edge = valid_pipe[4] & ((~h_late & h_next) | both_edges);
  assign fall_edge = valid_pipe[4] & ((h_late & ~h_next) | both_edges);

  // Register frame
  always_ff @(posedge clk) begin
    if (rst) begin
      rise_valid <= 1'b0;
      fall_valid <= 1'b0;
      rise_code <= '0;
      fall_code <= '0;
      level_out <= '0;
    end else begin
      rise_valid <= rise_edge;
      fall_valid <= fall_edge;
      rise_code <= rise_edge ? rise_code_4 : '0;
      fall_code <= fall_edge ? fall_code_4 : '0;
      level_out <= level_pipe[4];
    end
  end

endmodule
