// Regional clock gates of clk_dp

module gating_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_mode,
  input  logic       iq_tx_on,
  input  logic       s_tx_on,
  input  logic       lut_open,
  input  logic       capture_busy,
  output logic       gclk_front,
  output logic       gclk_level,
  output logic [3:0] gclk_lane,
  output logic       gclk_capture,
  output logic       tx_active,
  output logic       tx_active_q
);

  localparam logic [6:0] DRAIN_CYCLES = 7'd64;

  logic [6:0] drain_count;
  logic       draining;
  logic       enable_front;
  logic       enable_level;
  logic [3:0] enable_lane;
  logic       lut_open_1;
  logic       enable_capture;

  // Count the drain after the transmit window closes.
  // draining mirrors a non-zero count in its own flop to keep the enables short.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      draining <= 1'b0;
    end else if (s_tx_on) begin
      drain_count <= DRAIN_CYCLES;
      draining <= 1'b1;
    end else if (draining) begin
      drain_count <= drain_count - 7'd1;
      draining <= drain_count != 7'd1;
    end
  end

  assign tx_active = s_tx_on | draining;

  // Register the status copy that hclk synchronizes
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_active_q <= 1'b0;
    end else begin
      tx_active_q <= tx_active;
    end
  end

  // Register the enables in leaf flops on the trunk.
  // iq_tx_on is taken from the port, so the gates pass the edge right after
  // the input register takes the first sample of a burst.
  // A LUT commit opens the lane gates for two edges: the lanes register the
  // write request at the first and write the bank at the second.
  always_ff @(posedge clk) begin
    enable_front <= iq_tx_on | tx_active | rst;
    enable_level <= iq_tx_on | tx_active | rst;
    lut_open_1 <= lut_open;
    enable_lane[0] <= iq_tx_on | tx_active | lut_open | lut_open_1 | rst;
    enable_lane[1] <= iq_tx_on | tx_active | lut_open | lut_open_1 | rst;
    enable_lane[2] <= iq_tx_on | tx_active | lut_open | lut_open_1 | rst;
    enable_lane[3] <= iq_tx_on | tx_active | lut_open | lut_open_1 | rst;
    enable_capture <= capture_busy | rst;
  end

  // Regional gates
  clock_gate u_gate_front (
    .clk       (clk),
    .enable    (enable_front),
    .scan_mode (scan_mode),
    .gclk      (gclk_front)
  );

  clock_gate u_gate_level (
    .clk       (clk),
    .enable    (enable_level),
    .scan_mode (scan_mode),
    .gclk      (gclk_level)
  );

  clock_gate u_gate_lane0 (
    .clk       (clk),
    .enable    (enable_lane[0]),
    .scan_mode (scan_mode),
    .gclk      (gclk_lane[0])
  );

  clock_gate u_gate_lane1 (
    .clk       (clk),
    .enable    (enable_lane[1]),
    .scan_mode (scan_mode),
    .gclk      (gclk_lane[1])
  );

  clock_gate u_gate_lane2 (
    .clk       (clk),
    .enable    (enable_lane[2]),
    .scan_mode (scan_mode),
    .gclk      (gclk_lane[2])
  );

  clock_gate u_gate_lane3 (
    .clk       (clk),
    .enable    (enable_lane[3]),
    .scan_mode (scan_mode),
    .gclk      (gclk_lane[3])
  );

  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (enable_capture),
    .scan_mode (scan_mode),
    .gclk      (gclk_capture)
  );

endmodule
