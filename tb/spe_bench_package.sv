package spe_bench_package;

  // register map
  localparam logic [7:0] ADDRESS_COMMAND = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SWEEPS = 8'h02;
  localparam logic [7:0] ADDRESS_BOUND_LO = 8'h03;
  localparam logic [7:0] ADDRESS_BOUND_HI = 8'h04;
  localparam logic [7:0] ADDRESS_COEF_LEN = 8'h05;
  localparam logic [7:0] ADDRESS_COEFFICIENTS = 8'h40;
  localparam int COEFFICIENT_ENTRIES = 16;

  // commands
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_SEND = 3'd2;
  localparam logic [2:0] OP_RUN = 3'd3;
  localparam logic [2:0] OP_DISCARD = 3'd4;

  // sizes
  localparam int WORDS = 256;
  localparam int LINKS = 4;
  localparam int MAXIMUM_SWEEPS = 8;
  localparam int CONFIG_WORDS = 36;

  // link names in case file order
  localparam int LINK_XM = 0;
  localparam int LINK_XP = 1;
  localparam int LINK_YM = 2;
  localparam int LINK_YP = 3;

  int failures;

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, what);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic logic [7:0] coefficient_address(int index, int which);
    return 8'(int'(ADDRESS_COEFFICIENTS) + 2 * index + which);
  endfunction

  // reset value and read mask of a register, for reads after reset
  function automatic logic [31:0] reset_value(logic [7:0] address);
    if (address == ADDRESS_STATUS) begin
      return 32'h0001_0000;
    end
    if (address == ADDRESS_COEF_LEN) begin
      return 32'd1;
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] read_mask(logic [7:0] address);
    if (address == ADDRESS_SWEEPS) begin
      return 32'h0000_ffff;
    end
    if (address == ADDRESS_COEF_LEN) begin
      return 32'h0000_001f;
    end
    if (address == ADDRESS_BOUND_LO || address == ADDRESS_BOUND_HI) begin
      return 32'hffff_ffff;
    end
    if (int'(address) >= int'(ADDRESS_COEFFICIENTS) && int'(address) < int'(ADDRESS_COEFFICIENTS) + 2 * COEFFICIENT_ENTRIES) begin
      return 32'hffff_ffff;
    end
    return 32'd0;
  endfunction

endpackage
