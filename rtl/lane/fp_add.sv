module fp_add (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // stage clocks
  logic align_clk;
  logic sum_clk;
  logic round_clk;

  clock_gate u_align_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(align_clk)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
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

  // flushed magnitudes in order
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic        larger_sign;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b_magnitude : a_magnitude;
  assign smaller = swap ? a_magnitude : b_magnitude;
  assign larger_sign = swap ? b[31] : a[31];

  // alignment distance
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] distance;
  logic [4:0] shift;

  assign a_minus_b = a_magnitude[30:23] - b_magnitude[30:23];
  assign b_minus_a = b_magnitude[30:23] - a_magnitude[30:23];
  assign distance = swap ? b_minus_a : a_minus_b;
  assign shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];

  // align the smaller significand, guard, round and sticky below it
  logic [23:0] smaller_significand;
  logic [26:0] shifted;
  logic [23:0] lost;
  logic [26:0] aligned;

  assign smaller_significand = {smaller[30:23] != 8'h00, smaller[22:0]};
  assign shifted = {smaller_significand, 3'b000} >> shift;

  for (genvar k = 0; k < 24; k++) begin : g_lost
    assign lost[k] = smaller_significand[k] & (shift > 5'(k + 3));
  end

  assign aligned = {shifted[26:1], shifted[0] | (lost != 24'd0)};

  // align register
  logic        align_nan;
  logic        align_inf;
  logic        align_sign;
  logic        align_zero_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [23:0] align_larger;
  logic [26:0] align_smaller;

  always_ff @(posedge align_clk) begin
    align_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    align_inf <= a_inf | b_inf;
    align_sign <= larger_sign;
    align_zero_sign <= a_zero & b_zero & a[31] & b[31];
    align_subtract <= a[31] ^ b[31];
    align_exponent <= larger[30:23];
    align_larger <= {larger[30:23] != 8'h00, larger[22:0]};
    align_smaller <= aligned;
  end

  // significand sum, never negative as the larger magnitude comes first
  logic [27:0] augend;
  logic [27:0] total;
  logic [4:0]  leading;

  assign augend = {1'b0, align_larger, 3'b000};
  assign total = align_subtract ? augend - {1'b0, align_smaller} : augend + {1'b0, align_smaller};
  assign leading = leading_zeros(total);

  // leading zero count by a tree of pairs, 28 for a zero sum
  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    logic [31:0] padded;
    logic [15:0] zero_2;
    logic [15:0] count_2;
    logic [7:0]  zero_4;
    logic [15:0] count_4;
    logic [3:0]  zero_8;
    logic [11:0] count_8;
    logic [1:0]  zero_16;
    logic [7:0]  count_16;
    logic [4:0]  count;

    padded = {value, 4'b0000};
    for (int i = 0; i < 16; i++) begin
      zero_2[i] = ~padded[2 * i + 1] & ~padded[2 * i];
      count_2[i] = ~padded[2 * i + 1];
    end
    for (int i = 0; i < 8; i++) begin
      zero_4[i] = zero_2[2 * i + 1] & zero_2[2 * i];
      count_4[2 * i +: 2] = zero_2[2 * i + 1] ? {1'b1, count_2[2 * i]} : {1'b0, count_2[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_8[i] = zero_4[2 * i + 1] & zero_4[2 * i];
      count_8[3 * i +: 3] = zero_4[2 * i + 1] ? {1'b1, count_4[4 * i +: 2]} : {1'b0, count_4[4 * i + 2 +: 2]};
    end
    for (int i = 0; i < 2; i++) begin
      zero_16[i] = zero_8[2 * i + 1] & zero_8[2 * i];
      count_16[4 * i +: 4] = zero_8[2 * i + 1] ? {1'b1, count_8[6 * i +: 3]} : {1'b0, count_8[6 * i + 3 +: 3]};
    end
    count = zero_16[1] ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};
    if (zero_16[1] & zero_16[0]) begin
      count = 5'd28;
    end
    return count;
  endfunction

  // normalise, exponent of the leading bit
  logic [27:0] normalised;
  logic [9:0]  exponent_normal;

  assign normalised = total << leading;
  assign exponent_normal = {2'b00, align_exponent} + 10'd1 - {5'd0, leading};

  // sum register
  logic        sum_nan;
  logic        sum_inf;
  logic        sum_sign;
  logic        sum_zero_sign;
  logic        sum_zero;
  logic [9:0]  sum_exponent;
  logic [23:0] sum_significand;
  logic        sum_guard;
  logic        sum_sticky;

  always_ff @(posedge sum_clk) begin
    sum_nan <= align_nan;
    sum_inf <= align_inf;
    sum_sign <= align_sign;
    sum_zero_sign <= align_zero_sign;
    sum_zero <= total == 28'd0;
    sum_exponent <= exponent_normal;
    sum_significand <= normalised[27:4];
    sum_guard <= normalised[3];
    sum_sticky <= normalised[2:0] != 3'd0;
  end

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = sum_guard & (sum_sticky | sum_significand[0]);
  assign rounded = {1'b0, sum_significand} + {24'd0, round_up};

  // exponent of the rounded result, unbounded
  logic [9:0] exponent_carry;
  logic [9:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent_carry = sum_exponent + 10'd1;
  assign exponent = rounded[24] ? exponent_carry : sum_exponent;
  assign overflow = ~exponent[9] & (exponent[8] | (exponent[7:0] == 8'hFF));
  assign underflow = exponent[9] | (exponent == 10'd0);

  // result register
  always_ff @(posedge round_clk) begin
    if (sum_nan) begin
      result <= 32'h7FC00000;
    end else if (sum_inf) begin
      result <= {sum_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result <= {sum_zero_sign, 31'd0};
    end else if (overflow) begin
      result <= {sum_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result <= {sum_sign, 31'd0};
    end else begin
      result <= {sum_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
