module sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic [15:0] sweeps,
  input  logic [31:0] bound_lo,
  input  logic [31:0] bound_hi,
  input  logic [4:0]  coef_len,
  input  logic [31:0] coef_c0,
  input  logic [31:0] coef_c1,
  output logic        busy,
  output logic [2:0]  active_op,
  output logic [15:0] sweep_number,
  output logic [3:0]  coef_index,
  output logic [1:0]  plane_enable,
  output logic [1:0]  plane_write,
  output logic [7:0]  plane0_address,
  output logic [7:0]  plane1_address,
  output logic        read_plane,
  output logic [3:0]  halo_read,
  output logic [3:0]  read_due_next,
  output logic        feeder_first,
  output logic        feeder_last,
  output logic [31:0] sweep_bound_lo,
  output logic [31:0] sweep_bound_hi,
  output logic [31:0] sweep_c0,
  output logic [31:0] sweep_c1,
  output logic        push,
  output logic        read_stage_valid,
  output logic        feeder_input_valid,
  output logic        write_input_valid,
  output logic        lane_active_next
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] SEND = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;

  // command state
  logic        busy_q;
  logic [2:0]  op_q;
  logic        start_q;
  logic        issue_active_q;
  logic [7:0]  issue_count_q;
  logic        issue_last_q;
  logic [7:0]  item_count_q;
  logic [15:0] sweep_number_q;
  logic [15:0] sweeps_left_q;
  logic [3:0]  index_q;
  logic        index_restart_q;

  // valid pipeline, one bit per stage that can hold a point
  logic        read_valid_q;
  logic        read_first_q;
  logic        read_last_q;
  logic        register_valid_q;
  logic        register_first_q;
  logic        register_last_q;
  logic        second_valid_q;
  logic        second_first_q;
  logic        second_last_q;
  logic        feeder_valid_q;
  logic [15:0] lane_valid_q;
  logic        write_valid_q;

  logic is_load;
  logic is_send;
  logic is_run;
  logic is_discard;

  assign is_load = op_q == LOAD;
  assign is_send = op_q == SEND;
  assign is_run = op_q == RUN;
  assign is_discard = op_q == DISCARD;

  // events at this edge
  logic accept;
  logic run_start;
  logic run_empty;
  logic last_issue;
  logic last_item;
  logic sweep_done;
  logic begin_sweep;
  logic begin_issue;
  logic sweep_start;
  logic done;

  assign accept = command_valid & ~busy_q;
  assign run_start = start_q & is_run;
  assign run_empty = run_start & (sweeps_left_q == 16'd0);
  assign last_issue = advance & issue_active_q & issue_last_q;
  assign last_item = advance & write_valid_q & (item_count_q == 8'd255);
  assign sweep_done = last_item & is_run;
  assign begin_sweep = (run_start | sweep_done) & (sweeps_left_q != 16'd0);
  assign begin_issue = (start_q & ~is_run) | begin_sweep;
  assign sweep_start = advance & issue_active_q & is_run & (issue_count_q == 8'd0);
  assign done = run_empty | (sweep_done & (sweeps_left_q == 16'd0)) | (last_item & (is_load | is_send)) | (last_issue & is_discard);

  // coefficient index of the next sweep to start, from the previous sweep's
  // index and COEF_LEN as held before the start edge
  logic [4:0] index_step;

  assign index_step = {1'b0, index_q} + 5'd1;
  assign coef_index = (index_restart_q | (index_step >= coef_len)) ? 4'd0 : index_step[3:0];

  // next state
  logic       issue_active_next;
  logic [7:0] issue_count_next;

  always_comb begin
    issue_active_next = issue_active_q;
    if (begin_issue) begin
      issue_active_next = 1'b1;
    end
    else if (last_issue) begin
      issue_active_next = 1'b0;
    end
  end

  always_comb begin
    issue_count_next = issue_count_q;
    if (begin_issue) begin
      issue_count_next = 8'd0;
    end
    else if (advance & issue_active_q) begin
      issue_count_next = issue_count_q + 8'd1;
    end
  end

  // halo reads
  logic run_due;
  logic load_due;
  logic discard_due;

  assign run_due = read_valid_q & is_run;
  assign load_due = issue_active_q & is_load;
  assign discard_due = issue_active_q & is_discard;
  assign halo_read[0] = advance & (run_due | load_due | discard_due);
  assign halo_read[1] = advance & (run_due | discard_due);
  assign halo_read[2] = advance & (run_due | discard_due);
  assign halo_read[3] = advance & (run_due | discard_due);

  // reads due in the next cycle, from registered state with advance last,
  // because this reaches every tile within the cycle
  logic link_issue_next;
  logic run_due_next;
  logic load_due_next;
  logic discard_due_next;

  assign link_issue_next = start_q | (issue_active_q & ~(advance & issue_last_q));
  assign run_due_next = is_run & (advance ? issue_active_q : read_valid_q);
  assign load_due_next = is_load & link_issue_next;
  assign discard_due_next = is_discard & link_issue_next;
  assign read_due_next[0] = run_due_next | load_due_next | discard_due_next;
  assign read_due_next[1] = run_due_next | discard_due_next;
  assign read_due_next[2] = run_due_next | discard_due_next;
  assign read_due_next[3] = run_due_next | discard_due_next;

  // control registers
  logic control_clk;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(reset | advance | start_q | accept),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      op_q <= IDLE;
      start_q <= 1'b0;
      issue_active_q <= 1'b0;
      issue_count_q <= 8'd0;
      issue_last_q <= 1'b0;
      item_count_q <= 8'd0;
      sweep_number_q <= 16'd1;
      sweeps_left_q <= 16'd0;
      index_q <= 4'd0;
      index_restart_q <= 1'b1;
    end
    else begin
      if (accept) begin
        busy_q <= 1'b1;
        op_q <= command_op;
        start_q <= 1'b1;
        sweeps_left_q <= sweeps;
      end
      else begin
        start_q <= 1'b0;
        if (done) begin
          busy_q <= 1'b0;
          op_q <= IDLE;
        end
      end

      issue_active_q <= issue_active_next;
      issue_count_q <= issue_count_next;
      issue_last_q <= issue_count_next == 8'd255;

      if (begin_issue) begin
        item_count_q <= 8'd0;
      end
      else if (advance & write_valid_q) begin
        item_count_q <= item_count_q + 8'd1;
      end

      if (start_q & is_load) begin
        sweep_number_q <= 16'd1;
      end
      else if (sweep_done) begin
        sweep_number_q <= sweep_number_q + 16'd1;
      end

      if (begin_sweep) begin
        sweeps_left_q <= sweeps_left_q - 16'd1;
      end

      if (start_q & is_load) begin
        index_restart_q <= 1'b1;
      end
      else if (sweep_start) begin
        index_q <= coef_index;
        index_restart_q <= 1'b0;
      end
    end
  end

  // valid pipeline
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(reset | advance),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      register_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      feeder_valid_q <= 1'b0;
      lane_valid_q <= 16'd0;
      write_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= issue_active_q & ~is_discard;
      register_valid_q <= read_valid_q;
      second_valid_q <= register_valid_q & is_run;
      feeder_valid_q <= second_valid_q;
      lane_valid_q <= {lane_valid_q[14:0], feeder_valid_q};
      write_valid_q <= is_run ? lane_valid_q[15] : register_valid_q;
    end
  end

  // word position, read by the feeder
  always_ff @(posedge valid_clk) begin
    read_first_q <= issue_count_q == 8'd0;
    read_last_q <= issue_count_q == 8'd255;
    register_first_q <= read_first_q;
    register_last_q <= read_last_q;
    second_first_q <= register_first_q;
    second_last_q <= register_last_q;
  end

  assign feeder_first = second_first_q;
  assign feeder_last = second_last_q;

  // Stage registers load only when a point enters them, so the feeder and the
  // lanes hold whenever the element idles, loads or sends. The lanes' copy of
  // the flags is predicted from registered state without advance, which can
  // only keep them running one edge longer than needed.
  assign read_stage_valid = read_valid_q | register_valid_q;
  assign feeder_input_valid = second_valid_q;
  assign write_input_valid = is_run ? lane_valid_q[15] : register_valid_q;
  assign lane_active_next = second_valid_q | feeder_valid_q | (|lane_valid_q[14:0]);

  // sweep constants, taken at the edge that reads word 0
  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk(clk),
    .enable(sweep_start),
    .test_enable(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_bound_lo <= bound_lo;
    sweep_bound_hi <= bound_hi;
    sweep_c0 <= coef_c0;
    sweep_c1 <= coef_c1;
  end

  // planes
  // a stalled read repeats the last address, so the word on the SRAM output
  // stays there until the read register takes it
  logic [7:0] held_address_q;
  logic [7:0] read_address;
  logic       plane_op;
  logic       plane_reading;
  logic       writes_plane;
  logic       write_plane;
  logic       writing;

  always_ff @(posedge valid_clk) begin
    held_address_q <= issue_count_q;
  end

  assign plane_op = is_run | is_send;
  assign plane_reading = plane_op & (advance ? issue_active_q : read_valid_q);
  assign read_address = advance ? issue_count_q : held_address_q;
  assign read_plane = ~sweep_number_q[0];
  assign write_plane = is_run & sweep_number_q[0];
  assign writes_plane = is_run | is_load;
  assign writing = advance & write_valid_q & writes_plane;

  assign plane_enable[0] = (plane_reading & ~read_plane) | (writing & ~write_plane);
  assign plane_enable[1] = (plane_reading & read_plane) | (writing & write_plane);
  assign plane_write[0] = writing & ~write_plane;
  assign plane_write[1] = writing & write_plane;
  assign plane0_address = (writes_plane & ~write_plane) ? item_count_q : read_address;
  assign plane1_address = (writes_plane & write_plane) ? item_count_q : read_address;

  assign push = advance & write_valid_q & (is_run | is_send);

  assign busy = busy_q;
  assign active_op = op_q;
  assign sweep_number = sweep_number_q;

  // checks
  logic pipeline_empty;

  assign pipeline_empty = ~(issue_active_q | read_valid_q | register_valid_q | second_valid_q | feeder_valid_q | (|lane_valid_q) | write_valid_q);

  single_port_plane0: assert property (@(posedge clk) disable iff (reset) !(plane_reading & ~read_plane & writing & ~write_plane));
  single_port_plane1: assert property (@(posedge clk) disable iff (reset) !(plane_reading & read_plane & writing & write_plane));
  idle_is_empty: assert property (@(posedge clk) disable iff (reset) busy_q || pipeline_empty);
  read_due_predicted: assert property (@(posedge clk) disable iff (reset) $past(reset) || ({run_due | discard_due, run_due | discard_due, run_due | discard_due, run_due | load_due | discard_due} == $past(read_due_next)));
  coefficients_drained: assert property (@(posedge clk) disable iff (reset) !sweep_start || (~feeder_valid_q & ~(|lane_valid_q)));
  lanes_run_with_points: assert property (@(posedge clk) disable iff (reset) $past(reset) || !(feeder_valid_q | (|lane_valid_q[14:0])) || $past(lane_active_next));
  sweep_begins_drained: assert property (@(posedge clk) disable iff (reset) !begin_issue || (~issue_active_q & ~read_valid_q & ~register_valid_q & ~second_valid_q & ~feeder_valid_q & ~(|lane_valid_q) & (~write_valid_q | last_item)));

endmodule
