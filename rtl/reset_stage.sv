// Reset entry into one clock domain

module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_sync_n;
  logic delay1;
  logic delay2;

  // Feed the port straight to the synchronizer
  // A gate on the asynchronous reset delayed its release by one edge in
  // simulation, and the tester holds the reset ports high in scan mode anyway.
  reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Delay the release by two more edges
  always_ff @(posedge clk) begin
    delay1 <= ~rst_sync_n;
    delay2 <= delay1;
  end

  // The delay flops sit in scan chains, so mask them in scan mode
  assign rst = delay2 & ~scan_mode;

endmodule
