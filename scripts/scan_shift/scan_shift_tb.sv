`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PATTERN = 64;
  localparam int LIMIT = `FLOPS + PATTERN + 2;

  logic               clk = 1'b0;
  logic [`CHAINS-1:0] scan_in = 'x;
  wire  [`CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // functional inputs stay unconnected, so they float while the chains shift
  `DUT dut (
`ifdef REGISTER_CLOCK
    .reg_clk(clk),
`endif
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic sent [`CHAINS][LIMIT];
  int   length [`CHAINS];
  logic polarity [`CHAINS];
  int   matched [`CHAINS];
  int   total;
  int   failures;
  logic done = 1'b0;

  // Every flop starts unknown and the scan inputs stay unknown until the pattern
  // starts, so a chain's output turns known exactly when the pattern's first bit
  // reaches it: that cycle gives the chain's length. The random bits after it must
  // follow with one fixed polarity, because SDFH has only QN.
  initial begin
    for (int chain = 0; chain < `CHAINS; chain++) begin
      length[chain] = -1;
      matched[chain] = 0;
    end
    for (int cycle = 0; cycle < LIMIT && !done; cycle++) begin
      @(negedge clk);
      done = 1'b1;
      for (int chain = 0; chain < `CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
          polarity[chain] = scan_out[chain] ^ sent[chain][0];
        end
        if (length[chain] >= 0 && matched[chain] < PATTERN) begin
          if (scan_out[chain] === (sent[chain][cycle - length[chain]] ^ polarity[chain])) begin
            matched[chain]++;
          end
          else begin
            $display("chain %0d: pattern bit %0d arrived as %b", chain, cycle - length[chain], scan_out[chain]);
            matched[chain] = PATTERN + 1;
          end
        end
        if (length[chain] < 0 || matched[chain] < PATTERN) begin
          done = 1'b0;
        end
        sent[chain][cycle] = 1'($urandom % 2);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // report
    total = 0;
    failures = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      $display("chain %0d: length %0d, polarity %0s, %0d of %0d pattern bits intact", chain, length[chain],
               polarity[chain] ? "inverted" : "true", matched[chain] == PATTERN ? PATTERN : 0, PATTERN);
      total += length[chain];
      if (length[chain] < 0 || matched[chain] != PATTERN) begin
        failures++;
      end
    end
    $display("chains hold %0d flops, the netlist %0d", total, `FLOPS);
    if (failures == 0 && total == `FLOPS) begin
      $display("SCAN SHIFT PASS");
    end
    else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
