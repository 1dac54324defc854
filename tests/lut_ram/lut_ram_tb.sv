// Banked LUT wrapper against the single macro

module lut_ram_tb;

  localparam int CYCLES = 40000;
  localparam int REPORT_LIMIT = 10;

  // Fewest cases of each kind that the stream must contain
  localparam int LEAST_CASES = 50;
  localparam int LEAST_SCAN_EXITS = 10;

  logic        clk;
  logic        scan_mode;
  logic        ce_in;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [63:0] wd_in;
  logic [63:0] rd_out;
  logic [63:0] reference_rd_out;

  lut_ram dut (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce_in     (ce_in),
    .we_in     (we_in),
    .addr_in   (addr_in),
    .wd_in     (wd_in),
    .rd_out    (rd_out)
  );

  // Release 3.0's LUT, given the same stream
  fakeram_256x64 reference (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (reference_rd_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Count the edges that each bank gate passes
  longint low_edges;
  longint high_edges;

  always @(posedge dut.u_gate_low.gclk) low_edges++;
  always @(posedge dut.u_gate_high.gclk) high_edges++;

  // One cycle of the stream, as the lane drives it
  typedef struct {
    bit scan;
    bit enable;
    bit write;
    logic [7:0] address;
    logic [63:0] data;
  } operation_t;

  typedef enum {FILL, MIXED, ALTERNATE, ONE_BANK, SPARSE, WRITE_READ, SCAN} segment_t;

  string segment_name [7] = '{"fill", "mixed", "alternate", "one bank", "sparse", "write then read", "scan"};
  string bank_name [2] = '{"low", "high"};

  // Tallies of the stream
  int reads [2];
  int writes [2];
  int idle;
  int scan_cycles;
  int back_to_back_changes;
  int changes_after_idle;
  int idle_other_bank;
  int write_without_enable;
  int read_after_write;
  int first_access_after_scan;

  // Results
  int compared;
  int wrong_words;
  int accesses [2];
  int bank_edges [2];
  int stray_edges [2];
  int missed_edges [2];
  int scan_edges [2];
  int reports;
  int stimulus_errors;

  // What the reference shows and what the stream has written
  bit reference_defined;
  bit written [256];
  bit any_access;
  bit last_bank;
  bit last_cycle_access;
  bit after_scan;
  logic [7:0] last_write_address;
  bit last_cycle_write;

  function automatic string describe(operation_t operation);
    if (operation.scan)
      return "a scan-mode cycle";
    if (!operation.enable)
      return $sformatf("an idle cycle at 0x%02h", operation.address);
    if (operation.write)
      return $sformatf("a write of 0x%02h", operation.address);
    return $sformatf("a read of 0x%02h", operation.address);
  endfunction

  function automatic void report(string text);
    reports++;
    if (reports <= REPORT_LIMIT)
      $display("lut_ram: %s", text);
  endfunction

  // Make the next cycle of a segment
  function automatic operation_t next_operation(segment_t segment, int step, bit bank, inout logic [7:0] pending);
    operation_t operation;
    int draw;

    operation.scan = 1'b0;
    operation.enable = 1'b0;
    operation.write = 1'($urandom);
    operation.address = 8'($urandom);
    operation.data = {$urandom, $urandom};
    draw = int'($urandom % 100);
    case (segment)
      FILL: begin
        operation.enable = 1'b1;
        operation.write = 1'b1;
        operation.address = 8'(step);
      end
      MIXED: begin
        operation.enable = draw >= 30;
        if (operation.enable)
          operation.write = draw >= 70;
      end
      ALTERNATE: begin
        operation.enable = 1'b1;
        operation.write = draw < 25;
        operation.address[7] = (step % 2 == 0) ? bank : !bank;
      end
      ONE_BANK: begin
        operation.enable = draw < 70;
        if (operation.enable) begin
          operation.write = draw < 20;
          operation.address[7] = bank;
        end
      end
      SPARSE: begin
        operation.enable = draw < 15;
        if (operation.enable)
          operation.write = draw < 5;
      end
      WRITE_READ: begin
        // Write a word, then read it or its twin in the other bank
        operation.enable = 1'b1;
        if (step % 2 == 0) begin
          operation.write = 1'b1;
          pending = operation.address;
        end else begin
          operation.write = 1'b0;
          operation.address = draw < 50 ? pending : pending ^ 8'h80;
        end
      end
      SCAN: begin
        // The lane holds the access enable low in scan mode
        operation.scan = 1'b1;
      end
    endcase
    if (!operation.enable)
      operation.write = 1'($urandom);
    return operation;
  endfunction

  task automatic apply(operation_t operation);
    scan_mode = operation.scan;
    ce_in = operation.enable;
    we_in = operation.write;
    addr_in = operation.address;
    wd_in = operation.data;
  endtask

  // Judge the edge that took this operation, from the next falling edge
  longint low_seen;
  longint high_seen;

  function automatic void judge(operation_t operation, longint cycle);
    longint seen [2];
    bit bank;

    seen[0] = low_edges - low_seen;
    seen[1] = high_edges - high_seen;
    low_seen = low_edges;
    high_seen = high_edges;
    bank = operation.address[7];

    // Each bank gate passes an edge exactly at its bank's accesses, and every edge in scan mode
    for (int index = 0; index < 2; index++) begin
      bit expected;

      expected = operation.scan || (operation.enable && bank == 1'(index));
      if (operation.scan) begin
        scan_edges[index] += int'(seen[index]);
      end else begin
        bank_edges[index] += int'(seen[index]);
        if (operation.enable && bank == 1'(index))
          accesses[index]++;
      end
      if (seen[index] > 1 || (seen[index] == 1 && !expected)) begin
        stray_edges[index]++;
        report($sformatf("cycle %0d, %s bank gate passed %s at %s", cycle, bank_name[index],
                         seen[index] == 1 ? "an edge" : $sformatf("%0d edges", seen[index]), describe(operation)));
      end else if (seen[index] == 0 && expected) begin
        missed_edges[index]++;
        report($sformatf("cycle %0d, %s bank gate passed no edge at %s", cycle, bank_name[index],
                         describe(operation)));
      end
    end

    // The reference is defined once it has read a word that was written
    if (operation.enable) begin
      reference_defined = written[operation.address];
      if (operation.write)
        written[operation.address] = 1'b1;
    end
    if (reference_defined) begin
      compared++;
      if (rd_out !== reference_rd_out) begin
        wrong_words++;
        report($sformatf("cycle %0d, rd_out 0x%016h after %s, expected 0x%016h", cycle, rd_out, describe(operation),
                         reference_rd_out));
      end
    end
  endfunction

  // Tally the kinds of cycle that the stream contains
  function automatic void tally(operation_t operation);
    bit bank;

    bank = operation.address[7];
    if (operation.scan) begin
      scan_cycles++;
    end else if (!operation.enable) begin
      idle++;
      if (any_access && bank != last_bank)
        idle_other_bank++;
      if (operation.write)
        write_without_enable++;
    end else begin
      if (operation.write)
        writes[bank]++;
      else
        reads[bank]++;
      if (any_access && bank != last_bank) begin
        if (last_cycle_access)
          back_to_back_changes++;
        else
          changes_after_idle++;
      end
      if (!operation.write && last_cycle_write && operation.address == last_write_address)
        read_after_write++;
      if (after_scan)
        first_access_after_scan++;
      any_access = 1'b1;
      last_bank = bank;
      after_scan = 1'b0;
    end
    if (operation.scan)
      after_scan = 1'b1;
    last_cycle_access = operation.enable && !operation.scan;
    last_cycle_write = last_cycle_access && operation.write;
    last_write_address = operation.address;
  endfunction

  function automatic void require(string name, int count, int least = LEAST_CASES);
    if (count < least) begin
      stimulus_errors++;
      $display("lut_ram: stimulus error, %0d %s, at least %0d expected", count, name, least);
    end
  endfunction

  initial begin
    operation_t operation;
    segment_t segment;
    logic [7:0] pending;
    longint cycle;
    int length;
    bit bank;
    string verdict;

    // Start idle, with every input known
    apply('{scan: 1'b0, enable: 1'b0, write: 1'b0, address: 8'h00, data: 64'h0});
    @(negedge clk);
    low_seen = low_edges;
    high_seen = high_edges;
    pending = 8'h00;
    cycle = 0;
    $display("lut_ram: %0d cycles of random accesses, the first 256 writing every word", CYCLES);

    // Fill every word, then run random segments
    segment = FILL;
    length = 256;
    while (cycle < CYCLES) begin
      bank = 1'($urandom);
      for (int step = 0; step < length && cycle < CYCLES; step++) begin
        operation = next_operation(segment, step, bank, pending);
        tally(operation);
        apply(operation);
        @(negedge clk);
        cycle++;
        judge(operation, cycle);
        if (cycle % 10000 == 0)
          $display("lut_ram: cycle %0d, segment %s, %0d words compared, %0d faults", cycle,
                   segment_name[segment], compared, reports);
      end
      segment = segment_t'(1 + $urandom % 6);
      length = 16 + int'($urandom % 150);
      if (segment == WRITE_READ && length % 2 == 1)
        length++;
    end

    // Summary
    $display("lut_ram: low bank %0d reads and %0d writes, high bank %0d reads and %0d writes, %0d idle, %0d in scan mode",
             reads[0], writes[0], reads[1], writes[1], idle, scan_cycles);
    $display("lut_ram: %0d bank changes between back-to-back accesses, %0d across idle cycles", back_to_back_changes,
             changes_after_idle);
    $display("lut_ram: %0d idle cycles addressing the other bank, %0d with the write enable alone", idle_other_bank,
             write_without_enable);
    $display("lut_ram: %0d reads right after a write of the same word, %0d first accesses after scan mode",
             read_after_write, first_access_after_scan);
    require("reads of the low bank", reads[0]);
    require("reads of the high bank", reads[1]);
    require("writes of the low bank", writes[0]);
    require("writes of the high bank", writes[1]);
    require("back-to-back bank changes", back_to_back_changes);
    require("bank changes across idle cycles", changes_after_idle);
    require("idle cycles addressing the other bank", idle_other_bank);
    require("reads right after a write", read_after_write);
    require("scan-mode cycles", scan_cycles);
    require("first accesses after scan mode", first_access_after_scan, LEAST_SCAN_EXITS);
    $display("lut_ram: %0d stimulus errors", stimulus_errors);

    verdict = wrong_words == 0 && compared > 0 ? "PASS" : "FAIL";
    $display("lut_ram: rd_out %s %0d cycles compared, %0d wrong", verdict, compared, wrong_words);
    for (int index = 0; index < 2; index++) begin
      verdict = stray_edges[index] == 0 && missed_edges[index] == 0 && bank_edges[index] == accesses[index] ? "PASS" : "FAIL";
      $display("lut_ram: %s bank %s %0d edges for %0d accesses, %0d cycles with an edge and no access, %0d accesses without an edge",
               bank_name[index], verdict, bank_edges[index], accesses[index], stray_edges[index],
               missed_edges[index]);
      verdict = scan_edges[index] == scan_cycles ? "PASS" : "FAIL";
      $display("lut_ram: %s bank in scan mode %s %0d edges in %0d cycles", bank_name[index], verdict,
               scan_edges[index], scan_cycles);
    end
    if (reports > REPORT_LIMIT)
      $display("lut_ram: %0d more faults not shown", reports - REPORT_LIMIT);
    if (reports == 0 && stimulus_errors == 0 && compared > 0 && bank_edges[0] == accesses[0]
        && bank_edges[1] == accesses[1] && scan_edges[0] == scan_cycles && scan_edges[1] == scan_cycles)
      $display("LUT_RAM PASS");
    else
      $display("LUT_RAM FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2.0 * CYCLES + 1000.0);
    $display("lut_ram: FAIL the run did not end");
    $display("LUT_RAM FAIL");
    $finish;
  end

endmodule
