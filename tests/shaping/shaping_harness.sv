// Level loop shaping harness

module shaping_harness;
  import piedmont_model_pkg::*;

  piedmont_model model;
  string stimulus;
  int dwell;
  int file;
  int samples;
  int i;
  int q;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus))
      $fatal(1, "shaping: no +stimulus file");
    if (!$value$plusargs("dwell=%d", dwell))
      $fatal(1, "shaping: no +dwell");
    file = $fopen(stimulus, "r");
    if (file == 0)
      $fatal(1, "shaping: cannot read %s", stimulus);

    // every LUT word is read by some slot, and the widths play no part here
    model = new(3);
    model.write_reg(16'h0010, 32'(dwell));
    for (int index = 0; index < 256; index++)
      model.write_lut(index, 64'd0);

    // one burst, valid throughout
    samples = 0;
    while ($fscanf(file, "%d %d", i, q) == 2) begin
      void'(model.step(16'(i), 16'(q), 1'b1, 1'b1));
      $display("S %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", model.last_envelope(), model.last_level(),
               model.last_fb(), model.last_slot_envelope(0), model.last_slot_envelope(1),
               model.last_slot_envelope(2), model.last_slot_envelope(3), model.last_residual(0),
               model.last_residual(1), model.last_residual(2), model.last_residual(3), model.last_saturated());
      samples++;
    end
    $fclose(file);
    $display("END %0d", samples);
    $finish;
  end

endmodule
