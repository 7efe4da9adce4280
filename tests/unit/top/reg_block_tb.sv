`timescale 1ps / 1ps

module reg_block_tb;

  localparam int CLOCK_HIGH = 555;
  localparam int CLOCK_LOW = 556;
  localparam int REG_HALF = 2500;
  localparam longint CLOCK_PERIOD = 1111;
  localparam int TIMEOUT = 400;

  logic        reg_clk;
  logic        reg_reset;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        command_valid;
  logic [2:0]  command_op;
  logic        busy;
  logic [2:0]  active_op;
  logic [15:0] sweep_number;
  logic [15:0] sweeps;
  logic [31:0] bound_lo;
  logic [31:0] bound_hi;
  logic [4:0]  coef_len;
  logic [3:0]  coef_index;
  logic [31:0] coef_c0;
  logic [31:0] coef_c1;

  reg_block u_dut (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_op(command_op),
    .busy(busy),
    .active_op(active_op),
    .sweep_number(sweep_number),
    .sweeps(sweeps),
    .bound_lo(bound_lo),
    .bound_hi(bound_hi),
    .coef_len(coef_len),
    .coef_index(coef_index),
    .coef_c0(coef_c0),
    .coef_c1(coef_c1)
  );

  int unsigned seed;
  int          errors;

  // clocks with a phase set by the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    clk = 1'b0;
    #((seed * 389) % 1111);
    forever begin
      #CLOCK_LOW clk = 1'b1;
      #CLOCK_HIGH clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #((seed * 1237 + 17) % 5000);
    forever #REG_HALF reg_clk = ~reg_clk;
  end

  // register model
  logic [15:0] model_sweeps;
  logic [31:0] model_bound_lo;
  logic [31:0] model_bound_hi;
  logic [4:0]  model_coef_len;
  logic [31:0] model_c0 [16];
  logic [31:0] model_c1 [16];

  function automatic logic [31:0] model_read(logic [7:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      8'h01: value = {sweep_number, 12'd0, active_op, busy};
      8'h02: value = {16'd0, model_sweeps};
      8'h03: value = model_bound_lo;
      8'h04: value = model_bound_hi;
      8'h05: value = {27'd0, model_coef_len};
      default: begin
        if (address >= 8'h40 && address <= 8'h5f) begin
          value = address[0] ? model_c1[address[4:1]] : model_c0[address[4:1]];
        end
      end
    endcase
    return value;
  endfunction

  task automatic model_write(logic [7:0] address, logic [31:0] data);
    case (address)
      8'h02: model_sweeps = data[15:0];
      8'h03: model_bound_lo = data;
      8'h04: model_bound_hi = data;
      8'h05: begin
        if (data[4:0] >= 5'd1 && data[4:0] <= 5'd16) begin
          model_coef_len = data[4:0];
        end
      end
      default: begin
        if (address >= 8'h40 && address <= 8'h5f) begin
          if (address[0]) begin
            model_c1[address[4:1]] = data;
          end
          else begin
            model_c0[address[4:1]] = data;
          end
        end
      end
    endcase
  endtask

  task automatic model_reset();
    model_sweeps = '0;
    model_bound_lo = '0;
    model_bound_hi = '0;
    model_coef_len = 5'd1;
    for (int i = 0; i < 16; i++) begin
      model_c0[i] = '0;
      model_c1[i] = '0;
    end
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR t=%0t: %s", $time, message);
    end
  endtask

  // accesses seen in the core, per request
  logic [31:0] perform_value [$];
  int          perform_epoch [$];
  int          reset_epoch;
  bit          command_expected;
  logic [2:0]  command_expected_op;
  int          command_strobes;
  int          command_writes;
  bit          command_valid_before;
  longint      holding_change_time;
  longint      request_change_time;
  longint      ack_rise_time;
  bit          reset_before;

  // change times, polled just after each edge of the register's own clock
  logic [31:0] holding_seen;
  logic [40:0] request_seen;

  always @(posedge clk) begin
    #1;
    if (u_dut.holding_q !== holding_seen) begin
      holding_change_time = $time;
    end
    holding_seen = u_dut.holding_q;
  end

  always @(posedge reg_clk) begin
    #1;
    if ({u_dut.address_q, u_dut.write_q, u_dut.write_data_q} !== request_seen) begin
      request_change_time = $time;
    end
    request_seen = {u_dut.address_q, u_dut.write_q, u_dut.write_data_q};
  end

  bit core_started;
  bit reg_started;

  // core side monitor, pre-edge values, from the first reset edge
  always @(posedge clk) begin
    if (reset) begin
      core_started <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_started) begin
      if (sweeps !== model_sweeps || bound_lo !== model_bound_lo || bound_hi !== model_bound_hi || coef_len !== model_coef_len) begin
        fail("register outputs differ from the register model");
      end
      if (coef_c0 !== model_c0[coef_index] || coef_c1 !== model_c1[coef_index]) begin
        fail($sformatf("coefficient outputs differ at index %0d", coef_index));
      end
      if (command_valid !== command_expected) begin
        fail($sformatf("command_valid %0d, expected %0d", command_valid, command_expected));
      end
      if (command_valid && command_op !== command_expected_op) begin
        fail($sformatf("command_op %0d, expected %0d", command_op, command_expected_op));
      end
      if (command_valid && command_valid_before) begin
        fail("command_valid longer than one cycle");
      end
      command_valid_before = command_valid;
      if (command_valid) begin
        command_strobes++;
      end
      command_expected = 1'b0;

      if (reset) begin
        model_reset();
        if (!reset_before) begin
          reset_epoch++;
        end
      end
      else if (u_dut.access) begin
        if ($time - request_change_time < 2 * CLOCK_PERIOD) begin
          fail("request fields changed less than two clk cycles before the core access");
        end
        perform_value.push_back(u_dut.write_q ? 32'd0 : model_read(u_dut.address_q));
        perform_epoch.push_back(reset_epoch);
        if (u_dut.write_q) begin
          model_write(u_dut.address_q, u_dut.write_data_q);
          if (u_dut.address_q == 8'h00 && u_dut.write_data_q[2:0] >= 3'd1 && u_dut.write_data_q[2:0] <= 3'd4) begin
            command_expected = 1'b1;
            command_expected_op = u_dut.write_data_q[2:0];
            command_writes++;
          end
        end
      end
      reset_before = reset;
    end
  end

  // register side monitor
  always @(reg_clk) begin
    #1;
    if (reg_started && reg_reset && reg_ack) begin
      fail("reg_ack high in register reset");
    end
    if (reg_started && !reg_ack && reg_rdata !== 32'd0) begin
      fail("reg_rdata not 0 while reg_ack is low");
    end
  end

  // reg_ack falls only at an edge whose synchronized core acknowledge is low, that is
  // the core acknowledge two reg_clk edges earlier
  bit [1:0] core_ack_history;

  always @(posedge reg_clk) begin
    bit must_hold;
    must_hold = reg_started && reg_ack && !reg_reset && !u_dut.request_q && core_ack_history[1];
    core_ack_history = {core_ack_history[0], u_dut.core_ack_q};
    #1;
    if (must_hold && !reg_ack) begin
      fail("reg_ack fell before the core acknowledge was seen low");
    end
  end

  always @(posedge reg_clk) begin
    if (reg_started && u_dut.take && $time - holding_change_time < longint'(2 * REG_HALF)) begin
      fail("holding register changed within one reg_clk period of its capture");
    end
  end

  // core inputs change at random
  initial begin
    busy = 1'b0;
    active_op = 3'd0;
    sweep_number = 16'd1;
    coef_index = 4'd0;
    forever begin
      @(negedge clk);
      coef_index = 4'($urandom);
      if ($urandom % 16 == 0) begin
        busy = 1'($urandom);
        active_op = 3'($urandom);
        sweep_number = 16'($urandom);
      end
    end
  end

  // host, four-phase
  int request_starts;
  int outcome_before;
  int outcome_after;
  int outcome_both;
  int reg_reset_aborts;

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_value);
    int waited;
    waited = 0;
    while (reg_ack && waited < TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    @(negedge reg_clk);
    perform_value.delete();
    perform_epoch.delete();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_starts++;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for address %0h", address));
    end
    read_value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < TIMEOUT);
    if (reg_ack) begin
      fail($sformatf("reg_ack stays high for address %0h", address));
    end
  endtask

  // request that a register reset may cut; the host then drops reg_req
  task automatic access_until_reset(bit write, logic [7:0] address, logic [31:0] data, output bit aborted);
    int waited;
    aborted = 1'b0;
    @(negedge reg_clk);
    perform_value.delete();
    perform_epoch.delete();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_starts++;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      aborted = reg_reset;
    end while (!reg_ack && !aborted && waited < TIMEOUT);
    if (!aborted) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      do begin
        @(posedge reg_clk);
        waited++;
        aborted = reg_reset;
      end while (reg_ack && !aborted && waited < TIMEOUT);
    end
    if (aborted) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      while (reg_reset) begin
        @(negedge reg_clk);
      end
    end
    if (waited >= TIMEOUT) begin
      fail($sformatf("request to %0h does not finish", address));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_value;
    access(1'b1, address, data, read_value);
    if (perform_value.size() != 1) begin
      fail($sformatf("write to %0h performed %0d times", address, perform_value.size()));
    end
    if (read_value !== 32'd0) begin
      fail($sformatf("write to %0h acknowledged with data %0h", address, read_value));
    end
  endtask

  task automatic check_register(logic [7:0] address);
    logic [31:0] read_value;
    access(1'b0, address, $urandom, read_value);
    if (perform_value.size() != 1) begin
      fail($sformatf("read of %0h performed %0d times", address, perform_value.size()));
    end
    else if (read_value !== perform_value[0]) begin
      fail($sformatf("read of %0h returned %0h, expected %0h", address, read_value, perform_value[0]));
    end
  endtask

  task automatic check_all();
    for (int address = 0; address < 256; address++) begin
      check_register(8'(address));
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
    end
    reset = 1'b0;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(negedge reg_clk);
    reg_reset = 1'b1;
    repeat (cycles) begin
      @(negedge reg_clk);
    end
    reg_reset = 1'b0;
  endtask

  // mapped addresses
  logic [7:0] mapped [38];

  task automatic write_all_random();
    for (int i = 0; i < 38; i++) begin
      int j;
      logic [7:0] swap;
      j = $urandom % 38;
      swap = mapped[i];
      mapped[i] = mapped[j];
      mapped[j] = swap;
    end
    for (int i = 0; i < 38; i++) begin
      if (mapped[i] != 8'h00) begin
        write_register(mapped[i], $urandom);
      end
    end
  endtask

  // a core reset at a given clk cycle of a request
  task automatic core_reset_during(bit write, int offset, int length);
    logic [31:0] read_value;
    logic [31:0] value;
    int          start_epoch;
    int          performs_before;
    int          performs_after;

    write_register(8'h02, 32'h0000_1234 + offset);
    value = 32'h0000_5000 + offset;
    start_epoch = reset_epoch;
    fork
      access(write, 8'h02, value, read_value);
      begin
        @(posedge reg_req);
        repeat (offset) begin
          @(posedge clk);
        end
        core_reset_pulse(length);
      end
    join
    performs_before = 0;
    performs_after = 0;
    foreach (perform_epoch[i]) begin
      if (perform_epoch[i] == start_epoch) begin
        performs_before++;
      end
      else begin
        performs_after++;
      end
    end
    if (reset_epoch != start_epoch + 1) begin
      fail($sformatf("offset %0d: core reset not applied once", offset));
    end
    if (performs_before == 0 && performs_after == 0) begin
      fail($sformatf("offset %0d: request not performed", offset));
    end
    if (performs_before == 0 && !write && read_value !== perform_value[0]) begin
      fail($sformatf("offset %0d: read returned %0h, expected the value after reset %0h", offset, read_value, perform_value[0]));
    end
    if (!write && !(read_value inside {perform_value})) begin
      fail($sformatf("offset %0d: read returned %0h, not a value the core read", offset, read_value));
    end
    if (write && read_value !== 32'd0) begin
      fail($sformatf("offset %0d: write acknowledged with data %0h", offset, read_value));
    end
    if (performs_before == 0) begin
      outcome_after++;
    end
    else if (performs_after == 0) begin
      outcome_before++;
    end
    else begin
      outcome_both++;
    end
    check_register(8'h02);
  endtask

  // a register reset at a given reg_clk cycle of a request; the host keeps reg_req high
  task automatic reg_reset_during(bit write, int offset, bit with_core);
    logic [31:0] read_value;
    logic [31:0] value;
    logic [31:0] old_value;

    old_value = 32'h0000_2200 + offset;
    write_register(8'h03, old_value);
    value = 32'h0000_3300 + offset;
    fork
      access(write, 8'h03, value, read_value);
      begin
        @(posedge reg_req);
        repeat (offset) begin
          @(posedge reg_clk);
        end
        fork
          reg_reset_pulse(4);
          if (with_core) begin
            core_reset_pulse(4);
          end
        join
      end
    join
    if (perform_value.size() == 0) begin
      fail($sformatf("offset %0d: request not performed", offset));
    end
    else if (!write && !(read_value inside {perform_value})) begin
      fail($sformatf("offset %0d: read returned %0h, not a value the core read", offset, read_value));
    end
    if (write && read_value !== 32'd0) begin
      fail($sformatf("offset %0d: write acknowledged with data %0h", offset, read_value));
    end
    if (!with_core && model_bound_lo !== (write ? value : old_value)) begin
      fail($sformatf("offset %0d: BOUND_LO %0h after the request", offset, model_bound_lo));
    end
    check_register(8'h03);
  endtask

  // a register reset at a given reg_clk cycle of a request; the host drops the request,
  // reads another register in the first cycle after the reset and then repeats the write
  task automatic reg_reset_then_other(int offset);
    bit          aborted;
    logic [31:0] value;

    write_register(8'h04, 32'h0000_4400 + offset);
    value = 32'h0000_5500 + offset;
    fork
      access_until_reset(1'b1, 8'h03, value, aborted);
      begin
        @(posedge reg_req);
        repeat (offset) begin
          @(posedge reg_clk);
        end
        reg_reset_pulse(4);
      end
    join
    if (aborted) begin
      reg_reset_aborts++;
    end
    check_register(8'h04);
    write_register(8'h03, value);
    check_register(8'h03);
  endtask

  initial begin
    logic [31:0] read_value;
    int          index;

    errors = 0;
    reset_epoch = 0;
    reg_reset = 1'b1;
    reset = 1'b1;
    scan_en = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    model_reset();
    index = 0;
    mapped[index++] = 8'h00;
    for (int a = 2; a <= 5; a++) begin
      mapped[index++] = 8'(a);
    end
    mapped[index++] = 8'h01;
    for (int a = 64; a <= 95; a++) begin
      mapped[index++] = 8'(a);
    end
    void'($urandom(seed));

    // both resets at start, released at different times
    fork
      begin
        repeat (4 + $urandom % 3) begin
          @(negedge clk);
        end
        reset = 1'b0;
      end
      begin
        repeat (4 + $urandom % 3) begin
          @(negedge reg_clk);
        end
        reg_reset = 1'b0;
      end
    join

    // reset values, every address
    check_all();

    // every register written and read back, unmapped addresses and STATUS ignore writes
    repeat (3) begin
      write_all_random();
      for (int i = 0; i < 16; i++) begin
        logic [7:0] address;
        address = 8'($urandom);
        if (address == 8'h00) begin
          address = 8'h06;
        end
        write_register(address, $urandom);
      end
      write_register(8'h01, $urandom);
      check_all();
    end

    // COEF_LEN inside and outside 1..16
    for (int value = 0; value < 64; value++) begin
      write_register(8'h05, {26'($urandom), 6'(value)});
      check_register(8'h05);
    end

    // COMMAND strobes for ops 1..4 only
    for (int op = 0; op < 16; op++) begin
      write_register(8'h00, {29'($urandom), 3'(op)});
      check_register(8'h00);
    end
    if (command_strobes != command_writes || command_writes != 8) begin
      fail($sformatf("%0d command strobes for %0d commands", command_strobes, command_writes));
    end

    // core reset in every clk cycle of a request, writes and reads
    for (int offset = 0; offset < 48; offset++) begin
      core_reset_during(1'b1, offset, 4);
      core_reset_during(1'b0, offset, 4);
    end
    for (int offset = 0; offset < 48; offset += 3) begin
      core_reset_during(offset % 2 == 0, offset, 4 + $urandom % 20);
    end

    // register reset in every reg_clk cycle of a request, alone and with a core reset
    for (int offset = 0; offset < 12; offset++) begin
      reg_reset_then_other(offset);
      reg_reset_during(1'b1, offset, 1'b0);
      reg_reset_during(1'b0, offset, 1'b0);
      reg_reset_during(1'b1, offset, 1'b1);
      reg_reset_during(1'b0, offset, 1'b1);
    end

    // access in the first cycle after each reset
    write_register(8'h04, 32'hcafe_0001);
    reg_reset_pulse(4);
    write_register(8'h04, 32'hcafe_0002);
    check_register(8'h04);
    fork
      core_reset_pulse(4);
      begin
        @(negedge reset);
        write_register(8'h04, 32'hcafe_0003);
      end
    join
    check_register(8'h04);
    fork
      reg_reset_pulse(4);
      core_reset_pulse(4);
    join
    write_register(8'h04, 32'hcafe_0004);
    check_all();

    $display("reg_block seed %0d: %0d requests, %0d command strobes, core reset outcomes: %0d performed after, %0d completed before, %0d both, %0d requests cut by a register reset",
             seed, request_starts, command_strobes, outcome_after, outcome_before, outcome_both, reg_reset_aborts);
    if (errors == 0) begin
      $display("PASS reg_block");
    end
    else begin
      $display("FAIL reg_block: %0d errors", errors);
    end
    $finish;
  end

endmodule
