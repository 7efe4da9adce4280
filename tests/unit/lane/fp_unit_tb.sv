`ifndef UNIT
`define UNIT fp_add
`endif

module fp_unit_tb;

  localparam int LATENCY = 3;

  logic        clk;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  `UNIT u_unit (
    .clk(clk),
    .enable(enable),
    .scan_en(1'b0),
    .a(a),
    .b(b),
    .result(result)
  );

  // vectors
  logic [31:0] operand_a [$];
  logic [31:0] operand_b [$];
  logic [31:0] expected [$];

  task automatic read_cases(input string path);
    int    file;
    string line;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] r;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", x, y, r) != 3) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      operand_a.push_back(x);
      operand_b.push_back(y);
      expected.push_back(r);
    end
    $fclose(file);
    if (expected.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // drive at the falling edge, check after each rising edge
  initial begin
    string path;
    int    stall_percent;
    int    seed;
    int    issued;
    int    advanced;
    int    checked;
    int    errors;
    int    index;
    logic  advancing;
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

    issued = 0;
    advanced = 0;
    checked = 0;
    errors = 0;
    held = 32'd0;
    enable = 1'b0;
    a = 32'd0;
    b = 32'd0;

    while (advanced < expected.size() + LATENCY) begin
      @(negedge clk);
      advancing = $urandom_range(99) >= stall_percent;
      enable = advancing;
      a = issued < expected.size() ? operand_a[issued] : 32'd0;
      b = issued < expected.size() ? operand_b[issued] : 32'd0;
      held = result;
      @(posedge clk);
      #0.5;
      if (advancing) begin
        issued = issued + 1;
        advanced = advanced + 1;
        index = advanced - LATENCY;
        if (index >= 0 && index < expected.size()) begin
          checked = checked + 1;
          if (result !== expected[index]) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("vector %0d: %h %h gave %h, expected %h", index, operand_a[index], operand_b[index], result, expected[index]);
            end
          end
        end
      end else if (result !== held) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("result changed at a stalled edge after %0d advances", advanced);
        end
      end
    end

    if (errors != 0 || checked != expected.size()) begin
      $fatal(1, "FAIL %s: %0d errors, %0d of %0d vectors checked", path, errors, checked, expected.size());
    end
    $display("PASS %s: %0d vectors, stall %0d%%", path, checked, stall_percent);
    $finish;
  end

endmodule
