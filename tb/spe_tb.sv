module spe_tb;
  import spe_bench_package::*;

  // phases that reset threads wait for
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CONFIGURE = 1;
  localparam int PHASE_LOAD = 2;
  localparam int PHASE_SEND = 3;
  localparam int PHASE_RUN = 4;
  localparam int PHASE_DISCARD = 5;

  // a command reports idle with at most this many of its beats still in the result queue
  localparam int QUEUE_ENTRIES = 4;

  // beats that a link takes while nothing reads it
  localparam int HALO_BEATS = 131;

  // the internal core reset is asserted at this clk edge after rst_n falls, and after rst_n rises
  // the core serves register requests again at this clk edge
  localparam int CORE_ASSERT_EDGE = 2;
  localparam int CORE_SERVE_EDGE = 18;
  localparam real REGISTER_PERIOD_NS = 5.0;

  // clocks and resets
  real clock_period_ns;
  real register_phase_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // element ports
  logic [LINKS-1:0] link_valid;
  logic [255:0] link_data [LINKS];
  logic [LINKS-1:0] link_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  spe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .halo_xm_valid (link_valid[LINK_XM]),
    .halo_xm_data  (link_data[LINK_XM]),
    .halo_xm_ready (link_ready[LINK_XM]),
    .halo_xp_valid (link_valid[LINK_XP]),
    .halo_xp_data  (link_data[LINK_XP]),
    .halo_xp_ready (link_ready[LINK_XP]),
    .halo_ym_valid (link_valid[LINK_YM]),
    .halo_ym_data  (link_data[LINK_YM]),
    .halo_ym_ready (link_ready[LINK_YM]),
    .halo_yp_valid (link_valid[LINK_YP]),
    .halo_yp_data  (link_data[LINK_YP]),
    .halo_yp_ready (link_ready[LINK_YP]),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // expected synchronizer outputs: each reset acts from the second edge of its own clock
  logic core_sync_1 = 1'b1;
  logic core_sync_2 = 1'b1;
  logic register_sync_1 = 1'b1;
  logic register_sync_2 = 1'b1;
  bit judge_core = 0;
  bit judge_register = 0;
  int core_low_samples = 0;
  int register_low_samples = 0;
  wire core_reset_now = !core_sync_2;
  wire core_reset_next = !core_sync_1;
  wire register_reset_now = !register_sync_2;
  wire register_reset_next = !register_sync_1;
  realtime register_reset_end_time;
  longint cycle = 0;
  int core_edges_since_fall = 0;
  int core_edges_since_rise = 0;
  realtime core_assert_time;
  realtime core_serve_time;
  bit core_serving = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_edges_since_rise = 0;
      if (core_edges_since_fall < 1000) begin
        core_edges_since_fall++;
      end
      if (core_edges_since_fall == CORE_ASSERT_EDGE) begin
        core_assert_time = $realtime;
        core_serving = 0;
      end
    end
    else begin
      core_edges_since_fall = 0;
      if (core_edges_since_rise < 1000) begin
        core_edges_since_rise++;
      end
      if (core_edges_since_rise == CORE_SERVE_EDGE) begin
        core_serve_time = $realtime;
        core_serving = 1;
      end
    end
    core_sync_1 <= rst_n;
    core_sync_2 <= core_sync_1;
    core_low_samples <= rst_n ? 0 : core_low_samples + 1;
    if (!core_sync_1) begin
      judge_core <= 1;
    end
  end

  // reg_ack rises neither while the core is in reset nor before it serves again, and the serving state
  // then takes two reg_clk cycles at least to cross. A rise at the very edge that asserts the internal
  // reset is left alone, since the two clocks are unrelated.
  int early_acknowledges = 0;

  always @(posedge reg_ack) begin
    if (judge_core && judge_register && !core_serving && $realtime > core_assert_time) begin
      early_acknowledges++;
      fail($sformatf("reg_ack rose %0.3f ns after the internal core reset was asserted, before the core served again",
                     $realtime - core_assert_time));
    end
    if (judge_core && judge_register && core_serving && core_serve_time > core_assert_time &&
        $realtime - core_serve_time < 2.0 * REGISTER_PERIOD_NS) begin
      fail($sformatf("reg_ack rose %0.3f ns after the core served again", $realtime - core_serve_time));
    end
  end

  always @(posedge reg_clk) begin
    register_sync_1 <= reg_rst_n;
    register_sync_2 <= register_sync_1;
    register_low_samples <= reg_rst_n ? 0 : register_low_samples + 1;
    if (!register_sync_1) begin
      judge_register <= 1;
    end
    if (register_sync_1 && !register_sync_2) begin
      register_reset_end_time = $realtime;
    end
  end

  // bench units
  halo_link_driver u_link_xm (
    .clk   (clk),
    .valid (link_valid[LINK_XM]),
    .data  (link_data[LINK_XM]),
    .ready (link_ready[LINK_XM])
  );

  halo_link_driver u_link_xp (
    .clk   (clk),
    .valid (link_valid[LINK_XP]),
    .data  (link_data[LINK_XP]),
    .ready (link_ready[LINK_XP])
  );

  halo_link_driver u_link_ym (
    .clk   (clk),
    .valid (link_valid[LINK_YM]),
    .data  (link_data[LINK_YM]),
    .ready (link_ready[LINK_YM])
  );

  halo_link_driver u_link_yp (
    .clk   (clk),
    .valid (link_valid[LINK_YP]),
    .data  (link_data[LINK_YP]),
    .ready (link_ready[LINK_YP])
  );

  output_monitor u_monitor (
    .clk        (clk),
    .judge      (judge_core),
    .core_reset (core_reset_now),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  register_host u_host (
    .reg_clk           (reg_clk),
    .judge             (judge_register),
    .reset_pin         (!reg_rst_n),
    .reset_now         (register_reset_now),
    .reset_next        (register_reset_next),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  // no halo beat is accepted while the core is in reset, and every link is ready in the first cycle after
  bit previous_core_reset = 0;

  always @(posedge clk) begin
    if (judge_core) begin
      for (int link = 0; link < LINKS; link++) begin
        if (core_reset_now && link_ready[link]) begin
          fail($sformatf("halo_%s_ready is high during core reset", link_name(link)));
        end
        if (previous_core_reset && !core_reset_now && !link_ready[link]) begin
          fail($sformatf("halo_%s_ready is low in the first cycle after core reset", link_name(link)));
        end
      end
      if (previous_core_reset && !core_reset_now && out_valid) begin
        fail("out_valid is high in the first cycle after core reset");
      end
    end
    previous_core_reset = core_reset_now;
  end

  // bench state
  int core_resets = 0;
  int register_resets = 0;
  int phase = PHASE_IDLE;
  int sweep_number = 1;
  realtime core_reset_fall_time;
  realtime core_reset_rise_time;
  string test;
  int seed;
  string case_directory;
  longint dropped_beat;
  string dropped_link = "xm";
  real watchdog_ns;

  // case data, with bit 32 or 256 marking an entry that the file did not fill
  logic [32:0] case_config [0:CONFIG_WORDS];
  logic [256:0] case_column [0:WORDS];
  logic [256:0] case_halo [0:MAXIMUM_SWEEPS*LINKS*WORDS];
  logic [256:0] case_expect [0:MAXIMUM_SWEEPS*WORDS];
  int case_sweeps;
  string case_name;

  function automatic string link_name(int link);
    case (link)
      LINK_XM: return "xm";
      LINK_XP: return "xp";
      LINK_YM: return "ym";
      default: return "yp";
    endcase
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32 * i +: 32] = $urandom;
    end
    return beat;
  endfunction

  // case files
  task automatic read_case(input string name);
    string prefix;
    prefix = {case_directory, "/", name};
    case_name = name;
    for (int i = 0; i <= CONFIG_WORDS; i++) begin
      case_config[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i <= WORDS; i++) begin
      case_column[i] = {1'b1, 256'd0};
    end
    for (int i = 0; i <= MAXIMUM_SWEEPS * LINKS * WORDS; i++) begin
      case_halo[i] = {1'b1, 256'd0};
    end
    for (int i = 0; i <= MAXIMUM_SWEEPS * WORDS; i++) begin
      case_expect[i] = {1'b1, 256'd0};
    end
    $readmemh({prefix, ".config.hex"}, case_config);
    $readmemh({prefix, ".column.hex"}, case_column);
    $readmemh({prefix, ".halo.hex"}, case_halo);
    $readmemh({prefix, ".expect.hex"}, case_expect);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (case_config[i][32]) begin
        fail($sformatf("case %s: config file has %0d words, expected %0d", name, i, CONFIG_WORDS));
        $finish;
      end
    end
    case_sweeps = int'(case_config[0][31:0]);
    if (case_sweeps < 1 || case_sweeps > MAXIMUM_SWEEPS) begin
      fail($sformatf("case %s: %0d sweeps is outside 1 to %0d", name, case_sweeps, MAXIMUM_SWEEPS));
      $finish;
    end
    check_length(name, "column", WORDS, count_filled_column());
    check_length(name, "halo", case_sweeps * LINKS * WORDS, count_filled_halo());
    check_length(name, "expect", case_sweeps * WORDS, count_filled_expect());
  endtask

  function automatic int count_filled_column();
    int count = 0;
    for (int i = 0; i <= WORDS; i++) begin
      count += case_column[i][256] ? 0 : 1;
    end
    return count;
  endfunction

  function automatic int count_filled_halo();
    int count = 0;
    for (int i = 0; i <= MAXIMUM_SWEEPS * LINKS * WORDS; i++) begin
      count += case_halo[i][256] ? 0 : 1;
    end
    return count;
  endfunction

  function automatic int count_filled_expect();
    int count = 0;
    for (int i = 0; i <= MAXIMUM_SWEEPS * WORDS; i++) begin
      count += case_expect[i][256] ? 0 : 1;
    end
    return count;
  endfunction

  task automatic check_length(input string name, input string part, input int expected, input int found);
    if (found != expected) begin
      fail($sformatf("case %s: %s file has %0d beats, expected %0d", name, part, found, expected));
      $finish;
    end
  endtask

  function automatic logic [31:0] config_word(int index);
    return case_config[index][31:0];
  endfunction

  function automatic int case_coef_len();
    return int'(config_word(1));
  endfunction

  function automatic logic [255:0] column_beat(int word);
    return case_column[word][255:0];
  endfunction

  function automatic logic [255:0] halo_beat(int sweep, int link, int word);
    return case_halo[((sweep - 1) * LINKS + link) * WORDS + word][255:0];
  endfunction

  function automatic logic [255:0] result_beat(int sweep, int word);
    return case_expect[(sweep - 1) * WORDS + word][255:0];
  endfunction

  // links, by number
  task automatic link_push(input int link, input logic [255:0] beat);
    case (link)
      LINK_XM: u_link_xm.push(beat);
      LINK_XP: u_link_xp.push(beat);
      LINK_YM: u_link_ym.push(beat);
      default: u_link_yp.push(beat);
    endcase
  endtask

  task automatic link_flush(input int link);
    case (link)
      LINK_XM: u_link_xm.flush();
      LINK_XP: u_link_xp.flush();
      LINK_YM: u_link_ym.flush();
      default: u_link_yp.flush();
    endcase
  endtask

  task automatic link_gaps(input int link, input int percent, input int long_per_mille);
    case (link)
      LINK_XM: u_link_xm.set_gaps(percent, long_per_mille);
      LINK_XP: u_link_xp.set_gaps(percent, long_per_mille);
      LINK_YM: u_link_ym.set_gaps(percent, long_per_mille);
      default: u_link_yp.set_gaps(percent, long_per_mille);
    endcase
  endtask

  task automatic link_endless(input int link, input bit on);
    case (link)
      LINK_XM: u_link_xm.endless = on;
      LINK_XP: u_link_xp.endless = on;
      LINK_YM: u_link_ym.endless = on;
      default: u_link_yp.endless = on;
    endcase
  endtask

  function automatic longint link_offers(int link);
    case (link)
      LINK_XM: return u_link_xm.offers;
      LINK_XP: return u_link_xp.offers;
      LINK_YM: return u_link_ym.offers;
      default: return u_link_yp.offers;
    endcase
  endfunction

  task automatic link_skip(input int link, input longint push);
    case (link)
      LINK_XM: u_link_xm.skipped_push = push;
      LINK_XP: u_link_xp.skipped_push = push;
      LINK_YM: u_link_ym.skipped_push = push;
      default: u_link_yp.skipped_push = push;
    endcase
  endtask

  function automatic longint link_transfers(int link);
    case (link)
      LINK_XM: return u_link_xm.transfers;
      LINK_XP: return u_link_xp.transfers;
      LINK_YM: return u_link_ym.transfers;
      default: return u_link_yp.transfers;
    endcase
  endfunction

  function automatic int link_waiting(int link);
    case (link)
      LINK_XM: return u_link_xm.waiting();
      LINK_XP: return u_link_xp.waiting();
      LINK_YM: return u_link_ym.waiting();
      default: return u_link_yp.waiting();
    endcase
  endfunction

  task automatic all_links_gaps(input int percent, input int long_per_mille);
    for (int link = 0; link < LINKS; link++) begin
      link_gaps(link, percent, long_per_mille);
    end
  endtask

  task automatic random_links_gaps();
    for (int link = 0; link < LINKS; link++) begin
      link_gaps(link, $urandom_range(70), $urandom_range(15));
    end
  endtask

  task automatic random_backpressure();
    u_monitor.set_backpressure($urandom_range(95, 30), $urandom_range(15), 0);
  endtask

  // beats to send and expect; queues are touched between clock edges only
  task automatic push_column(input int first_word);
    @(negedge clk);
    for (int word = first_word; word < WORDS; word++) begin
      link_push(LINK_XM, column_beat(word));
    end
  endtask

  // offered: the first beat of sweep 1 on every link but xm was offered at a core reset
  task automatic push_halos(input int first_sweep, input int last_sweep, input bit offered);
    @(negedge clk);
    for (int sweep = first_sweep; sweep <= last_sweep; sweep++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int word = (offered && sweep == 1 && link != LINK_XM) ? 1 : 0; word < WORDS; word++) begin
          link_push(link, halo_beat(sweep, link, word));
        end
      end
    end
  endtask

  task automatic push_random_beats(input int count);
    @(negedge clk);
    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i < count; i++) begin
        link_push(link, random_beat());
      end
    end
  endtask

  task automatic expect_column(input string label);
    @(negedge clk);
    for (int word = 0; word < WORDS; word++) begin
      u_monitor.expect_beat(column_beat(word), $sformatf("case %s %s word %0d", case_name, label, word));
    end
  endtask

  task automatic expect_sweeps(input int first_sweep, input int last_sweep, input string label);
    @(negedge clk);
    for (int sweep = first_sweep; sweep <= last_sweep; sweep++) begin
      for (int word = 0; word < WORDS; word++) begin
        u_monitor.expect_beat(result_beat(sweep, word),
                              $sformatf("case %s %s sweep %0d word %0d", case_name, label, sweep, word));
      end
    end
  endtask

  // register port
  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    u_host.access(1'b1, address, value, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    u_host.access(1'b0, address, random_word(), value);
  endtask

  task automatic register_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // bits above the code are ignored, so they carry random values
  task automatic command(input logic [2:0] op);
    register_write(ADDRESS_COMMAND, {random_word() >> 3, op});
  endtask

  // stops after a core reset
  task automatic configure_case(input int entries);
    int epoch;
    epoch = core_resets;
    phase = PHASE_CONFIGURE;
    register_write(ADDRESS_BOUND_LO, config_word(2));
    register_write(ADDRESS_BOUND_HI, config_word(3));
    register_write(ADDRESS_COEF_LEN, config_word(1));
    for (int i = 0; i < entries && epoch == core_resets; i++) begin
      register_write(coefficient_address(i, 0), config_word(4 + 2 * i));
      register_write(coefficient_address(i, 1), config_word(5 + 2 * i));
    end
  endtask

  // polls STATUS until the command ends; returns early after a core reset
  task automatic wait_idle(input logic [2:0] op, input int low, input int high, input int final_sweep,
                           input int limit_cycles, input int epoch);
    logic [31:0] status;
    longint start;
    bit first;
    start = cycle;
    first = 1;
    forever begin
      register_read(ADDRESS_STATUS, status);
      if (epoch != core_resets) begin
        return;
      end
      if (status[0]) begin
        if (status[3:1] !== op || status[15:4] !== 12'd0 || int'(status[31:16]) < low || int'(status[31:16]) > high) begin
          fail($sformatf("STATUS %h while command %0d runs, sweep number %0d to %0d", status, op, low, high));
        end
      end
      else begin
        if (first && op != OP_RUN) begin
          fail($sformatf("STATUS %h shows idle right after command %0d", status, op));
        end
        if (status !== {16'(final_sweep), 16'd0}) begin
          fail($sformatf("STATUS %h after command %0d, expected %h", status, op, {16'(final_sweep), 16'd0}));
        end
        return;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("command %0d still busy after %0d cycles", op, limit_cycles));
        return;
      end
      first = 0;
      repeat ($urandom_range(8)) @(posedge reg_clk);
    end
  endtask

  task automatic wait_drained(input int limit_cycles, input int epoch);
    longint start;
    start = cycle;
    while (u_monitor.outstanding() > 0 && epoch == core_resets) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d expected output beats still missing after %0d cycles", u_monitor.outstanding(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic check_accepted(input int link, input longint count, input string what);
    @(negedge clk);
    if (link_transfers(link) < count) begin
      fail($sformatf("%s done after %0d of %0d beats of halo_%s", what, link_transfers(link), count, link_name(link)));
    end
  endtask

  // commands
  task automatic step_load(input longint column_end, input int epoch);
    if (epoch != core_resets) return;
    phase = PHASE_LOAD;
    command(OP_LOAD);
    wait_idle(OP_LOAD, 1, sweep_number > 1 ? sweep_number : 1, 1, 20000, epoch);
    if (epoch != core_resets) return;
    check_accepted(LINK_XM, column_end, "LOAD");
    sweep_number = 1;
    phase = PHASE_IDLE;
  endtask

  task automatic step_send(input int epoch);
    if (epoch != core_resets) return;
    phase = PHASE_SEND;
    command(OP_SEND);
    wait_idle(OP_SEND, sweep_number, sweep_number, sweep_number, 20000, epoch);
    if (epoch != core_resets) return;
    if (u_monitor.outstanding() > QUEUE_ENTRIES) begin
      fail($sformatf("SEND reports idle with %0d beats not yet sent", u_monitor.outstanding()));
    end
    wait_drained(20000, epoch);
    phase = PHASE_IDLE;
  endtask

  task automatic step_run(input int sweeps, input int epoch);
    if (epoch != core_resets) return;
    register_write(ADDRESS_SWEEPS, 32'(sweeps));
    phase = PHASE_RUN;
    command(OP_RUN);
    wait_idle(OP_RUN, sweep_number, sweep_number + sweeps, sweep_number + sweeps, 4000 + 6000 * sweeps, epoch);
    if (epoch != core_resets) return;
    if (u_monitor.outstanding() > QUEUE_ENTRIES) begin
      fail($sformatf("RUN reports idle with %0d beats not yet sent", u_monitor.outstanding()));
    end
    sweep_number += sweeps;
    wait_drained(20000, epoch);
    phase = PHASE_IDLE;
  endtask

  task automatic step_discard(input longint discard_end [LINKS], input int epoch);
    if (epoch != core_resets) return;
    phase = PHASE_DISCARD;
    command(OP_DISCARD);
    wait_idle(OP_DISCARD, sweep_number, sweep_number, sweep_number, 20000, epoch);
    if (epoch != core_resets) return;
    for (int link = 0; link < LINKS; link++) begin
      check_accepted(link, discard_end[link], "DISCARD");
    end
    phase = PHASE_IDLE;
  endtask

  // LOAD, SEND and RUN of the current case; after a core reset that offered the case's first beats,
  // skip_first leaves them out
  task automatic case_sequence(input bit skip_first);
    int epoch;
    int first;
    longint column_end;
    epoch = core_resets;
    first = skip_first ? 1 : 0;
    configure_case(COEFFICIENT_ENTRIES);
    if (epoch != core_resets) return;
    push_column(first);
    column_end = stream_end(LINK_XM);
    push_halos(1, case_sweeps, skip_first);
    step_load(column_end, epoch);
    if (epoch != core_resets) return;
    expect_column("SEND");
    step_send(epoch);
    if (epoch != core_resets) return;
    expect_sweeps(1, case_sweeps, "RUN");
    step_run(case_sweeps, epoch);
  endtask

  // beats of a link offered so far, transferred or waiting; call between clock edges
  function automatic longint stream_end(int link);
    return link_transfers(link) + link_waiting(link);
  endfunction

  // resets change at falling edges and are held low for length rising edges of their own clock
  task automatic release_core_reset(input int length);
    forever begin
      @(posedge clk);
      if (!rst_n && core_low_samples + 1 >= length) begin
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_rise_time = $realtime;
        break;
      end
    end
  endtask

  task automatic release_register_reset(input int length);
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n && register_low_samples + 1 >= length) begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        break;
      end
    end
  endtask

  // a falling edge of clk at least 20 ps away from every edge of reg_clk, for asserting both resets at once
  task automatic falling_edge_clear_of_register_clock();
    real position;
    forever begin
      @(negedge clk);
      position = ($realtime - register_phase_ns) / 2.5;
      if ((position - $floor(position)) * 2.5 > 0.02 && ($ceil(position) - position) * 2.5 > 0.02) begin
        break;
      end
    end
  endtask

  // flushes the links during the reset and offers one beat on each at once, so that it
  // transfers in the first cycle after; case_beats offers the current case's first beats
  task automatic core_reset_pulse(input bit with_register, input bit case_beats);
    if (with_register) begin
      falling_edge_clear_of_register_clock();
      reg_rst_n = 1'b0;
      register_resets++;
    end
    else begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    core_resets++;
    core_reset_fall_time = $realtime;
    fork
      release_core_reset(4);
      if (with_register) begin
        release_register_reset(4);
      end
    join_none
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    for (int link = 0; link < LINKS; link++) begin
      link_flush(link);
      if (case_beats) begin
        link_push(link, link == LINK_XM ? column_beat(0) : halo_beat(1, link, 0));
      end
      else begin
        link_push(link, random_beat());
      end
    end
    sweep_number = 1;
    phase = PHASE_IDLE;
    do begin
      @(negedge clk);
    end while (!rst_n || core_reset_now || (with_register && (!reg_rst_n || register_reset_now)));
  endtask

  task automatic register_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    register_resets++;
    fork
      release_register_reset(4);
    join_none
    do begin
      @(negedge clk);
    end while (!reg_rst_n || register_reset_now);
  endtask

  // a register reset, with a read raised in the first reg_clk cycle after it
  task automatic register_reset_with_access(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    fork
      register_reset_pulse();
      begin
        @(posedge reg_clk);
        register_read(address, value);
        if (!u_host.raised_at(register_reset_end_time)) begin
          fail("bench: no request was raised in the first cycle after register reset");
        end
        if (value !== expected) begin
          fail($sformatf("register 0x%02h reads %h after register reset, expected %h", address, value, expected));
        end
      end
    join
  endtask

  // random traffic before the first reset, which nothing judges
  task automatic random_start();
    for (int link = 0; link < LINKS; link++) begin
      link_endless(link, 1);
    end
    random_links_gaps();
    random_backpressure();
    repeat ($urandom_range(60, 10)) @(posedge clk);
    falling_edge_clear_of_register_clock();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      release_core_reset(4);
      release_register_reset(4);
    join_none
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    for (int link = 0; link < LINKS; link++) begin
      link_endless(link, 0);
      link_flush(link);
    end
    do begin
      @(negedge clk);
    end while (!rst_n || core_reset_now || !reg_rst_n || register_reset_now);
    $asserton;
    all_links_gaps(0, 0);
    u_monitor.set_backpressure(100, 0, 0);
  endtask

  // workload: halos on time, no backpressure
  task automatic test_workload();
    longint first_beat;
    longint last_first;
    real mean;
    longint column_end;
    read_case("workload");
    configure_case(COEFFICIENT_ENTRIES);
    push_column(0);
    column_end = stream_end(LINK_XM);
    push_halos(1, case_sweeps, 0);
    step_load(column_end, core_resets);
    expect_column("SEND");
    step_send(core_resets);
    @(negedge clk);
    first_beat = u_monitor.transfers;
    expect_sweeps(1, case_sweeps, "RUN");
    step_run(case_sweeps, core_resets);
    if (case_sweeps < 2) begin
      fail("workload case needs at least two sweeps");
      return;
    end
    @(negedge clk);
    if (u_monitor.transfers < first_beat + case_sweeps * WORDS) begin
      fail("workload: too few output beats to measure");
      return;
    end
    last_first = first_beat + (case_sweeps - 1) * WORDS;
    mean = real'(u_monitor.transfer_cycles[last_first] - u_monitor.transfer_cycles[first_beat]) / real'(case_sweeps - 1);
    if (mean == real'(longint'(mean))) begin
      $display("FIGURE sweep_cycles %0d", longint'(mean));
    end
    else begin
      $display("FIGURE sweep_cycles %0.2f", mean);
    end
  endtask

  // counts of the random run against what its commands take and send: LOAD takes 256 beats of
  // xm, SEND sends 256, and each sweep of RUN takes 256 on every link and sends 256
  longint base_offers [LINKS];
  longint base_transfers [LINKS];
  longint base_sent;
  longint base_accepted;
  longint base_points;
  longint base_mismatched;

  bit counts_printed = 0;

  function automatic longint link_expected(int link);
    return longint'(case_sweeps) * WORDS + (link == LINK_XM ? WORDS : 0);
  endfunction

  function automatic void print_random_counts();
    longint expected;
    counts_printed = 1;
    $display("COUNT seed %0d case %s sweeps %0d", seed, case_name, case_sweeps);
    for (int link = 0; link < LINKS; link++) begin
      $display("COUNT halo_%s offered %0d accepted %0d expected %0d", link_name(link),
               link_offers(link) - base_offers[link], link_transfers(link) - base_transfers[link],
               link_expected(link));
    end
    expected = longint'(case_sweeps + 1) * WORDS;
    $display("COUNT out sent %0d accepted %0d expected %0d", u_monitor.offers - base_sent,
             u_monitor.transfers - base_accepted, expected);
    $display("COUNT points compared %0d mismatched %0d expected %0d", u_monitor.points_compared - base_points,
             u_monitor.points_mismatched - base_mismatched, 8 * expected);
    $display("COUNT first mismatch %s", u_monitor.first_mismatch == "" ? "none" : u_monitor.first_mismatch);
  endfunction

  task automatic check_random_counts();
    longint offered;
    longint accepted;
    longint expected;
    longint sent;
    longint compared;
    longint mismatched;
    for (int link = 0; link < LINKS; link++) begin
      offered = link_offers(link) - base_offers[link];
      accepted = link_transfers(link) - base_transfers[link];
      if (offered != accepted || accepted != link_expected(link)) begin
        fail($sformatf("halo_%s: %0d beats offered and %0d accepted, the commands take %0d",
                       link_name(link), offered, accepted, link_expected(link)));
      end
    end
    sent = u_monitor.offers - base_sent;
    accepted = u_monitor.transfers - base_accepted;
    expected = longint'(case_sweeps + 1) * WORDS;
    if (sent != accepted || accepted != expected) begin
      fail($sformatf("output: %0d beats sent and %0d accepted, the commands send %0d", sent, accepted, expected));
    end
    compared = u_monitor.points_compared - base_points;
    mismatched = u_monitor.points_mismatched - base_mismatched;
    if (compared != 8 * expected || mismatched != 0) begin
      fail($sformatf("%0d points compared and %0d mismatched, expected %0d and none", compared, mismatched, 8 * expected));
    end
  endtask

  // a random run that stopped early (too many failures or the watchdog) still shows its counts
  final begin
    if (test == "random" && !counts_printed) begin
      print_random_counts();
    end
  end

  // random gaps on every link and random backpressure, redrawn for every command. In RUN the halos
  // are offered from its start and one link at a time is slow, so that each link runs dry on its own.
  task automatic test_random(input string name);
    int epoch;
    longint column_end;
    read_case(name);
    for (int link = 0; link < LINKS; link++) begin
      base_offers[link] = link_offers(link);
      base_transfers[link] = link_transfers(link);
    end
    base_sent = u_monitor.offers;
    base_accepted = u_monitor.transfers;
    base_points = u_monitor.points_compared;
    base_mismatched = u_monitor.points_mismatched;
    epoch = core_resets;
    random_links_gaps();
    random_backpressure();
    configure_case(COEFFICIENT_ENTRIES);
    push_column(0);
    column_end = stream_end(LINK_XM);
    step_load(column_end, epoch);
    random_links_gaps();
    random_backpressure();
    expect_column("SEND");
    step_send(epoch);
    random_backpressure();
    push_halos(1, case_sweeps, 0);
    expect_sweeps(1, case_sweeps, "RUN");
    fork
      step_run(case_sweeps, epoch);
      rotate_slow_link();
    join
  endtask

  task automatic rotate_slow_link();
    int slow;
    do begin
      @(negedge clk);
    end while (phase != PHASE_RUN);
    while (phase == PHASE_RUN) begin
      slow = $urandom_range(LINKS - 1);
      for (int link = 0; link < LINKS; link++) begin
        link_gaps(link, link == slow ? $urandom_range(90, 70) : $urandom_range(30), link == slow ? 10 : 0);
      end
      repeat ($urandom_range(400, 150)) @(negedge clk);
    end
  endtask

  // out_ready alternates every cycle while every link offers a beat in every cycle
  task automatic test_alternate();
    read_case("alternate");
    all_links_gaps(0, 0);
    u_monitor.set_backpressure(100, 0, 1);
    case_sequence(0);
  endtask

  task automatic test_special();
    read_case("special");
    random_links_gaps();
    random_backpressure();
    case_sequence(0);
  endtask

  // register map, COEF_LEN range, commands while busy, writes during a sweep
  task automatic test_registers();
    logic [31:0] written [0:255];
    logic [31:0] value;
    logic [2:0] no_operation [4];
    logic [2:0] operations [4];
    int epoch;
    longint base;
    longint column_end;
    epoch = core_resets;
    no_operation = '{3'd0, 3'd5, 3'd6, 3'd7};
    operations = '{OP_LOAD, OP_SEND, OP_DISCARD, OP_RUN};

    // reset values at every address
    for (int address = 0; address < 256; address++) begin
      register_check(8'(address), reset_value(8'(address)), "reset value");
    end

    // distinct values everywhere, then read back
    for (int address = 1; address < 256; address++) begin
      written[address] = random_word();
      if (address == ADDRESS_COEF_LEN) begin
        written[address] = 32'($urandom_range(16, 2));
      end
      register_write(8'(address), written[address]);
    end
    for (int address = 0; address < 256; address++) begin
      if (read_mask(8'(address)) != 0) begin
        register_check(8'(address), written[address] & read_mask(8'(address)), "read-back");
      end
      else begin
        register_check(8'(address), reset_value(8'(address)), "read-back of an unmapped or read-only address");
      end
    end

    // every bit
    for (int address = 0; address < 256; address++) begin
      if (read_mask(8'(address)) != 0 && address != ADDRESS_COEF_LEN) begin
        register_write(8'(address), 32'hffff_ffff);
        register_check(8'(address), read_mask(8'(address)), "all ones");
        register_write(8'(address), 32'h0000_0000);
        register_check(8'(address), 32'h0000_0000, "all zeros");
        register_write(8'(address), 32'hffff_ffff);
      end
    end

    // COEF_LEN outside 1 to 16 is ignored
    register_write(ADDRESS_COEF_LEN, 32'd7);
    register_write(ADDRESS_COEF_LEN, 32'd0);
    register_check(ADDRESS_COEF_LEN, 32'd7, "COEF_LEN after writing 0");
    register_write(ADDRESS_COEF_LEN, 32'd17);
    register_check(ADDRESS_COEF_LEN, 32'd7, "COEF_LEN after writing 17");
    register_write(ADDRESS_COEF_LEN, 32'd31);
    register_check(ADDRESS_COEF_LEN, 32'd7, "COEF_LEN after writing 31");
    for (int length = 1; length <= 16; length++) begin
      register_write(ADDRESS_COEF_LEN, 32'(length));
      register_check(ADDRESS_COEF_LEN, 32'(length), "COEF_LEN in range");
    end
    register_write(ADDRESS_COEF_LEN, 32'hffff_ffe5);
    register_check(ADDRESS_COEF_LEN, 32'd5, "COEF_LEN after writing ffffffe5");
    register_write(ADDRESS_COEF_LEN, 32'h0000_0020);
    register_check(ADDRESS_COEF_LEN, 32'd5, "COEF_LEN after writing 20");
    register_write(ADDRESS_COEF_LEN, 32'hffff_fff1);
    register_check(ADDRESS_COEF_LEN, 32'd5, "COEF_LEN after writing fffffff1");

    // operations other than 1 to 4 start nothing
    foreach (no_operation[i]) begin
      register_write(ADDRESS_COMMAND, (random_word() & 32'hffff_fff8) | 32'(no_operation[i]));
      register_check(ADDRESS_STATUS, 32'h0001_0000, "STATUS after a command with no operation");
    end
    register_check(ADDRESS_COMMAND, 32'd0, "COMMAND");

    // a five-sweep RUN of case coef with writes while it runs
    read_case("coef");
    configure_case(COEFFICIENT_ENTRIES);
    push_column(0);
    column_end = stream_end(LINK_XM);
    push_halos(1, case_sweeps, 0);
    step_load(column_end, epoch);
    expect_column("SEND");
    step_send(epoch);
    all_links_gaps(0, 0);
    u_monitor.set_backpressure(100, 0, 0);
    expect_sweeps(1, case_sweeps, "RUN");
    @(negedge clk);
    base = u_monitor.transfers;
    register_write(ADDRESS_SWEEPS, 32'(case_sweeps));
    phase = PHASE_RUN;
    command(OP_RUN);

    // early in sweep 1, with the output held so that the writes land inside the sweep:
    // the values latched at its start stay in use
    wait_transfers(base + 8);
    u_monitor.hold = 1;
    register_write(ADDRESS_SWEEPS, 32'd1);
    register_write(coefficient_address(0, 0), random_word());
    register_write(coefficient_address(0, 1), random_word());
    register_write(ADDRESS_BOUND_HI, random_word());
    register_write(ADDRESS_BOUND_LO, random_word());
    foreach (operations[i]) begin
      command(operations[i]);
    end
    register_check(ADDRESS_STATUS, 32'h0001_0007, "STATUS in sweep 1");
    u_monitor.hold = 0;

    // hold the output near the end of sweep 1, after its last plane read and before its last
    // plane write, and restore the table for the sweeps that follow
    wait_transfers(base + WORDS - 12);
    u_monitor.hold = 1;
    register_write(coefficient_address(0, 0), config_word(4));
    register_write(coefficient_address(0, 1), config_word(5));
    register_write(ADDRESS_BOUND_HI, config_word(3));
    register_write(ADDRESS_BOUND_LO, config_word(2));
    command(OP_LOAD);
    register_check(ADDRESS_STATUS, 32'h0001_0007, "STATUS with sweep 1 held");
    u_monitor.hold = 0;

    wait_transfers(base + WORDS + 8);
    register_check(ADDRESS_STATUS, 32'h0002_0007, "STATUS in sweep 2");
    wait_idle(OP_RUN, 2, 1 + case_sweeps, 1 + case_sweeps, 4000 + 6000 * case_sweeps, epoch);
    sweep_number = 1 + case_sweeps;
    wait_drained(20000, epoch);
    register_check(ADDRESS_SWEEPS, 32'd1, "SWEEPS written during RUN");

    // RUN with SWEEPS 0 ends at once
    register_write(ADDRESS_SWEEPS, 32'd0);
    command(OP_RUN);
    register_check(ADDRESS_STATUS, {16'(sweep_number), 16'd0}, "STATUS after RUN of 0 sweeps");
    repeat (100) @(posedge clk);

    // LOAD restarts the sweep number and the coefficient index, which five sweeps left at 2
    random_links_gaps();
    random_backpressure();
    push_column(0);
    column_end = stream_end(LINK_XM);
    push_halos(1, case_sweeps, 0);
    step_load(column_end, epoch);
    expect_column("SEND after a second LOAD");
    step_send(epoch);
    expect_sweeps(1, case_sweeps, "RUN after a second LOAD");
    step_run(case_sweeps, epoch);
  endtask

  task automatic wait_transfers(input longint count);
    longint start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("output stopped at beat %0d", u_monitor.transfers));
        return;
      end
    end while (u_monitor.transfers < count);
  endtask

  // LOAD, SEND and RUN in order, two problems in succession with DISCARD between them
  task automatic test_phases();
    int epoch;
    longint discard_end [LINKS];
    epoch = core_resets;
    read_case("phases_a");
    random_links_gaps();
    random_backpressure();
    configure_case(COEFFICIENT_ENTRIES);

    // LOAD before any beat of the next phase is offered
    push_column(0);
    step_load(stream_end(LINK_XM), epoch);
    check_nothing_pending();
    expect_column("SEND");
    step_send(epoch);

    // RUN 1, SEND of its results, RUN 0, then RUN 2
    if (case_sweeps != 3) begin
      fail("case phases_a needs three sweeps");
      return;
    end
    push_halos(1, 1, 0);
    expect_sweeps(1, 1, "RUN 1");
    step_run(1, epoch);
    check_nothing_pending();
    expect_sweeps(1, 1, "SEND after RUN 1");
    step_send(epoch);
    register_write(ADDRESS_SWEEPS, 32'd0);
    command(OP_RUN);
    register_check(ADDRESS_STATUS, {16'(sweep_number), 16'd0}, "STATUS after RUN of 0 sweeps");
    push_halos(2, 3, 0);
    expect_sweeps(2, 3, "RUN 2");

    // the neighbours' last results follow on every link; once RUN is done, each link holds 131 of them
    push_random_beats(WORDS);
    for (int link = 0; link < LINKS; link++) begin
      discard_end[link] = stream_end(link);
    end
    step_run(2, epoch);

    // no gaps from here, because a slow link's draw can offer fewer than 131 beats in the wait
    all_links_gaps(0, 0);
    repeat (400) @(posedge clk);
    @(negedge clk);
    for (int link = 0; link < LINKS; link++) begin
      if (link_waiting(link) != WORDS - HALO_BEATS) begin
        fail($sformatf("idle halo_%s took %0d beats, expected %0d", link_name(link), WORDS - link_waiting(link), HALO_BEATS));
      end
    end
    random_links_gaps();
    step_discard(discard_end, epoch);
    check_nothing_pending();

    // second problem, after an odd number of sweeps
    read_case("phases_b");
    configure_case(COEFFICIENT_ENTRIES);
    push_column(0);
    step_load(stream_end(LINK_XM), epoch);
    check_nothing_pending();
    push_halos(1, case_sweeps, 0);
    expect_column("SEND");
    step_send(epoch);
    expect_sweeps(1, case_sweeps, "RUN");
    step_run(case_sweeps, epoch);
  endtask

  task automatic check_nothing_pending();
    @(negedge clk);
    for (int link = 0; link < LINKS; link++) begin
      if (link_waiting(link) != 0) begin
        fail($sformatf("halo_%s still has %0d beats to send", link_name(link), link_waiting(link)));
      end
    end
  endtask

  // outcome of a request that a reset met
  task automatic check_outcome(input string what, input bit write, input logic [31:0] result,
                               input logic [31:0] earlier, input logic [31:0] written, input logic [31:0] reset,
                               input bit strict_new, input bit strict_old);
    logic [31:0] new_value;
    logic [31:0] old_value;
    new_value = write ? written : reset;
    old_value = write ? reset : earlier;
    if (strict_new && result !== new_value) begin
      fail($sformatf("%s: %h, expected %h", what, result, new_value));
    end
    else if (strict_old && result !== old_value) begin
      fail($sformatf("%s: %h, expected %h", what, result, old_value));
    end
    else if (result !== new_value && result !== old_value) begin
      fail($sformatf("%s: %h, expected %h or %h", what, result, new_value, old_value));
    end
  endtask

  // strict_new where the last request must have been performed after the last core reset, strict_old
  // where only before it. A request acknowledged before the internal core reset was asserted was
  // performed before the reset, which clears a write unless the request is performed again. With the
  // core reset alone it is performed again where reg_req is high at the assertion, and reg_ack then falls
  // only after the core serves again. It is not where reg_req fell a reg_clk cycle or more before. A
  // register reset drops the request, so both resets are judged with 10 ns of margin around the rise of
  // rst_n.
  task automatic judge_reset_request(input string what, input bit write, input bit with_register,
                                     output bit strict_new, output bit strict_old);
    bit acknowledged_late;
    acknowledged_late = u_host.attempts > 1 || u_host.acknowledge_rise_time > core_assert_time;
    if (!write) begin
      strict_new = acknowledged_late || u_host.pin_raise_time >= core_reset_fall_time + 5.0;
      strict_old = !strict_new;
    end
    else if (with_register) begin
      strict_new = acknowledged_late || u_host.pin_lower_time > core_reset_rise_time + 10.0;
      strict_old = !strict_new && u_host.pin_lower_time < core_reset_rise_time - 10.0;
    end
    else begin
      strict_new = acknowledged_late || u_host.pin_lower_time > core_assert_time;
      strict_old = !strict_new && u_host.pin_lower_time < core_assert_time - REGISTER_PERIOD_NS;
    end
    if (!with_register && !acknowledged_late && u_host.pin_lower_time > core_assert_time &&
        u_host.acknowledge_fall_time < core_serve_time) begin
      fail($sformatf("%s: reg_ack fell %0.3f ns before the core served again", what,
                     core_serve_time - u_host.acknowledge_fall_time));
    end
  endtask

  // a core reset (with_register: both resets) asserted at every clk cycle across register requests
  task automatic sweep_core_reset(input bit with_register, input int last_delay);
    logic [7:0] addresses [4];
    logic [31:0] values_earlier [4];
    logic [31:0] values_new [4];
    int fixed;
    int performed_before;
    int performed_after;
    addresses[0] = ADDRESS_SWEEPS;
    addresses[1] = ADDRESS_COEF_LEN;
    addresses[2] = coefficient_address(7, 1);
    addresses[3] = ADDRESS_BOUND_HI;
    values_earlier = '{32'h0000_5a5a, 32'd5, 32'h3f80_0000, 32'hc0a0_0000};
    values_new = '{32'h0000_1234, 32'd11, 32'h4120_0000, 32'h7f7f_ffff};
    fixed = 0;
    performed_before = 0;
    performed_after = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay <= last_delay; delay++) begin
        int pick;
        bit write;
        bit strict_new;
        bit strict_old;
        string what;
        logic [31:0] data;
        logic [31:0] after;
        pick = (delay + kind) % 4;
        write = (kind == 0);
        register_write(addresses[pick], values_earlier[pick]);
        fork
          begin
            repeat (2) @(posedge reg_clk);
            u_host.access(write, addresses[pick], values_new[pick], data);
          end
          begin
            repeat (delay) @(posedge clk);
            core_reset_pulse(with_register, 0);
          end
        join
        while (core_edges_since_rise < CORE_SERVE_EDGE) begin
          @(posedge clk);
        end
        what = $sformatf("%s of 0x%02h, reset %0d cycles in", write ? "write" : "read", addresses[pick], delay);
        judge_reset_request(what, write, with_register, strict_new, strict_old);
        fixed += (strict_new || strict_old) ? 1 : 0;
        register_read(addresses[pick], after);
        if (write) begin
          check_outcome(what, 1, after, values_earlier[pick], values_new[pick], reset_value(addresses[pick]),
                        strict_new, strict_old);
        end
        else begin
          check_outcome(what, 0, data, values_earlier[pick], values_new[pick], reset_value(addresses[pick]),
                        strict_new, strict_old);
          if (after !== reset_value(addresses[pick])) begin
            fail($sformatf("register 0x%02h reads %h after core reset", addresses[pick], after));
          end
        end
        if (!strict_new && !strict_old) begin
          if (after === values_new[pick]) begin
            performed_after++;
          end
          else begin
            performed_before++;
          end
        end
      end
    end
    $display("reset sweep: %0d requests, %0d with one allowed outcome; of the others %0d performed before the reset, %0d after",
             2 * (last_delay + 1), fixed, performed_before, performed_after);
  endtask

  // rst_n falls a fraction of a clk cycle after the first clk edge that follows delay, so that no clk
  // edge samples it as it changes, and rises the same fraction after the length-th edge that samples it low
  task automatic core_reset_between_edges(input real delay, input real fraction, input int length);
    #(delay);
    @(posedge clk);
    #(fraction * clock_period_ns);
    rst_n = 1'b0;
    core_resets++;
    core_reset_fall_time = $realtime;
    repeat (length) @(posedge clk);
    #(fraction * clock_period_ns);
    rst_n = 1'b1;
    core_reset_rise_time = $realtime;
  endtask

  // counts of test reset_request
  int request_count = 0;
  int request_writes = 0;
  int request_reads = 0;
  int acknowledged_late_count = 0;
  int acknowledged_early_count = 0;
  int writes_lost = 0;
  int writes_cleared = 0;
  int writes_repeated = 0;
  int reads_stale = 0;
  int request_free = 0;
  int request_early_base = 0;
  bit request_counts_printed = 0;

  function automatic void print_request_counts();
    request_counts_printed = 1;
    $display("request sweep: %0d requests (%0d writes, %0d reads), %0d acknowledged after the internal core reset was asserted, %0d of them before the core served again",
             request_count, request_writes, request_reads, acknowledged_late_count,
             early_acknowledges - request_early_base);
    $display("request sweep: of those acknowledged after, %0d writes lost and %0d reads with the value from before the reset",
             writes_lost, reads_stale);
    $display("request sweep: %0d acknowledged before, of whose writes %0d were cleared by the reset and %0d performed again; %0d with either outcome allowed",
             acknowledged_early_count, writes_cleared, writes_repeated, request_free);
  endfunction

  final begin
    if (test == "reset_request" && !request_counts_printed) begin
      print_request_counts();
    end
  end

  // one request met by a core reset, and its outcome read back once the core serves again. A write to
  // COMMAND starts LOAD, which no beat ends, so STATUS tells whether it was performed after the reset.
  task automatic request_across_reset(input bit write, input logic [7:0] address, input logic [31:0] earlier,
                                      input logic [31:0] written, input int hold, input real delay,
                                      input real fraction, input int length);
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] expected_new;
    logic [31:0] expected_old;
    bit command_write;
    bit acknowledged_late;
    bit strict_new;
    bit strict_old;
    string what;
    command_write = write && address == ADDRESS_COMMAND;
    if (!write) begin
      register_write(address, earlier);
    end
    fork
      begin
        repeat (2) @(posedge reg_clk);
        u_host.held_access(write, address, written, hold, data);
      end
      begin
        @(posedge reg_req);
        core_reset_between_edges(delay, fraction, length);
      end
    join
    while (core_edges_since_rise < CORE_SERVE_EDGE) begin
      @(posedge clk);
    end

    what = $sformatf("%s of 0x%02h held %0d cycles, rst_n low %0d cycles from %0.3f ns after reg_req rose, reg_ack rose %0.3f ns after the internal core reset",
                     write ? "write" : "read", address, hold, length, core_reset_fall_time - u_host.pin_raise_time,
                     u_host.acknowledge_rise_time - core_assert_time);
    acknowledged_late = u_host.acknowledge_rise_time > core_assert_time;
    judge_reset_request(what, write, 0, strict_new, strict_old);
    register_read(command_write ? ADDRESS_STATUS : address, after);

    request_count++;
    request_writes += write ? 1 : 0;
    request_reads += write ? 0 : 1;
    acknowledged_late_count += acknowledged_late ? 1 : 0;
    acknowledged_early_count += acknowledged_late ? 0 : 1;
    request_free += (strict_new || strict_old) ? 0 : 1;
    if (write) begin
      expected_new = command_write ? {16'd1, 12'd0, OP_LOAD, 1'b1} : written & read_mask(address);
      expected_old = command_write ? {16'd1, 16'd0} : reset_value(address);
      if (acknowledged_late && after !== expected_new) begin
        writes_lost++;
      end
      if (!acknowledged_late) begin
        writes_cleared += after === expected_old ? 1 : 0;
        writes_repeated += after === expected_new ? 1 : 0;
      end
      check_outcome(what, 1, after, expected_old, expected_new, expected_old, strict_new, strict_old);
    end
    else begin
      if (acknowledged_late && data !== reset_value(address)) begin
        reads_stale++;
      end
      check_outcome(what, 0, data, earlier & read_mask(address), written, reset_value(address), strict_new,
                    strict_old);
      if (after !== reset_value(address)) begin
        fail($sformatf("%s: register reads %h after the reset, expected %h", what, after, reset_value(address)));
      end
    end
  endtask

  // register requests met by a core reset of the minimum length and one cycle more. rst_n falls in steps
  // of a third of a clk cycle from the rise of reg_req until after it has fallen, and the host holds
  // reg_req 0 to 3 reg_clk cycles longer than usual after it sees reg_ack. Writes and reads alternate.
  task automatic test_reset_request();
    logic [7:0] addresses [5];
    logic [7:0] address;
    logic [31:0] earlier;
    logic [31:0] written;
    int steps;
    bit write;
    addresses[0] = ADDRESS_SWEEPS;
    addresses[1] = ADDRESS_COEF_LEN;
    addresses[2] = coefficient_address(7, 1);
    addresses[3] = ADDRESS_BOUND_HI;
    addresses[4] = ADDRESS_COMMAND;
    request_early_base = early_acknowledges;

    // SWEEPS written, with rst_n falling in the middle of a clk cycle about 12.3 ns later for five cycles
    request_across_reset(1, ADDRESS_SWEEPS, 32'h0000_1da8, 32'h0000_302a, 1, 12.3 - 0.5 * clock_period_ns, 0.5, 5);

    for (int length = 4; length <= 5; length++) begin
      for (int hold = 0; hold <= 3; hold++) begin
        steps = 3 * (29 + 9 * hold / 2);
        for (int step = 0; step < steps; step++) begin
          write = (step % 2) == 0;
          address = addresses[(step / 2 + hold + length) % (write ? 5 : 4)];
          if (address == ADDRESS_COEF_LEN) begin
            earlier = 32'($urandom_range(8, 2));
            written = 32'($urandom_range(16, 9));
          end
          else if (address == ADDRESS_COMMAND) begin
            written = {random_word() >> 3, OP_LOAD};
          end
          else begin
            earlier = random_word() | 32'h0000_0100;
            written = random_word() | 32'h0000_0200;
            earlier[9] = 1'b0;
          end
          request_across_reset(write, address, earlier, written, hold, (step / 3) * clock_period_ns,
                               real'(2 * (step % 3) + 1) / 6.0, length);
        end
      end
    end
    print_request_counts();
  endtask

  // a register reset asserted at every reg_clk cycle across register requests; the core keeps its values
  task automatic sweep_register_reset(input int last_delay);
    logic [7:0] addresses [2];
    addresses[0] = ADDRESS_SWEEPS;
    addresses[1] = coefficient_address(15, 0);
    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay <= last_delay; delay++) begin
        int pick;
        bit write;
        logic [31:0] earlier;
        logic [31:0] written;
        logic [31:0] data;
        pick = delay % 2;
        write = (kind == 0);
        earlier = random_word() & read_mask(addresses[pick]);
        written = random_word() & read_mask(addresses[pick]);
        register_write(addresses[pick], earlier);
        fork
          begin
            repeat (2) @(posedge reg_clk);
            u_host.access(write, addresses[pick], written, data);
          end
          begin
            repeat (delay) @(posedge reg_clk);
            register_reset_pulse();
          end
        join
        if (!write && data !== earlier) begin
          fail($sformatf("read of 0x%02h met by register reset %0d cycles in: %h, expected %h",
                         addresses[pick], delay, data, earlier));
        end
        register_check(addresses[pick], write ? written : earlier,
                       $sformatf("register reset %0d cycles into a %s", delay, write ? "write" : "read"));
      end
    end
  endtask

  // a reset of the given kind (0 core, 1 register, 2 both) in the middle of each phase; offered tells
  // that the last core reset offered the case's first beats. From the second phase on, plane 0 holds the
  // case's column when the reset comes, and keeps it.
  task automatic reset_in_phases(input int kind, input bit offered);
    int targets [5];
    targets = '{PHASE_CONFIGURE, PHASE_SEND, PHASE_RUN, PHASE_LOAD, PHASE_DISCARD};
    foreach (targets[i]) begin
      int target;
      target = targets[i];
      fork
        begin
          if (target == PHASE_DISCARD) begin
            discard_sequence(offered);
          end
          else begin
            case_sequence(offered);
          end
        end
        begin
          reset_at_phase(target, kind);
        end
      join
      check_nothing_expected();
      offered = (kind != 1);
    end
  endtask

  task automatic discard_sequence(input bit offered);
    longint discard_end [LINKS];
    int epoch;
    epoch = core_resets;
    push_random_beats(offered ? WORDS - 1 : WORDS);
    for (int link = 0; link < LINKS; link++) begin
      discard_end[link] = stream_end(link);
    end
    step_discard(discard_end, epoch);
  endtask

  task automatic reset_at_phase(input int target, input int kind);
    longint base;
    longint start;
    int epoch;
    epoch = core_resets;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("bench: phase %0d never came", target));
        return;
      end
    end while (phase != target && epoch == core_resets);
    base = u_monitor.transfers;

    // keep clear of the command write, which a core reset would perform again
    if (target != PHASE_CONFIGURE && kind != 1) begin
      repeat (40) @(posedge clk);
    end
    case (target)
      PHASE_SEND: wait_transfers(base + $urandom_range(200, 10));
      PHASE_RUN: wait_transfers(base + ($urandom_range(1) == 1 ? WORDS - 6 : $urandom_range(200, 10)));
      default: repeat ($urandom_range(200, 10)) @(posedge clk);
    endcase
    case (kind)
      0: core_reset_pulse(0, 1);
      1: register_reset_with_access(ADDRESS_BOUND_HI, config_word(3));
      default: core_reset_pulse(1, 1);
    endcase
    // a configuration write that the reset met is still performed after it
    if (kind != 1 && target != PHASE_CONFIGURE) begin
      after_core_reset(1);
    end
  endtask

  // the element is idle with the register map at its reset values; column_kept: plane 0 still holds
  // the case's column, which SEND then returns
  task automatic after_core_reset(input bit column_kept);
    register_check(ADDRESS_STATUS, 32'h0001_0000, "STATUS after core reset");
    register_check(ADDRESS_COEF_LEN, 32'd1, "COEF_LEN after core reset");
    register_check(ADDRESS_SWEEPS, 32'd0, "SWEEPS after core reset");
    if (column_kept) begin
      expect_column("SEND after core reset");
      step_send(core_resets);
    end
  endtask

  task automatic wait_count(input int link, input longint count);
    longint start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("halo_%s stopped at beat %0d", link_name(link), link_transfers(link)));
        return;
      end
    end while (link_transfers(link) < count);
  endtask

  task automatic check_nothing_expected();
    repeat (50) @(posedge clk);
    @(negedge clk);
    if (u_monitor.outstanding() != 0) begin
      fail($sformatf("%0d expected output beats never came", u_monitor.outstanding()));
    end
  endtask

  task automatic test_reset(input int kind);
    read_case("reset");

    // register requests met by resets, with traffic on every link
    for (int link = 0; link < LINKS; link++) begin
      link_endless(link, 1);
    end
    random_links_gaps();
    random_backpressure();
    case (kind)
      0: sweep_core_reset(0, 64);
      1: sweep_register_reset(16);
      default: sweep_core_reset(1, 64);
    endcase
    for (int link = 0; link < LINKS; link++) begin
      link_endless(link, 0);
    end

    // a reset in the middle of each phase, each core reset offering the case's first beats
    random_links_gaps();
    random_backpressure();
    core_reset_pulse(kind == 2, 1);
    if (kind == 1) begin
      register_write(ADDRESS_BOUND_HI, config_word(3));
    end
    reset_in_phases(kind, 1);

    // a complete problem after the last reset
    if (kind == 1) begin
      core_reset_pulse(0, 1);
    end
    random_links_gaps();
    random_backpressure();
    case_sequence(1);
  endtask

  initial begin
    clock_period_ns = 1.111;
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    case_directory = "tests/cases";
    void'($value$plusargs("cases=%s", case_directory));
    void'($urandom(seed));

    // the given link leaves out its beat of that number, counted from 0 over the beats pushed
    if ($value$plusargs("drop_beat=%d", dropped_beat)) begin
      void'($value$plusargs("drop_link=%s", dropped_link));
      for (int link = 0; link < LINKS; link++) begin
        if (link_name(link) == dropped_link) begin
          link_skip(link, dropped_beat);
          $display("halo_%s leaves out beat %0d", dropped_link, dropped_beat);
        end
      end
    end

    // the design's assertions judge nothing before the first reset has acted, since the flops
    // start from any state (random or all ones in gate simulation)
    $assertoff;

    register_phase_ns = real'($urandom_range(4999)) / 1000.0;
    $display("test %s seed %0d clk %0.3f ns reg_clk 5.000 ns phase %0.3f ns", test, seed, clock_period_ns,
             register_phase_ns);

    // watchdog, at about three times the run's length
    case (test)
      "registers": watchdog_ns = 200_000.0;
      "reset_core", "reset_reg", "reset_both": watchdog_ns = 150_000.0;
      "reset_request": watchdog_ns = 300_000.0;
      default: watchdog_ns = 60_000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        $finish;
      end
    join_none

    fork
      forever begin
        #(clock_period_ns / 2.0);
        clk = !clk;
      end
      begin
        #(register_phase_ns);
        forever begin
          #(2.5);
          reg_clk = !reg_clk;
        end
      end
    join_none

    random_start();
    case (test)
      "workload": test_workload();
      "random": test_random($sformatf("random%0d", seed));
      "alternate": test_alternate();
      "special": test_special();
      "registers": test_registers();
      "phases": test_phases();
      "reset_core": test_reset(0);
      "reset_reg": test_reset(1);
      "reset_both": test_reset(2);
      "reset_request": test_reset_request();
      default: fail($sformatf("unknown test %s", test));
    endcase

    check_nothing_expected();
    if (test == "random") begin
      print_random_counts();
      check_random_counts();
    end
    $display("run ends at %0.0f ns, cycle %0d, %0d register accesses", $realtime, cycle, u_host.accesses);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
