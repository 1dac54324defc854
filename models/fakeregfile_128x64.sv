// Two-clock 128x64 register file, simulation model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] store [0:127];

  // Write the masked bits on wclk
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      store[waddr_in] <= (store[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data leave on the rclk edge and hold while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= store[raddr_in];
    end
  end

endmodule
