module spe_smoke_tb;

  localparam int CLK_PS = 1111;
  localparam int REG_CLK_PS = 5000;
  localparam int MAX_SWEEPS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   halo_valid = 4'd0;
  logic [255:0] halo_data [4];
  logic [3:0]   halo_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [8:0]   scan_out;

  always #(CLK_PS / 2) clk = ~clk;
  always #(REG_CLK_PS / 2) reg_clk = ~reg_clk;

  spe dut (
    .clk(clk),
    .rst_n(rst_n),
    .halo_xm_valid(halo_valid[0]),
    .halo_xp_valid(halo_valid[1]),
    .halo_ym_valid(halo_valid[2]),
    .halo_yp_valid(halo_valid[3]),
    .halo_xm_data(halo_data[0]),
    .halo_xp_data(halo_data[1]),
    .halo_ym_data(halo_data[2]),
    .halo_yp_data(halo_data[3]),
    .halo_xm_ready(halo_ready[0]),
    .halo_xp_ready(halo_ready[1]),
    .halo_ym_ready(halo_ready[2]),
    .halo_yp_ready(halo_ready[3]),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // case files
  logic [31:0]  config_words [36];
  logic [255:0] column [256];
  logic [255:0] halo [MAX_SWEEPS * 4 * 256];
  logic [255:0] expected [MAX_SWEEPS * 256];
  string        case_name;
  int           sweeps;
  int           stress;
  int           errors = 0;

  // link drivers: xm carries the LOAD column ahead of its halo beats
  int link_sent [4] = '{0, 0, 0, 0};
  int link_limit [4] = '{0, 0, 0, 0};
  int link_base [4] = '{0, 0, 0, 0};

  function automatic logic [255:0] link_beat(int link, int index);
    if (link == 0 && index < 256) begin
      return column[index];
    end
    index = (index - link_base[link]) % (sweeps * 256);
    return halo[(index / 256) * 1024 + link * 256 + index % 256];
  endfunction

  int sent;

  always @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      sent = link_sent[link];
      if (halo_valid[link] && halo_ready[link]) begin
        sent = sent + 1;
        link_sent[link] <= sent;
      end
      if (sent < link_limit[link] && (halo_valid[link] && !halo_ready[link] || stress == 0 || $urandom_range(3) != 0)) begin
        halo_valid[link] <= 1'b1;
        halo_data[link] <= link_beat(link, sent);
      end
      else begin
        halo_valid[link] <= 1'b0;
        halo_data[link] <= 'x;
      end
    end
    if (stress != 0) begin
      out_ready <= $urandom_range(2) != 0;
    end
  end

  // output port
  int          cycle = 0;
  int          received = 0;
  int          expected_beats = 0;
  logic [255:0] received_reference [MAX_SWEEPS * 256];
  int          first_beat_cycle [MAX_SWEEPS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid && out_ready) begin
      if (received >= expected_beats) begin
        $display("unexpected output beat %0d: %h", received, out_data);
        errors = errors + 1;
      end
      else if (out_data !== received_reference[received]) begin
        if (errors < 8) begin
          $display("beat %0d: got %h expected %h", received, out_data, received_reference[received]);
        end
        errors = errors + 1;
      end
      if (received % 256 == 0 && received / 256 < MAX_SWEEPS) begin
        first_beat_cycle[received / 256] = cycle;
      end
      received = received + 1;
    end
  end

  // register port
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(posedge reg_clk); while (!reg_ack);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do register_access(1'b0, 8'h01, 32'd0, status); while (status[0]);
  endtask

  initial begin
    #(400 * CLK_PS * 2000);
    $display("watchdog expired after %0d output beats", received);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] status;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/smoke";
    end
    if (!$value$plusargs("stress=%d", stress)) begin
      stress = 0;
    end
    $readmemh({case_name, ".config.hex"}, config_words);
    $readmemh({case_name, ".column.hex"}, column);
    $readmemh({case_name, ".halo.hex"}, halo);
    $readmemh({case_name, ".expect.hex"}, expected);
    sweeps = config_words[0];
    if ($test$plusargs("corrupt")) begin
      expected[sweeps * 256 - 1][0] = ~expected[sweeps * 256 - 1][0];
    end

    repeat (8) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    register_write(8'h02, config_words[0]);
    register_write(8'h05, config_words[1]);
    register_write(8'h03, config_words[2]);
    register_write(8'h04, config_words[3]);
    for (int i = 0; i < 32; i++) begin
      register_write(8'h40 + 8'(i), config_words[4 + i]);
    end

    // LOAD
    register_write(8'h00, 32'd1);
    link_limit[0] = 256;
    wait_idle();
    register_access(1'b0, 8'h01, 32'd0, status);
    if (status[31:16] != 16'd1) begin
      $display("sweep number after LOAD: %0d", status[31:16]);
      errors = errors + 1;
    end

    // SEND
    for (int w = 0; w < 256; w++) begin
      received_reference[w] = column[w];
    end
    expected_beats = 256;
    register_write(8'h00, 32'd2);
    wait_idle();
    wait (received == 256);
    if (errors == 0) begin
      $display("SEND matches the column");
    end

    // RUN with halos on time
    received = 0;
    for (int w = 0; w < sweeps * 256; w++) begin
      received_reference[w] = expected[w];
    end
    expected_beats = sweeps * 256;
    link_base[0] = 256;
    for (int link = 0; link < 4; link++) begin
      link_limit[link] = link_base[link] + sweeps * 256;
    end
    register_write(8'h00, 32'd3);
    wait_idle();
    wait (received == expected_beats);
    repeat (50) @(posedge clk);
    register_access(1'b0, 8'h01, 32'd0, status);
    if (status[31:16] != 16'(sweeps + 1)) begin
      $display("sweep number after RUN: %0d", status[31:16]);
      errors = errors + 1;
    end
    for (int link = 0; link < 4; link++) begin
      if (link_sent[link] != link_limit[link]) begin
        $display("link %0d: %0d of %0d beats taken", link, link_sent[link], link_limit[link]);
        errors = errors + 1;
      end
    end
    // DISCARD drops one more beat per link position and sends nothing
    for (int link = 0; link < 4; link++) begin
      link_limit[link] = link_limit[link] + 256;
    end
    register_write(8'h00, 32'd4);
    wait_idle();
    repeat (50) @(posedge clk);
    for (int link = 0; link < 4; link++) begin
      if (link_sent[link] != link_limit[link]) begin
        $display("link %0d after DISCARD: %0d of %0d beats taken", link, link_sent[link], link_limit[link]);
        errors = errors + 1;
      end
    end

    $display("%0d sweeps, %0d result beats", sweeps, received);
    for (int k = 1; k < sweeps; k++) begin
      $display("sweep %0d to %0d: %0d cycles", k, k + 1, first_beat_cycle[k] - first_beat_cycle[k - 1]);
    end
    if (sweeps > 1) begin
      $display("sweep_cycles %0d", (first_beat_cycle[sweeps - 1] - first_beat_cycle[0]) / (sweeps - 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
