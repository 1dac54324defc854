// Activity dump of the testbench's design

module power_top;

  tb_piedmont bench_top ();

  // A saturating window starts this far into the first burst that is long
  // enough to hold it, and is as long as the workload's stream
  localparam int SATURATING_SKIP = 1000;
  localparam int SATURATING_CYCLES = 6000;

  string saif_file;
  real stop_ns;
  string window;

  // Dump the design from time zero; end the run at +stop_ns, where the window starts or ends
  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "activity.saif";
    $dumpfile(saif_file);
    $dumpvars(0, bench_top.harness.dut);
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER STOP at %0.1f ns", $realtime);
      $finish;
    end
  end

  // With +window=saturating, find the window in the levels run's burst of
  // full-scale steps, in which nearly every sample saturates the level loop.
  // Every cycle of the window must carry a valid sample, or no end is printed.
  int run_cycles;
  int window_cycles;
  bit window_open;
  bit window_done;

  initial begin
    run_cycles = 0;
    window_open = 1'b0;
    window_done = 1'b0;
    if (!$value$plusargs("window=%s", window))
      window = "";
    else if (window != "saturating")
      $display("POWER WINDOW FAIL: no window named %s", window);
  end

  always @(posedge bench_top.pins.clk_dp) begin
    if (window == "saturating" && !window_done) begin
      if (bench_top.pins.iq_tx_on === 1'b1 && bench_top.pins.iq_valid === 1'b1)
        run_cycles++;
      else
        run_cycles = 0;

      if (window_open) begin
        window_cycles++;
        if (run_cycles == 0) begin
          $display("POWER WINDOW FAIL: the burst ended %0d cycles into the saturating window", window_cycles);
          window_done = 1'b1;
        end else if (window_cycles == SATURATING_CYCLES) begin
          $display("FIGURE saturating_end_ns %0.1f", $realtime);
          window_done = 1'b1;
        end
      end else if (run_cycles == SATURATING_SKIP) begin
        $display("FIGURE saturating_start_ns %0.1f", $realtime);
        window_open = 1'b1;
        window_cycles = 0;
      end
    end
  end

endmodule
