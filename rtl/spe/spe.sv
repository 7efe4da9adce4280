module spe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         halo_xm_valid,
  input  logic         halo_xp_valid,
  input  logic         halo_ym_valid,
  input  logic         halo_yp_valid,
  input  logic [255:0] halo_xm_data,
  input  logic [255:0] halo_xp_data,
  input  logic [255:0] halo_ym_data,
  input  logic [255:0] halo_yp_data,
  output logic         halo_xm_ready,
  output logic         halo_xp_ready,
  output logic         halo_ym_ready,
  output logic         halo_yp_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam logic [2:0] SEND = 3'd2;
  localparam logic [2:0] RUN = 3'd3;

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic core_reset;
  logic reg_reset;

  synchronizer u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  synchronizer u_reg_reset_sync (
    .clk(reg_clk),
    .async_in(reg_rst_n),
    .sync_out(reg_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign reg_reset = ~reg_reset_n;

  // stall flags {room, yp, ym, xp, xm}
  logic [4:0] flag_next;
  logic [4:0] flags_q;
  logic       advance;
  logic [3:0] read_due_next;
  logic [3:0] available_next;
  logic       room_next;
  logic       lane_active_next;
  logic [4:0] lane_flag_next;

  assign flag_next = core_reset ? 5'd0 : {room_next, ~read_due_next | available_next};

  // the lanes' copy of the room flag also clears while no point is in them
  assign lane_flag_next = {flag_next[4] & lane_active_next, flag_next[3:0]};

  always_ff @(posedge clk) begin
    flags_q <= flag_next;
  end

  assign advance = &flags_q;

  // register block
  logic        command_valid;
  logic [2:0]  command_op;
  logic        busy;
  logic [2:0]  active_op;
  logic [15:0] sweep_number;
  logic [15:0] sweeps;
  logic [31:0] bound_lo;
  logic [31:0] bound_hi;
  logic [4:0]  coef_len;
  logic [3:0]  coef_index;
  logic [31:0] coef_c0;
  logic [31:0] coef_c1;

  reg_block u_reg_block (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_op(command_op),
    .busy(busy),
    .active_op(active_op),
    .sweep_number(sweep_number),
    .sweeps(sweeps),
    .bound_lo(bound_lo),
    .bound_hi(bound_hi),
    .coef_len(coef_len),
    .coef_index(coef_index),
    .coef_c0(coef_c0),
    .coef_c1(coef_c1)
  );

  // sequencer
  logic [1:0]  plane_enable;
  logic [1:0]  plane_write;
  logic [7:0]  plane0_address;
  logic [7:0]  plane1_address;
  logic        read_plane;
  logic [3:0]  halo_read;
  logic        feeder_first;
  logic        feeder_last;
  logic [31:0] sweep_bound_lo;
  logic [31:0] sweep_bound_hi;
  logic [31:0] sweep_c0;
  logic [31:0] sweep_c1;
  logic        push;
  logic        read_stage_valid;
  logic        feeder_input_valid;
  logic        write_input_valid;

  sequencer u_sequencer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .advance(advance),
    .command_valid(command_valid),
    .command_op(command_op),
    .sweeps(sweeps),
    .bound_lo(bound_lo),
    .bound_hi(bound_hi),
    .coef_len(coef_len),
    .coef_c0(coef_c0),
    .coef_c1(coef_c1),
    .busy(busy),
    .active_op(active_op),
    .sweep_number(sweep_number),
    .coef_index(coef_index),
    .plane_enable(plane_enable),
    .plane_write(plane_write),
    .plane0_address(plane0_address),
    .plane1_address(plane1_address),
    .read_plane(read_plane),
    .halo_read(halo_read),
    .read_due_next(read_due_next),
    .feeder_first(feeder_first),
    .feeder_last(feeder_last),
    .sweep_bound_lo(sweep_bound_lo),
    .sweep_bound_hi(sweep_bound_hi),
    .sweep_c0(sweep_c0),
    .sweep_c1(sweep_c1),
    .push(push),
    .read_stage_valid(read_stage_valid),
    .feeder_input_valid(feeder_input_valid),
    .write_input_valid(write_input_valid),
    .lane_active_next(lane_active_next)
  );

  // halo buffers
  logic [255:0] halo_xm_word;
  logic [255:0] halo_xp_word;
  logic [255:0] halo_ym_word;
  logic [255:0] halo_yp_word;

  halo_buffer u_halo_xm (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_valid(halo_xm_valid),
    .link_data(halo_xm_data),
    .link_ready(halo_xm_ready),
    .advance(advance),
    .read(halo_read[0]),
    .available_next(available_next[0]),
    .read_data(halo_xm_word)
  );

  halo_buffer u_halo_xp (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_valid(halo_xp_valid),
    .link_data(halo_xp_data),
    .link_ready(halo_xp_ready),
    .advance(advance),
    .read(halo_read[1]),
    .available_next(available_next[1]),
    .read_data(halo_xp_word)
  );

  halo_buffer u_halo_ym (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_valid(halo_ym_valid),
    .link_data(halo_ym_data),
    .link_ready(halo_ym_ready),
    .advance(advance),
    .read(halo_read[2]),
    .available_next(available_next[2]),
    .read_data(halo_ym_word)
  );

  halo_buffer u_halo_yp (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .link_valid(halo_yp_valid),
    .link_data(halo_yp_data),
    .link_ready(halo_yp_ready),
    .advance(advance),
    .read(halo_read[3]),
    .available_next(available_next[3]),
    .read_data(halo_yp_word)
  );

  // planes
  logic [255:0] write_register;
  logic [255:0] plane0_read_data;
  logic [255:0] plane1_read_data;

  plane_ram u_plane0_lo (
    .clk(clk),
    .test_enable(scan_en),
    .enable(plane_enable[0]),
    .write(plane_write[0]),
    .address(plane0_address),
    .write_data(write_register[127:0]),
    .read_data(plane0_read_data[127:0])
  );

  plane_ram u_plane0_hi (
    .clk(clk),
    .test_enable(scan_en),
    .enable(plane_enable[0]),
    .write(plane_write[0]),
    .address(plane0_address),
    .write_data(write_register[255:128]),
    .read_data(plane0_read_data[255:128])
  );

  plane_ram u_plane1_lo (
    .clk(clk),
    .test_enable(scan_en),
    .enable(plane_enable[1]),
    .write(plane_write[1]),
    .address(plane1_address),
    .write_data(write_register[127:0]),
    .read_data(plane1_read_data[127:0])
  );

  plane_ram u_plane1_hi (
    .clk(clk),
    .test_enable(scan_en),
    .enable(plane_enable[1]),
    .write(plane_write[1]),
    .address(plane1_address),
    .write_data(write_register[255:128]),
    .read_data(plane1_read_data[255:128])
  );

  // feeder
  logic [255:0] plane_read_data;
  logic [255:0] read_register;
  logic [255:0] lane_u;
  logic [255:0] lane_xm;
  logic [255:0] lane_xp;
  logic [255:0] lane_ym;
  logic [255:0] lane_yp;
  logic [255:0] lane_zm;
  logic [255:0] lane_zp;
  logic [31:0]  lane_c0;
  logic [31:0]  lane_c1;

  assign plane_read_data = read_plane ? plane1_read_data : plane0_read_data;

  feeder u_feeder (
    .clk(clk),
    .scan_en(scan_en),
    .advance(advance),
    .read_stage_valid(read_stage_valid),
    .input_valid(feeder_input_valid),
    .plane_data(plane_read_data),
    .halo_xm(halo_xm_word),
    .halo_xp(halo_xp_word),
    .halo_ym(halo_ym_word),
    .halo_yp(halo_yp_word),
    .first(feeder_first),
    .last(feeder_last),
    .bound_lo(sweep_bound_lo),
    .bound_hi(sweep_bound_hi),
    .sweep_c0(sweep_c0),
    .sweep_c1(sweep_c1),
    .u(lane_u),
    .xm(lane_xm),
    .xp(lane_xp),
    .ym(lane_ym),
    .yp(lane_yp),
    .zm(lane_zm),
    .zp(lane_zp),
    .c0(lane_c0),
    .c1(lane_c1),
    .read_word(read_register)
  );

  // lanes, each with its four scan chains in series
  logic [255:0] lane_result;
  logic [3:0]   lane0_scan_out;
  logic [3:0]   lane1_scan_out;
  logic [3:0]   lane2_scan_out;
  logic [3:0]   lane3_scan_out;
  logic [3:0]   lane4_scan_out;
  logic [3:0]   lane5_scan_out;
  logic [3:0]   lane6_scan_out;
  logic [3:0]   lane7_scan_out;

  lane u_lane_0 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[31:0]),
    .xm(lane_xm[31:0]),
    .xp(lane_xp[31:0]),
    .ym(lane_ym[31:0]),
    .yp(lane_yp[31:0]),
    .zm(lane_zm[31:0]),
    .zp(lane_zp[31:0]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[31:0]),
    .scan_en(scan_en),
    .scan_in({lane0_scan_out[2:0], scan_in[0]}),
    .scan_out(lane0_scan_out)
  );

  lane u_lane_1 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[63:32]),
    .xm(lane_xm[63:32]),
    .xp(lane_xp[63:32]),
    .ym(lane_ym[63:32]),
    .yp(lane_yp[63:32]),
    .zm(lane_zm[63:32]),
    .zp(lane_zp[63:32]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[63:32]),
    .scan_en(scan_en),
    .scan_in({lane1_scan_out[2:0], scan_in[1]}),
    .scan_out(lane1_scan_out)
  );

  lane u_lane_2 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[95:64]),
    .xm(lane_xm[95:64]),
    .xp(lane_xp[95:64]),
    .ym(lane_ym[95:64]),
    .yp(lane_yp[95:64]),
    .zm(lane_zm[95:64]),
    .zp(lane_zp[95:64]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[95:64]),
    .scan_en(scan_en),
    .scan_in({lane2_scan_out[2:0], scan_in[2]}),
    .scan_out(lane2_scan_out)
  );

  lane u_lane_3 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[127:96]),
    .xm(lane_xm[127:96]),
    .xp(lane_xp[127:96]),
    .ym(lane_ym[127:96]),
    .yp(lane_yp[127:96]),
    .zm(lane_zm[127:96]),
    .zp(lane_zp[127:96]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[127:96]),
    .scan_en(scan_en),
    .scan_in({lane3_scan_out[2:0], scan_in[3]}),
    .scan_out(lane3_scan_out)
  );

  lane u_lane_4 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[159:128]),
    .xm(lane_xm[159:128]),
    .xp(lane_xp[159:128]),
    .ym(lane_ym[159:128]),
    .yp(lane_yp[159:128]),
    .zm(lane_zm[159:128]),
    .zp(lane_zp[159:128]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[159:128]),
    .scan_en(scan_en),
    .scan_in({lane4_scan_out[2:0], scan_in[4]}),
    .scan_out(lane4_scan_out)
  );

  lane u_lane_5 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[191:160]),
    .xm(lane_xm[191:160]),
    .xp(lane_xp[191:160]),
    .ym(lane_ym[191:160]),
    .yp(lane_yp[191:160]),
    .zm(lane_zm[191:160]),
    .zp(lane_zp[191:160]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[191:160]),
    .scan_en(scan_en),
    .scan_in({lane5_scan_out[2:0], scan_in[5]}),
    .scan_out(lane5_scan_out)
  );

  lane u_lane_6 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[223:192]),
    .xm(lane_xm[223:192]),
    .xp(lane_xp[223:192]),
    .ym(lane_ym[223:192]),
    .yp(lane_yp[223:192]),
    .zm(lane_zm[223:192]),
    .zp(lane_zp[223:192]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[223:192]),
    .scan_en(scan_en),
    .scan_in({lane6_scan_out[2:0], scan_in[6]}),
    .scan_out(lane6_scan_out)
  );

  lane u_lane_7 (
    .clk(clk),
    .flag_next(lane_flag_next),
    .u(lane_u[255:224]),
    .xm(lane_xm[255:224]),
    .xp(lane_xp[255:224]),
    .ym(lane_ym[255:224]),
    .yp(lane_yp[255:224]),
    .zm(lane_zm[255:224]),
    .zp(lane_zp[255:224]),
    .c0(lane_c0),
    .c1(lane_c1),
    .result(lane_result[255:224]),
    .scan_en(scan_en),
    .scan_in({lane7_scan_out[2:0], scan_in[7]}),
    .scan_out(lane7_scan_out)
  );

  assign scan_out[0] = lane0_scan_out[3];
  assign scan_out[1] = lane1_scan_out[3];
  assign scan_out[2] = lane2_scan_out[3];
  assign scan_out[3] = lane3_scan_out[3];
  assign scan_out[4] = lane4_scan_out[3];
  assign scan_out[5] = lane5_scan_out[3];
  assign scan_out[6] = lane6_scan_out[3];
  assign scan_out[7] = lane7_scan_out[3];
  assign scan_out[8] = 1'b0;

  // write register: sweep results, SEND words from the read register, LOAD beats from the xm link
  logic [255:0] write_data;
  logic         write_clk;

  always_comb begin
    case (active_op)
      RUN: write_data = lane_result;
      SEND: write_data = read_register;
      default: write_data = halo_xm_word;
    endcase
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(advance & write_input_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_register <= write_data;
  end

  // output port
  result_queue u_result_queue (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .push(push),
    .push_data(write_register),
    .room_next(room_next),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

  // checks
  halo_read_xm_flagged: assert property (@(posedge clk) disable iff (core_reset) !halo_read[0] || flags_q[0]);
  halo_read_xp_flagged: assert property (@(posedge clk) disable iff (core_reset) !halo_read[1] || flags_q[1]);
  halo_read_ym_flagged: assert property (@(posedge clk) disable iff (core_reset) !halo_read[2] || flags_q[2]);
  halo_read_yp_flagged: assert property (@(posedge clk) disable iff (core_reset) !halo_read[3] || flags_q[3]);
  push_flagged: assert property (@(posedge clk) disable iff (core_reset) !push || flags_q[4]);
  plane_write_advances: assert property (@(posedge clk) disable iff (core_reset) !(|plane_write) || advance);

  // read-to-write depth: advancing edges after the last edge at which the plane
  // samples a word's address, up to the edge that writes the word into the other plane
  logic [15:0] advance_count;
  logic [15:0] advance_count_next;
  logic [15:0] read_edge [256];
  logic        run_read;
  logic        run_write;
  logic [7:0]  run_read_address;
  logic [7:0]  run_write_address;
  logic [15:0] run_read_edge;
  logic [15:0] run_depth;

  assign advance_count_next = advance ? advance_count + 16'd1 : advance_count;
  assign run_read = (active_op == RUN) & plane_enable[read_plane] & ~plane_write[read_plane];
  assign run_write = (active_op == RUN) & (|plane_write);
  assign run_read_address = read_plane ? plane1_address : plane0_address;
  assign run_write_address = read_plane ? plane0_address : plane1_address;
  assign run_read_edge = read_edge[run_write_address];
  assign run_depth = advance_count_next - run_read_edge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance_count <= 16'd0;
    end
    else begin
      advance_count <= advance_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (run_read) begin
      read_edge[run_read_address] <= advance_count_next;
    end
  end

  read_to_write_bound: assert property (@(posedge clk) disable iff (core_reset) !run_write || (run_depth <= 16'd24));
  read_to_write_table: assert property (@(posedge clk) disable iff (core_reset) !run_write || (run_depth == 16'd21));

endmodule
