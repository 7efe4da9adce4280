module result_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_data,
  output logic         room_next,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  localparam int DEPTH = 4;

  logic         head_valid_q;
  logic [255:0] head_q;
  logic [1:0]   tail_count_q;
  logic [1:0]   tail_read_q;
  logic [1:0]   tail_write_q;
  logic [255:0] tail [3];
  logic         room_q;

  logic       pop;
  logic       tail_empty;
  logic       head_free;
  logic       head_load;
  logic       push_to_tail;
  logic       tail_take;
  logic [1:0] tail_count_next;
  logic [2:0] count_next;
  logic       head_clock;

  assign pop = head_valid_q & out_ready;
  assign tail_empty = tail_count_q == 2'd0;
  assign head_free = ~head_valid_q | pop;
  assign head_load = head_free & (push | ~tail_empty);
  assign push_to_tail = push & ~(head_free & tail_empty);
  assign tail_take = head_free & ~tail_empty;
  assign tail_count_next = tail_count_q + {1'b0, push_to_tail} - {1'b0, tail_take};
  assign count_next = {2'd0, head_load | (head_valid_q & ~pop)} + {1'b0, tail_count_next};

  // head register
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= tail_empty ? push_data : tail[tail_read_q];
  end

  // tail entries
  for (genvar k = 0; k < 3; k++) begin : g_tail
    logic [255:0] entry_q;
    logic         tail_load;
    logic         tail_clock;

    assign tail_load = push_to_tail & (tail_write_q == k);

    clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load),
      .test_enable(scan_en),
      .gated_clk(tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      entry_q <= push_data;
    end

    assign tail[k] = entry_q;
  end

  // room_next is count_q <= DEPTH - 2, registered one edge early from count_next.
  // A push at this edge without a pop still leaves one free entry for the next edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      tail_count_q <= '0;
      tail_read_q <= '0;
      tail_write_q <= '0;
      room_q <= 1'b1;
    end
    else begin
      head_valid_q <= head_load | (head_valid_q & ~pop);
      tail_count_q <= tail_count_next;
      room_q <= count_next <= 3'(DEPTH - 2);
      if (push_to_tail) begin
        tail_write_q <= (tail_write_q == 2'd2) ? 2'd0 : tail_write_q + 2'd1;
      end
      if (tail_take) begin
        tail_read_q <= (tail_read_q == 2'd2) ? 2'd0 : tail_read_q + 2'd1;
      end
    end
  end

  assign room_next = room_q;
  assign out_valid = head_valid_q & ~reset;
  assign out_data = head_q;

endmodule
