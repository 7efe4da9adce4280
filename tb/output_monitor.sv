module output_monitor
  import spe_bench_package::*;
(
  input  logic         clk,
  input  logic         judge,
  input  logic         core_reset,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  output logic         out_ready
);

  logic [255:0] expected [$];
  string labels [$];
  longint transfer_cycles [$];
  longint cycle;
  longint offers;
  longint transfers;
  longint points_compared;
  longint points_mismatched;
  string first_mismatch;

  // backpressure policy
  int ready_percent;
  int stall_per_mille;
  int stall_cycles;
  bit alternate;
  bit hold;

  // previous cycle
  bit previous_judged;
  logic previous_valid;
  logic previous_ready;
  logic [255:0] previous_data;

  initial begin
    out_ready = 1'b0;
    cycle = 0;
    offers = 0;
    transfers = 0;
    points_compared = 0;
    points_mismatched = 0;
    first_mismatch = "";
    ready_percent = 100;
    stall_per_mille = 0;
    stall_cycles = 0;
    alternate = 0;
    hold = 0;
    previous_judged = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = '0;
  end

  // called between clock edges only
  task automatic expect_beat(input logic [255:0] beat, input string label);
    expected.push_back(beat);
    labels.push_back(label);
  endtask

  function automatic int outstanding();
    return expected.size();
  endfunction

  task automatic set_backpressure(input int percent, input int long_per_mille, input bit alternating);
    ready_percent = percent;
    stall_per_mille = long_per_mille;
    alternate = alternating;
    stall_cycles = 0;
  endtask

  always @(posedge clk) begin
    logic [255:0] beat;
    string label;
    cycle++;
    if (judge && core_reset) begin
      if (out_valid) begin
        fail("out_valid is high during core reset");
      end
      expected.delete();
      labels.delete();
    end
    else if (judge) begin
      if (previous_judged && previous_valid && !previous_ready) begin
        if (!out_valid) begin
          fail("out_valid fell before its beat transferred");
        end
        else if (out_data !== previous_data) begin
          fail("out_data changed before its beat transferred");
        end
      end
      if (out_valid && !(previous_judged && previous_valid && !previous_ready)) begin
        offers++;
      end
      if (out_valid && out_ready) begin
        transfers++;
        transfer_cycles.push_back(cycle);
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output beat %h", out_data));
        end
        else begin
          beat = expected[0];
          label = labels[0];
          expected.delete(0);
          labels.delete(0);
          for (int point = 0; point < 8; point++) begin
            points_compared++;
            if (out_data[32 * point +: 32] !== beat[32 * point +: 32]) begin
              points_mismatched++;
              if (first_mismatch == "") begin
                first_mismatch = $sformatf("%s point %0d: %h, expected %h", label, point,
                                           out_data[32 * point +: 32], beat[32 * point +: 32]);
              end
            end
          end
          if (out_data !== beat) begin
            fail($sformatf("%s: output beat %h, expected %h", label, out_data, beat));
          end
        end
      end
    end
    previous_judged = judge && !core_reset;
    previous_valid = out_valid;
    previous_ready = out_ready;
    previous_data = out_data;

    // next out_ready
    if (hold) begin
      out_ready <= 1'b0;
    end
    else if (alternate) begin
      out_ready <= !out_ready;
    end
    else if (stall_cycles > 0) begin
      stall_cycles--;
      out_ready <= 1'b0;
    end
    else if (stall_per_mille > 0 && $urandom_range(999) < stall_per_mille) begin
      stall_cycles = $urandom_range(40, 4);
      out_ready <= 1'b0;
    end
    else begin
      out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
