// clk_dp configuration registers and LUT commit

module dp_register_bank #(
  parameter int DPD_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         hrst,
  input  logic         scan_mode,
  input  logic         req_toggle,
  input  logic [1:0]   req_kind,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [31:0]  lut_low,
  input  logic         tx_active,
  input  logic         saturated,
  output logic         ack_toggle,
  output logic         ack_error,
  output logic [31:0]  read_data,
  output logic         lut_open,
  output logic [3:0]   lut_write,
  output logic [7:0]   lut_addr,
  output logic [63:0]  lut_wdata,
  output logic [3:0]   dwell_min,
  output logic [31:0]  fcw,
  output logic [15:0]  recip,
  output logic [127:0] gain,
  output logic [79:0]  wcoef,
  output logic [79:0]  pcoef
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_LUT = 2'd2;

  localparam logic [4:0] INDEX_DWELL = 5'd4;
  localparam logic [4:0] INDEX_FCW = 5'd5;
  localparam logic [4:0] INDEX_RECIP = 5'd6;
  localparam logic [4:0] INDEX_LEVEL_SAT = 5'd7;

  logic        link_rst;
  logic        req_sync;
  logic        req_seen;
  logic        request;
  logic        refused;
  logic        write_go;
  logic [16:0] register_select;
  logic [16:0] write_select;
  logic        read_go;
  logic        fail_go;
  logic        enable_bank;
  logic        gclk_bank;
  logic [31:0] read_mux;
  logic        saturated_seen;
  logic [15:0] level_sat;

  // Either domain's reset returns the receiver to idle
  assign link_rst = rst | hrst;

  bit_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign request = (req_sync != req_seen) & ~link_rst;
  assign refused = (req_kind != KIND_READ) & tx_active;

  // Judge each request in the cycle it arrives, and decode a register write
  // into one select flop per register.
  // In reset the acknowledge follows the request toggle with the error bit set,
  // so a request that meets a reset ends with ERROR and both ends stay in step.
  always_ff @(posedge clk) begin
    if (link_rst) begin
      req_seen <= req_sync;
      ack_toggle <= req_sync;
      ack_error <= 1'b1;
      write_go <= 1'b0;
      read_go <= 1'b0;
      fail_go <= 1'b0;
      lut_open <= 1'b0;
      lut_write <= '0;
      write_select <= '0;
    end else begin
      req_seen <= req_sync;
      write_go <= request & (req_kind == KIND_WRITE) & ~refused;
      lut_open <= request & (req_kind == KIND_LUT) & ~refused;
      read_go <= request & (req_kind == KIND_READ);
      fail_go <= request & refused;
      lut_write <= {4{lut_open}};
      write_select <= register_select & {17{request & (req_kind == KIND_WRITE) & ~refused}};
      if (write_go | read_go | fail_go | lut_write[0]) begin
        ack_toggle <= ~ack_toggle;
        ack_error <= fail_go;
      end
    end
  end

  // Decode the register index, one bit per register
  always_comb begin
    register_select[0] = req_addr[4:0] == INDEX_DWELL;
    register_select[1] = req_addr[4:0] == INDEX_FCW;
    register_select[2] = req_addr[4:0] == INDEX_RECIP;
    for (int level = 0; level < 8; level++) begin
      register_select[3 + level] = req_addr[4:0] == 5'(8 + level);
    end
    for (int tap = 1; tap <= 5; tap++) begin
      register_select[10 + tap] = req_addr[4:0] == 5'(15 + tap);
    end
    register_select[16] = req_addr[4:0] == INDEX_LEVEL_SAT;
  end

  // Open the bank gate for one write edge, for the count of each saturated
  // sample, and for every edge in reset
  always_ff @(posedge clk) begin
    enable_bank <= (request & (req_kind != KIND_READ) & ~refused) | rst | saturated;
  end

  // Hold the mark for the gated edge that counts it.
  // It is on the free clock, so it returns to 0 after the mark while the
  // bank gate is closed again.
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_seen <= 1'b0;
    end else begin
      saturated_seen <= saturated;
    end
  end

  clock_gate u_gate_bank (
    .clk       (clk),
    .enable    (enable_bank),
    .scan_mode (scan_mode),
    .gclk      (gclk_bank)
  );

  // Configuration registers
  always_ff @(posedge gclk_bank) begin
    if (rst) begin
      dwell_min <= 4'd2;
      fcw <= '0;
      recip <= '0;
    end else begin
      if (write_select[0]) begin
        dwell_min <= req_wdata[3:0];
      end
      if (write_select[1]) begin
        fcw <= req_wdata;
      end
      if (write_select[2]) begin
        recip <= req_wdata[15:0];
      end
    end
  end

  for (genvar level = 0; level < 8; level++) begin : g_gain
    logic [15:0] value;

    always_ff @(posedge gclk_bank) begin
      if (rst) begin
        value <= 16'h4000;
      end else if (write_select[3 + level]) begin
        value <= req_wdata[15:0];
      end
    end

    assign gain[16*level +: 16] = value;
  end

  // Taps above DPD_DEPTH have no flops and read 0
  for (genvar tap = 1; tap <= 5; tap++) begin : g_tap
    logic [15:0] width_coef;
    logic [15:0] phase_coef;

    if (tap <= DPD_DEPTH) begin : g_used
      always_ff @(posedge gclk_bank) begin
        if (rst) begin
          width_coef <= '0;
          phase_coef <= '0;
        end else if (write_select[10 + tap]) begin
          width_coef <= req_wdata[15:0];
          phase_coef <= req_wdata[31:16];
        end
      end
    end else begin : g_unused
      assign width_coef = '0;
      assign phase_coef = '0;
    end

    assign wcoef[16*(tap-1) +: 16] = width_coef;
    assign pcoef[16*(tap-1) +: 16] = phase_coef;
  end

  // Count saturated samples up to 0xFFFF. A write of any value clears the
  // count.
  always_ff @(posedge gclk_bank) begin
    if (rst || write_select[16]) begin
      level_sat <= '0;
    end else if (saturated_seen && level_sat != 16'hffff) begin
      level_sat <= level_sat + 16'd1;
    end
  end

  // Stage the LUT word for the lanes' write edge
  always_ff @(posedge gclk_bank) begin
    if (lut_open) begin
      lut_addr <= req_addr;
      lut_wdata <= {req_wdata, lut_low};
    end
  end

  // Read back
  always_comb begin
    read_mux = ({32{register_select[0]}} & {28'd0, dwell_min}) | ({32{register_select[1]}} & fcw) | ({32{register_select[2]}} & {16'd0, recip});
    for (int level = 0; level < 8; level++) begin
      read_mux = read_mux | ({32{register_select[3 + level]}} & {16'd0, gain[16*level +: 16]});
    end
    for (int tap = 1; tap <= 5; tap++) begin
      read_mux = read_mux | ({32{register_select[10 + tap]}} & {pcoef[16*(tap-1) +: 16], wcoef[16*(tap-1) +: 16]});
    end
    read_mux = read_mux | ({32{register_select[16]}} & {16'd0, level_sat});
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_data <= read_mux;
    end
  end

endmodule
