module array_tb;

  localparam int CLK_PS = 1111;
  localparam int ELEMENTS = 2;
  localparam int PROBLEMS = 2;
  localparam int WORDS = 256;
  localparam int SWEEPS = 3;
  localparam int PROBLEM_BEATS = (SWEEPS + 1) * WORDS;
  localparam int CONFIG_WORDS = 36;
  localparam int XM = 0;
  localparam int XP = 1;
  localparam int YM = 2;
  localparam int YP = 3;
  localparam logic [7:0] COMMAND = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [31:0] LOAD = 32'd1;
  localparam logic [31:0] SEND = 32'd2;
  localparam logic [31:0] RUN = 32'd3;
  localparam logic [31:0] DISCARD = 32'd4;

  // settings
  int    depth;
  int    seed;
  int    gap_percent;
  int    pause_limit;
  int    watchdog_cycles;
  string cases;

  initial begin
    if (!$value$plusargs("depth=%d", depth)) begin
      depth = 125;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 25;
    end
    if (!$value$plusargs("pause=%d", pause_limit)) begin
      pause_limit = 300;
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 5000;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/array/cases";
    end
  end

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // same sequence as boundary_point in gen_array.py
  function automatic logic [31:0] boundary_point(int problem, int element, int link, int beat, int point);
    logic [31:0] mixed;
    mixed = 32'((((problem * 2 + element) * 2 + link) * PROBLEM_BEATS + beat) * 8 + point);
    mixed = mixed * 32'h9E3779B1 + 32'h7F4A7C15;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 13);
    return {mixed[27:25] == 3'd0, 8'd123 + {6'd0, mixed[24:23]}, mixed[22:0]};
  endfunction

  function automatic logic [255:0] boundary_beat(int problem, int element, int link, int beat);
    logic [255:0] value;
    for (int point = 0; point < 8; point++) begin
      value[32 * point +: 32] = boundary_point(problem, element, link, beat, point);
    end
    return value;
  endfunction

  function automatic string command_name(logic [31:0] code);
    case (code)
      LOAD: return "LOAD";
      SEND: return "SEND";
      RUN: return "RUN";
      DISCARD: return "DISCARD";
      default: return "unknown";
    endcase
  endfunction

  // clock and fabric reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_reset = 1'b1;
  int   cycle = 0;

  always #(CLK_PS / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // element ports
  logic [3:0]   halo_valid [ELEMENTS];
  logic [255:0] halo_data [ELEMENTS][4];
  logic [3:0]   halo_ready [ELEMENTS];
  logic [1:0]   out_valid;
  logic [255:0] out_data [ELEMENTS];
  logic [1:0]   out_ready;

  // fabric, queue [s][n] carries element s's output to the other element's link n (xm or xp)
  logic [1:0]   queue_in_ready [ELEMENTS];
  logic [1:0]   queue_out_valid [ELEMENTS];
  logic [255:0] queue_out_data [ELEMENTS][2];
  logic [1:0]   queue_out_ready [ELEMENTS];
  int           queue_count [ELEMENTS][2];
  int           queue_peak [ELEMENTS][2];

  // The router takes an output beat only when both queues can take it, so the
  // fan-out holds no beat of its own and each link's fabric holds exactly depth beats.
  for (genvar s = 0; s < ELEMENTS; s++) begin : g_fabric
    assign out_ready[s] = &queue_in_ready[s];

    for (genvar n = 0; n < 2; n++) begin : g_link
      fabric_queue u_queue (
        .clk(clk),
        .reset(fabric_reset),
        .depth(depth),
        .gap_percent(gap_percent),
        .seed(32'(seed * 7919 + s * 131 + n * 17 + 5)),
        .in_valid(out_valid[s] & out_ready[s]),
        .in_data(out_data[s]),
        .in_ready(queue_in_ready[s][n]),
        .out_valid(queue_out_valid[s][n]),
        .out_data(queue_out_data[s][n]),
        .out_ready(queue_out_ready[s][n]),
        .count(queue_count[s][n]),
        .peak(queue_peak[s][n])
      );
    end
  end

  // results
  int checks_passed = 0;
  int checks_failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      checks_passed++;
    end
    else begin
      checks_failed++;
      $display("FAIL %s", what);
    end
  endtask

  // host progress, per element: 4p after the DISCARD that opens problem p,
  // 4p + 1 after its LOAD, 4p + 3 after its RUN, 4 * PROBLEMS after the last DISCARD
  int         stage [ELEMENTS] = '{-1, -1};
  logic [1:0] outstanding = 2'b00;
  bit         started = 1'b0;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    // b's register clock is 1.8% slower, so the two ports drift against each other and clk
    localparam int REG_HALF_PS = (e == 0) ? 2500 : 2545;
    localparam string NAME = (e == 0) ? "a" : "b";

    logic        reg_clk = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [7:0]  reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [8:0]  scan_out;

    always #(REG_HALF_PS) reg_clk = ~reg_clk;

    spe u_spe (
      .clk(clk),
      .rst_n(rst_n),
      .halo_xm_valid(halo_valid[e][XM]),
      .halo_xp_valid(halo_valid[e][XP]),
      .halo_ym_valid(halo_valid[e][YM]),
      .halo_yp_valid(halo_valid[e][YP]),
      .halo_xm_data(halo_data[e][XM]),
      .halo_xp_data(halo_data[e][XP]),
      .halo_ym_data(halo_data[e][YM]),
      .halo_yp_data(halo_data[e][YP]),
      .halo_xm_ready(halo_ready[e][XM]),
      .halo_xp_ready(halo_ready[e][XP]),
      .halo_ym_ready(halo_ready[e][YM]),
      .halo_yp_ready(halo_ready[e][YP]),
      .out_valid(out_valid[e]),
      .out_data(out_data[e]),
      .out_ready(out_ready[e]),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_req(reg_req),
      .reg_we(reg_we),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .scan_en(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out)
    );

    // case files
    logic [31:0]  config_words [PROBLEMS * CONFIG_WORDS];
    logic [255:0] column [PROBLEMS * WORDS];
    logic [255:0] expected [PROBLEMS * PROBLEM_BEATS];

    initial begin
      for (int p = 0; p < PROBLEMS; p++) begin
        string stem;
        stem = $sformatf("%s/problem%0d_%s", cases, p + 1, NAME);
        $readmemh({stem, ".config.hex"}, config_words, p * CONFIG_WORDS, (p + 1) * CONFIG_WORDS - 1);
        $readmemh({stem, ".column.hex"}, column, p * WORDS, (p + 1) * WORDS - 1);
        $readmemh({stem, ".expect.hex"}, expected, p * PROBLEM_BEATS, (p + 1) * PROBLEM_BEATS - 1);
      end
    end

    // links that a neighbour feeds, and the host's column ahead of them on xm
    int           inject_requests = 0;
    int           inject_taken = 0;
    bit           inject_active = 1'b0;
    int           inject_sent = 0;
    int           inject_problem = 0;
    logic         inject_valid = 1'b0;
    logic [255:0] inject_data;
    logic [31:0]  inject_random = 32'h1234_5678;
    int           fabric_early = 0;

    assign halo_valid[e][XM] = inject_active ? inject_valid : queue_out_valid[1 - e][0];
    assign halo_data[e][XM] = inject_active ? inject_data : queue_out_data[1 - e][0];
    assign queue_out_ready[1 - e][0] = ~inject_active & halo_ready[e][XM];
    assign halo_valid[e][XP] = queue_out_valid[1 - e][1];
    assign halo_data[e][XP] = queue_out_data[1 - e][1];
    assign queue_out_ready[1 - e][1] = halo_ready[e][XP];

    always @(posedge clk) begin
      int sent;
      if (inject_active) begin
        if (queue_count[1 - e][0] != 0) begin
          fabric_early++;
        end
        sent = inject_sent + int'(inject_valid & halo_ready[e][XM]);
        inject_random <= xorshift(inject_random);
        if (sent == WORDS) begin
          inject_active <= 1'b0;
          inject_valid <= 1'b0;
        end
        else if (inject_valid & ~halo_ready[e][XM] || int'(inject_random % 100) >= gap_percent) begin
          inject_valid <= 1'b1;
          inject_data <= column[inject_problem * WORDS + sent];
        end
        else begin
          inject_valid <= 1'b0;
        end
        inject_sent <= sent;
      end
      else if (inject_taken < inject_requests) begin
        inject_taken <= inject_taken + 1;
        inject_problem <= inject_taken;
        inject_active <= 1'b1;
        inject_sent <= 0;
        inject_random <= 32'(seed * 104729 + e * 7 + inject_taken * 3) | 32'd1;
      end
    end

    // links without a neighbour, released one problem at a time at SEND
    int           boundary_limit = 0;
    int           boundary_sent [2] = '{0, 0};
    logic [1:0]   boundary_valid = 2'b00;
    logic [255:0] boundary_data [2];
    logic [31:0]  boundary_random [2];

    assign halo_valid[e][YM] = boundary_valid[0];
    assign halo_valid[e][YP] = boundary_valid[1];
    assign halo_data[e][YM] = boundary_data[0];
    assign halo_data[e][YP] = boundary_data[1];

    always @(posedge clk) begin
      int sent;
      for (int n = 0; n < 2; n++) begin
        sent = boundary_sent[n] + int'(boundary_valid[n] & halo_ready[e][YM + n]);
        boundary_random[n] <= fabric_reset ? 32'(seed * 65537 + e * 2 + n) | 32'd1 : xorshift(boundary_random[n]);
        if (sent < boundary_limit && (boundary_valid[n] & ~halo_ready[e][YM + n] || int'(boundary_random[n] % 100) >= gap_percent)) begin
          boundary_valid[n] <= 1'b1;
          boundary_data[n] <= boundary_beat(sent / PROBLEM_BEATS, e, n, sent % PROBLEM_BEATS);
        end
        else begin
          boundary_valid[n] <= 1'b0;
        end
        boundary_sent[n] <= sent;
      end
    end

    // beats taken on each link
    int link_taken [4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
      for (int n = 0; n < 4; n++) begin
        if (halo_valid[e][n] & halo_ready[e][n] & ~fabric_reset) begin
          link_taken[n]++;
        end
      end
    end

    // output check, SEND beats and then three sweeps of results per problem
    int received = 0;
    int unexpected = 0;
    int segment_errors [PROBLEMS * (SWEEPS + 1)];

    initial begin
      foreach (segment_errors[i]) begin
        segment_errors[i] = 0;
      end
    end

    always @(posedge clk) begin
      if (out_valid[e] & out_ready[e] & ~fabric_reset) begin
        if (received >= PROBLEMS * PROBLEM_BEATS) begin
          unexpected++;
        end
        else if (out_data[e] !== expected[received]) begin
          if (segment_errors[received / WORDS] < 4) begin
            $display("element %s problem %0d part %0d beat %0d: got %h expected %h", NAME,
                     received / PROBLEM_BEATS + 1, (received % PROBLEM_BEATS) / WORDS, received % WORDS,
                     out_data[e], expected[received]);
          end
          segment_errors[received / WORDS]++;
        end
        received++;
      end
    end

    // register port
    logic [31:0] host_random = 32'h0;

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      do @(posedge reg_clk); while (!reg_ack);
      read_data = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      do @(posedge reg_clk); while (reg_ack);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] unused;
      access(1'b1, address, data, unused);
    endtask

    task automatic pause();
      host_random = xorshift(host_random);
      repeat (host_random % (pause_limit + 1)) @(posedge reg_clk);
    endtask

    string pending = "none";

    task automatic issue(input logic [31:0] code);
      outstanding[e] = 1'b1;
      pending = command_name(code);
      write_register(COMMAND, code);
      $display("cycle %0d: element %s %s", cycle, NAME, pending);
    endtask

    task automatic wait_idle(output logic [31:0] status);
      do begin
        repeat (4) @(posedge reg_clk);
        access(1'b0, STATUS, 32'd0, status);
      end while (status[0]);
      outstanding[e] = 1'b0;
      pending = "none";
    endtask

    task automatic command(input logic [31:0] code, output logic [31:0] status);
      issue(code);
      wait_idle(status);
    endtask

    task automatic configure(input int p);
      write_register(8'h02, config_words[p * CONFIG_WORDS]);
      write_register(8'h05, config_words[p * CONFIG_WORDS + 1]);
      write_register(8'h03, config_words[p * CONFIG_WORDS + 2]);
      write_register(8'h04, config_words[p * CONFIG_WORDS + 3]);
      for (int i = 0; i < 32; i++) begin
        write_register(8'h40 + 8'(i), config_words[p * CONFIG_WORDS + 4 + i]);
      end
    endtask

    initial begin
      logic [31:0] status;
      wait (started);
      host_random = 32'(seed * 2654435761 + e * 40503) | 32'd1;
      repeat (4) @(posedge reg_clk);
      reg_rst_n = 1'b1;
      pause();

      for (int p = 0; p < PROBLEMS; p++) begin
        check(config_words[p * CONFIG_WORDS] == SWEEPS, $sformatf("element %s problem %0d: case file asks for %0d sweeps", NAME, p + 1, config_words[p * CONFIG_WORDS]));

        // the neighbours' last results leave the links before any column is sent
        if (p > 0) begin
          pause();
          command(DISCARD, status);
          stage[e] = 4 * p;
          wait (stage[0] >= 4 * p && stage[1] >= 4 * p);
        end

        pause();
        configure(p);
        pause();

        // column before or after the command, by seed
        host_random = xorshift(host_random);
        if (host_random[4]) begin
          $display("cycle %0d: element %s column ahead of LOAD", cycle, NAME);
          inject_requests++;
          pause();
          command(LOAD, status);
        end
        else begin
          issue(LOAD);
          pause();
          $display("cycle %0d: element %s column", cycle, NAME);
          inject_requests++;
          wait_idle(status);
        end
        check(status == 32'h0001_0000, $sformatf("element %s problem %0d: STATUS %h after LOAD", NAME, p + 1, status));
        stage[e] = 4 * p + 1;
        wait (stage[0] >= 4 * p + 1 && stage[1] >= 4 * p + 1);

        pause();
        boundary_limit = (p + 1) * PROBLEM_BEATS;
        command(SEND, status);
        pause();
        command(RUN, status);
        check(status == 32'((SWEEPS + 1) << 16), $sformatf("element %s problem %0d: STATUS %h after RUN", NAME, p + 1, status));
        stage[e] = 4 * p + 3;
      end

      pause();
      command(DISCARD, status);
      stage[e] = 4 * PROBLEMS;
    end
  end

  // progress watchdog, counting only while a command is outstanding
  int idle_cycles = 0;
  bit transfer;

  always_comb begin
    transfer = |(out_valid & out_ready);
    for (int e = 0; e < ELEMENTS; e++) begin
      transfer = transfer | |(halo_valid[e] & halo_ready[e]);
    end
  end

  task automatic show_state();
    $display("cycle %0d, fabric depth %0d", cycle, depth);
    $display("  element a: waiting for %s, out valid %0d ready %0d, halo ready %b, %0d beats sent", g_element[0].pending, out_valid[0], out_ready[0], halo_ready[0], g_element[0].received);
    $display("  element b: waiting for %s, out valid %0d ready %0d, halo ready %b, %0d beats sent", g_element[1].pending, out_valid[1], out_ready[1], halo_ready[1], g_element[1].received);
    $display("  queues a to b xm %0d xp %0d, b to a xm %0d xp %0d", queue_count[0][0], queue_count[0][1], queue_count[1][0], queue_count[1][1]);
  endtask

  always @(posedge clk) begin
    if (transfer || outstanding == 2'b00) begin
      idle_cycles <= 0;
    end
    else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == watchdog_cycles) begin
      $display("DEADLOCK: no beat moved for %0d cycles", watchdog_cycles);
      show_state();
      check(1'b0, "array stopped before the host sequence ended");
      $display("ARRAY FAIL");
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $finish;
    end
  end

  // xm also carries the host's columns
  function automatic bit links_complete(int taken [4]);
    return taken[XM] == PROBLEMS * (WORDS + PROBLEM_BEATS) && taken[XP] == PROBLEMS * PROBLEM_BEATS
           && taken[YM] == PROBLEMS * PROBLEM_BEATS && taken[YP] == PROBLEMS * PROBLEM_BEATS;
  endfunction

  // sequence and end checks
  initial begin
    // The element's flops hold their power-up state until the synchronized reset
    // reaches them two edges after time 0, so its assertions and the fabric wait for it.
    $assertoff;
    repeat (5) @(posedge clk);
    $asserton;
    repeat (15) @(posedge clk);
    fabric_reset = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    $display("fabric depth %0d, seed %0d, gap %0d%%", depth, seed, gap_percent);

    wait (stage[0] == 4 * PROBLEMS && stage[1] == 4 * PROBLEMS);
    repeat (100) @(posedge clk);

    check(g_element[0].received == PROBLEMS * PROBLEM_BEATS && g_element[0].unexpected == 0, $sformatf("element a sent %0d beats", g_element[0].received));
    check(g_element[1].received == PROBLEMS * PROBLEM_BEATS && g_element[1].unexpected == 0, $sformatf("element b sent %0d beats", g_element[1].received));
    for (int p = 0; p < PROBLEMS; p++) begin
      for (int part = 0; part <= SWEEPS; part++) begin
        string what;
        what = (part == 0) ? "SEND" : $sformatf("sweep %0d", part);
        check(g_element[0].segment_errors[p * (SWEEPS + 1) + part] == 0, $sformatf("element a problem %0d %s: %0d of %0d beats differ", p + 1, what, g_element[0].segment_errors[p * (SWEEPS + 1) + part], WORDS));
        check(g_element[1].segment_errors[p * (SWEEPS + 1) + part] == 0, $sformatf("element b problem %0d %s: %0d of %0d beats differ", p + 1, what, g_element[1].segment_errors[p * (SWEEPS + 1) + part], WORDS));
      end
    end

    // every beat the fabric and the host offered was taken, and nothing waits
    check(links_complete(g_element[0].link_taken), $sformatf("element a links took %0d %0d %0d %0d beats", g_element[0].link_taken[XM],
          g_element[0].link_taken[XP], g_element[0].link_taken[YM], g_element[0].link_taken[YP]));
    check(links_complete(g_element[1].link_taken), $sformatf("element b links took %0d %0d %0d %0d beats", g_element[1].link_taken[XM],
          g_element[1].link_taken[XP], g_element[1].link_taken[YM], g_element[1].link_taken[YP]));
    check(queue_count[0][0] == 0 && queue_count[0][1] == 0 && queue_count[1][0] == 0 && queue_count[1][1] == 0, "fabric queues not empty at the end");
    check(g_element[0].fabric_early == 0 && g_element[1].fabric_early == 0, "fabric beats waited on xm while the host sent a column");

    $display("%0d cycles, queue peaks a to b xm %0d xp %0d, b to a xm %0d xp %0d", cycle,
             queue_peak[0][0], queue_peak[0][1], queue_peak[1][0], queue_peak[1][1]);
    if (checks_failed == 0) begin
      $display("ARRAY PASS");
    end
    else begin
      $display("ARRAY FAIL");
    end
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
