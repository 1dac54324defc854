// Piedmont-RFPWM top level

module piedmont #(
  parameter int DPD_DEPTH = 3
) (
  // I/Q input, west
  input  logic [15:0] iq_i,
  input  logic [15:0] iq_q,
  input  logic        iq_valid,
  input  logic        iq_tx_on,

  // Observation, south
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        obs_valid,

  // Edge frame, east
  output logic [2:0]  dtc_level,
  output logic [39:0] dtc_rise_code,
  output logic [3:0]  dtc_rise_valid,
  output logic [39:0] dtc_fall_code,
  output logic [3:0]  dtc_fall_valid,

  // AHB-Lite, north
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Scan, north
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Clocks and resets
  input  logic        clk_dp,
  input  logic        rst_dp_n,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_clk
);

  logic         clk_dp_root;
  logic         clk_obs_root;
  logic         hclk_root;
  logic         rst_dp;
  logic         hrst_dp;
  logic         rst_obs;
  logic         hrst_obs;
  logic         hrst;
  logic         rst_dp_hclk;
  logic         rst_obs_hclk;

  logic         gclk_front;
  logic         gclk_level;
  logic [3:0]   gclk_lane;
  logic         gclk_capture;
  logic         tx_active;
  logic         tx_active_q;

  logic [15:0]  s_i;
  logic [15:0]  s_q;
  logic         s_valid;
  logic         s_first;
  logic         s_tx_on;

  logic [16:0]  cordic_env;
  logic [15:0]  cordic_phase;
  logic         cordic_valid;
  logic         cordic_first;

  logic [2:0]   select_level;
  logic [18:0]  select_fb;
  logic [16:0]  select_env_cur;
  logic [16:0]  select_env_prev;
  logic         select_valid;
  logic         select_saturated;

  logic [63:0]  slot_phase;
  logic [63:0]  slot_start;
  logic [63:0]  width_all;
  logic [63:0]  width_delayed_all;
  logic [3:0]   h_early;
  logic [3:0]   h_late;
  logic [2:0]   edge_level [0:3];

  logic         req_toggle;
  logic [1:0]   req_kind;
  logic [7:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [31:0]  lut_low;
  logic         ack_toggle;
  logic         ack_error;
  logic [31:0]  dp_read_data;
  logic         lut_open;
  logic [3:0]   lut_write;
  logic [7:0]   lut_addr;
  logic [63:0]  lut_wdata;
  logic [3:0]   dwell_min;
  logic [31:0]  fcw;
  logic [15:0]  recip;
  logic [127:0] gain;
  logic [79:0]  wcoef;
  logic [79:0]  pcoef;

  logic         tx_arm_toggle;
  logic         tx_ack_seq;
  logic         tx_done_toggle;
  logic         tx_done_seq;
  logic         tx_busy;
  logic         obs_arm_toggle;
  logic         obs_ack_seq;
  logic         obs_done_toggle;
  logic         obs_done_seq;
  logic         tx_read_enable;
  logic         obs_read_enable;
  logic [6:0]   capture_word;
  logic [63:0]  tx_read_data;
  logic [63:0]  obs_read_data;

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  clock_reset_ctrl u_clk_rst (
    .clk_dp       (clk_dp),
    .clk_obs      (clk_obs),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_dp_n     (rst_dp_n),
    .rst_obs_n    (rst_obs_n),
    .hresetn      (hresetn),
    .clk_dp_root  (clk_dp_root),
    .clk_obs_root (clk_obs_root),
    .hclk_root    (hclk_root),
    .rst_dp       (rst_dp),
    .hrst_dp      (hrst_dp),
    .rst_obs      (rst_obs),
    .hrst_obs     (hrst_obs),
    .hrst         (hrst),
    .rst_dp_hclk  (rst_dp_hclk),
    .rst_obs_hclk (rst_obs_hclk)
  );

  gating_ctrl u_gate (
    .clk          (clk_dp_root),
    .rst          (rst_dp),
    .scan_mode    (scan_mode),
    .iq_tx_on     (iq_tx_on),
    .s_tx_on      (s_tx_on),
    .lut_open     (lut_open),
    .capture_busy (tx_busy),
    .gclk_front   (gclk_front),
    .gclk_level   (gclk_level),
    .gclk_lane    (gclk_lane),
    .gclk_capture (gclk_capture),
    .tx_active    (tx_active),
    .tx_active_q  (tx_active_q)
  );

  // Datapath
  input_register u_input (
    .clk      (clk_dp_root),
    .rst      (rst_dp),
    .iq_i     (iq_i),
    .iq_q     (iq_q),
    .iq_valid (iq_valid),
    .iq_tx_on (iq_tx_on),
    .s_i      (s_i),
    .s_q      (s_q),
    .s_valid  (s_valid),
    .s_first  (s_first),
    .s_tx_on  (s_tx_on)
  );

  polar_cordic u_cordic (
    .clk       (gclk_front),
    .rst       (rst_dp),
    .in_i      (s_i),
    .in_q      (s_q),
    .in_valid  (s_valid),
    .in_first  (s_first),
    .env       (cordic_env),
    .phase     (cordic_phase),
    .out_valid (cordic_valid),
    .out_first (cordic_first)
  );

  level_selector u_level (
    .clk       (gclk_level),
    .rst       (rst_dp),
    .env       (cordic_env),
    .in_valid  (cordic_valid),
    .in_first  (cordic_first),
    .dwell_min (dwell_min),
    .level     (select_level),
    .fb        (select_fb),
    .env_cur   (select_env_cur),
    .env_prev  (select_env_prev),
    .out_valid (select_valid),
    .saturated (select_saturated)
  );

  phase_align u_phase (
    .clk        (gclk_level),
    .rst        (rst_dp),
    .phase      (cordic_phase),
    .in_valid   (cordic_valid),
    .slot_phase (slot_phase)
  );

  carrier_nco u_nco (
    .clk        (gclk_level),
    .rst        (rst_dp),
    .in_first   (cordic_first),
    .fcw        (fcw),
    .slot_start (slot_start)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [15:0] width;
    logic [15:0] corr;
    logic [2:0]  level;
    logic        valid;
    logic        h_next;

    slot_lane #(
      .LANE      (k),
      .DPD_DEPTH (DPD_DEPTH)
    ) u_lane (
      .clk       (gclk_lane[k]),
      .rst       (rst_dp),
      .level     (select_level),
      .fb        (select_fb),
      .env_cur   (select_env_cur),
      .env_prev  (select_env_prev),
      .in_valid  (select_valid),
      .gain      (gain),
      .wcoef     (wcoef),
      .pcoef     (pcoef),
      .slot_phase(slot_phase[16*k +: 16]),
      .slot_start(slot_start[16*k +: 16]),
      .width_out (width_all[16*k +: 16]),
      .width_all (width_all),
      .width_delayed (width_delayed_all[16*k +: 16]),
      .width_delayed_all (width_delayed_all),
      .lut_write (lut_write[k]),
      .lut_addr  (lut_addr),
      .lut_wdata (lut_wdata),
      .scan_mode (scan_mode),
      .width     (width),
      .corr      (corr),
      .level_out (level),
      .out_valid (valid)
    );

    // Lane 3 ends on the next sample's lane 0, one stage earlier
    if (k < 3) begin : g_next
      assign h_next = h_late[k + 1];
    end else begin : g_wrap
      assign h_next = h_early[0];
    end

    edge_slice #(
      .LANE (k)
    ) u_edge (
      .clk        (gclk_lane[k]),
      .rst        (rst_dp),
      .width      (width),
      .corr       (corr),
      .level      (level),
      .in_valid   (valid),
      .recip      (recip),
      .h_early    (h_early[k]),
      .h_late     (h_late[k]),
      .h_next     (h_next),
      .rise_valid (dtc_rise_valid[k]),
      .fall_valid (dtc_fall_valid[k]),
      .rise_code  (dtc_rise_code[10*k +: 10]),
      .fall_code  (dtc_fall_code[10*k +: 10]),
      .level_out  (edge_level[k])
    );
  end

  // The level travels through lane 0
  assign dtc_level = edge_level[0];

  // Register bank and LUT commit
  dp_register_bank #(
    .DPD_DEPTH (DPD_DEPTH)
  ) u_dp_regs (
    .clk          (clk_dp_root),
    .rst          (rst_dp),
    .hrst         (hrst_dp),
    .scan_mode    (scan_mode),
    .req_toggle   (req_toggle),
    .req_kind     (req_kind),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .lut_low      (lut_low),
    .tx_active    (tx_active),
    .saturated    (select_saturated),
    .ack_toggle   (ack_toggle),
    .ack_error    (ack_error),
    .read_data    (dp_read_data),
    .lut_open     (lut_open),
    .lut_write    (lut_write),
    .lut_addr     (lut_addr),
    .lut_wdata    (lut_wdata),
    .dwell_min    (dwell_min),
    .fcw          (fcw),
    .recip        (recip),
    .gain         (gain),
    .wcoef        (wcoef),
    .pcoef        (pcoef)
  );

  // AHB-Lite slave
  ahb_slave u_ahb (
    .hclk            (hclk_root),
    .hrst            (hrst),
    .rst_dp_hclk     (rst_dp_hclk),
    .rst_obs_hclk    (rst_obs_hclk),
    .scan_mode       (scan_mode),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .req_toggle      (req_toggle),
    .req_kind        (req_kind),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .lut_low         (lut_low),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .dp_read_data    (dp_read_data),
    .tx_active       (tx_active_q),
    .tx_arm_toggle   (tx_arm_toggle),
    .tx_ack_seq      (tx_ack_seq),
    .tx_done_toggle  (tx_done_toggle),
    .tx_done_seq     (tx_done_seq),
    .obs_arm_toggle  (obs_arm_toggle),
    .obs_ack_seq     (obs_ack_seq),
    .obs_done_toggle (obs_done_toggle),
    .obs_done_seq    (obs_done_seq),
    .tx_read_enable  (tx_read_enable),
    .obs_read_enable (obs_read_enable),
    .capture_word    (capture_word),
    .tx_read_data    (tx_read_data),
    .obs_read_data   (obs_read_data)
  );

  // Captures
  tx_capture u_tx_capture (
    .clk         (clk_dp_root),
    .gclk        (gclk_capture),
    .rst         (rst_dp),
    .hrst        (hrst_dp),
    .scan_mode   (scan_mode),
    .s_i         (s_i),
    .s_q         (s_q),
    .s_valid     (s_valid),
    .arm_toggle  (tx_arm_toggle),
    .busy        (tx_busy),
    .ack_seq     (tx_ack_seq),
    .done_toggle (tx_done_toggle),
    .done_seq    (tx_done_seq),
    .hclk        (hclk_root),
    .read_enable (tx_read_enable),
    .read_word   (capture_word),
    .read_data   (tx_read_data)
  );

  obs_capture u_obs_capture (
    .clk         (clk_obs_root),
    .rst         (rst_obs),
    .hrst        (hrst_obs),
    .scan_mode   (scan_mode),
    .obs_i       (obs_i),
    .obs_q       (obs_q),
    .obs_valid   (obs_valid),
    .arm_toggle  (obs_arm_toggle),
    .ack_seq     (obs_ack_seq),
    .done_toggle (obs_done_toggle),
    .done_seq    (obs_done_seq),
    .hclk        (hclk_root),
    .read_enable (obs_read_enable),
    .read_word   (capture_word),
    .read_data   (obs_read_data)
  );

endmodule
