// Transmit sample capture

module tx_capture (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        hrst,
  input  logic        scan_mode,
  input  logic [15:0] s_i,
  input  logic [15:0] s_q,
  input  logic        s_valid,
  input  logic        arm_toggle,
  output logic        busy,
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
  assign busy = start | running;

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
      end else if (running && s_valid) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          running <= 1'b0;
          done_toggle <= ~done_toggle;
          done_seq <= ack_seq;
        end
      end
    end
  end

  // Stage each taken sample on the capture gate.
  // The gate passes every edge at which running is set, and one more after it clears.
  always_ff @(posedge gclk) begin
    if (link_rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= running & s_valid & ~start;
    end
    write_word <= count[7:1];
    write_high <= count[0];
    write_sample <= {s_q, s_i};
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
