module fabric_queue #(
  parameter int CAPACITY = 256
) (
  input  logic         clk,
  input  logic         reset,
  input  int           depth,
  input  int           gap_percent,
  input  logic [31:0]  seed,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,
  output int           count,
  output int           peak
);

  logic [255:0] entries [CAPACITY];
  int           head;
  int           tail;
  logic         offered_q;
  logic [31:0]  random_q;

  logic push;
  logic pop;
  int   count_next;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  assign in_ready = ~reset & (count < depth);
  assign push = in_valid & in_ready;
  assign pop = offered_q & out_ready;
  assign count_next = count + int'(push) - int'(pop);
  assign out_valid = offered_q & ~reset;
  assign out_data = entries[head];

  // a gap only delays the next offer, an offered beat stays until it transfers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 0;
      tail <= 0;
      count <= 0;
      peak <= 0;
      offered_q <= 1'b0;
      random_q <= seed | 32'd1;
    end
    else begin
      random_q <= xorshift(random_q);
      if (push) begin
        entries[tail] <= in_data;
        tail <= (tail + 1) % CAPACITY;
      end
      if (pop) begin
        head <= (head + 1) % CAPACITY;
      end
      count <= count_next;
      if (count_next > peak) begin
        peak <= count_next;
      end
      if (offered_q & ~pop) begin
        offered_q <= 1'b1;
      end
      else begin
        offered_q <= (count_next > 0) && (int'(random_q % 100) >= gap_percent);
      end
    end
  end

endmodule
