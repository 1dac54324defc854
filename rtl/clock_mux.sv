// Clock root mux

module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverted select.
  // scan_mode is static in every mode, so the select never switches under a running clock.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
