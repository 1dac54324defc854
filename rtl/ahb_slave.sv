// AHB-Lite slave and hclk registers

module ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        rst_dp_hclk,
  input  logic        rst_obs_hclk,
  input  logic        scan_mode,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // clk_dp register link
  output logic        req_toggle,
  output logic [1:0]  req_kind,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [31:0] lut_low,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] dp_read_data,
  input  logic        tx_active,

  // Captures
  output logic        tx_arm_toggle,
  input  logic        tx_ack_seq,
  input  logic        tx_done_toggle,
  input  logic        tx_done_seq,
  output logic        obs_arm_toggle,
  input  logic        obs_ack_seq,
  input  logic        obs_done_toggle,
  input  logic        obs_done_seq,
  output logic        tx_read_enable,
  output logic        obs_read_enable,
  output logic [6:0]  capture_word,
  input  logic [63:0] tx_read_data,
  input  logic [63:0] obs_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5049_4544;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_LUT = 2'd2;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ARM = 3'd1;
  localparam logic [2:0] STATE_ERROR1 = 3'd2;
  localparam logic [2:0] STATE_ERROR2 = 3'd3;
  localparam logic [2:0] STATE_DP_DATA = 3'd4;
  localparam logic [2:0] STATE_DP_WAIT = 3'd5;
  localparam logic [2:0] STATE_CAPTURE = 3'd6;
  localparam logic [2:0] STATE_ARM_CHECK = 3'd7;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic [2:0]  address_next;

  logic        take;
  logic        word_ok;
  logic        at_id;
  logic        at_status;
  logic        at_arm;
  logic        at_dp_register;
  logic        at_lut;
  logic        at_tx_capture;
  logic        at_obs_capture;
  logic        legal;
  logic        dp_access;
  logic        low_write;
  logic        accept;
  logic        refuse;

  logic        ack_sync;
  logic        tx_active_sync;
  logic        tx_ack_sync;
  logic        tx_done_sync;
  logic        tx_done_seen;
  logic        obs_ack_sync;
  logic        obs_done_sync;
  logic        obs_done_seen;

  logic        arm_block_tx;
  logic        arm_block_obs;
  logic        arm_may_fail;
  logic        arm_error;
  logic        arm_go;
  logic        tx_arm_next;
  logic        obs_arm_next;
  logic        tx_done;
  logic        obs_done;
  logic        tx_done_next;
  logic        obs_done_next;
  logic        tx_pending_next;
  logic        obs_pending_next;
  logic [31:0] status_next;

  logic        dp_answer;
  logic        low_pending;
  logic        enable_store;
  logic        gclk_store;
  logic        capture_obs;
  logic        capture_high;
  logic        window_first;
  logic        window_second;
  logic        state_ready;
  logic        state_error;

  // Synchronizers from clk_dp and clk_obs
  bit_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  bit_sync u_tx_active_sync (
    .clk (hclk),
    .d   (tx_active),
    .q   (tx_active_sync)
  );

  bit_sync u_tx_ack_sync (
    .clk (hclk),
    .d   (tx_ack_seq),
    .q   (tx_ack_sync)
  );

  bit_sync u_tx_done_sync (
    .clk (hclk),
    .d   (tx_done_toggle),
    .q   (tx_done_sync)
  );

  bit_sync u_obs_ack_sync (
    .clk (hclk),
    .d   (obs_ack_seq),
    .q   (obs_ack_sync)
  );

  bit_sync u_obs_done_sync (
    .clk (hclk),
    .d   (obs_done_toggle),
    .q   (obs_done_sync)
  );

  // Decode the address phase
  assign take = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ)) & ~hrst;
  assign word_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  assign at_id = haddr[15:2] == 14'h0000;
  assign at_status = haddr[15:2] == 14'h0001;
  assign at_arm = haddr[15:2] == 14'h0002;
  assign at_dp_register = haddr[15:2] >= 14'h0004 && haddr[15:2] <= 14'h0014;
  assign at_lut = haddr[15:11] == 5'b00010;
  assign at_tx_capture = haddr[15:10] == 6'b001000;
  assign at_obs_capture = haddr[15:10] == 6'b001100;

  assign legal = word_ok & (hwrite ? (at_arm | at_dp_register | at_lut) : (at_id | at_status | at_arm | at_dp_register | at_tx_capture | at_obs_capture));
  assign dp_access = at_dp_register | (at_lut & haddr[2]);
  assign low_write = at_lut & ~haddr[2];

  // A clk_dp access is refused at once while hclk sees clk_dp in reset
  assign accept = take & legal & ~(dp_access & rst_dp_hclk);
  assign refuse = take & ~(legal & ~(dp_access & rst_dp_hclk));

  // Capture reads address the memory in the address phase, for one wait state
  assign tx_read_enable = accept & at_tx_capture;
  assign obs_read_enable = accept & at_obs_capture;
  assign capture_word = haddr[9:3];

  always_comb begin
    if (refuse) begin
      address_next = STATE_ERROR1;
    end else if (!accept) begin
      address_next = STATE_IDLE;
    end else if (at_arm && hwrite) begin
      address_next = arm_may_fail ? STATE_ARM_CHECK : STATE_ARM;
    end else if (dp_access) begin
      address_next = STATE_DP_DATA;
    end else if (at_tx_capture || at_obs_capture) begin
      address_next = STATE_CAPTURE;
    end else begin
      address_next = STATE_IDLE;
    end
  end

  // Judge a capture arm on its write data.
  // An arm that may be refused takes one wait state, so that the response
  // never depends on HWDATA in the same cycle.
  assign arm_may_fail = tx_pending_next | rst_dp_hclk | obs_pending_next | rst_obs_hclk;
  assign arm_error = (hwdata[0] & arm_block_tx) | (hwdata[1] & arm_block_obs);
  assign arm_go = (state == STATE_ARM) | ((state == STATE_ARM_CHECK) & ~arm_error);

  // Wait for the acknowledge from clk_dp, or give up when clk_dp enters reset
  assign dp_answer = (state == STATE_DP_WAIT) & (ack_sync == req_toggle) & ~rst_dp_hclk;

  always_comb begin
    case (state)
      STATE_IDLE: state_next = address_next;
      STATE_ERROR2: state_next = address_next;
      STATE_ARM: state_next = address_next;
      STATE_ARM_CHECK: state_next = arm_error ? STATE_ERROR1 : STATE_IDLE;
      STATE_ERROR1: state_next = STATE_ERROR2;
      STATE_DP_DATA: state_next = STATE_DP_WAIT;
      STATE_DP_WAIT: begin
        if (rst_dp_hclk) begin
          state_next = STATE_ERROR1;
        end else if (dp_answer) begin
          state_next = ack_error ? STATE_ERROR1 : STATE_IDLE;
        end else begin
          state_next = STATE_DP_WAIT;
        end
      end
      STATE_CAPTURE: state_next = STATE_IDLE;
    endcase
  end

  // Capture flags, with this cycle's arm already applied
  assign tx_arm_next = tx_arm_toggle ^ (arm_go & hwdata[0]);
  assign obs_arm_next = obs_arm_toggle ^ (arm_go & hwdata[1]);

  assign tx_pending_next = (tx_arm_next != tx_ack_sync) & ~rst_dp_hclk;
  assign obs_pending_next = (obs_arm_next != obs_ack_sync) & ~rst_obs_hclk;

  // A done toggle sets the flag only when its sequence bit matches the latest arm
  assign tx_done_next = ~rst_dp_hclk & ~(arm_go & hwdata[0]) & (tx_done | ((tx_done_sync != tx_done_seen) & (tx_done_seq == tx_arm_toggle)));
  assign obs_done_next = ~rst_obs_hclk & ~(arm_go & hwdata[1]) & (obs_done | ((obs_done_sync != obs_done_seen) & (obs_done_seq == obs_arm_toggle)));

  assign status_next = {25'd0, rst_obs_hclk, rst_dp_hclk, obs_pending_next, tx_pending_next, obs_done_next, tx_done_next, tx_active_sync};

  // Transfer state and hclk registers
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= STATE_IDLE;
      req_toggle <= 1'b0;
      req_kind <= KIND_READ;
      req_addr <= '0;
      tx_arm_toggle <= 1'b0;
      obs_arm_toggle <= 1'b0;
      tx_done <= 1'b0;
      obs_done <= 1'b0;
      arm_block_tx <= 1'b0;
      arm_block_obs <= 1'b0;
      low_pending <= 1'b0;
      capture_obs <= 1'b0;
      capture_high <= 1'b0;
      hrdata <= '0;
    end else begin
      state <= state_next;
      tx_arm_toggle <= tx_arm_next;
      obs_arm_toggle <= obs_arm_next;
      tx_done <= tx_done_next;
      obs_done <= obs_done_next;
      low_pending <= accept & hwrite & low_write;

      if (accept) begin
        arm_block_tx <= tx_pending_next | rst_dp_hclk;
        arm_block_obs <= obs_pending_next | rst_obs_hclk;
        capture_obs <= at_obs_capture;
        capture_high <= haddr[2];
      end

      // Take the request address on every address phase to keep the decode
      // out of its path. No handshake is in flight while a new one can start.
      if (take) begin
        req_kind <= !hwrite ? KIND_READ : at_lut ? KIND_LUT : KIND_WRITE;
        req_addr <= at_lut ? haddr[10:3] : {3'd0, haddr[6:2]};
      end

      // Send the request once its write data are held
      if (state == STATE_DP_DATA) begin
        req_toggle <= ~req_toggle;
      end

      // Read data. A zero-wait read loads its value on every address phase,
      // whatever the decode, to keep the address-to-data path short.
      if (state == STATE_CAPTURE) begin
        hrdata <= capture_obs ? (capture_high ? obs_read_data[63:32] : obs_read_data[31:0]) : (capture_high ? tx_read_data[63:32] : tx_read_data[31:0]);
      end else if (dp_answer && !ack_error && req_kind == KIND_READ) begin
        hrdata <= dp_read_data;
      end else if (take) begin
        hrdata <= at_id ? BLOCK_ID : at_status ? status_next : 32'd0;
      end
    end
  end

  // Follow the done toggles in reset too, so a reset never reads as a completion
  always_ff @(posedge hclk) begin
    tx_done_seen <= tx_done_sync;
    obs_done_seen <= obs_done_sync;
  end

  // Write storage behind a gate that opens only for a write
  always_ff @(posedge hclk) begin
    enable_store <= (accept & hwrite & (low_write | dp_access)) | hrst;
  end

  clock_gate u_gate_store (
    .clk       (hclk),
    .enable    (enable_store),
    .scan_mode (scan_mode),
    .gclk      (gclk_store)
  );

  always_ff @(posedge gclk_store) begin
    if (low_pending) begin
      lut_low <= hwdata;
    end
    if (state == STATE_DP_DATA) begin
      req_wdata <= hwdata;
    end
  end

  // Transfers seen during the slave's own reset end with ERROR.
  // These two flops are kept out of the synchronous reset on purpose, so they
  // see the address phases in the release window after hresetn rises.
  always_ff @(posedge hclk) begin
    window_first <= hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ)) & hrst;
    window_second <= window_first;
  end

  // Response
  assign state_ready = (state == STATE_IDLE) | (state == STATE_ERROR2) | (state == STATE_ARM);
  assign state_error = (state == STATE_ERROR1) | (state == STATE_ERROR2);

  assign hreadyout = state_ready & ~window_first;
  assign hresp = state_error | window_first | window_second;

endmodule
