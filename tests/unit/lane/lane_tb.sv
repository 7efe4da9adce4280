module lane_tb;

  localparam int LATENCY = 15;

  logic        clk;
  logic [4:0]  flag_next;
  logic [31:0] operand [9];
  logic [31:0] result;
  logic [3:0]  scan_out;

  lane u_lane (
    .clk(clk),
    .flag_next(flag_next),
    .u(operand[0]),
    .xm(operand[1]),
    .xp(operand[2]),
    .ym(operand[3]),
    .yp(operand[4]),
    .zm(operand[5]),
    .zp(operand[6]),
    .c0(operand[7]),
    .c1(operand[8]),
    .result(result),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // vectors: u, xm, xp, ym, yp, zm, zp, c0, c1, expected result
  logic [31:0] vectors [$][10];

  task automatic read_cases(input string path);
    int    file;
    string line;
    logic [31:0] word [10];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7], word[8], word[9]) != 10) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      vectors.push_back(word);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // The bench keeps its own copy of the flags to know which edges advance. A
  // change of c0 or c1 waits until no vector is in the lane, as at a sweep
  // boundary. Bubbles carry random operands with the last coefficients, so a
  // misaligned delay line mixes them into checked results.
  initial begin
    string path;
    int    stall_percent;
    int    seed;
    int    slot_vector [$];
    int    issued;
    int    advanced;
    int    cycles;
    int    checked;
    int    errors;
    int    since_vector;
    int    current;
    int    index;
    logic [4:0]  flags;
    logic        advancing;
    logic [31:0] held;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_cases(path);

    // flags cleared first, as the top does in reset
    flag_next = 5'd0;
    for (int i = 0; i < 9; i++) begin
      operand[i] = 32'd0;
    end
    repeat (2) begin
      @(negedge clk);
    end
    flags = 5'd0;

    issued = 0;
    advanced = 0;
    cycles = 0;
    checked = 0;
    errors = 0;
    since_vector = LATENCY;
    current = 0;

    while (checked < vectors.size() && cycles < 100 * (vectors.size() + LATENCY) * (LATENCY + 1)) begin
      // slot presented at the next advancing edge
      if (issued < vectors.size() && (since_vector >= LATENCY || (vectors[issued][7] == vectors[current][7] && vectors[issued][8] == vectors[current][8]))) begin
        current = issued;
        index = issued;
      end else begin
        index = -1;
      end
      for (int i = 0; i < 9; i++) begin
        operand[i] = (index >= 0 || i >= 7) ? vectors[current][i] : $urandom;
      end

      flag_next = 5'b11111;
      if ($urandom_range(99) < stall_percent) begin
        flag_next = flag_next & ~5'($urandom_range(31, 1));
      end
      advancing = &flags;
      held = result;

      @(posedge clk);
      flags = flag_next;
      #0.5;
      cycles = cycles + 1;

      if (advancing) begin
        slot_vector.push_back(index);
        if (index >= 0) begin
          issued = issued + 1;
          since_vector = 0;
        end else begin
          since_vector = since_vector + 1;
        end
        advanced = advanced + 1;
        if (advanced > LATENCY && slot_vector[advanced - 1 - LATENCY] >= 0) begin
          index = slot_vector[advanced - 1 - LATENCY];
          if (index != checked) begin
            $fatal(1, "vector %0d out of order, %0d expected", index, checked);
          end
          checked = checked + 1;
          if (result !== vectors[index][9]) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("vector %0d gave %h, expected %h", index, result, vectors[index][9]);
            end
          end
        end
      end else if (result !== held) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("result changed at a stalled edge after %0d advances", advanced);
        end
      end
      @(negedge clk);
    end

    if (errors != 0 || checked != vectors.size()) begin
      $fatal(1, "FAIL %s: %0d errors, %0d of %0d vectors checked", path, errors, checked, vectors.size());
    end
    $display("PASS %s: %0d vectors, %0d of %0d edges advancing, stall %0d%%", path, checked, advanced, cycles, stall_percent);
    $finish;
  end

endmodule
