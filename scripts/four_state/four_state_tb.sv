`timescale 1ps / 1ps

module four_state_tb;

  localparam int CLK_HIGH_PS = 556;
  localparam int CLK_LOW_PS = 555;
  localparam int REG_CLK_HALF_PS = 2500;
  localparam int RESET_CYCLES = 4;
  localparam int CYCLES = 500;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [3:0]  halo_ready;
  logic        out_valid;
  logic [255:0] out_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;
  int          checked = 0;
  int          misses = 0;

  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always #REG_CLK_HALF_PS reg_clk = ~reg_clk;

  // idle inputs: no beat, no request, and unknown data behind them
  spe dut (
    .clk(clk),
    .rst_n(rst_n),
    .halo_xm_valid(1'b0),
    .halo_xp_valid(1'b0),
    .halo_ym_valid(1'b0),
    .halo_yp_valid(1'b0),
    .halo_xm_data({256{1'bx}}),
    .halo_xp_data({256{1'bx}}),
    .halo_ym_data({256{1'bx}}),
    .halo_yp_data({256{1'bx}}),
    .halo_xm_ready(halo_ready[0]),
    .halo_xp_ready(halo_ready[1]),
    .halo_ym_ready(halo_ready[2]),
    .halo_yp_ready(halo_ready[3]),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'bx),
    .reg_addr({8{1'bx}}),
    .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in({9{1'bx}}),
    .scan_out(scan_out)
  );

  // both resets low for the minimum length from the unknown start
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // core outputs, in every clk cycle after the reset
  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if ($isunknown(halo_ready) || $isunknown(out_valid)) begin
        misses++;
        $display("%0t ps: halo ready %b, out_valid %b", $time, halo_ready, out_valid);
      end
      else if (out_valid && $isunknown(out_data)) begin
        misses++;
        $display("%0t ps: out_valid high with unknown out_data", $time);
      end
    end
  end

  // register port, in every reg_clk cycle after its reset
  always @(negedge reg_clk) begin
    if (reg_rst_n) begin
      checked++;
      if ($isunknown(reg_ack) || (reg_ack !== 1'b1 && reg_rdata !== 32'd0)) begin
        misses++;
        $display("%0t ps: reg_ack %b, reg_rdata %h", $time, reg_ack, reg_rdata);
      end
    end
  end

  initial begin
    wait (rst_n && reg_rst_n);
    repeat (CYCLES) @(negedge clk);
    $display("%0d checks, %0d misses", checked, misses);
    if (misses == 0) begin
      $display("FOUR STATE PASS");
    end
    else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
