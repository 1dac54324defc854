// Bus reset across a clk_dp register write

module reset_write_tb;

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

  piedmont dut (.*);

  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 100;
  localparam int SETTLE_CYCLES = 8;

  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DWELL = 16'h0010;
  localparam logic [15:0] ADDR_NCO_FCW = 16'h0014;
  localparam logic [15:0] ADDR_LEVEL_SAT = 16'h001C;

  // The master drives this on HWDATA once it drops a transfer, so that a
  // write that took the data after the reset would store a wrong value
  localparam logic [31:0] STRAY_DATA = 32'hDEAD_BEEF;

  // Clocks at their functional periods, with hclk and clk_obs edges kept off
  // the clk_dp falling edges, where hresetn is driven
  initial begin
    clk_dp = 1'b0;
    forever #0.4069 clk_dp = ~clk_dp;
  end

  initial begin
    hclk = 1'b0;
    #0.901;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    clk_obs = 1'b0;
    #0.3;
    forever begin
      #1.017 clk_obs = 1'b1;
      #1.018 clk_obs = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  assign ahb_hready = ahb_hreadyout;

  longint dp_edges;

  always @(posedge clk_dp) dp_edges++;

  // Bus outputs must never be unknown once the resets have been applied
  bit watch_bus;
  int unknown_outputs;

  always @(posedge hclk) begin
    if (watch_bus && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      unknown_outputs++;
      $display("reset_write: unknown bus output at %0.3f ns", $realtime);
    end
  end

  // One single transfer. The master drops it at the first falling hclk edge
  // with hresetn low, as a master in reset does.
  typedef enum {ENDED_OKAY, ENDED_ERROR, DROPPED, HUNG} outcome_t;

  event address_taken;
  longint address_dp_edge;
  longint end_dp_edge;
  logic toggle_at_address;

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output outcome_t outcome);
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    address_dp_edge = dp_edges;
    toggle_at_address = dut.u_ahb.req_toggle;
    -> address_taken;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    outcome = HUNG;
    read_data = 32'h0;
    while (waits < WAIT_LIMIT) begin
      if (hresetn !== 1'b1) begin
        ahb_hwdata = STRAY_DATA;
        outcome = DROPPED;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        outcome = ahb_hresp === 1'b0 ? ENDED_OKAY : ENDED_ERROR;
        @(posedge hclk);
        end_dp_edge = dp_edges;
        break;
      end
      @(negedge hclk);
      waits++;
    end
  endtask

  function automatic string outcome_text(outcome_t outcome);
    case (outcome)
      ENDED_OKAY: return "ended OKAY";
      ENDED_ERROR: return "ended ERROR";
      DROPPED: return "dropped";
      default: return "never ended";
    endcase
  endfunction

  // Test and stimulus failures
  int failures;

  function automatic void fail(string text);
    failures++;
    $display("reset_write: FAIL %s", text);
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] read_data;
    outcome_t outcome;

    transfer(address, 1'b1, data, read_data, outcome);
    if (outcome != ENDED_OKAY)
      fail($sformatf("write of 0x%04h ended %s", address, outcome.name()));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    outcome_t outcome;

    transfer(address, 1'b0, 32'h0, value, outcome);
    if (outcome != ENDED_OKAY)
      fail($sformatf("read of 0x%04h ended %s", address, outcome.name()));
  endtask

  // Assert hresetn at the falling clk_dp edge that follows the given number
  // of rising edges after the address phase, and hold it for its minimum length.
  // Note whether the request had left hclk by then.
  bit request_sent;

  task automatic bus_reset_after(int offset);
    @(address_taken);
    repeat (offset) @(posedge clk_dp);
    @(negedge clk_dp);
    request_sent = dut.u_ahb.req_toggle !== toggle_at_address;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // The slave refuses transfers for four hclk edges after hresetn rises
  task automatic settle_bus();
    repeat (SETTLE_CYCLES) @(posedge hclk);
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("the bus is not idle after hresetn: HREADYOUT %b, HRESP %b", ahb_hreadyout, ahb_hresp));
  endtask

  // Full-scale envelope steps at a dwell of 8 saturate the level loop
  task automatic saturate(int samples);
    for (int sample = 0; sample < samples; sample++) begin
      @(negedge clk_dp);
      iq_tx_on = 1'b1;
      iq_valid = 1'b1;
      iq_i = (sample / 5) % 2 == 0 ? 16'sd32767 : 16'sd0;
      iq_q = iq_i;
    end
    @(negedge clk_dp);
    iq_tx_on = 1'b0;
    iq_valid = 1'b0;
  endtask

  task automatic wait_tx_idle();
    logic [31:0] status;

    for (int attempt = 0; attempt < 50; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (status[0] == 1'b0)
        return;
    end
    fail("TX_ACTIVE stays set");
  endtask

  // Tally of the offsets
  int judged;
  int wrong;
  int performed;
  int not_performed;

  // Write a register with hresetn asserted at the given clk_dp offset, and
  // judge the transfer and the value that the register holds afterwards
  task automatic cut_write(string name, logic [15:0] address, int offset, logic [31:0] old_value,
                           logic [31:0] write_data, logic [31:0] new_value, logic [15:0] neighbour,
                           logic [31:0] neighbour_value);
    logic [31:0] read_data;
    logic [31:0] read_back;
    logic [31:0] neighbour_after;
    outcome_t outcome;
    string result;
    string verdict;
    string request;
    bit good;
    int failures_before;

    failures_before = failures;
    fork
      transfer(address, 1'b1, write_data, read_data, outcome);
      bus_reset_after(offset);
    join
    settle_bus();
    read_register(address, read_back);
    read_register(neighbour, neighbour_after);

    // Judge the value, then the response against it
    good = 1'b1;
    if (read_back === new_value) begin
      result = "performed";
      performed++;
      if (outcome == ENDED_ERROR)
        good = 1'b0;
    end else if (read_back === old_value) begin
      result = "not performed";
      not_performed++;
      if (outcome == ENDED_OKAY)
        good = 1'b0;
    end else begin
      result = $sformatf("corrupt 0x%08h", read_back);
      good = 1'b0;
    end
    if (outcome == HUNG)
      good = 1'b0;
    if (neighbour_after !== neighbour_value) begin
      result = {result, $sformatf(", 0x%04h changed to 0x%08h", neighbour, neighbour_after)};
      good = 1'b0;
    end
    good = good && failures == failures_before;

    judged++;
    if (!good)
      wrong++;
    verdict = good ? "PASS" : "FAIL";
    request = request_sent ? "sent" : "not sent";
    $display("reset_write: %s offset %0d %s, request %s, transfer %s, write %s", name, offset, verdict, request,
             outcome_text(outcome), result);
  endtask

  // Stop a run that hangs
  initial begin
    #100000;
    $display("reset_write: FAIL the run did not end within 100 us");
    $display("RESET_WRITE FAIL");
    $finish;
  end

  initial begin
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] count;
    outcome_t outcome;
    int handshake_edges;
    int offset_count;

    failures = 0;
    unknown_outputs = 0;
    judged = 0;
    wrong = 0;
    performed = 0;
    not_performed = 0;
    watch_bus = 1'b0;

    // Hold every input and every reset from time zero
    rst_dp_n = 1'b0;
    rst_obs_n = 1'b0;
    hresetn = 1'b0;
    iq_i = '0;
    iq_q = '0;
    iq_valid = 1'b0;
    iq_tx_on = 1'b0;
    obs_i = '0;
    obs_q = '0;
    obs_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Release the resets after their minimum length
    $display("reset_write: resets asserted");
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_dp);
        @(negedge clk_dp);
        rst_dp_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_obs);
        @(negedge clk_obs);
        rst_obs_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    settle_bus();
    watch_bus = 1'b1;

    // Measure an undisturbed write, and sweep one clk_dp cycle past its end
    write_register(ADDR_DWELL, 32'd8);
    transfer(ADDR_NCO_FCW, 1'b1, 32'h0F00_0000, read_data, outcome);
    if (outcome != ENDED_OKAY)
      fail($sformatf("the undisturbed NCO_FCW write ended %s", outcome.name()));
    handshake_edges = int'(end_dp_edge - address_dp_edge);
    offset_count = handshake_edges + 2;
    $display("reset_write: a clk_dp write ends %0d clk_dp edges after its address phase, %0d offsets swept",
             handshake_edges, offset_count);

    // Configuration register, each write inverting every bit
    $display("reset_write: hresetn across NCO_FCW writes");
    value = 32'h0F00_0000;
    for (int offset = 0; offset < offset_count; offset++) begin
      read_register(ADDR_NCO_FCW, value);
      cut_write("NCO_FCW", ADDR_NCO_FCW, offset, value, ~value, ~value, ADDR_DWELL, 32'd8);
    end

    // LEVEL_SAT clear, with a count standing before every write
    $display("reset_write: hresetn across LEVEL_SAT clears");
    for (int offset = 0; offset < offset_count; offset++) begin
      read_register(ADDR_LEVEL_SAT, count);
      if (count == 32'h0) begin
        saturate(60);
        wait_tx_idle();
        read_register(ADDR_LEVEL_SAT, count);
        if (count == 32'h0)
          fail("no sample saturated before a LEVEL_SAT clear");
      end
      cut_write("LEVEL_SAT", ADDR_LEVEL_SAT, offset, count, 32'hFFFF_FFFF, 32'h0, ADDR_DWELL, 32'd8);
    end

    $display("reset_write: %0d offsets, %0d performed, %0d not performed, %0d wrong", judged, performed,
             not_performed, wrong);
    $display("reset_write: %0d unknown bus outputs, %0d other failures", unknown_outputs, failures);
    if (wrong == 0 && failures == 0 && unknown_outputs == 0 && judged == 2 * offset_count)
      $display("RESET_WRITE PASS");
    else
      $display("RESET_WRITE FAIL");
    $finish;
  end

endmodule
