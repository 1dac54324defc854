// Activity dump of the testbench's design

module power_top;

  tb_piedmont bench_top ();

  string saif_file;
  real stop_ns;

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

endmodule
