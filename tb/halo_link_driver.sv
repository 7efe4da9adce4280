module halo_link_driver
  import spe_bench_package::*;
(
  input  logic         clk,
  output logic         valid,
  output logic [255:0] data,
  input  logic         ready
);

  logic [255:0] beats [$];
  int gap_percent;
  int long_gap_per_mille;
  int idle_cycles;
  bit endless;
  bit drop;
  longint offers;
  longint transfers;
  longint pushes;
  longint skipped_push;

  initial begin
    valid = 1'b0;
    data = '0;
    gap_percent = 0;
    long_gap_per_mille = 0;
    idle_cycles = 0;
    endless = 0;
    drop = 0;
    offers = 0;
    transfers = 0;
    pushes = 0;
    skipped_push = -1;
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32 * i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // called between clock edges only; skipped_push leaves out one beat, to show that a lost beat is caught
  task automatic push(input logic [255:0] beat);
    if (pushes != skipped_push) begin
      beats.push_back(beat);
    end
    pushes++;
  endtask

  // withdraws the offered beat, so call it only while the element is in core reset
  task automatic flush();
    beats.delete();
    drop = 1;
  endtask

  function automatic int waiting();
    return beats.size() + (valid ? 1 : 0);
  endfunction

  task automatic set_gaps(input int percent, input int long_per_mille);
    gap_percent = percent;
    long_gap_per_mille = long_per_mille;
    idle_cycles = 0;
  endtask

  // a beat, once offered, stays until it transfers
  always @(posedge clk) begin
    bit offered;
    logic [255:0] next;
    offered = valid;
    if (valid && ready) begin
      transfers++;
      offered = 0;
    end
    if (drop) begin
      offered = 0;
      drop = 0;
    end
    if (!offered) begin
      if (idle_cycles > 0) begin
        idle_cycles--;
      end
      else if (long_gap_per_mille > 0 && $urandom_range(999) < long_gap_per_mille) begin
        idle_cycles = $urandom_range(60, 8);
      end
      else if ((beats.size() > 0 || endless) && $urandom_range(99) >= gap_percent) begin
        if (beats.size() > 0) begin
          next = beats[0];
          beats.delete(0);
        end
        else begin
          next = random_beat();
        end
        data <= next;
        offered = 1;
        offers++;
      end
    end
    valid <= offered;
  end

endmodule
