`timescale 1ps / 1ps

module tb_egress_fifo_reset_skew;

  // reset kinds and the order in which the other side sees the pointer jump and its stop
  localparam int CORE_ALONE = 0, TX_ALONE = 1;
  localparam int PLAIN = 0, POINTER_FIRST = 1, STOP_FIRST = 2;
  localparam int MIN_RESETS = 20;
  localparam int EPOCHS = 512;

  int unsigned seed = 1;
  int          per_order = 30;
  int          short_reset_ps = 0;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // clocks
  logic clk_core = 1'b0, clk_tx = 1'b0;
  int   core_half = 5555, tx_half = 3333;

  initial forever #(core_half) clk_core = ~clk_core;
  initial forever #(tx_half) clk_tx = ~clk_tx;

  // resets, through the project's synchronizer or raw for the checker test
  logic rst_core_req = 1'b1, rst_tx_req = 1'b1;
  logic rst_core_synced, rst_tx_synced;
  logic rst_core_raw = 1'b0;
  logic rst_core, rst_tx;

  pos_reset_sync core_reset_sync (.clk(clk_core), .rst_in(rst_core_req), .rst_out(rst_core_synced));
  pos_reset_sync tx_reset_sync (.clk(clk_tx), .rst_in(rst_tx_req), .rst_out(rst_tx_synced));

  assign rst_core = rst_core_synced || rst_core_raw;
  assign rst_tx   = rst_tx_synced;

  logic [1:0]   wr_count = '0;
  logic [128:0] wr_data0 = '0, wr_data1 = '0;
  logic [6:0]   level, rd_ptr_core;
  logic         stopped, core_resume = 1'b0;
  logic         rd_valid, rd_en = 1'b0, flushed;
  logic [128:0] rd_data;
  logic [14:0]  rd_flag_seen;
  logic [1:0]   rd_count;

  pos_egress_fifo dut (.*);

  // word: open mark, sequence number, epoch and a filler derived from both
  function automatic logic [87:0] filler(input logic [31:0] sequence_number, input logic [7:0] epoch_tag);
    logic [31:0] h;
    logic [87:0] f;
    h = sequence_number * 32'h9E3779B1 ^ {24'd0, epoch_tag};
    for (int i = 0; i < 3; i++) begin
      h = h ^ (h << 7);
      h = h ^ (h >> 9);
      f[32*i +: 32] = h;
    end
    if (sequence_number % 3 == 0) f[8*(sequence_number % 11) +: 8] = 8'h7E;
    return f;
  endfunction

  function automatic logic [14:0] flags_before(input logic [127:0] word);
    logic [14:0] seen;
    for (int k = 0; k < 15; k++) seen[k] = (k > 0 && seen[k - 1]) || word[8*k +: 8] == 8'h7E;
    return seen;
  endfunction

  function automatic logic [128:0] make_word(input logic [31:0] sequence_number, input logic [7:0] epoch_tag);
    if (sequence_number[0] ^ sequence_number[3])
      return {1'b1, filler(sequence_number, epoch_tag), epoch_tag, sequence_number};
    return {1'b0, sequence_number, epoch_tag, filler(sequence_number, epoch_tag)};
  endfunction

  // bookkeeping by epoch, one epoch per reset
  int written [EPOCHS];
  int first_sequence [EPOCHS];
  int read_words [EPOCHS];
  int credited [EPOCHS];
  int epoch = 0;
  int next_sequence = 0;
  int rx_epoch = -1, rx_expect = 0;
  int oldest_allowed = 0;
  int total_reads = 0, flushes = 0, flushes_at_reset = 0;

  initial begin
    foreach (written[i]) begin
      written[i] = 0;
      first_sequence[i] = -1;
      read_words[i] = 0;
      credited[i] = 0;
    end
  end

  // core side: writer and credit, as the packer and scheduler use the fifo. The writer takes up
  // the epoch of a reset only once it sees the core side stopped, because a reset asserted on the
  // same time step as its clock edge may not have reached the fifo yet.
  int core_epoch = 0;
  bit traffic = 1'b1;
  int write_percent = 60;
  int previous_pointer = 0;
  bit was_stopped = 1'b1;
  int resume_delay = 0;
  int core_stop_edges = 0;
  int writes_since_tx_stop = 0;

  always @(negedge clk_core) begin
    int n, delta;
    wr_count = 2'd0;
    core_stop_edges = dut.core_stopped ? core_stop_edges + 1 : 0;

    if (dut.core_stopped && level != 7'd0) fail($sformatf("level %0d while the core side is stopped", level));
    if (core_stop_edges > 3 && !stopped) fail("stop flag low four cycles into the core side's stop");
    if (core_stop_edges > 5 && stopped && rd_ptr_core != 7'd0)
      fail($sformatf("read pointer %0d six cycles into the core side's stop", rd_ptr_core));

    if (rst_core) begin
      was_stopped = 1'b1;
      core_resume = 1'b0;
    end else if (stopped || dut.core_stopped) begin
      core_epoch = epoch;
      previous_pointer = 0;
      if (resume_delay > 0) resume_delay--;
      core_resume = resume_delay == 0 && stopped;
      was_stopped = 1'b1;
    end else begin
      if (was_stopped) begin
        resume_delay = $urandom_range(40);
        if (rd_ptr_core != 7'd0) fail($sformatf("read pointer %0d when the core side resumed", rd_ptr_core));
      end
      was_stopped = 1'b0;
      delta = (int'(rd_ptr_core) - previous_pointer + 128) % 128;
      previous_pointer = int'(rd_ptr_core);
      credited[core_epoch] += delta;
      if (credited[core_epoch] > read_words[core_epoch])
        fail($sformatf("epoch %0d credited %0d words, read %0d", core_epoch, credited[core_epoch],
                       read_words[core_epoch]));
      if (int'(level) != written[core_epoch] - credited[core_epoch])
        fail($sformatf("level %0d, written %0d, credited %0d", level, written[core_epoch], credited[core_epoch]));

      if (traffic) begin
        n = $urandom_range(99) < write_percent ? 1 + $urandom_range(1) : 0;
        if (int'(level) + n > 48) n = 0;
        if (n > 0) begin
          if (first_sequence[core_epoch] < 0) first_sequence[core_epoch] = next_sequence;
          wr_count = 2'(n);
          wr_data0 = make_word(32'(next_sequence), 8'(core_epoch));
          wr_data1 = make_word(32'(next_sequence + 1), 8'(core_epoch));
          next_sequence += n;
          written[core_epoch] += n;
          writes_since_tx_stop++;
        end
      end
    end
  end

  // tx side: the egress line asks for a head it was shown valid, at most every second cycle
  bit take = 1'b0, took = 1'b0;
  int read_percent = 100;

  always @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) rd_en <= 1'b0;
    else        rd_en <= take;
  end

  always @(negedge clk_tx) begin
    logic [31:0] word_sequence;
    logic [7:0]  word_epoch;
    logic [87:0] word_filler;

    took = take;
    take = !rst_tx && rd_valid && !took && $urandom_range(99) < read_percent;
    if (rd_valid && rd_count == 2'd0) fail("rd_valid with rd_count 0");

    if (take) begin
      if (rd_data[128]) {word_filler, word_epoch, word_sequence} = rd_data[127:0];
      else              {word_sequence, word_epoch, word_filler} = rd_data[127:0];
      total_reads++;
      if (word_filler != filler(word_sequence, word_epoch) || rd_data[128] != (word_sequence[0] ^ word_sequence[3]))
        fail($sformatf("word %0d of epoch %0d damaged", word_sequence, word_epoch));
      else if (rd_flag_seen != flags_before(rd_data[127:0]))
        fail($sformatf("word %0d of epoch %0d: flag positions %015b", word_sequence, word_epoch, rd_flag_seen));
      else if (int'(word_epoch) < oldest_allowed)
        fail($sformatf("word %0d of epoch %0d, written before the reset, read after the tx side's stop",
                       word_sequence, word_epoch));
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
    if (flushed) flushes++;
  end

  // tx outputs quiet in the tx side's stop, and the stop within three cycles of a core reset. The
  // head word may change only when the core has written since the stop began.
  int          tx_stop_edges = 0, tx_edges_in_core_reset = 0;
  logic [143:0] head_in_stop;

  always @(posedge dut.tx_reset) begin
    oldest_allowed = epoch;
    writes_since_tx_stop = 0;
  end

  always @(negedge clk_tx) begin
    tx_stop_edges = dut.tx_reset ? tx_stop_edges + 1 : 0;
    if (dut.tx_reset && (rd_valid || rd_count != 2'd0))
      fail($sformatf("tx side not quiet in its stop: valid %0d count %0d", rd_valid, rd_count));
    if (tx_stop_edges == 3) head_in_stop = {rd_flag_seen, rd_data};
    if (tx_stop_edges > 3 && writes_since_tx_stop == 0 && {rd_flag_seen, rd_data} !== head_in_stop)
      fail("head word changed in the tx side's stop with no write");
  end

  always @(posedge clk_tx) begin
    tx_edges_in_core_reset = rst_core ? tx_edges_in_core_reset + 1 : 0;
    if (tx_edges_in_core_reset > 3 && (rd_valid || rd_count != 2'd0))
      fail($sformatf("tx side active %0d cycles into a core reset", tx_edges_in_core_reset));
  end

  // Zero-delay simulation resolves the other side's reset and pointer synchronizers on the same
  // edge, while in the device either first flip-flop can take its change one edge late. For the
  // pointer-first order the first flip-flop of the reset synchronizer is forced to 0 over the
  // first edge after the reset, so the stop rises one edge after the pointer shows zero. For the
  // stop-first order the first flip-flop of the pointer synchronizer keeps its old pointer
  // instead. A released variable keeps the forced value until its next assignment, so the force
  // lasts exactly one edge. On the core side the stop that counts is the flag that the scheduler
  // sees through stop_sync, because the fifo's own core stop rises at once with a tx reset.
  logic [11:0] held_write_pointers;
  logic [6:0]  held_read_pointer;
  int          runs [2][3];
  int          attempts [2][3];

  task automatic skewed_reset(input int kind, input int order, input int phase_ps, input int length_ps);
    bit pointer_before, other_edge_pointer, stop_at_jump, other_edge_stop, stop_next;

    for (int n = 0; n < 1000; n++) begin
      if (kind == CORE_ALONE) @(posedge clk_tx);
      else                    @(posedge clk_core);
      if (kind == CORE_ALONE ? {dut.wr_gray1_tx, dut.wr_gray0_tx} != '0 : dut.rd_ptr_gray_core != '0) break;
    end
    #(phase_ps);
    attempts[kind][order]++;
    epoch++;
    flushes_at_reset = flushes;

    if (kind == CORE_ALONE) begin
      pointer_before = {dut.wr_gray1_tx, dut.wr_gray0_tx} != '0;
      rst_core_req = 1'b1;
      held_write_pointers = dut.wr_ptr_sync.meta;
      if (order == POINTER_FIRST) force dut.tx_side_reset.meta = 1'b0;
      if (order == STOP_FIRST)    force dut.wr_ptr_sync.meta = held_write_pointers;
      @(posedge clk_tx);
      #1;
      release dut.tx_side_reset.meta;
      release dut.wr_ptr_sync.meta;
      other_edge_pointer = dut.wr_ptr_sync.meta != '0;
      @(posedge clk_tx);
      #1;
      stop_at_jump = dut.tx_reset;
      other_edge_stop = {dut.wr_gray1_tx, dut.wr_gray0_tx} == '0;
      @(posedge clk_tx);
      #1;
      stop_next = dut.tx_reset;
    end else begin
      pointer_before = dut.rd_ptr_gray_core != '0;
      rst_tx_req = 1'b1;
      held_read_pointer = dut.rd_ptr_sync.meta;
      if (order == POINTER_FIRST) force dut.stop_sync.meta = 1'b0;
      if (order == STOP_FIRST)    force dut.rd_ptr_sync.meta = held_read_pointer;
      @(posedge clk_core);
      #1;
      release dut.stop_sync.meta;
      release dut.rd_ptr_sync.meta;
      other_edge_pointer = dut.rd_ptr_sync.meta != '0;
      @(posedge clk_core);
      #1;
      stop_at_jump = stopped;
      other_edge_stop = dut.rd_ptr_gray_core == '0;
      @(posedge clk_core);
      #1;
      stop_next = stopped;
    end

    if (pointer_before) begin
      case (order)
        PLAIN:         if (stop_at_jump && other_edge_stop) runs[kind][order]++;
        POINTER_FIRST: if (!stop_at_jump && other_edge_stop && stop_next) runs[kind][order]++;
        STOP_FIRST:    if (stop_at_jump && other_edge_pointer) runs[kind][order]++;
      endcase
    end

    #(length_ps);
    rst_core_req = 1'b0;
    rst_tx_req = 1'b0;
  endtask

  // the fifo must carry words again after every reset, with one flush pulse for a core reset
  task automatic runs_again(input string where, input int flush_pulses);
    int limit;
    limit = 0;
    while ((dut.tx_reset || stopped || read_words[epoch] < 20) && limit < 4000) begin
      @(posedge clk_core);
      limit++;
    end
    if (limit >= 4000)
      fail($sformatf("%s: fifo not running after the reset (%0d written, %0d read)", where, written[epoch],
                     read_words[epoch]));
    if (flushes - flushes_at_reset != flush_pulses)
      fail($sformatf("%s: %0d flush pulses, %0d expected", where, flushes - flushes_at_reset, flush_pulses));
  endtask

  // a core reset shorter than a period of the tx clock, for the test of the assertion
  task automatic short_resets();
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_tx);
      #(1 + (i * 997) % (2 * tx_half - 2));
      rst_core_raw = 1'b1;
      #(short_reset_ps);
      rst_core_raw = 1'b0;
      #(40 * core_half);
    end
    $display("no assertion after 200 short core resets of %0d ps", short_reset_ps);
  endtask

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL tb_egress_fifo_reset_skew: time-out");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("per_order=%d", per_order));
    void'($value$plusargs("short_reset_ps=%d", short_reset_ps));
    void'($urandom(seed));

    #20001;
    rst_tx_req = 1'b0;
    #30001;
    rst_core_req = 1'b0;
    runs_again("power-up", 1);

    if (short_reset_ps > 0) begin
      short_resets();
      $finish;
    end

    // each kind and order, the writer faster and slower than the line by turns, the reset swept
    // across the other clock's period
    for (int i = 0; i < per_order; i++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int order = 0; order < 3; order++) begin
          int other_period, phase, length;
          write_percent = i % 2 ? $urandom_range(90, 65) : $urandom_range(35, 10);
          read_percent = $urandom_range(100, 70);
          #($urandom_range(2000000, 300000));
          other_period = 2 * (kind == CORE_ALONE ? tx_half : core_half);
          phase = 1 + (i * 3 + order) * (other_period - 2) / (3 * per_order);
          length = 3 * (kind == CORE_ALONE ? 2 * tx_half : 2 * core_half) + $urandom_range(60000);
          skewed_reset(kind, order, phase, length);
          runs_again($sformatf("reset %0d of kind %0d, order %0d", i, kind, order), kind == CORE_ALONE);
        end
      end
    end

    // drain, then the counts
    traffic = 1'b0;
    read_percent = 100;
    #(200 * 2 * core_half);
    if (level != 7'd0 || rd_valid || rd_count != 2'd0) fail("words left after the drain");
    if (credited[epoch] != read_words[epoch] || read_words[epoch] != written[epoch])
      fail($sformatf("last epoch wrote %0d, read %0d, credited %0d", written[epoch], read_words[epoch],
                     credited[epoch]));
    for (int kind = 0; kind < 2; kind++)
      for (int order = 0; order < 3; order++) begin
        string side, name;
        side = kind == CORE_ALONE ? "core" : "tx";
        name = order == PLAIN ? "plain" : order == POINTER_FIRST ? "pointer first" : "stop first";
        $display("%s side reset alone, %s: %0d of %0d", side, name, runs[kind][order], attempts[kind][order]);
        if (runs[kind][order] < MIN_RESETS) fail($sformatf("fewer than %0d resets of this kind and order", MIN_RESETS));
      end
    $display("tb_egress_fifo_reset_skew: %0d words read, %0d flush pulses", total_reads, flushes);
    if (errors != 0) $fatal(1, "FAIL tb_egress_fifo_reset_skew: %0d errors", errors);
    $display("PASS tb_egress_fifo_reset_skew");
    $finish;
  end

endmodule
