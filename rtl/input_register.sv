// I/Q input register

module input_register (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  input  logic        iq_valid,
  input  logic        iq_tx_on,
  output logic [15:0] s_i,
  output logic [15:0] s_q,
  output logic        s_valid,
  output logic        s_first,
  output logic        s_tx_on
);

  // Drop samples while clk_dp is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      s_i <= '0;
      s_q <= '0;
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_tx_on <= 1'b0;
    end else begin
      s_i <= iq_i;
      s_q <= iq_q;
      s_valid <= iq_valid & iq_tx_on;
      s_first <= iq_tx_on & ~s_tx_on;
      s_tx_on <= iq_tx_on;
    end
  end

endmodule
