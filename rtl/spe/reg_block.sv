module reg_block (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        command_valid,
  output logic [2:0]  command_op,
  input  logic        busy,
  input  logic [2:0]  active_op,
  input  logic [15:0] sweep_number,
  output logic [15:0] sweeps,
  output logic [31:0] bound_lo,
  output logic [31:0] bound_hi,
  output logic [4:0]  coef_len,
  input  logic [3:0]  coef_index,
  output logic [31:0] coef_c0,
  output logic [31:0] coef_c1
);

  localparam logic [7:0] ADDRESS_COMMAND = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SWEEPS = 8'h02;
  localparam logic [7:0] ADDRESS_BOUND_LO = 8'h03;
  localparam logic [7:0] ADDRESS_BOUND_HI = 8'h04;
  localparam logic [7:0] ADDRESS_COEF_LEN = 8'h05;

  logic        request_q;
  logic        ack_q;
  logic [7:0]  address_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;
  logic        core_ack_seen;
  logic        serving_stage1_q;
  logic        serving_seen;
  logic        start;
  logic        take;
  logic        release_request;
  logic        finish;
  logic        request_clock;
  logic        read_data_clock;

  logic        request_seen;
  logic        core_ack_q;
  logic [3:0]  settle_count_q;
  logic        settled;
  logic        serving_q;
  logic        access;
  logic        write_access;
  logic        coef_address;
  logic        coef_len_in_range;
  logic        command_strobe;
  logic        write_sweeps;
  logic        write_bound_lo;
  logic        write_bound_hi;
  logic        write_coef_len;
  logic [15:0] sweeps_q;
  logic [31:0] bound_lo_q;
  logic [31:0] bound_hi_q;
  logic [4:0]  coef_len_q;
  logic [31:0] c0_table [16];
  logic [31:0] c1_table [16];
  logic        command_valid_q;
  logic [2:0]  command_op_q;
  logic [31:0] coef_read;
  logic [31:0] read_value;
  logic [31:0] holding_q;
  logic        holding_clock;
  logic        sweeps_clock;
  logic        bound_lo_clock;
  logic        bound_hi_clock;

  // register side handshake
  synchronizer u_ack_sync (
    .clk(reg_clk),
    .async_in(core_ack_q),
    .sync_out(core_ack_seen)
  );

  assign start = ~request_q & ~ack_q & reg_req & ~core_ack_seen;
  // The core's serving state crosses back through two flops that the internal core reset
  // clears at once. From the assertion of the core reset until the core serves again no
  // acknowledge is taken and no request is released, so a request that the reset met is
  // performed after it, even where its acknowledge had risen before.
  always_ff @(posedge reg_clk or posedge reset) begin
    if (reset) begin
      serving_stage1_q <= 1'b0;
      serving_seen <= 1'b0;
    end
    else begin
      serving_stage1_q <= serving_q;
      serving_seen <= serving_stage1_q;
    end
  end

  assign take = request_q & ~ack_q & core_ack_seen & serving_seen;
  assign release_request = request_q & ack_q & ~reg_req & serving_seen;
  assign finish = ~request_q & ack_q & ~core_ack_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end
    else begin
      if (start) begin
        request_q <= 1'b1;
      end
      else if (release_request) begin
        request_q <= 1'b0;
      end
      if (take) begin
        ack_q <= 1'b1;
      end
      else if (finish) begin
        ack_q <= 1'b0;
      end
    end
  end

  clock_gate u_request_gate (
    .clk(reg_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    address_q <= reg_addr;
    write_q <= reg_we;
    write_data_q <= reg_wdata;
  end

  clock_gate u_read_data_gate (
    .clk(reg_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data_q <= holding_q;
  end

  assign reg_ack = ack_q & ~reg_reset;
  assign reg_rdata = read_data_q & {32{reg_ack}};

  // core side handshake
  synchronizer u_request_sync (
    .clk(clk),
    .async_in(request_q),
    .sync_out(request_seen)
  );

  // After a core reset the core waits 15 cycles before it serves a request, longer than
  // two reg_clk periods, so that an acknowledge from before the reset has left the
  // register side's synchronizer before the serving state crosses back.
  assign settled = &settle_count_q;
  assign access = request_seen & ~core_ack_q & settled;
  assign write_access = access & write_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count_q <= '0;
      serving_q <= 1'b0;
      core_ack_q <= 1'b0;
    end
    else begin
      serving_q <= settled;
      if (!settled) begin
        settle_count_q <= settle_count_q + 4'd1;
      end
      if (access) begin
        core_ack_q <= 1'b1;
      end
      else if (!request_seen) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // write decode
  assign coef_address = address_q[7:5] == 3'b010;
  assign coef_len_in_range = (write_data_q[4:0] != 5'd0) & (write_data_q[4:0] <= 5'd16);
  assign command_strobe = write_access & (address_q == ADDRESS_COMMAND) & (write_data_q[2:0] != 3'd0) & (write_data_q[2:0] <= 3'd4);
  assign write_sweeps = write_access & (address_q == ADDRESS_SWEEPS);
  assign write_bound_lo = write_access & (address_q == ADDRESS_BOUND_LO);
  assign write_bound_hi = write_access & (address_q == ADDRESS_BOUND_HI);
  assign write_coef_len = write_access & (address_q == ADDRESS_COEF_LEN) & coef_len_in_range;

  // command strobe
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid_q <= 1'b0;
    end
    else begin
      command_valid_q <= command_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (command_strobe) begin
      command_op_q <= write_data_q[2:0];
    end
  end

  assign command_valid = command_valid_q;
  assign command_op = command_op_q;

  // sweep count and bounds
  clock_gate u_sweeps_gate (
    .clk(clk),
    .enable(write_sweeps | reset),
    .test_enable(scan_en),
    .gated_clk(sweeps_clock)
  );

  always_ff @(posedge sweeps_clock) begin
    if (reset) begin
      sweeps_q <= '0;
    end
    else begin
      sweeps_q <= write_data_q[15:0];
    end
  end

  clock_gate u_bound_lo_gate (
    .clk(clk),
    .enable(write_bound_lo | reset),
    .test_enable(scan_en),
    .gated_clk(bound_lo_clock)
  );

  always_ff @(posedge bound_lo_clock) begin
    if (reset) begin
      bound_lo_q <= '0;
    end
    else begin
      bound_lo_q <= write_data_q;
    end
  end

  clock_gate u_bound_hi_gate (
    .clk(clk),
    .enable(write_bound_hi | reset),
    .test_enable(scan_en),
    .gated_clk(bound_hi_clock)
  );

  always_ff @(posedge bound_hi_clock) begin
    if (reset) begin
      bound_hi_q <= '0;
    end
    else begin
      bound_hi_q <= write_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_len_q <= 5'd1;
    end
    else if (write_coef_len) begin
      coef_len_q <= write_data_q[4:0];
    end
  end

  // coefficient table
  for (genvar i = 0; i < 16; i++) begin : g_coef
    logic [31:0] c0_q;
    logic [31:0] c1_q;
    logic        write_c0;
    logic        write_c1;
    logic        c0_clock;
    logic        c1_clock;

    assign write_c0 = write_access & coef_address & (address_q[4:1] == i) & ~address_q[0];
    assign write_c1 = write_access & coef_address & (address_q[4:1] == i) & address_q[0];

    clock_gate u_c0_gate (
      .clk(clk),
      .enable(write_c0 | reset),
      .test_enable(scan_en),
      .gated_clk(c0_clock)
    );

    always_ff @(posedge c0_clock) begin
      if (reset) begin
        c0_q <= '0;
      end
      else begin
        c0_q <= write_data_q;
      end
    end

    clock_gate u_c1_gate (
      .clk(clk),
      .enable(write_c1 | reset),
      .test_enable(scan_en),
      .gated_clk(c1_clock)
    );

    always_ff @(posedge c1_clock) begin
      if (reset) begin
        c1_q <= '0;
      end
      else begin
        c1_q <= write_data_q;
      end
    end

    assign c0_table[i] = c0_q;
    assign c1_table[i] = c1_q;
  end

  assign sweeps = sweeps_q;
  assign bound_lo = bound_lo_q;
  assign bound_hi = bound_hi_q;
  assign coef_len = coef_len_q;
  assign coef_c0 = c0_table[coef_index];
  assign coef_c1 = c1_table[coef_index];

  // read mux and holding register
  assign coef_read = address_q[0] ? c1_table[address_q[4:1]] : c0_table[address_q[4:1]];

  always_comb begin
    case (address_q)
      ADDRESS_STATUS: read_value = {sweep_number, 12'd0, active_op, busy};
      ADDRESS_SWEEPS: read_value = {16'd0, sweeps_q};
      ADDRESS_BOUND_LO: read_value = bound_lo_q;
      ADDRESS_BOUND_HI: read_value = bound_hi_q;
      ADDRESS_COEF_LEN: read_value = {27'd0, coef_len_q};
      default: read_value = coef_address ? coef_read : 32'd0;
    endcase
  end

  // a write acknowledges with read data 0
  clock_gate u_holding_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_q <= write_q ? 32'd0 : read_value;
  end

endmodule
