`timescale 1ps / 1ps

module tb_fifo_reset_skew;

  parameter int DEPTH_LOG2 = 9;
  parameter int WIDTH      = 131;

  localparam int PW = DEPTH_LOG2 + 1;

  // reset kinds and the order in which the other side sees the pointer jump and its own stop
  localparam int WRITE_ALONE = 0, READ_ALONE = 1;
  localparam int PLAIN = 0, POINTER_FIRST = 1, STOP_FIRST = 2;
  localparam int MIN_RESETS = 20;

  int unsigned seed = 1;
  int          per_order = 40;
  int          short_reset_ps = 0;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // clocks
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  int   wr_half = 3333, rd_half = 5555;

  initial forever #(wr_half) wr_clk = ~wr_clk;
  initial forever #(rd_half) rd_clk = ~rd_clk;

  // resets, through the project's synchronizer or raw for the checker test
  logic wr_rst_req = 1'b1, rd_rst_req = 1'b1;
  logic wr_rst_synced, rd_rst_synced;
  logic wr_rst_raw = 1'b0, rd_rst_raw = 1'b0;
  logic wr_rst, rd_rst;

  pos_reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst_req), .rst_out(wr_rst_synced));
  pos_reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst_req), .rst_out(rd_rst_synced));

  assign wr_rst = wr_rst_synced || wr_rst_raw;
  assign rd_rst = rd_rst_synced || rd_rst_raw;

  logic             wr_en = 1'b0, rd_en = 1'b0;
  logic [WIDTH-1:0] wr_data, rd_data;
  logic             wr_ready, wr_full, rd_valid, rd_ready;
  logic [PW-1:0]    wr_ptr, wr_rd_ptr, rd_ptr, rd_wr_ptr;

  pos_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  function automatic logic [WIDTH-1:0] pattern(input logic [31:0] seq);
    logic [191:0] wide;
    wide = {seq ^ 32'h5A3C_96E1, seq * 32'd2654435761, ~seq, seq + 32'd12345, seq ^ 32'hFFFF_0000, seq};
    return wide[WIDTH-1:0];
  endfunction

  // writer, sequence numbers in the low 32 bits
  logic [31:0] wr_seq = '0;
  logic [31:0] first_after_stop;
  bit          accepted_since_stop = 1'b0;
  int          wr_busy = 80;
  int          writes_since_stop = 0;

  assign wr_data = pattern(wr_seq);

  always @(posedge wr_clk) begin
    if (wr_en && wr_ready && !wr_full) begin
      if (!accepted_since_stop) first_after_stop = wr_seq;
      accepted_since_stop = 1'b1;
      writes_since_stop++;
      wr_seq <= wr_seq + 1'b1;
    end
    wr_en <= $urandom_range(99) < wr_busy;
  end

  // reader
  logic [31:0] last_read;
  bit          fresh = 1'b1;
  int          rd_busy = 80;
  int          reads = 0, reads_since_stop = 0;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_en) begin
      logic [31:0] seq;
      seq = rd_data[31:0];
      if (rd_data !== pattern(seq)) begin
        fail($sformatf("word %0d damaged", seq));
      end else if (fresh) begin
        if (!accepted_since_stop || seq != first_after_stop)
          fail($sformatf("first word after the read side's stop is %0d, first written since the write side's stop %0d (any: %0d)",
                         seq, first_after_stop, accepted_since_stop));
      end else if (seq != last_read + 1) begin
        fail($sformatf("word %0d follows %0d", seq, last_read));
      end
      fresh = 1'b0;
      last_read = seq;
      reads++;
      reads_since_stop++;
    end
    rd_en <= $urandom_range(99) < rd_busy;
  end

  // A word accepted on the edge at which the stop rises is lost with the others, because the
  // stop clears the pointer that counted it. These blocks run after that edge's writes and reads.
  always @(posedge dut.wr_stop) begin
    accepted_since_stop = 1'b0;
    writes_since_stop   = 0;
  end

  always @(posedge dut.rd_stop) begin
    fresh            = 1'b1;
    reads_since_stop = 0;
  end

  // outputs quiet while a side is stopped, and the stop within three cycles of the other reset
  int wr_edges_in_rd_reset = 0, rd_edges_in_wr_reset = 0;

  always @(negedge wr_clk) begin
    if (dut.wr_stop && (wr_ready || wr_full || wr_ptr != '0 || wr_rd_ptr != '0))
      fail($sformatf("write side not quiet in its stop: ready %0d full %0d ptr %0d rd_ptr %0d",
                     wr_ready, wr_full, wr_ptr, wr_rd_ptr));
  end

  always @(negedge rd_clk) begin
    if (dut.rd_stop && (rd_valid || rd_ready || rd_ptr != '0 || rd_wr_ptr != '0))
      fail($sformatf("read side not quiet in its stop: valid %0d ready %0d ptr %0d wr_ptr %0d",
                     rd_valid, rd_ready, rd_ptr, rd_wr_ptr));
  end

  always @(posedge wr_clk) begin
    wr_edges_in_rd_reset = rd_rst ? wr_edges_in_rd_reset + 1 : 0;
    if (wr_edges_in_rd_reset > 3 && wr_ready)
      fail($sformatf("write side ready %0d cycles into a read-side reset", wr_edges_in_rd_reset));
  end

  always @(posedge rd_clk) begin
    rd_edges_in_wr_reset = wr_rst ? rd_edges_in_wr_reset + 1 : 0;
    if (rd_edges_in_wr_reset > 3 && (rd_valid || rd_ready))
      fail($sformatf("read side active %0d cycles into a write-side reset", rd_edges_in_wr_reset));
  end

  // Zero-delay simulation resolves the other side's reset and pointer synchronizers on the same
  // edge, while in the device either first flip-flop can take its change one edge late. For the
  // pointer-first order the first flip-flop of the reset synchronizer is forced to 0 over the
  // first edge after the reset, so the stop rises one edge after the pointer shows zero. For the
  // stop-first order the first flip-flop of the pointer synchronizer keeps its old pointer
  // instead. A released variable keeps the forced value until its next assignment, so the force
  // lasts exactly one edge.
  logic [PW-1:0] held_pointer;
  int            runs [2][3];
  int            attempts [2][3];

  task automatic skewed_reset(input int kind, input int order, input int phase_ps, input int length_ps);
    bit other_edge_pointer, other_edge_stop;
    bit pointer_before, stop_at_jump, stop_next;

    // a pointer already at zero would show no jump
    for (int n = 0; n < 1000; n++) begin
      if (kind == WRITE_ALONE) @(posedge rd_clk);
      else                     @(posedge wr_clk);
      if ((kind == WRITE_ALONE ? dut.rd_wr_gray : dut.wr_rd_gray) != '0) break;
    end
    #(phase_ps);
    attempts[kind][order]++;

    if (kind == WRITE_ALONE) begin
      pointer_before = dut.rd_wr_gray != '0;
      wr_rst_req = 1'b1;
      held_pointer = dut.wr_to_rd.meta;
      if (order == POINTER_FIRST) force dut.rd_reset_sync.meta = 1'b0;
      if (order == STOP_FIRST)    force dut.wr_to_rd.meta = held_pointer;
      @(posedge rd_clk);
      #1;
      release dut.rd_reset_sync.meta;
      release dut.wr_to_rd.meta;
      other_edge_pointer = dut.wr_to_rd.meta != '0;
      @(posedge rd_clk);
      #1;
      stop_at_jump = dut.rd_stop;
      other_edge_stop = dut.rd_wr_gray == '0;
      @(posedge rd_clk);
      #1;
      stop_next = dut.rd_stop;
    end else begin
      pointer_before = dut.wr_rd_gray != '0;
      rd_rst_req = 1'b1;
      held_pointer = dut.rd_to_wr.meta;
      if (order == POINTER_FIRST) force dut.wr_reset_sync.meta = 1'b0;
      if (order == STOP_FIRST)    force dut.rd_to_wr.meta = held_pointer;
      @(posedge wr_clk);
      #1;
      release dut.wr_reset_sync.meta;
      release dut.rd_to_wr.meta;
      other_edge_pointer = dut.rd_to_wr.meta != '0;
      @(posedge wr_clk);
      #1;
      stop_at_jump = dut.wr_stop;
      other_edge_stop = dut.wr_rd_gray == '0;
      @(posedge wr_clk);
      #1;
      stop_next = dut.wr_stop;
    end

    // count the order only where it took place with a pointer that was not zero already
    if (pointer_before) begin
      case (order)
        PLAIN:         if (stop_at_jump && other_edge_stop) runs[kind][order]++;
        POINTER_FIRST: if (!stop_at_jump && other_edge_stop && stop_next) runs[kind][order]++;
        STOP_FIRST:    if (stop_at_jump && other_edge_pointer) runs[kind][order]++;
      endcase
    end

    #(length_ps);
    wr_rst_req = 1'b0;
    rd_rst_req = 1'b0;
  endtask

  // the fifo must carry words again after every reset
  task automatic runs_again(input string where);
    int limit;
    limit = 0;
    while ((dut.wr_stop || dut.rd_stop || reads_since_stop < 20 || writes_since_stop < 20) && limit < 4000) begin
      @(posedge rd_clk);
      limit++;
    end
    if (limit >= 4000)
      fail($sformatf("%s: fifo not running after the reset (%0d written, %0d read)", where, writes_since_stop,
                     reads_since_stop));
  endtask

  // a one-sided reset shorter than a period of the other clock, for the test of the assertion
  task automatic short_resets();
    for (int i = 0; i < 200; i++) begin
      @(posedge rd_clk);
      #(1 + (i * 997) % (2 * rd_half - 2));
      wr_rst_raw = 1'b1;
      #(short_reset_ps);
      wr_rst_raw = 1'b0;
      #(20 * rd_half);
    end
    $display("no assertion after 200 short write-side resets of %0d ps", short_reset_ps);
  endtask

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL tb_fifo_reset_skew: time-out");
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("per_order=%d", per_order));
    void'($value$plusargs("short_reset_ps=%d", short_reset_ps));
    void'($urandom(seed));

    #20001;
    wr_rst_req = 1'b0;
    rd_rst_req = 1'b0;
    runs_again("power-up");

    if (short_reset_ps > 0) begin
      rd_half = 20000;
      short_resets();
      $finish;
    end

    // each kind, order and rate direction, the reset swept across the other clock's period
    for (int i = 0; i < per_order; i++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int order = 0; order < 3; order++) begin
          int other_period, phase, length;
          wr_half = i % 2 ? 5555 : 3333;
          rd_half = i % 2 ? 3333 : 5555;
          wr_busy = $urandom_range(100, 40);
          rd_busy = $urandom_range(100, 40);
          #($urandom_range(2000000, 300000));
          other_period = 2 * (kind == WRITE_ALONE ? rd_half : wr_half);
          phase = 1 + (i * 3 + order) * (other_period - 2) / (3 * per_order);
          length = 3 * other_period + $urandom_range(60000);
          skewed_reset(kind, order, phase, length);
          runs_again($sformatf("reset %0d of kind %0d, order %0d", i, kind, order));
        end
      end
    end

    // drain, then the counts
    wr_busy = 0;
    rd_busy = 100;
    #(200 * 2 * rd_half);
    if (rd_valid || dut.rd_wr_gray != dut.rd_gray) fail("words left after the drain");
    for (int kind = 0; kind < 2; kind++)
      for (int order = 0; order < 3; order++) begin
        string side, name;
        side = kind == WRITE_ALONE ? "write" : "read";
        name = order == PLAIN ? "plain" : order == POINTER_FIRST ? "pointer first" : "stop first";
        $display("%s side reset alone, %s: %0d of %0d", side, name, runs[kind][order], attempts[kind][order]);
        if (runs[kind][order] < MIN_RESETS) fail($sformatf("fewer than %0d resets of this kind and order", MIN_RESETS));
      end
    $display("tb_fifo_reset_skew depth 2^%0d width %0d: %0d words read", DEPTH_LOG2, WIDTH, reads);
    if (errors != 0) $fatal(1, "FAIL tb_fifo_reset_skew: %0d errors", errors);
    $display("PASS tb_fifo_reset_skew");
    $finish;
  end

endmodule
