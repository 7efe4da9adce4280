module halo_buffer_tb;

  localparam int CAPACITY = 131;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         link_valid;
  logic [255:0] link_data;
  logic         link_ready;
  logic         advance;
  logic         read;
  logic         available_next;
  logic [255:0] read_data;

  halo_buffer u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_ready(link_ready),
    .advance(advance),
    .read(read),
    .available_next(available_next),
    .read_data(read_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference queue, beats numbered since the last reset
  logic [255:0] accepted [$];
  bit           written [$];
  int           index_of [int unsigned];
  int           reads_done;
  int           writes_done;
  bit           flag_q;
  bit           expect_valid;
  logic [255:0] expect_data;
  logic [255:0] last_read_data;
  bit           was_reset;
  int unsigned  serial;
  int           errors;
  int           max_occupancy;
  int           max_waiting;
  int           double_writes;
  int           total_reads;
  int           total_accepts;
  int           ready_low_cycles;

  // phase controls
  int           send_percent;
  int           advance_mode;
  int           advance_percent;
  int           read_percent;
  int           reset_permille;
  int           reset_left;
  bit           advance_toggle;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [255:0] new_beat();
    logic [255:0] beat;
    for (int w = 1; w < 8; w++) begin
      beat[32 * w +: 32] = $urandom;
    end
    serial++;
    beat[31:0] = serial;
    return beat;
  endfunction

  function automatic logic [255:0] bank_word(int bank, int address);
    if (bank == 0) begin
      return u_dut.u_bank0.u_ram.mem[address];
    end
    return u_dut.u_bank1.u_ram.mem[address];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR t=%0t: %s", $time, message);
    end
  endtask

  task automatic clear_reference();
    accepted.delete();
    written.delete();
    index_of.delete();
    reads_done = 0;
    writes_done = 0;
    flag_q = 1'b0;
    expect_valid = 1'b0;
  endtask

  task automatic step();
    bit           in_reset;
    bit           sample_ready;
    bit           sample_available;
    bit           sample_accept;
    bit           sample_read;
    bit           sample_advance;
    bit           bank_enable [2];
    bit           bank_write [2];
    logic [5:0]   bank_address [2];
    logic [255:0] bank_data [2];
    logic [255:0] sample_link_data;
    int           occupancy;
    int           waiting;
    int           pool;
    int           writes_now;
    int           read_index;
    bit           in_bank;

    @(negedge clk);
    if (reset_left == 0 && reset_permille > 0 && ($urandom % 1000) < reset_permille) begin
      reset_left = 1 + $urandom % 4;
    end
    in_reset = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    reset = in_reset;
    if (!link_valid && chance(send_percent)) begin
      link_valid = 1'b1;
      link_data = new_beat();
    end
    case (advance_mode)
      0: advance = chance(advance_percent);
      1: advance = advance_toggle;
      default: advance = 1'b1;
    endcase
    advance_toggle = ~advance_toggle;
    read = ~in_reset & advance & flag_q & chance(read_percent);
    #1;

    sample_ready = link_ready;
    sample_available = available_next;
    sample_accept = link_valid & link_ready;
    sample_link_data = link_data;
    sample_read = read;
    sample_advance = advance;
    bank_enable[0] = u_dut.u_bank0.enable;
    bank_write[0] = u_dut.u_bank0.write;
    bank_address[0] = u_dut.u_bank0.address;
    bank_data[0] = u_dut.u_bank0.write_data;
    bank_enable[1] = u_dut.u_bank1.enable;
    bank_write[1] = u_dut.u_bank1.write;
    bank_address[1] = u_dut.u_bank1.address;
    bank_data[1] = u_dut.u_bank1.write_data;
    occupancy = accepted.size() - reads_done;
    waiting = accepted.size() - writes_done;
    pool = int'(u_dut.link_full_q) + int'(u_dut.stage_full[0]) + int'(u_dut.stage_full[1]);

    // ports in and after reset
    if (in_reset && sample_ready) begin
      fail("link_ready high in reset");
    end
    if (in_reset && sample_available) begin
      fail("available_next high in reset");
    end
    if (!in_reset && was_reset && !sample_ready) begin
      fail("link_ready low in the first cycle after reset");
    end

    if (!in_reset) begin
      // ready falls only at full capacity
      if (!sample_ready) begin
        ready_low_cycles++;
        if (occupancy != CAPACITY) begin
          fail($sformatf("link_ready low at occupancy %0d", occupancy));
        end
      end
      else if (occupancy >= CAPACITY) begin
        fail($sformatf("link_ready high at occupancy %0d", occupancy));
      end

      // every accepted beat has a place
      if (waiting != pool) begin
        fail($sformatf("%0d beats waiting, %0d held in link and staging registers", waiting, pool));
      end
      if (waiting > 3) begin
        fail($sformatf("%0d beats waiting", waiting));
      end
      if (sample_accept && u_dut.link_stays) begin
        fail("beat accepted while the link register cannot move");
      end

      // read port
      if (sample_read) begin
        read_index = reads_done % 2;
        if (!bank_enable[read_index] || bank_write[read_index] || bank_address[read_index] != 6'((reads_done / 2) % 64)) begin
          fail($sformatf("read of beat %0d not issued on bank %0d", reads_done, read_index));
        end
        if (!written[reads_done]) begin
          fail($sformatf("beat %0d read before it was written", reads_done));
        end
      end

      // bank writes
      writes_now = 0;
      for (int b = 0; b < 2; b++) begin
        if (bank_enable[b] && bank_write[b]) begin
          int unsigned beat_serial;
          int          j;
          beat_serial = bank_data[b][31:0];
          if (!index_of.exists(beat_serial)) begin
            fail($sformatf("bank %0d writes a beat that was not accepted", b));
          end
          else begin
            j = index_of[beat_serial];
            if (bank_data[b] != accepted[j]) begin
              fail($sformatf("bank %0d writes corrupt beat %0d", b, j));
            end
            if (j % 2 != b || bank_address[b] != 6'((j / 2) % 64)) begin
              fail($sformatf("beat %0d written to bank %0d address %0d", j, b, bank_address[b]));
            end
            if (written[j]) begin
              fail($sformatf("beat %0d written twice", j));
            end
            if (j >= reads_done + 128) begin
              fail($sformatf("beat %0d overwrites unread beat %0d", j, j - 128));
            end
            for (int older = j - 2; older >= 0 && older >= j - 6; older -= 2) begin
              if (!written[older]) begin
                fail($sformatf("beat %0d written before beat %0d of the same bank", j, older));
              end
            end
            written[j] = 1'b1;
            writes_now++;
          end
        end
      end
      writes_done += writes_now;
      if (writes_now == 2) begin
        double_writes++;
      end
    end

    @(posedge clk);
    #1;

    if (in_reset) begin
      clear_reference();
      last_read_data = read_data;
      was_reset = 1'b1;
    end
    else begin
      was_reset = 1'b0;

      if (sample_accept) begin
        index_of[sample_link_data[31:0]] = accepted.size();
        accepted.push_back(sample_link_data);
        written.push_back(1'b0);
        total_accepts++;
        link_valid = 1'b0;
      end

      // halo read register
      if (sample_advance) begin
        if (expect_valid && read_data !== expect_data) begin
          fail($sformatf("read_data wrong after advancing edge, expected beat %0d", reads_done - 1));
        end
        expect_valid = sample_read;
        if (sample_read) begin
          expect_data = accepted[reads_done];
        end
      end
      else if (read_data !== last_read_data) begin
        fail("read_data changed at an edge without advance");
      end
      last_read_data = read_data;
      if (sample_read) begin
        reads_done++;
        total_reads++;
      end

      // available_next is exact
      flag_q = sample_available;
      in_bank = 1'b0;
      if (reads_done < accepted.size()) begin
        in_bank = bank_word(reads_done % 2, (reads_done / 2) % 64) === accepted[reads_done];
      end
      if (flag_q != in_bank) begin
        fail($sformatf("available_next %0d but beat %0d in bank %0d", flag_q, reads_done, in_bank));
      end

      occupancy = accepted.size() - reads_done;
      if (occupancy > CAPACITY) begin
        fail($sformatf("occupancy %0d", occupancy));
      end
      if (occupancy > max_occupancy) begin
        max_occupancy = occupancy;
      end
      waiting = accepted.size() - writes_done;
      if (waiting > max_waiting) begin
        max_waiting = waiting;
      end
    end
  endtask

  task automatic run(int cycles, int send, int mode, int advance_chance, int read_chance, int reset_chance);
    send_percent = send;
    advance_mode = mode;
    advance_percent = advance_chance;
    read_percent = read_chance;
    reset_permille = reset_chance;
    repeat (cycles) begin
      step();
    end
    reset_permille = 0;
    while (reset_left > 0) begin
      step();
    end
  endtask

  initial begin
    int unsigned seed;
    int          reads_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reset = 1'b1;
    scan_en = 1'b0;
    link_valid = 1'b0;
    link_data = '0;
    advance = 1'b0;
    read = 1'b0;
    clear_reference();

    // reset at start
    reset_left = 4;
    run(0, 0, 0, 0, 0, 0);

    // random gaps, advance and reads
    for (int phase = 0; phase < 24; phase++) begin
      run(1500, 20 + $urandom % 81, 0, 20 + $urandom % 81, 30 + $urandom % 71, 0);
    end

    // advance alternating every cycle while the link sends every cycle
    run(3000, 100, 1, 0, 100, 0);
    run(3000, 100, 1, 0, 70, 0);

    // fill to capacity, then drain at full rate
    run(400, 100, 2, 0, 0, 0);
    if (max_occupancy != CAPACITY) begin
      fail($sformatf("fill reached occupancy %0d", max_occupancy));
    end
    run(300, 100, 2, 0, 100, 0);

    // sustained stream, one beat per cycle
    reads_before = total_reads;
    run(3000, 100, 2, 0, 100, 0);
    if (total_reads - reads_before < 3000) begin
      fail($sformatf("sustained stream read %0d beats in 3000 cycles", total_reads - reads_before));
    end

    // resets in mid traffic
    for (int phase = 0; phase < 8; phase++) begin
      run(1500, 30 + $urandom % 71, 0, 30 + $urandom % 71, 50 + $urandom % 51, 8);
    end

    // drain
    run(400, 0, 2, 0, 100, 0);
    if (reads_done != accepted.size() || expect_valid) begin
      fail($sformatf("%0d beats accepted and %0d read after drain", accepted.size(), reads_done));
    end

    $display("halo_buffer seed %0d: %0d beats accepted, %0d read, max occupancy %0d, max waiting %0d, %0d double writes, %0d ready-low cycles",
             seed, total_accepts, total_reads, max_occupancy, max_waiting, double_writes, ready_low_cycles);
    if (errors == 0) begin
      $display("PASS halo_buffer");
    end
    else begin
      $display("FAIL halo_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
