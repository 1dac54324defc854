// Frame property self-test

module frame_properties_test;

  import piedmont_bench_pkg::*;

  int passed;
  int failed;

  // Judge the case that has just ended
  function automatic void finish_case(frame_properties properties, string name, bit expect_pass);
    bit clean;

    if (name == "")
      return;
    clean = properties.errors == 0;
    if (clean == expect_pass) begin
      passed++;
      $display("ok   %s (%0d property failures)", name, properties.errors);
    end else begin
      failed++;
      $display("FAIL %s: expected %s, got %0d property failures %s", name, expect_pass ? "no" : "some",
               properties.errors, properties.last_error);
    end
  endfunction

  initial begin
    string path;
    string line;
    string name;
    string verdict;
    int file;
    int dwell;
    bit expect_pass;
    longint cycle;
    frame_properties properties;

    path = "tests/cases/frame_properties.txt";
    void'($value$plusargs("cases=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    passed = 0;
    failed = 0;
    name = "";
    expect_pass = 1;
    dwell = 0;
    cycle = 0;
    properties = new();

    while ($fgets(line, file) != 0) begin
      int valid;
      int level;
      logic [3:0] rise_flags;
      logic [3:0] fall_flags;
      int rise_codes [4];
      int fall_codes [4];
      frame_t frame;
      string case_name;
      int fields;

      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;

      // a new case
      if (line.substr(0, 3) == "case") begin
        finish_case(properties, name, expect_pass);
        if ($sscanf(line, "case %s %s %d", case_name, verdict, dwell) != 3) begin
          $display("FAIL unreadable line: %s", line);
          failed++;
          continue;
        end
        name = case_name;
        expect_pass = verdict == "pass";
        properties = new();
        properties.quiet = 1;
        cycle = 0;
        continue;
      end

      // one frame
      fields = $sscanf(line, "%d %d %b %d %d %d %d %b %d %d %d %d", valid, level, rise_flags, rise_codes[0],
                       rise_codes[1], rise_codes[2], rise_codes[3], fall_flags, fall_codes[0], fall_codes[1],
                       fall_codes[2], fall_codes[3]);
      if (fields != 12) begin
        $display("FAIL unreadable frame in %s: %s", name, line);
        failed++;
        continue;
      end
      frame.level = 3'(level);
      frame.rise_valid = rise_flags;
      frame.fall_valid = fall_flags;
      for (int k = 0; k < 4; k++) begin
        frame.rise_code[10 * k +: 10] = 10'(rise_codes[k]);
        frame.fall_code[10 * k +: 10] = 10'(fall_codes[k]);
      end
      cycle++;
      properties.check(frame, valid != 0, dwell, cycle);
    end
    finish_case(properties, name, expect_pass);
    $fclose(file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
