// Piedmont testbench top at DPD depth 5

module tb_depth5;

  logic        clk_dp;
  logic        rst_dp_n;
  logic [15:0] iq_i;
  logic [15:0] iq_q;
  logic        iq_valid;
  logic        iq_tx_on;
  logic [2:0]  dtc_level;
  logic [39:0] dtc_rise_code;
  logic [3:0]  dtc_rise_valid;
  logic [39:0] dtc_fall_code;
  logic [3:0]  dtc_fall_valid;
  logic        clk_obs;
  logic        rst_obs_n;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic        obs_valid;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  piedmont #(.DPD_DEPTH(5)) dut (.*);

  piedmont_bench #(.DPD_DEPTH(5)) bench (.*);

endmodule
