`timescale 1ps/1ps

module tb_tx_fifo;

  localparam int EPOCHS = 256;
  localparam logic [7:0] FORBIDDEN = 8'hFF;

  // clocks, each period drifting in its own random walk
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  int   core_half = 5555;
  int   tx_half = 3333;

  // resets through the project's synchronizer
  logic rst_core_in = 1'b1;
  logic rst_tx_in = 1'b1;
  logic rst_core, rst_tx;

  pos_reset_sync core_reset (.clk(clk_core), .rst_in(rst_core_in), .rst_out(rst_core));
  pos_reset_sync tx_reset (.clk(clk_tx), .rst_in(rst_tx_in), .rst_out(rst_tx));

  logic [1:0]   wr_count = '0;
  logic [128:0] wr_data0 = '0;
  logic [128:0] wr_data1 = '0;
  logic [6:0]   level, rd_ptr_core;
  logic         stopped;
  logic         core_resume = 1'b0;
  logic         rd_valid, rd_en = 1'b0, flushed;
  logic [128:0] rd_data;
  logic [14:0]  rd_flag_seen;
  logic [1:0]   rd_count;

  pos_egress_fifo dut (
    .clk_core(clk_core), .rst_core(rst_core), .wr_count(wr_count), .wr_data0(wr_data0),
    .wr_data1(wr_data1), .level(level), .rd_ptr_core(rd_ptr_core), .stopped(stopped),
    .core_resume(core_resume),
    .clk_tx(clk_tx), .rst_tx(rst_tx), .rd_valid(rd_valid), .rd_data(rd_data), .rd_flag_seen(rd_flag_seen),
    .rd_en(rd_en),
    .rd_count(rd_count), .flushed(flushed));

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // xorshift streams, one per process, so every simulator sees the same traffic
  localparam int CORE = 0, TX = 1, CLOCKS = 2, EVENTS = 3;
  logic [31:0] streams [4] = '{32'h1234ABCD, 32'h9E3779B9, 32'h85EBCA6B, 32'hC2B2AE35};

  function automatic int next_random(input int stream, input int n);
    logic [31:0] state;
    state = streams[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    streams[stream] = state;
    return int'(state % 32'(n));
  endfunction

  // word: open mark, sequence number, epoch, and a filler derived from both
  function automatic logic [87:0] filler(input logic [31:0] sequence_number, input logic [7:0] epoch);
    logic [31:0] h;
    logic [87:0] f;
    h = sequence_number * 32'h9E3779B1 ^ {24'd0, epoch};
    for (int i = 0; i < 3; i++) begin
      h = h ^ (h << 7);
      h = h ^ (h >> 9);
      f[32*i +: 32] = h;
    end
    // a flag in one word of three and a second one in one word of seven, so that the stored
    // flag positions are exercised
    if (sequence_number % 3 == 0) f[8*(sequence_number % 11) +: 8] = 8'h7E;
    if (sequence_number % 7 == 0) f[8*((sequence_number / 7) % 11) +: 8] = 8'h7E;
    return f;
  endfunction

  // bit k set when one of octets 0 to k is 0x7E
  function automatic logic [14:0] flags_before(input logic [127:0] word);
    logic [14:0] seen;
    for (int k = 0; k < 15; k++) seen[k] = (k > 0 && seen[k - 1]) || word[8*k +: 8] == 8'h7E;
    return seen;
  endfunction

  // The filler takes the low octets of a word whose open mark is clear and the high octets of
  // one whose mark is set, so that its flags reach every octet position.
  function automatic logic [128:0] make_word(input logic [31:0] sequence_number, input logic [7:0] epoch);
    if (sequence_number[0] ^ sequence_number[3])
      return {1'b1, filler(sequence_number, epoch), epoch, sequence_number};
    return {1'b0, sequence_number, epoch, filler(sequence_number, epoch)};
  endfunction

  // shared bookkeeping, indexed by epoch
  int written [EPOCHS];
  int first_sequence [EPOCHS];
  int read_words [EPOCHS];
  int credited [EPOCHS];
  int epoch = 0;
  int next_sequence = 0;
  int rx_epoch = -1;
  int rx_expect = 0;
  int flushes = 0;
  int core_resets = 0;
  int tx_resets = 0;
  int total_reads = 0;

  // run control
  bit traffic = 1'b0;
  bit reading = 1'b0;
  bit rogue_write = 1'b0;
  bit rogue_read = 1'b0;
  int write_percent = 60;
  int read_percent = 70;
  int single_writes = 0;
  int single_reads = 0;

  initial begin
    foreach (written[i]) begin
      written[i] = 0;
      first_sequence[i] = -1;
      read_words[i] = 0;
      credited[i] = 0;
    end
  end

  // clock generators
  int core_drift = 0;
  int tx_drift = 0;

  initial begin
    forever begin
      #(core_half);
      clk_core = ~clk_core;
      if (clk_core) begin
        core_drift += next_random(CLOCKS, 41) - 20;
        if (core_drift > 400) core_drift = 400;
        if (core_drift < -400) core_drift = -400;
        core_half = 5555 + core_drift;
      end
    end
  end

  initial begin
    forever begin
      #(tx_half);
      clk_tx = ~clk_tx;
      if (clk_tx) begin
        tx_drift += next_random(CLOCKS, 41) - 20;
        if (tx_drift > 250) tx_drift = 250;
        if (tx_drift < -250) tx_drift = -250;
        tx_half = 3333 + tx_drift;
      end
    end
  end


  // core side: writer and credit check, driven on the falling edge
  int  previous_pointer = 0;
  bit  was_stopped = 1'b1;
  int  stopped_seen = 0;
  bit  in_reset_core = 1'b1;
  int  resume_delay = 0;

  always @(negedge clk_core) begin
    int n, delta;
    wr_count = 2'd0;

    if (rst_core) begin
      in_reset_core = 1'b1;
      was_stopped = 1'b1;
      core_resume = 1'b0;
    end else begin
      // the first cycle after the reset ends: a write that must be dropped
      if (in_reset_core && rogue_write) begin
        wr_count = 2'd2;
        wr_data0 = make_word(32'hFFFFFFF0, FORBIDDEN);
        wr_data1 = make_word(32'hFFFFFFF1, FORBIDDEN);
        if (!stopped) fail("core side running in the first cycle after its reset");
      end
      in_reset_core = 1'b0;
      if ((^{stopped, level, rd_ptr_core}) === 1'bx) fail("unknown core-side output after reset");

      // credit: the tx pointer in words, mod 128
      // A tx reset sets the stop flag at once and the core sees it two cycles later through
      // stop_sync, as the scheduler does, which drops the returns of those cycles with its clear.
      // The read pointer's copy follows the tx pointer to zero through its synchronizer.
      if (stopped || dut.core_stopped) begin
        if (!was_stopped) epoch++;
        previous_pointer = 0;
        if (level != 7'd0) fail("level not zero while stopped");
        if (stopped && was_stopped && stopped_seen > 1 && rd_ptr_core != 7'd0)
          fail("pointer not zero two cycles after the stop");
        if (resume_delay > 0) resume_delay--;
        core_resume = resume_delay == 0;
      end else begin
        if (was_stopped && !core_resume) fail("core side left its stopped state before core_resume");
        if (was_stopped) resume_delay = next_random(CORE, 40);
        delta = (int'(rd_ptr_core) - previous_pointer + 128) % 128;
        previous_pointer = int'(rd_ptr_core);
        credited[epoch] += delta;
        checks++;
        if (credited[epoch] > read_words[epoch])
          fail($sformatf("epoch %0d credited %0d words, read %0d", epoch, credited[epoch], read_words[epoch]));
        if (int'(level) != written[epoch] - credited[epoch])
          fail($sformatf("level %0d, written %0d, credited %0d", level, written[epoch], credited[epoch]));
        if (level > 7'd64) fail($sformatf("level %0d above 64", level));
      end
      stopped_seen = stopped ? stopped_seen + 1 : 0;
      was_stopped = stopped || dut.core_stopped;

      if ((traffic || single_writes > 0) && !stopped && !dut.core_stopped && !(in_reset_core && rogue_write)) begin
        n = next_random(CORE, 100) < write_percent ? 1 + next_random(CORE, 2) : 0;
        if (single_writes > 0) begin
          n = 1;
          single_writes--;
        end
        if (int'(level) + n > 64) n = 0;
        if (n > 0) begin
          if (first_sequence[epoch] < 0) first_sequence[epoch] = next_sequence;
          wr_count = 2'(n);
          wr_data0 = make_word(32'(next_sequence), 8'(epoch));
          wr_data1 = make_word(32'(next_sequence + 1), 8'(epoch));
          next_sequence += n;
          written[epoch] += n;
        end
      end
    end
  end


  // tx side: reader and order check, driven on the falling edge. A valid head
  // taken there is asked for by rd_en in the next cycle, as the line asks from
  // its own register. A rogue read in the first cycle after the tx reset has
  // no valid head behind it and must be ignored while the fifo's tx side is
  // still in reset.
  bit in_reset_tx = 1'b1;
  bit take = 1'b0;

  always @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) rd_en <= 1'b0;
    else        rd_en <= take || (in_reset_tx && rogue_read);
  end

  always @(negedge clk_tx) begin
    logic [31:0] word_sequence;
    logic [7:0]  word_epoch;
    logic [87:0] word_filler;
    int          pending;

    if (rst_tx) begin
      in_reset_tx = 1'b1;
      take = 1'b0;
    end else begin
      if (in_reset_tx && rogue_read && rd_valid) fail("word valid in the first cycle after the tx reset");
      if ((^{rd_valid, rd_count, flushed}) === 1'bx) fail("unknown tx-side output after reset");

      // words waiting, as a bound on the count while both sides are in one epoch
      pending = written[epoch] - read_words[epoch];
      if (rx_epoch == epoch && rd_count > 2'd0 && pending < int'(rd_count))
        fail($sformatf("rd_count %0d with %0d words written and unread", rd_count, pending));
      if (rd_valid && rd_count == 2'd0) fail("rd_valid with rd_count 0");

      take = reading && rd_valid && next_random(TX, 100) < read_percent;
      if (single_reads > 0 && rd_valid) begin
        take = 1'b1;
        single_reads--;
      end
      in_reset_tx = 1'b0;

      if (take) begin
        if (rd_data[128]) {word_filler, word_epoch, word_sequence} = rd_data[127:0];
        else              {word_sequence, word_epoch, word_filler} = rd_data[127:0];
        checks++;
        total_reads++;
        if (word_filler != filler(word_sequence, word_epoch) ||
            rd_data[128] != (word_sequence[0] ^ word_sequence[3]))
          fail($sformatf("word %0d of epoch %0d damaged", word_sequence, word_epoch));
        else if (rd_flag_seen != flags_before(rd_data[127:0]))
          fail($sformatf("word %0d of epoch %0d: flag positions %015b", word_sequence, word_epoch, rd_flag_seen));
        else if (word_epoch == FORBIDDEN)
          fail("a write made while the core side was stopped came out");
        else if (int'(word_epoch) == rx_epoch) begin
          if (int'(word_sequence) != rx_expect)
            fail($sformatf("epoch %0d: word %0d read, %0d expected", word_epoch, word_sequence, rx_expect));
        end else if (int'(word_epoch) > rx_epoch) begin
          if (int'(word_sequence) != first_sequence[word_epoch])
            fail($sformatf("epoch %0d starts with word %0d, first written %0d", word_epoch, word_sequence,
                           first_sequence[word_epoch]));
          rx_epoch = int'(word_epoch);
        end else begin
          fail($sformatf("word %0d of old epoch %0d after epoch %0d", word_sequence, word_epoch, rx_epoch));
        end
        rx_expect = int'(word_sequence) + 1;
        read_words[word_epoch]++;
      end
    end
    if (flushed) flushes++;
  end


  // scenario tasks
  task automatic core_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic tx_cycles(input int n);
    repeat (n) @(negedge clk_tx);
  endtask

  task automatic quiesce(input string where);
    traffic = 1'b0;
    reading = 1'b1;
    read_percent = 100;
    core_cycles(120);
    checks++;
    if (stopped) fail({where, ": core side still stopped"});
    if (level != 7'd0) fail($sformatf("%s: level %0d after the drain", where, level));
    if (credited[epoch] != read_words[epoch] || read_words[epoch] != written[epoch])
      fail($sformatf("%s: epoch %0d wrote %0d, read %0d, credited %0d", where, epoch, written[epoch],
                     read_words[epoch], credited[epoch]));
    if (rd_valid || rd_count != 2'd0) fail({where, ": words visible after the drain"});
    $display("%s: epoch %0d, %0d words through, %0d words read in all", where, epoch, written[epoch], total_reads);
  endtask

  task automatic run_traffic(input int cycles, input int write_chance, input int read_chance);
    write_percent = write_chance;
    read_percent = read_chance;
    traffic = 1'b1;
    reading = 1'b1;
    core_cycles(cycles);
  endtask

  // writes n words one at a time with the reader idle, then checks the count
  task automatic expect_count(input int add, input int expected);
    reading = 1'b0;
    traffic = 1'b0;
    single_writes = add;
    core_cycles(add + 1);
    tx_cycles(20);
    checks++;
    if (int'(rd_count) != expected || rd_valid != (expected != 0))
      fail($sformatf("count %0d valid %0d, expected %0d", rd_count, rd_valid, expected));
  endtask

  task automatic read_one(input int expected);
    single_reads = 1;
    tx_cycles(8);
    checks++;
    if (single_reads != 0 || int'(rd_count) != expected)
      fail($sformatf("count %0d after a read, expected %0d", rd_count, expected));
  endtask

  task automatic pulse_reset(input bit core, input int cycles);
    int flushes_before;
    flushes_before = flushes;
    if (core) begin
      core_resets++;
      @(negedge clk_core);
      #(next_random(EVENTS, 5000));
      rst_core_in = 1'b1;
      epoch++;
      core_cycles(cycles);
      rst_core_in = 1'b0;
    end else begin
      tx_resets++;
      @(negedge clk_tx);
      #(next_random(EVENTS, 3000));
      rst_tx_in = 1'b1;
      fork
        begin
          core_cycles(5);
          checks++;
          if (!stopped) fail("core side not stopped 5 cycles into a tx reset");
        end
        tx_cycles(cycles);
      join
      rst_tx_in = 1'b0;
    end
    core_cycles(80);
    checks++;
    if (core && flushes != flushes_before + 1)
      fail($sformatf("%0d flush pulses for a core reset", flushes - flushes_before));
    if (!core && flushes != flushes_before) fail("flush pulse for a tx reset");
  endtask

  initial begin
    int cycles_arg, seed_arg;
    cycles_arg = 3000;
    if ($value$plusargs("seed=%d", seed_arg)) begin
      streams[CORE] = streams[CORE] ^ 32'(seed_arg);
      streams[TX] = streams[TX] ^ (32'(seed_arg) * 32'h2545F491);
      streams[CLOCKS] = streams[CLOCKS] ^ (32'(seed_arg) << 3);
      streams[EVENTS] = streams[EVENTS] + 32'(seed_arg);
    end
    if ($test$plusargs("short")) cycles_arg = 600;

    // power-up: the two resets end at different times
    rogue_write = 1'b1;
    rogue_read = 1'b1;
    core_cycles(4);
    rst_tx_in = 1'b0;
    tx_cycles(7);
    rst_core_in = 1'b0;
    core_cycles(60);
    checks++;
    if (stopped) fail("core side stopped after power-up");

    // exact counts, reader idle
    expect_count(0, 0);
    expect_count(1, 1);
    expect_count(1, 2);
    expect_count(1, 3);
    expect_count(2, 3);
    read_one(3);
    read_one(3);
    read_one(2);
    read_one(1);
    read_one(0);
    quiesce("counts");

    // traffic: slow reader, fast reader, full-rate reader
    run_traffic(cycles_arg, 60, 40);
    run_traffic(cycles_arg, 70, 100);
    run_traffic(cycles_arg, 30, 90);
    quiesce("traffic");

    // each side reset alone in mid-traffic, short and long
    for (int i = 0; i < 4; i++) begin
      run_traffic(cycles_arg / 4, 70, 60);
      pulse_reset(1'b0, i == 0 ? 1 : 1 + next_random(EVENTS, 30));
      run_traffic(cycles_arg / 4, 70, 60);
      quiesce($sformatf("tx reset %0d", i));
      run_traffic(cycles_arg / 4, 70, 60);
      pulse_reset(1'b1, i == 0 ? 1 : 1 + next_random(EVENTS, 30));
      run_traffic(cycles_arg / 4, 70, 60);
      quiesce($sformatf("core reset %0d", i));
    end

    // both sides reset, overlapping
    run_traffic(cycles_arg / 4, 70, 60);
    rst_tx_in = 1'b1;
    tx_resets++;
    core_cycles(3);
    rst_core_in = 1'b1;
    epoch++;
    core_resets++;
    core_cycles(5);
    rst_tx_in = 1'b0;
    core_cycles(2);
    rst_core_in = 1'b0;
    run_traffic(cycles_arg / 2, 70, 60);
    quiesce("both reset");

    $display("%0d checks, %0d core resets, %0d tx resets, %0d flush pulses, %0d words read", checks,
             core_resets, tx_resets, flushes, total_reads);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
