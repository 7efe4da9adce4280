module halo_buffer_formal #(
  parameter int BANK_DEPTH = 4
) (
  input logic clk,
  input logic reset,
  input logic link_valid,
  input logic advance,
  input logic read_wanted
);

  localparam int INDEX_BITS = $clog2(BANK_DEPTH) + 2;
  localparam int CAPACITY = 2 * BANK_DEPTH + 3;

  logic         link_ready;
  logic         available_next;
  logic [255:0] read_data;
  logic         read;
  logic         started_q = 1'b0;
  logic         flag_q;
  logic [INDEX_BITS-1:0] accepted_q;
  logic [INDEX_BITS-1:0] reads_q;
  logic [INDEX_BITS-1:0] link_beat_q;
  logic [INDEX_BITS-1:0] stage_beat_q [2];
  logic [INDEX_BITS-1:0] occupancy;
  logic [INDEX_BITS-1:0] head_distance;
  logic         head_written;

  // reads only when the registered flag allows, as the top issues them
  assign read = read_wanted & advance & flag_q;

  halo_buffer #(
    .BANK_DEPTH(BANK_DEPTH)
  ) u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .link_valid(link_valid),
    .link_data('0),
    .link_ready(link_ready),
    .advance(advance),
    .read(read),
    .available_next(available_next),
    .read_data(read_data)
  );

  // beat numbers held in the link register and staging
  always_ff @(posedge clk) begin
    started_q <= started_q | reset;
    if (reset) begin
      flag_q <= 1'b0;
      accepted_q <= '0;
      reads_q <= '0;
    end
    else begin
      flag_q <= available_next;
      accepted_q <= accepted_q + INDEX_BITS'(u_dut.accept);
      reads_q <= reads_q + INDEX_BITS'(read);
    end
    if (u_dut.accept) begin
      link_beat_q <= accepted_q;
    end
    if (u_dut.move_to_stage[0]) begin
      stage_beat_q[0] <= link_beat_q;
    end
    if (u_dut.move_to_stage[1]) begin
      stage_beat_q[1] <= link_beat_q;
    end
  end

  assign occupancy = accepted_q - reads_q;
  assign head_distance = u_dut.next_write[reads_q[0]] - reads_q;
  assign head_written = head_distance != '0;

  always_comb begin
    if (!started_q) begin
      assume (reset);
    end
    if (started_q && !reset) begin
      // no overflow
      assert (!(u_dut.accept && u_dut.link_stays));
      assert (u_dut.occupancy_q == occupancy);
      assert (occupancy <= INDEX_BITS'(CAPACITY));
      assert (link_ready == (occupancy < INDEX_BITS'(CAPACITY)));

      // every bank write takes the beat due next in that bank, into a read slot
      for (int b = 0; b < 2; b++) begin
        if (u_dut.link_match[b]) begin
          assert (link_beat_q == u_dut.next_write[b]);
        end
        for (int k = 0; k < 2; k++) begin
          if (u_dut.stage_match[b][k]) begin
            assert (stage_beat_q[k] == u_dut.next_write[b]);
          end
        end
        if (u_dut.bank_write[b]) begin
          assert (INDEX_BITS'(u_dut.next_write[b] - reads_q) < INDEX_BITS'(2 * BANK_DEPTH));
          assert (INDEX_BITS'(u_dut.next_write[b] - reads_q) < occupancy);
        end
      end

      // beats read in order and only once written; available_next is exact
      assert (head_distance <= INDEX_BITS'(2 * BANK_DEPTH));
      assert (flag_q == head_written);
      if (read) begin
        assert (u_dut.bank_read[reads_q[0]]);
        assert (u_dut.bank_address[reads_q[0]] == reads_q[INDEX_BITS-2:1]);
      end
    end
  end

endmodule
