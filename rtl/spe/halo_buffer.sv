module halo_buffer #(
  parameter int BANK_DEPTH = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         link_valid,
  input  logic [255:0] link_data,
  output logic         link_ready,
  input  logic         advance,
  input  logic         read,
  output logic         available_next,
  output logic [255:0] read_data
);

  localparam int ADDRESS_BITS = $clog2(BANK_DEPTH);
  localparam int INDEX_BITS = ADDRESS_BITS + 2;
  localparam int CAPACITY = 2 * BANK_DEPTH + 3;

  logic                  ready_q;
  logic [INDEX_BITS-1:0] occupancy_q;
  logic [2:0]            accept_tag_q;
  logic                  link_full_q;
  logic [2:0]            link_tag_q;
  logic [255:0]          link_beat_q;
  logic [1:0]            stage_full;
  logic [2:0]            stage_tag [2];
  logic [255:0]          stage_beat [2];
  logic [INDEX_BITS-2:0] write_count [2];
  logic [INDEX_BITS-1:0] read_index_q;
  logic                  bank_pending_q;
  logic                  pending_bank_q;
  logic                  holding_full_q;
  logic [255:0]          holding_q;
  logic [255:0]          read_data_q;

  logic                    accept;
  logic                    read_fire;
  logic [1:0]              bank_read;
  logic [1:0]              bank_write;
  logic [1:0]              slot_free;
  logic [1:0]              link_match;
  logic [1:0]              stage_match [2];
  logic [INDEX_BITS-1:0]   next_write [2];
  logic [INDEX_BITS-1:0]   write_distance [2];
  logic [255:0]            bank_write_data [2];
  logic [ADDRESS_BITS-1:0] bank_address [2];
  logic [255:0]            bank_read_data [2];
  logic                    link_written;
  logic [1:0]              stage_written;
  logic [1:0]              stage_kept;
  logic                    link_waiting;
  logic [1:0]              move_to_stage;
  logic                    link_stays;
  logic [1:0]              stage_full_next;
  logic                    link_full_next;
  logic [INDEX_BITS-1:0]   occupancy_after_read;
  logic [INDEX_BITS-1:0]   occupancy_next;
  logic                    ready_if_accept;
  logic                    ready_if_idle;
  logic                    ready_next;
  logic [255:0]            bank_output;
  logic                    holding_load;
  logic                    read_data_load;
  logic                    link_clock;
  logic                    holding_clock;
  logic                    read_data_clock;

  assign link_ready = ready_q & ~reset;
  assign accept = link_valid & link_ready;
  assign read_fire = read & advance;

  // bank writes, oldest waiting beat per bank; tags are beat numbers mod 8
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [INDEX_BITS-2:0] count_q;
    logic [1:0]            stage_hit;

    assign bank_read[b] = read_fire & (read_index_q[0] == b);
    assign next_write[b] = {write_count[b], 1'(b)};
    assign write_distance[b] = next_write[b] - read_index_q;
    assign slot_free[b] = ~write_distance[b][INDEX_BITS-1];
    assign link_match[b] = link_full_q & (link_tag_q == next_write[b][2:0]);
    assign stage_hit[0] = stage_full[0] & (stage_tag[0] == next_write[b][2:0]);
    assign stage_hit[1] = stage_full[1] & (stage_tag[1] == next_write[b][2:0]);
    assign stage_match[b] = stage_hit;
    assign bank_write[b] = ~bank_read[b] & slot_free[b] & (link_match[b] | stage_hit[0] | stage_hit[1]);
    assign bank_address[b] = bank_read[b] ? read_index_q[ADDRESS_BITS:1] : write_count[b][ADDRESS_BITS-1:0];

    assign bank_write_data[b] = stage_hit[0] ? stage_beat[0] : stage_hit[1] ? stage_beat[1] : link_beat_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        count_q <= '0;
      end
      else if (bank_write[b]) begin
        count_q <= count_q + 1'b1;
      end
    end

    assign write_count[b] = count_q;
  end

  halo_ram u_bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_read[0] | bank_write[0]),
    .write(bank_write[0]),
    .address(6'(bank_address[0])),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  halo_ram u_bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_read[1] | bank_write[1]),
    .write(bank_write[1]),
    .address(6'(bank_address[1])),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  // link register and staging
  assign link_written = (link_match[0] & bank_write[0]) | (link_match[1] & bank_write[1]);
  assign link_waiting = link_full_q & ~link_written;

  for (genvar k = 0; k < 2; k++) begin : g_stage
    logic         full_q;
    logic [2:0]   tag_q;
    logic [255:0] beat_q;
    logic         stage_clock;

    assign stage_written[k] = (stage_match[0][k] & bank_write[0]) | (stage_match[1][k] & bank_write[1]);
    assign stage_kept[k] = stage_full[k] & ~stage_written[k];
    assign stage_full_next[k] = stage_kept[k] | move_to_stage[k];

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(move_to_stage[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      beat_q <= link_beat_q;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        full_q <= 1'b0;
      end
      else begin
        full_q <= stage_full_next[k];
      end
    end

    always_ff @(posedge clk) begin
      if (move_to_stage[k]) begin
        tag_q <= link_tag_q;
      end
    end

    assign stage_full[k] = full_q;
    assign stage_tag[k] = tag_q;
    assign stage_beat[k] = beat_q;
  end

  assign move_to_stage[0] = link_waiting & ~stage_kept[0];
  assign move_to_stage[1] = link_waiting & stage_kept[0] & ~stage_kept[1];
  assign link_stays = link_waiting & stage_kept[0] & stage_kept[1];
  assign link_full_next = accept | link_stays;

  clock_gate u_link_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_beat_q <= link_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_full_q <= 1'b0;
      accept_tag_q <= '0;
    end
    else begin
      link_full_q <= link_full_next;
      if (accept) begin
        accept_tag_q <= accept_tag_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      link_tag_q <= accept_tag_q;
    end
  end

  // Ready counts every held beat and nothing else. Because each bank that is not read
  // takes its oldest waiting beat, the link register and staging never need a fourth
  // place below full capacity (shown by the unit formal check).
  assign occupancy_after_read = occupancy_q - INDEX_BITS'(read_fire);
  assign occupancy_next = occupancy_after_read + INDEX_BITS'(accept);
  assign ready_if_accept = occupancy_after_read < INDEX_BITS'(CAPACITY - 1);
  assign ready_if_idle = occupancy_after_read < INDEX_BITS'(CAPACITY);
  assign ready_next = accept ? ready_if_accept : ready_if_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      occupancy_q <= '0;
    end
    else begin
      ready_q <= ready_next;
      occupancy_q <= occupancy_next;
    end
  end

  // The next beat's bank is never the bank read at this edge, so the next beat is in
  // its bank after this edge whenever the buffer holds it.
  assign available_next = ~reset & (read_fire ? (occupancy_q[INDEX_BITS-1:1] != '0) : (occupancy_q != '0));

  // read side
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index_q <= '0;
      bank_pending_q <= 1'b0;
      holding_full_q <= 1'b0;
    end
    else begin
      read_index_q <= read_index_q + INDEX_BITS'(read_fire);
      bank_pending_q <= read_fire;
      holding_full_q <= ~advance & (holding_full_q | bank_pending_q);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      pending_bank_q <= read_index_q[0];
    end
  end

  assign bank_output = pending_bank_q ? bank_read_data[1] : bank_read_data[0];

  // bank output is held while the pipeline stalls, so the bank is free for link writes
  assign holding_load = bank_pending_q & ~advance;
  assign read_data_load = advance & (bank_pending_q | holding_full_q);

  clock_gate u_holding_gate (
    .clk(clk),
    .enable(holding_load),
    .test_enable(scan_en),
    .gated_clk(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_q <= bank_output;
  end

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_data_load),
    .test_enable(scan_en),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data_q <= bank_pending_q ? bank_output : holding_q;
  end

  assign read_data = read_data_q;

endmodule
