// Four-state reset check of the control outputs

module four_state_tb;

  piedmont_pins pins ();

  piedmont_harness harness (.pins);

  localparam int RESET_CYCLES = 16;
  localparam logic [31:0] FCW_3G5 = 32'hB64AAAAB;
  localparam logic [15:0] RECIP_3G5 = 16'd1438;
  localparam logic [31:0] ID_VALUE = 32'h5049_4544;

  bit checking;
  int unknown_count;
  int dp_samples;
  int edge_frames;
  int bus_samples;
  int reads;
  int errors;

  // Clocks at their functional periods
  initial begin
    pins.clk_dp = 1'b0;
    forever #0.4069 pins.clk_dp = ~pins.clk_dp;
  end

  initial begin
    pins.clk_obs = 1'b0;
    #0.3;
    forever #1.01725 pins.clk_obs = ~pins.clk_obs;
  end

  initial begin
    pins.hclk = 1'b0;
    #0.7;
    forever #1.25 pins.hclk = ~pins.hclk;
  end

  assign pins.ahb_hready = pins.ahb_hreadyout;

  // Count every failure and print the first twenty
  int printed;

  task automatic note_error(string text);
    errors++;
    if (printed < 20)
      $display("four-state: %s", text);
    printed++;
  endtask

  task automatic note_unknown(string name, logic [63:0] value);
    unknown_count++;
    if (printed < 20)
      $display("four-state: %s is %h at %0.3f ns", name, value, $realtime);
    printed++;
  endtask

  always @(posedge pins.clk_dp) begin
    if (checking) begin
      dp_samples++;
      if ($isunknown(pins.dtc_level)) note_unknown("dtc_level", 64'(pins.dtc_level));
      if ($isunknown(pins.dtc_rise_valid)) note_unknown("dtc_rise_valid", 64'(pins.dtc_rise_valid));
      if ($isunknown(pins.dtc_fall_valid)) note_unknown("dtc_fall_valid", 64'(pins.dtc_fall_valid));
      if ($isunknown(pins.dtc_rise_code)) note_unknown("dtc_rise_code", 64'(pins.dtc_rise_code));
      if ($isunknown(pins.dtc_fall_code)) note_unknown("dtc_fall_code", 64'(pins.dtc_fall_code));
      if ($isunknown(pins.scan_out)) note_unknown("scan_out", 64'(pins.scan_out));
      if ((pins.dtc_rise_valid | pins.dtc_fall_valid) != 4'b0000) edge_frames++;
    end
  end

  always @(posedge pins.hclk) begin
    if (checking) begin
      bus_samples++;
      if ($isunknown(pins.ahb_hreadyout)) note_unknown("ahb_hreadyout", 64'(pins.ahb_hreadyout));
      if ($isunknown(pins.ahb_hresp)) note_unknown("ahb_hresp", 64'(pins.ahb_hresp));
    end
  end

  // One single AHB transfer; the data phase ends at the first edge with HREADYOUT high
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic response);
    int waits;

    @(negedge pins.hclk);
    pins.ahb_hsel = 1'b1;
    pins.ahb_htrans = 2'b10;
    pins.ahb_haddr = address;
    pins.ahb_hwrite = write;
    @(negedge pins.hclk);
    pins.ahb_hsel = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    while (pins.ahb_hreadyout !== 1'b1 && waits < 100) begin
      @(negedge pins.hclk);
      waits++;
    end
    if (waits >= 100)
      note_error($sformatf("transfer to %h never ended", address));
    read_data = pins.ahb_hrdata;
    response = pins.ahb_hresp;
    if (!write && response === 1'b0) begin
      reads++;
      if ($isunknown(read_data))
        note_unknown($sformatf("ahb_hrdata of %h", address), 64'(read_data));
    end
  endtask

  task automatic expect_transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                                 input logic expected_response);
    logic [31:0] read_data;
    logic response;

    transfer(address, write, write_data, read_data, response);
    if (response !== expected_response)
      note_error($sformatf("transfer to %h answered %b, expected %b", address, response, expected_response));
  endtask

  initial begin
    logic [31:0] read_data;
    logic response;

    checking = 1'b0;
    unknown_count = 0;
    printed = 0;
    dp_samples = 0;
    edge_frames = 0;
    bus_samples = 0;
    reads = 0;
    errors = 0;

    // Hold every input known and every reset asserted from time zero
    pins.rst_dp_n = 1'b0;
    pins.rst_obs_n = 1'b0;
    pins.hresetn = 1'b0;
    pins.scan_clk = 1'b0;
    pins.idle_inputs();

    // Release each reset after its minimum length in its own clock
    $display("four-state: resets asserted from an unknown state");
    fork
      begin
        repeat (RESET_CYCLES) @(posedge pins.clk_dp);
        pins.rst_dp_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pins.clk_obs);
        pins.rst_obs_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pins.hclk);
        pins.hresetn = 1'b1;
      end
    join

    // Judge the outputs from the end of the release window on
    repeat (4) @(posedge pins.hclk);
    #0.1;
    checking = 1'b1;
    $display("four-state: resets released, checking the control outputs");

    // Read back the hclk and clk_dp registers
    transfer(16'h0000, 1'b0, 32'h0, read_data, response);
    if (read_data !== ID_VALUE)
      note_error($sformatf("ID reads %h", read_data));
    expect_transfer(16'h0004, 1'b0, 32'h0, 1'b0);
    expect_transfer(16'h0010, 1'b0, 32'h0, 1'b0);
    expect_transfer(16'h0020, 1'b0, 32'h0, 1'b0);
    expect_transfer(16'h0040, 1'b0, 32'h0, 1'b0);
    expect_transfer(16'h1000, 1'b0, 32'h0, 1'b1);

    // Program a 3.5 GHz carrier and fill the LUT with flat breakpoints
    expect_transfer(16'h0014, 1'b1, FCW_3G5, 1'b0);
    expect_transfer(16'h0018, 1'b1, 32'(RECIP_3G5), 1'b0);
    $display("four-state: loading the LUT");
    for (int word = 0; word < 256; word++) begin
      expect_transfer(16'h1000 + 16'(8 * word), 1'b1, {16'h0, 16'(word * 96)}, 1'b0);
      expect_transfer(16'h1004 + 16'(8 * word), 1'b1, 32'h0, 1'b0);
    end

    // Run a burst with the transmitter on but no valid sample, then valid samples
    $display("four-state: transmitting");
    @(negedge pins.clk_dp);
    pins.iq_tx_on = 1'b1;
    repeat (40) @(negedge pins.clk_dp);
    for (int sample = 0; sample < 200; sample++) begin
      @(negedge pins.clk_dp);
      pins.iq_valid = 1'b1;
      pins.iq_i = 16'(sample * 173);
      pins.iq_q = 16'(12000 - sample * 97);
    end
    @(negedge pins.clk_dp);
    pins.iq_valid = 1'b0;
    pins.iq_tx_on = 1'b0;
    pins.iq_i = '0;
    pins.iq_q = '0;

    // Read status while the pipeline drains, then idle
    expect_transfer(16'h0004, 1'b0, 32'h0, 1'b0);
    repeat (120) @(posedge pins.clk_dp);
    expect_transfer(16'h0004, 1'b0, 32'h0, 1'b0);

    checking = 1'b0;
    $display("four-state: %0d clk_dp and %0d hclk samples of the outputs, %0d frames with edges, %0d reads",
             dp_samples, bus_samples, edge_frames, reads);
    $display("four-state: %0d unknown samples, %0d other errors", unknown_count, errors);
    if (unknown_count == 0 && errors == 0 && edge_frames > 0 && reads > 0)
      $display("FOUR-STATE PASS");
    else begin
      $display("FOUR-STATE FAIL");
      $error("an output is unknown after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("FOUR-STATE FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
