// Bus response while hresetn is low

module bus_reset_tb;

  piedmont_pins pins ();

  piedmont_harness harness (
    .pins (pins)
  );

  localparam int RESET_CYCLES = 16;
  localparam real HCLK_PERIOD = 2.5;
  localparam real DP_PERIOD = 0.6781;
  localparam real OBS_PERIOD = 2.0345;
  localparam int WAIT_LIMIT = 100;
  localparam int SETTLE_EDGES = 4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_NCO_FCW = 16'h0014;
  localparam logic [15:0] ADDR_NCO_RECIP = 16'h0018;
  localparam logic [15:0] ADDR_GAIN3 = 16'h002C;
  localparam logic [15:0] ADDR_OBS_CAPTURE3 = 16'h300C;
  localparam logic [31:0] BLOCK_ID = 32'h5049_4544;

  // A master in reset drives this on HWDATA, so that a write which took its
  // data after the fall of hresetn would leave a value other than old or new
  localparam logic [31:0] STRAY_DATA = 32'hDEAD_BEEF;

  // Clocks at their functional periods.
  // clk_dp and clk_obs alternate two half periods, because neither period
  // has an exact half at 1 ps.
  initial begin
    pins.clk_dp = 1'b0;
    forever begin
      #0.339 pins.clk_dp = 1'b1;
      #0.3391 pins.clk_dp = 1'b0;
    end
  end

  initial begin
    pins.clk_obs = 1'b0;
    #0.3;
    forever begin
      #1.017 pins.clk_obs = 1'b1;
      #1.018 pins.clk_obs = 1'b0;
    end
  end

  initial begin
    pins.scan_clk = 1'b0;
    forever #5.0 pins.scan_clk = ~pins.scan_clk;
  end

  // Judge the response 1 ps before each rising edge of hclk, the value that
  // the edge takes, since hresetn can fall anywhere in the cycle
  initial begin
    pins.hclk = 1'b0;
    #0.9;
    forever begin
      #1.249;
      check_response();
      #0.001 pins.hclk = 1'b1;
      #1.25 pins.hclk = 1'b0;
    end
  end

  assign pins.ahb_hready = pins.ahb_hreadyout;

  // Response tally of the current case
  int low_edges;
  int wrong_edges;
  int not_ready_edges;
  int error_edges;
  real first_wrong_time;
  logic first_wrong_ready;
  logic first_wrong_resp;
  int all_low_edges;

  function automatic void check_response();
    if (pins.hresetn !== 1'b0)
      return;
    low_edges++;
    all_low_edges++;
    if (pins.ahb_hreadyout === 1'b1 && pins.ahb_hresp === 1'b0)
      return;
    if (wrong_edges == 0) begin
      first_wrong_time = $realtime + 0.001;
      first_wrong_ready = pins.ahb_hreadyout;
      first_wrong_resp = pins.ahb_hresp;
    end
    wrong_edges++;
    if (pins.ahb_hreadyout !== 1'b1)
      not_ready_edges++;
    if (pins.ahb_hresp !== 1'b0)
      error_edges++;
  endfunction

  function automatic void start_case();
    low_edges = 0;
    wrong_edges = 0;
    not_ready_edges = 0;
    error_edges = 0;
  endfunction

  function automatic string response_problem();
    return $sformatf("HREADYOUT %b HRESP %b at the edge at %0.3f ns, %0d of %0d edges with hresetn low wrong (HREADYOUT 0 at %0d, HRESP 1 at %0d)",
                     first_wrong_ready, first_wrong_resp, first_wrong_time, wrong_edges, low_edges, not_ready_edges,
                     error_edges);
  endfunction

  // A master in reset drives IDLE from the fall of hresetn
  always @(negedge pins.hresetn) begin
    pins.ahb_hsel = 1'b0;
    pins.ahb_htrans = 2'b00;
    pins.ahb_hwdata = STRAY_DATA;
  end

  // One single transfer, left as soon as the master sees hresetn low
  typedef enum {ENDED_OKAY, ENDED_ERROR, ABANDONED, NOT_TAKEN, HUNG} outcome_t;

  event address_taken;

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] write_data,
                          output outcome_t outcome, output logic [31:0] read_data, output int waits);
    outcome = HUNG;
    read_data = 32'h0;
    waits = 0;

    // Address phase on a bus at rest
    @(negedge pins.hclk);
    if (pins.hresetn !== 1'b1 || pins.ahb_hreadyout !== 1'b1) begin
      outcome = NOT_TAKEN;
      @(posedge pins.hclk);
      -> address_taken;
      return;
    end
    pins.ahb_hsel = 1'b1;
    pins.ahb_htrans = 2'b10;
    pins.ahb_haddr = address;
    pins.ahb_hwrite = write;
    @(posedge pins.hclk);
    -> address_taken;
    if (pins.hresetn !== 1'b1) begin
      outcome = ABANDONED;
      return;
    end

    // Data phase until HREADYOUT or hresetn
    @(negedge pins.hclk);
    if (pins.hresetn === 1'b1) begin
      pins.ahb_hsel = 1'b0;
      pins.ahb_htrans = 2'b00;
      pins.ahb_hwdata = write ? write_data : 32'h0;
    end
    forever begin
      if (pins.hresetn !== 1'b1) begin
        outcome = ABANDONED;
        return;
      end
      if (pins.ahb_hreadyout === 1'b1) begin
        outcome = pins.ahb_hresp === 1'b0 ? ENDED_OKAY : ENDED_ERROR;
        read_data = pins.ahb_hrdata;
        @(posedge pins.hclk);
        return;
      end
      if (waits == WAIT_LIMIT)
        return;
      @(negedge pins.hclk);
      waits++;
    end
  endtask

  function automatic string outcome_text(outcome_t outcome);
    case (outcome)
      ENDED_OKAY: return "OKAY";
      ENDED_ERROR: return "ERROR";
      ABANDONED: return "abandoned";
      NOT_TAKEN: return "not taken";
      default: return "never ended";
    endcase
  endfunction

  // Failures outside the judged cases
  int other_failures;

  function automatic void fail(string text);
    other_failures++;
    $display("bus_reset: FAIL %s", text);
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    outcome_t outcome;
    logic [31:0] read_data;
    int waits;

    transfer(address, 1'b1, data, outcome, read_data, waits);
    if (outcome != ENDED_OKAY)
      fail($sformatf("write of 0x%04h ended %s", address, outcome_text(outcome)));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    outcome_t outcome;
    int waits;

    transfer(address, 1'b0, 32'h0, outcome, value, waits);
    if (outcome != ENDED_OKAY)
      fail($sformatf("read of 0x%04h ended %s", address, outcome_text(outcome)));
  endtask

  // hresetn at its minimum length
  task automatic pulse_hresetn();
    pins.hresetn = 1'b0;
    #(RESET_CYCLES * HCLK_PERIOD);
    pins.hresetn = 1'b1;
  endtask

  task automatic cut_after(int edge_index);
    @(address_taken);
    repeat (edge_index) @(posedge pins.hclk);
    #0.2;
    pulse_hresetn();
  endtask

  // An access on the first edge after hresetn rises must end with ERROR;
  // the slave then leaves its reset within five edges
  task automatic first_access(logic [15:0] address, ref string problems[$], output string text);
    outcome_t outcome;
    logic [31:0] read_data;
    int waits;

    transfer(address, 1'b0, 32'h0, outcome, read_data, waits);
    text = $sformatf("first access %s", outcome_text(outcome));
    if (outcome != ENDED_ERROR)
      problems.push_back($sformatf("first access ended %s", outcome_text(outcome)));
    repeat (SETTLE_EDGES) @(posedge pins.hclk);
  endtask

  // Tally of the cases
  int cases;
  int failed_cases;
  int performed;
  int not_performed;

  function automatic void judge(string name, string details, string problems[$]);
    string line;

    if (wrong_edges > 0)
      problems.push_front(response_problem());
    if (low_edges != RESET_CYCLES)
      problems.push_back($sformatf("%0d edges with hresetn low, expected %0d", low_edges, RESET_CYCLES));
    cases++;
    if (problems.size() == 0) begin
      $display("bus_reset: %s PASS, %0d edges with hresetn low, %s", name, low_edges, details);
      return;
    end
    failed_cases++;
    line = problems[0];
    for (int index = 1; index < problems.size(); index++)
      line = {line, "; ", problems[index]};
    $display("bus_reset: %s FAIL, %s", name, line);
  endfunction

  // Every reset low 1 ps after time 0, ahead of the first edge of every clock,
  // each for its minimum length. Each must fall after time 0, because the
  // synchronizers' asynchronous reset needs an edge.
  task automatic power_up();
    string problems[$];
    string details;
    logic [31:0] id;

    $display("bus_reset: every reset low from power-up");
    start_case();
    #0.001;
    pins.rst_dp_n = 1'b0;
    pins.rst_obs_n = 1'b0;
    pins.hresetn = 1'b0;
    fork
      #(RESET_CYCLES * DP_PERIOD) pins.rst_dp_n = 1'b1;
      #(RESET_CYCLES * OBS_PERIOD) pins.rst_obs_n = 1'b1;
      #(RESET_CYCLES * HCLK_PERIOD) pins.hresetn = 1'b1;
    join
    first_access(ADDR_ID, problems, details);
    read_register(ADDR_ID, id);
    if (id !== BLOCK_ID)
      problems.push_back($sformatf("ID reads 0x%08h", id));
    judge("power-up", $sformatf("%s, ID 0x%08h", details, id), problems);
  endtask

  // Cut one transfer with hresetn the given number of edges after its
  // address phase, then check the register or capture entry behind it
  task automatic cut_transfer(string name, logic [15:0] address, bit write, logic [31:0] old_value,
                              logic [31:0] new_value, int edge_index);
    string problems[$];
    string details;
    string access;
    string result;
    outcome_t outcome;
    logic [31:0] read_data;
    logic [31:0] value;
    int waits;

    if (write)
      write_register(address, old_value);
    start_case();
    fork
      transfer(address, write, new_value, outcome, read_data, waits);
      cut_after(edge_index);
    join
    first_access(address, problems, access);
    read_register(address, value);

    // The value, then the response against it
    if (outcome == NOT_TAKEN || outcome == HUNG)
      problems.push_back($sformatf("transfer %s", outcome_text(outcome)));
    if (!write) begin
      result = $sformatf("reads 0x%08h", value);
      if (value !== old_value)
        problems.push_back($sformatf("0x%04h reads 0x%08h, not 0x%08h", address, value, old_value));
    end else if (value === new_value) begin
      result = "write performed";
      performed++;
      if (outcome == ENDED_ERROR)
        problems.push_back("write performed after ERROR");
    end else if (value === old_value) begin
      result = "write not performed";
      not_performed++;
      if (outcome == ENDED_OKAY)
        problems.push_back("write not performed after OKAY");
    end else begin
      problems.push_back($sformatf("0x%04h reads 0x%08h, neither 0x%08h nor 0x%08h", address, value, old_value,
                                   new_value));
    end
    details = $sformatf("transfer %s, %s, %s", outcome_text(outcome), access, result);
    judge($sformatf("%s edge %0d", name, edge_index), details, problems);
  endtask

  // Sweep the fall of hresetn across every cycle of one transfer, from the
  // address phase to the edge that ends it
  int expected_cases;

  task automatic sweep(string name, logic [15:0] address, bit write, logic [31:0] old_value, logic [31:0] new_value);
    outcome_t outcome;
    logic [31:0] read_data;
    int waits;
    string plural;

    if (write)
      write_register(address, old_value);
    transfer(address, write, new_value, outcome, read_data, waits);
    if (outcome != ENDED_OKAY)
      fail($sformatf("the undisturbed %s ended %s", name, outcome_text(outcome)));
    if (waits == 0)
      fail($sformatf("the undisturbed %s took no wait state", name));
    plural = waits == 1 ? "" : "s";
    $display("bus_reset: %s, %0d wait state%s undisturbed, hresetn after each of %0d edges", name, waits, plural,
             waits + 2);
    expected_cases += waits + 2;

    // Go one edge further, because the wait states vary by one with the
    // phase of clk_dp, which drifts against hclk from case to case
    for (int edge_index = 0; edge_index <= waits + 1; edge_index++)
      cut_transfer(name, address, write, old_value, new_value, edge_index);
  endtask

  // Stop a run that hangs
  initial begin
    #50000;
    $display("bus_reset: FAIL the run did not end within 50 us");
    $display("BUS_RESET FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] entry;

    other_failures = 0;
    cases = 0;
    failed_cases = 0;
    performed = 0;
    not_performed = 0;
    all_low_edges = 0;
    expected_cases = 1;
    pins.idle_inputs();
    pins.rst_dp_n = 1'b1;
    pins.rst_obs_n = 1'b1;
    pins.hresetn = 1'b1;

    power_up();

    // Configure, and note the values that reads must return
    $display("bus_reset: configuring");
    write_register(ADDR_NCO_FCW, 32'h1234_5678);
    write_register(ADDR_NCO_RECIP, 32'd1438);
    write_register(ADDR_GAIN3, 32'h0000_4000);
    read_register(ADDR_NCO_FCW, value);
    if (value !== 32'h1234_5678)
      fail($sformatf("NCO_FCW reads 0x%08h after its write", value));
    read_register(ADDR_NCO_RECIP, value);
    if (value !== 32'd1438)
      fail($sformatf("NCO_RECIP reads 0x%08h after its write", value));
    read_register(ADDR_OBS_CAPTURE3, entry);

    // Cut each transfer in every cycle
    sweep("NCO_FCW write", ADDR_NCO_FCW, 1'b1, 32'h1234_5678, 32'hAAAA_5555);
    sweep("NCO_RECIP read", ADDR_NCO_RECIP, 1'b0, 32'd1438, 32'h0);
    sweep("GAIN write", ADDR_GAIN3, 1'b1, 32'h0000_4000, 32'h0000_3A00);
    sweep("capture read", ADDR_OBS_CAPTURE3, 1'b0, entry, 32'h0);

    if (cases != expected_cases)
      fail($sformatf("%0d cases judged, expected %0d", cases, expected_cases));
    $display("bus_reset: %0d edges with hresetn low, cut writes %0d performed and %0d not performed", all_low_edges,
             performed, not_performed);
    $display("bus_reset: %0d cases, %0d passed, %0d failed, %0d other failures", cases, cases - failed_cases,
             failed_cases, other_failures);
    if (failed_cases == 0 && other_failures == 0 && cases == expected_cases)
      $display("BUS_RESET PASS");
    else
      $display("BUS_RESET FAIL");
    $finish;
  end

endmodule
