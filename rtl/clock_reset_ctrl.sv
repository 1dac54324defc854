// Clock roots and reset entry

module clock_reset_ctrl (
  input  logic clk_dp,
  input  logic clk_obs,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_dp_n,
  input  logic rst_obs_n,
  input  logic hresetn,
  output logic clk_dp_root,
  output logic clk_obs_root,
  output logic hclk_root,
  output logic rst_dp,
  output logic hrst_dp,
  output logic rst_obs,
  output logic hrst_obs,
  output logic hrst,
  output logic rst_dp_hclk,
  output logic rst_obs_hclk
);

  // Clock roots
  clock_mux u_mux_dp (
    .clk       (clk_dp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_dp_root)
  );

  clock_mux u_mux_obs (
    .clk       (clk_obs),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_obs_root)
  );

  clock_mux u_mux_hclk (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_root)
  );

  // rst_dp_n into clk_dp and hclk
  reset_stage u_rst_dp (
    .clk       (clk_dp_root),
    .rst_n     (rst_dp_n),
    .scan_mode (scan_mode),
    .rst       (rst_dp)
  );

  reset_stage u_rst_dp_hclk (
    .clk       (hclk_root),
    .rst_n     (rst_dp_n),
    .scan_mode (scan_mode),
    .rst       (rst_dp_hclk)
  );

  // hresetn into hclk, clk_dp and clk_obs
  reset_stage u_hrst (
    .clk       (hclk_root),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst)
  );

  reset_stage u_hrst_dp (
    .clk       (clk_dp_root),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst_dp)
  );

  reset_stage u_hrst_obs (
    .clk       (clk_obs_root),
    .rst_n     (hresetn),
    .scan_mode (scan_mode),
    .rst       (hrst_obs)
  );

  // rst_obs_n into clk_obs and hclk
  reset_stage u_rst_obs (
    .clk       (clk_obs_root),
    .rst_n     (rst_obs_n),
    .scan_mode (scan_mode),
    .rst       (rst_obs)
  );

  reset_stage u_rst_obs_hclk (
    .clk       (hclk_root),
    .rst_n     (rst_obs_n),
    .scan_mode (scan_mode),
    .rst       (rst_obs_hclk)
  );

endmodule
