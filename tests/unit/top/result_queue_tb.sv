module result_queue_tb;

  localparam int DEPTH = 4;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         push;
  logic [255:0] push_data;
  logic         room_next;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready;

  result_queue u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .room_next(room_next),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [255:0] queue [$];
  bit           flag_q;
  bit           was_reset;
  int unsigned  serial;
  int           errors;
  int           total_pushes;
  int           total_pops;
  int           max_count;

  int           push_percent;
  int           advance_percent;
  int           ready_mode;
  int           ready_percent;
  int           reset_permille;
  int           reset_left;
  bit           ready_toggle;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] new_entry();
    logic [255:0] entry;
    for (int w = 1; w < 8; w++) begin
      entry[32 * w +: 32] = $urandom;
    end
    serial++;
    entry[31:0] = serial;
    return entry;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR t=%0t: %s", $time, message);
    end
  endtask

  task automatic step(output bit pushed);
    bit           in_reset;
    bit           sample_push;
    bit           sample_pop;
    bit           room_before;
    bit           room_after;
    logic [255:0] sample_data;
    int           count;

    @(negedge clk);
    if (reset_left == 0 && reset_permille > 0 && ($urandom % 1000) < reset_permille) begin
      reset_left = 1 + $urandom % 4;
    end
    in_reset = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    reset = in_reset;
    push = ~in_reset & flag_q & chance(advance_percent) & chance(push_percent);
    push_data = push ? new_entry() : {8{$urandom}};

    // room_next must not follow out_ready
    out_ready = 1'b0;
    #1;
    room_before = room_next;
    out_ready = 1'b1;
    #1;
    room_after = room_next;
    if (room_before != room_after) begin
      fail("room_next depends on out_ready");
    end
    case (ready_mode)
      0: out_ready = chance(ready_percent);
      1: out_ready = ready_toggle;
      default: out_ready = 1'b1;
    endcase
    ready_toggle = ~ready_toggle;
    #1;

    count = queue.size();
    sample_push = push;
    sample_data = push_data;
    sample_pop = out_valid & out_ready;
    if (in_reset && out_valid) begin
      fail("out_valid high in reset");
    end
    if (!in_reset) begin
      if (out_valid != (count > 0)) begin
        fail($sformatf("out_valid %0d with %0d entries", out_valid, count));
      end
      if (out_valid && out_data !== queue[0]) begin
        fail($sformatf("out_data is not the oldest entry (serial %0d)", queue[0][31:0]));
      end
      if (room_next != (count <= DEPTH - 2)) begin
        fail($sformatf("room_next %0d with %0d entries", room_next, count));
      end
      if (sample_push && count - int'(sample_pop) >= DEPTH) begin
        fail("push into a full queue");
      end
    end

    @(posedge clk);
    #1;
    pushed = sample_push;
    if (in_reset) begin
      queue.delete();
      flag_q = 1'b0;
      was_reset = 1'b1;
    end
    else begin
      if (was_reset && out_valid) begin
        fail("out_valid high in the first cycle after reset");
      end
      was_reset = 1'b0;
      if (sample_pop) begin
        void'(queue.pop_front());
        total_pops++;
      end
      if (sample_push) begin
        queue.push_back(sample_data);
        total_pushes++;
      end
      if (queue.size() > max_count) begin
        max_count = queue.size();
      end
      flag_q = room_after;
    end
  endtask

  task automatic run(int cycles, int push_chance, int advance_chance, int mode, int ready_chance, int reset_chance);
    bit pushed;
    push_percent = push_chance;
    advance_percent = advance_chance;
    ready_mode = mode;
    ready_percent = ready_chance;
    reset_permille = reset_chance;
    repeat (cycles) begin
      step(pushed);
    end
    reset_permille = 0;
    while (reset_left > 0) begin
      step(pushed);
    end
  endtask

  initial begin
    int unsigned seed;
    bit          pushed;
    int          stream_pushes;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset = 1'b1;
    scan_en = 1'b0;
    push = 1'b0;
    push_data = '0;
    out_ready = 1'b0;

    reset_left = 4;
    run(0, 0, 0, 0, 0, 0);

    // random pushes and backpressure
    for (int phase = 0; phase < 20; phase++) begin
      run(1000, 20 + $urandom % 81, 30 + $urandom % 71, 0, 10 + $urandom % 91, 0);
    end

    // backpressure alternating every cycle
    run(2000, 100, 100, 1, 0, 0);

    // sustained stream with out_ready high pushes every cycle
    run(20, 0, 100, 2, 0, 0);
    push_percent = 100;
    advance_percent = 100;
    stream_pushes = 0;
    repeat (2000) begin
      step(pushed);
      stream_pushes += int'(pushed);
    end
    if (stream_pushes != 2000) begin
      fail($sformatf("sustained stream pushed %0d times in 2000 cycles", stream_pushes));
    end

    // fill while out_ready is low
    run(50, 100, 100, 0, 0, 0);
    if (max_count != DEPTH) begin
      fail($sformatf("queue filled to %0d entries", max_count));
    end

    // resets in mid traffic
    for (int phase = 0; phase < 8; phase++) begin
      run(1000, 30 + $urandom % 71, 50 + $urandom % 51, 0, 20 + $urandom % 81, 10);
    end

    // drain
    run(20, 0, 100, 2, 0, 0);
    if (queue.size() != 0) begin
      fail($sformatf("%0d entries left after drain", queue.size()));
    end

    $display("result_queue seed %0d: %0d pushes, %0d pops, max %0d entries, sustained stream %0d pushes in 2000 cycles",
             seed, total_pushes, total_pops, max_count, stream_pushes);
    if (errors == 0) begin
      $display("PASS result_queue");
    end
    else begin
      $display("FAIL result_queue: %0d errors", errors);
    end
    $finish;
  end

endmodule
