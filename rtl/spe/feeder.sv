module feeder (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         read_stage_valid,
  input  logic         input_valid,
  input  logic [255:0] plane_data,
  input  logic [255:0] halo_xm,
  input  logic [255:0] halo_xp,
  input  logic [255:0] halo_ym,
  input  logic [255:0] halo_yp,
  input  logic         first,
  input  logic         last,
  input  logic [31:0]  bound_lo,
  input  logic [31:0]  bound_hi,
  input  logic [31:0]  sweep_c0,
  input  logic [31:0]  sweep_c1,
  output logic [255:0] u,
  output logic [255:0] xm,
  output logic [255:0] xp,
  output logic [255:0] ym,
  output logic [255:0] yp,
  output logic [255:0] zm,
  output logic [255:0] zp,
  output logic [31:0]  c0,
  output logic [31:0]  c1,
  output logic [255:0] read_word
);

  // read register and second register, words w + 1 and w at the output register
  logic [255:0] word;
  logic         read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(advance & read_stage_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= plane_data;
    word <= read_word;
  end

  // z neighbours, carried across words at both ends
  logic [255:0] zm_next;
  logic [255:0] zp_next;
  logic [31:0]  carry_down;
  logic [31:0]  carry_up;

  // u of point 7 still holds the previous word here
  assign carry_down = first ? bound_lo : u[255:224];
  assign carry_up = last ? bound_hi : read_word[31:0];
  assign zm_next = {word[223:0], carry_down};
  assign zp_next = {carry_up, word[255:32]};

  // output register, one gated slice per lane
  for (genvar i = 0; i < 8; i++) begin : gen_slice
    logic        slice_clk;
    logic [31:0] u_q;
    logic [31:0] xm_q;
    logic [31:0] xp_q;
    logic [31:0] ym_q;
    logic [31:0] yp_q;
    logic [31:0] zm_q;
    logic [31:0] zp_q;

    clock_gate u_slice_gate (
      .clk(clk),
      .enable(advance & input_valid),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      u_q <= word[32*i +: 32];
      xm_q <= halo_xm[32*i +: 32];
      xp_q <= halo_xp[32*i +: 32];
      ym_q <= halo_ym[32*i +: 32];
      yp_q <= halo_yp[32*i +: 32];
      zm_q <= zm_next[32*i +: 32];
      zp_q <= zp_next[32*i +: 32];
    end

    assign u[32*i +: 32] = u_q;
    assign xm[32*i +: 32] = xm_q;
    assign xp[32*i +: 32] = xp_q;
    assign ym[32*i +: 32] = ym_q;
    assign yp[32*i +: 32] = yp_q;
    assign zm[32*i +: 32] = zm_q;
    assign zp[32*i +: 32] = zp_q;
  end

  // coefficients
  logic coefficient_clk;

  clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(advance & input_valid),
    .test_enable(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    c0 <= sweep_c0;
    c1 <= sweep_c1;
  end

endmodule
