module register_host
  import spe_bench_package::*;
(
  input  logic        reg_clk,
  input  logic        judge,
  input  logic        reset_pin,
  input  logic        reset_now,
  input  logic        reset_next,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // last access, with the times at which reg_req last rose and fell at the pin and reg_ack rose and fell
  realtime raise_time;
  realtime acknowledge_time;
  realtime acknowledge_rise_time;
  realtime acknowledge_fall_time;
  realtime pin_raise_time;
  realtime pin_lower_time;
  int attempts;
  realtime raise_times [$];
  realtime last_rise_time;
  realtime last_fall_time;

  // requests from any thread, performed in order by one process
  logic request_write [$];
  logic [7:0] request_address [$];
  logic [31:0] request_wdata [$];
  int request_hold [$];
  int issued;
  int completed;
  logic [31:0] results [int];
  realtime acknowledge_times [int];
  realtime acknowledge_rise_times [int];
  realtime acknowledge_fall_times [int];
  realtime pin_raise_times [int];
  realtime pin_lower_times [int];
  int attempt_counts [int];

  int limit_cycles;
  longint accesses;

  // previous cycle
  logic previous_ack;
  logic [31:0] previous_rdata;
  bit previous_judged;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    limit_cycles = 200;
    accesses = 0;
    attempts = 0;
    issued = 0;
    completed = 0;
    previous_ack = 0;
    previous_rdata = '0;
    previous_judged = 0;
  end

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    held_access(write, address, wdata, 0, rdata);
  endtask

  // hold: reg_clk cycles for which reg_req stays high after reg_ack is seen, beyond the usual half cycle
  task automatic held_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                             input int hold, output logic [31:0] rdata);
    int ticket;
    ticket = issued;
    issued++;
    request_write.push_back(write);
    request_address.push_back(address);
    request_wdata.push_back(wdata);
    request_hold.push_back(hold);
    wait (completed > ticket);
    rdata = results[ticket];
    acknowledge_time = acknowledge_times[ticket];
    acknowledge_rise_time = acknowledge_rise_times[ticket];
    acknowledge_fall_time = acknowledge_fall_times[ticket];
    pin_raise_time = pin_raise_times[ticket];
    pin_lower_time = pin_lower_times[ticket];
    attempts = attempt_counts[ticket];
    results.delete(ticket);
    acknowledge_times.delete(ticket);
    acknowledge_rise_times.delete(ticket);
    acknowledge_fall_times.delete(ticket);
    pin_raise_times.delete(ticket);
    pin_lower_times.delete(ticket);
    attempt_counts.delete(ticket);
  endtask

  function automatic bit raised_at(realtime moment);
    foreach (raise_times[i]) begin
      if (raise_times[i] == moment) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // four-phase access, sampled at rising edges and driven at falling edges; a request that a
  // register reset drops is raised again in the first cycle after that reset
  initial begin
    forever begin
      logic write;
      logic [7:0] address;
      logic [31:0] wdata;
      logic [31:0] rdata;
      int hold;
      bit complete;
      bit abandoned;
      int cycles;
      int tries;
      @(posedge reg_clk);
      if (request_write.size() > 0) begin
        write = request_write[0];
        address = request_address[0];
        wdata = request_wdata[0];
        hold = request_hold[0];
        request_write.delete(0);
        request_address.delete(0);
        request_wdata.delete(0);
        request_hold.delete(0);
        complete = 0;
        abandoned = 0;
        tries = 0;
        rdata = '0;
        cycles = 0;
        while (!complete && !abandoned) begin
          while (reset_next || reset_pin) begin
            @(posedge reg_clk);
            cycles++;
          end
          raise_time = $realtime;
          raise_times.push_back(raise_time);
          if (raise_times.size() > 16) begin
            raise_times.delete(0);
          end
          tries++;
          accesses++;
          @(negedge reg_clk);
          pin_raise_times[completed] = $realtime;
          reg_req = 1'b1;
          reg_we = write;
          reg_addr = address;
          reg_wdata = write ? wdata : $urandom;
          forever begin
            @(posedge reg_clk);
            cycles++;
            if (reg_ack) begin
              rdata = reg_rdata;
              acknowledge_times[completed] = $realtime;
              complete = 1;
              repeat (hold) @(posedge reg_clk);
              break;
            end
            if (reset_now || cycles > limit_cycles) begin
              break;
            end
          end
          @(negedge reg_clk);
          if (complete) begin
            acknowledge_rise_times[completed] = last_rise_time;
          end
          pin_lower_times[completed] = $realtime;
          reg_req = 1'b0;
          if (!complete && cycles > limit_cycles) begin
            fail($sformatf("register port: no reg_ack for %s of 0x%02h", write ? "write" : "read", address));
            abandoned = 1;
          end
          else if (!complete) begin
            @(posedge reg_clk);
          end
        end

        // return to zero
        while (complete) begin
          @(posedge reg_clk);
          cycles++;
          if (!reg_ack) begin
            break;
          end
          if (cycles > limit_cycles) begin
            fail($sformatf("register port: reg_ack stays high after the request of 0x%02h", address));
            break;
          end
        end
        results[completed] = rdata;
        acknowledge_fall_times[completed] = last_fall_time;
        attempt_counts[completed] = tries;
        completed++;
      end
    end
  end

  // reg_ack rises and falls once in an access
  always @(posedge reg_ack) begin
    last_rise_time = $realtime;
  end

  always @(negedge reg_ack) begin
    last_fall_time = $realtime;
  end

  // port rules
  always @(posedge reg_clk) begin
    if (judge) begin
      if (reset_now && reg_ack) begin
        fail("reg_ack is high during register reset");
      end
      if (reg_ack && !previous_ack && !reg_req) begin
        fail("reg_ack rose without a request");
      end
      if (!reg_ack && previous_ack && reg_req && !reset_now) begin
        fail("reg_ack fell while the request was still high");
      end
      if (!reg_ack && reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      end
      if (previous_judged && previous_ack && reg_ack && reg_rdata !== previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    previous_judged = judge;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

endmodule
