// Observation sample capture

module obs_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        hrst,
  input  logic        scan_mode,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        obs_valid,
  input  logic        arm_toggle,
  output logic        ack_seq,
  output logic        done_toggle,
  output logic        done_seq,
  input  logic        hclk,
  input  logic        read_enable,
  input  logic [6:0]  read_word,
  output logic [63:0] read_data
);

  logic        link_rst;
  logic        arm_sync;
  logic        start;
  logic        running;
  logic [7:0]  count;
  logic        enable_obs;
  logic        gclk;
  logic        sample_valid;
  logic [31:0] sample;
  logic        write_enable;
  logic [6:0]  write_word;
  logic        write_high;
  logic [31:0] write_sample;

  // Either domain's reset stops a capture and returns the receiver to idle
  assign link_rst = rst | hrst;

  bit_sync u_arm_sync (
    .clk (clk),
    .d   (arm_toggle),
    .q   (arm_sync)
  );

  assign start = (arm_sync != ack_seq) & ~link_rst;

  // Open the clk_obs gate while armed or running, and in reset
  always_ff @(posedge clk) begin
    enable_obs <= start | running | rst;
  end

  clock_gate u_gate_obs (
    .clk       (clk),
    .enable    (enable_obs),
    .scan_mode (scan_mode),
    .gclk      (gclk)
  );

  // Input register.
  // The valid bit is on the ungated clock and is set only for an edge that the
  // gate passed, so a sample held over from a closed gate is never counted.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= obs_valid & enable_obs;
    end
  end

  always_ff @(posedge gclk) begin
    sample <= {obs_q, obs_i};
  end

  // Count 256 valid samples from the latest arm
  always_ff @(posedge clk) begin
    if (link_rst) begin
      ack_seq <= arm_sync;
      running <= 1'b0;
      count <= '0;
      done_toggle <= 1'b0;
      done_seq <= 1'b0;
    end else begin
      ack_seq <= arm_sync;
      if (start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running && sample_valid) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          running <= 1'b0;
          done_toggle <= ~done_toggle;
          done_seq <= ack_seq;
        end
      end
    end
  end

  // Stage each taken sample for the write
  always_ff @(posedge gclk) begin
    if (link_rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= running & sample_valid & ~start;
    end
    write_word <= count[7:1];
    write_high <= count[0];
    write_sample <= sample;
  end

  // Two samples per word, selected by the write mask
  capture_ram u_ram (
    .rclk      (hclk),
    .wclk      (gclk),
    .rdata_out (read_data),
    .wen_in    (write_enable & ~scan_mode),
    .ren_in    (read_enable & ~scan_mode),
    .raddr_in  (read_word),
    .waddr_in  (write_word),
    .wdata_in  ({write_sample, write_sample}),
    .wmask_in  ({{32{write_high}}, {32{~write_high}}})
  );

endmodule
