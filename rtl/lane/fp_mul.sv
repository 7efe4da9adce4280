module fp_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // stage clocks
  logic slice_clk;
  logic product_clk;
  logic round_clk;

  clock_gate u_slice_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_round_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);
  assign a_inf = a_special & (a[22:0] == 23'd0);
  assign b_inf = b_special & (b[22:0] == 23'd0);

  // significands with the hidden bit
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // carry rows of 3:2 steps
  function automatic logic [23:0] carry_of(input logic [23:0] x, input logic [23:0] y, input logic [23:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [47:0] wide_carry_of(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // 12 by 12 product in carry-save form {carry, sum}, Wallace tree of 12, 8,
  // 6, 4, 3 and 2 rows. Every row stays below 2**24, so no carry is dropped.
  function automatic logic [47:0] slice_product(input logic [11:0] x, input logic [11:0] y);
    logic [23:0] rows [12];
    logic [23:0] level_1 [8];
    logic [23:0] level_2 [6];
    logic [23:0] level_3 [4];
    logic [23:0] level_4 [3];
    logic [23:0] sum;
    logic [23:0] carry;

    for (int j = 0; j < 12; j++) begin
      rows[j] = y[j] ? {12'd0, x} << j : 24'd0;
    end
    for (int g = 0; g < 4; g++) begin
      level_1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level_1[2 * g + 1] = carry_of(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level_2[2 * g] = level_1[3 * g] ^ level_1[3 * g + 1] ^ level_1[3 * g + 2];
      level_2[2 * g + 1] = carry_of(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int g = 0; g < 2; g++) begin
      level_3[2 * g] = level_2[3 * g] ^ level_2[3 * g + 1] ^ level_2[3 * g + 2];
      level_3[2 * g + 1] = carry_of(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
    end
    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = carry_of(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    sum = level_4[0] ^ level_4[1] ^ level_4[2];
    carry = carry_of(level_4[0], level_4[1], level_4[2]);
    return {carry, sum};
  endfunction

  // slice register
  logic        slice_nan;
  logic        slice_inf;
  logic        slice_zero;
  logic        slice_sign;
  logic [9:0]  slice_exponent;
  logic [47:0] slice_low_low;
  logic [47:0] slice_low_high;
  logic [47:0] slice_high_low;
  logic [47:0] slice_high_high;

  always_ff @(posedge slice_clk) begin
    slice_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    slice_inf <= a_inf | b_inf;
    slice_zero <= a_zero | b_zero;
    slice_sign <= a[31] ^ b[31];
    slice_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    slice_low_low <= slice_product(a_significand[11:0], b_significand[11:0]);
    slice_low_high <= slice_product(a_significand[11:0], b_significand[23:12]);
    slice_high_low <= slice_product(a_significand[23:12], b_significand[11:0]);
    slice_high_high <= slice_product(a_significand[23:12], b_significand[23:12]);
  end

  // Six rows of the full product: the low-low and high-high slices do not
  // overlap and share two rows. Three 3:2 levels leave two.
  logic [47:0] product_rows [6];
  logic [47:0] product_level_1 [4];
  logic [47:0] product_level_2 [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [47:0] product;

  assign product_rows[0] = {slice_high_high[23:0], slice_low_low[23:0]};
  assign product_rows[1] = {slice_high_high[47:24], slice_low_low[47:24]};
  assign product_rows[2] = {12'd0, slice_low_high[23:0], 12'd0};
  assign product_rows[3] = {12'd0, slice_low_high[47:24], 12'd0};
  assign product_rows[4] = {12'd0, slice_high_low[23:0], 12'd0};
  assign product_rows[5] = {12'd0, slice_high_low[47:24], 12'd0};

  for (genvar g = 0; g < 2; g++) begin : g_product_level_1
    assign product_level_1[2 * g] = product_rows[3 * g] ^ product_rows[3 * g + 1] ^ product_rows[3 * g + 2];
    assign product_level_1[2 * g + 1] = wide_carry_of(product_rows[3 * g], product_rows[3 * g + 1], product_rows[3 * g + 2]);
  end

  assign product_level_2[0] = product_level_1[0] ^ product_level_1[1] ^ product_level_1[2];
  assign product_level_2[1] = wide_carry_of(product_level_1[0], product_level_1[1], product_level_1[2]);
  assign product_level_2[2] = product_level_1[3];
  assign product_sum = product_level_2[0] ^ product_level_2[1] ^ product_level_2[2];
  assign product_carry = wide_carry_of(product_level_2[0], product_level_2[1], product_level_2[2]);

  // 2**46 <= product < 2**48
  assign product = product_sum + product_carry;

  // normalise, the product's leading bit is bit 47 or 46
  logic        high;
  logic [9:0]  exponent_high;

  assign high = product[47];
  assign exponent_high = slice_exponent + 10'd1;

  // product register, bits below the guard bit kept as a sticky bit
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;
  logic        product_sign;
  logic [9:0]  product_exponent;
  logic [23:0] product_significand;
  logic        product_guard;
  logic        product_sticky;

  always_ff @(posedge product_clk) begin
    product_nan <= slice_nan;
    product_inf <= slice_inf;
    product_zero <= slice_zero;
    product_sign <= slice_sign;
    product_exponent <= high ? exponent_high : slice_exponent;
    product_significand <= high ? product[47:24] : product[46:23];
    product_guard <= high ? product[23] : product[22];
    product_sticky <= (high & product[22]) | (product[21:0] != 22'd0);
  end

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = product_guard & (product_sticky | product_significand[0]);
  assign rounded = {1'b0, product_significand} + {24'd0, round_up};

  // exponent of the rounded result, unbounded
  logic [9:0] exponent_carry;
  logic [9:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent_carry = product_exponent + 10'd1;
  assign exponent = rounded[24] ? exponent_carry : product_exponent;
  assign overflow = ~exponent[9] & (exponent[8] | (exponent[7:0] == 8'hFF));
  assign underflow = exponent[9] | (exponent == 10'd0);

  // result register
  always_ff @(posedge round_clk) begin
    if (product_nan) begin
      result <= 32'h7FC00000;
    end else if (product_inf) begin
      result <= {product_sign, 8'hFF, 23'd0};
    end else if (product_zero | underflow) begin
      result <= {product_sign, 31'd0};
    end else if (overflow) begin
      result <= {product_sign, 8'hFF, 23'd0};
    end else begin
      result <= {product_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
