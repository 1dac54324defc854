// Piedmont testbench top at DPD depth 5

module tb_depth5;

  piedmont_pins pins ();

  piedmont_harness harness (.pins);

  piedmont_bench #(.DPD_DEPTH(5)) bench (.pins);

endmodule
