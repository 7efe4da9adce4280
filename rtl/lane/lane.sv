module lane (
  input  logic        clk,
  input  logic [4:0]  flag_next,
  input  logic [31:0] u,
  input  logic [31:0] xm,
  input  logic [31:0] xp,
  input  logic [31:0] ym,
  input  logic [31:0] yp,
  input  logic [31:0] zm,
  input  logic [31:0] zp,
  input  logic [31:0] c0,
  input  logic [31:0] c1,
  output logic [31:0] result,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // stall flags, copied at every edge
  logic [4:0] flags;
  logic       advance;

  always_ff @(posedge clk) begin
    flags <= flag_next;
  end

  assign advance = &flags;

  // tile input register
  logic        input_clk;
  logic [31:0] input_u;
  logic [31:0] input_xm;
  logic [31:0] input_xp;
  logic [31:0] input_ym;
  logic [31:0] input_yp;
  logic [31:0] input_zm;
  logic [31:0] input_zp;
  logic [31:0] input_c0;
  logic [31:0] input_c1;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_u <= u;
    input_xm <= xm;
    input_xp <= xp;
    input_ym <= ym;
    input_yp <= yp;
    input_zm <= zm;
    input_zp <= zp;
    input_c0 <= c0;
    input_c1 <= c1;
  end

  // first add level
  logic [31:0] sum_x;
  logic [31:0] sum_y;
  logic [31:0] sum_z;

  fp_add u_sum_x (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(input_xm),
    .b(input_xp),
    .result(sum_x)
  );

  fp_add u_sum_y (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(input_ym),
    .b(input_yp),
    .result(sum_y)
  );

  fp_add u_sum_z (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(input_zm),
    .b(input_zp),
    .result(sum_z)
  );

  // second add level, z sum delayed to meet it
  logic [31:0] sum_xy;
  logic [31:0] sum_z_delay [4];

  fp_add u_sum_xy (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(sum_x),
    .b(sum_y),
    .result(sum_xy)
  );

  assign sum_z_delay[0] = sum_z;

  for (genvar k = 0; k < 3; k++) begin : g_sum_z_delay
    logic        stage_clk;
    logic [31:0] stage;

    clock_gate u_gate (
      .clk(clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= sum_z_delay[k];
    end

    assign sum_z_delay[k + 1] = stage;
  end

  // third add level
  logic [31:0] sum_all;

  fp_add u_sum_all (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(sum_xy),
    .b(sum_z_delay[3]),
    .result(sum_all)
  );

  // c1 needs no delay line: the top holds it constant while any point of a
  // sweep is in the lane, as a sweep drains before the next one is read
  logic [31:0] product_neighbours;

  fp_mul u_product_neighbours (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(input_c1),
    .b(sum_all),
    .result(product_neighbours)
  );

  // centre product beside the tree, delayed to meet the neighbour product
  logic [31:0] product_centre;
  logic [31:0] product_centre_delay [10];

  fp_mul u_product_centre (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(input_c0),
    .b(input_u),
    .result(product_centre)
  );

  assign product_centre_delay[0] = product_centre;

  for (genvar k = 0; k < 9; k++) begin : g_product_centre_delay
    logic        stage_clk;
    logic [31:0] stage;

    clock_gate u_gate (
      .clk(clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= product_centre_delay[k];
    end

    assign product_centre_delay[k + 1] = stage;
  end

  // final add, its output register drives the port
  fp_add u_update (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .a(product_centre_delay[9]),
    .b(product_neighbours),
    .result(result)
  );

endmodule
