`timescale 1ns / 100fs

module tb_rx_fifo;

  parameter int DEPTH_LOG2 = 9;
  parameter int WIDTH      = 131;

  localparam int PW = DEPTH_LOG2 + 1;

  int unsigned seed = 1;
  int          run_us = 400;
  int          errors = 0;

  // clocks on whole picoseconds, reset requests half a picosecond off them
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  int   wr_half = 3333, rd_half = 5555;

  initial forever #(real'(wr_half) / 1000.0) wr_clk = ~wr_clk;
  initial forever #(real'(rd_half) / 1000.0) rd_clk = ~rd_clk;

  logic wr_rst_req = 1'b1, rd_rst_req = 1'b1;
  logic wr_rst, rd_rst;

  pos_reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst_req), .rst_out(wr_rst));
  pos_reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst_req), .rst_out(rd_rst));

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

  // writer: sequence numbers in the low 32 bits
  logic [31:0] wr_seq = '0;
  logic [31:0] first_after_reset;
  bit          accepted_since_reset = 1'b0;
  int          force_cycles = 0;
  int          full_cycles = 0;
  int          wr_busy = 90;

  assign wr_data = pattern(wr_seq);

  // A side stops at once on its own reset and within three of its cycles on the other side's
  // (Resets), so its ready flag must be low from the fourth edge of its clock in such a reset on.
  int wr_edges_in_rd_reset = 0, rd_edges_in_wr_reset = 0;

  always @(posedge wr_clk) begin
    wr_edges_in_rd_reset = rd_rst ? wr_edges_in_rd_reset + 1 : 0;
    if (wr_rst && wr_ready) begin
      $display("FAIL %t: write side ready during its reset", $time);
      errors++;
    end
    if (wr_edges_in_rd_reset > 3 && wr_ready) begin
      $display("FAIL %t: write side ready %0d cycles into a read-side reset", $time, wr_edges_in_rd_reset);
      errors++;
    end
    if (wr_full) full_cycles++;
    if (wr_en && wr_ready && !wr_full) begin
      if (!accepted_since_reset) first_after_reset = wr_seq;
      accepted_since_reset = 1'b1;
      wr_seq <= wr_seq + 1'b1;
    end
    if (wr_ready && PW'(wr_ptr - wr_rd_ptr) > PW'(1 << DEPTH_LOG2)) begin
      $display("FAIL %t: write side occupancy %0d", $time, PW'(wr_ptr - wr_rd_ptr));
      errors++;
    end
    wr_en <= ($urandom_range(99) < wr_busy) || force_cycles > 0;
  end

  // reader: every word read is the one after the last, or after a reset the
  // first one written since
  logic [31:0] last_read;
  bit          reset_since_read = 1'b1;
  int          reads = 0, reads_since_reset = 0;
  int          rd_busy = 90;

  always @(posedge rd_clk) begin
    rd_edges_in_wr_reset = wr_rst ? rd_edges_in_wr_reset + 1 : 0;
    if (rd_rst && (rd_valid || rd_ready)) begin
      $display("FAIL %t: read side active during its reset", $time);
      errors++;
    end
    if (rd_edges_in_wr_reset > 3 && (rd_valid || rd_ready)) begin
      $display("FAIL %t: read side active %0d cycles into a write-side reset", $time, rd_edges_in_wr_reset);
      errors++;
    end
    if (rd_valid && rd_en) begin
      logic [31:0] seq;
      seq = rd_data[31:0];
      if (rd_data !== pattern(seq)) begin
        $display("FAIL %t: word %0d damaged", $time, seq);
        errors++;
      end
      if (reset_since_read) begin
        if (!accepted_since_reset || seq != first_after_reset) begin
          $display("FAIL %t: first word after a reset is %0d, expected %0d (written since: %0d)",
                   $time, seq, first_after_reset, accepted_since_reset);
          errors++;
        end
      end else if (seq != last_read + 1) begin
        $display("FAIL %t: word %0d follows %0d (replayed or reordered)", $time, seq, last_read);
        errors++;
      end
      reset_since_read = 1'b0;
      last_read = seq;
      reads++;
      reads_since_reset++;
    end
    if (rd_ready && PW'(rd_wr_ptr - rd_ptr) > PW'(1 << DEPTH_LOG2)) begin
      $display("FAIL %t: read side occupancy %0d", $time, PW'(rd_wr_ptr - rd_ptr));
      errors++;
    end
    rd_en <= ($urandom_range(99) < rd_busy) || force_cycles > 0;
  end

  // Every reset flushes the fifo as a whole. Each side stops when its ready flag falls: words
  // accepted before the write side stopped and not read before the read side stopped are lost,
  // and the read side may still read words in order until it stops.
  always @(negedge wr_ready) accepted_since_reset = 1'b0;

  always @(negedge rd_ready) begin
    reset_since_read  = 1'b1;
    reads_since_reset = 0;
  end

  initial begin
    #1.0;
    #(real'(run_us) * 1000.0 + 100000.0);
    $fatal(1, "FAIL tb_rx_fifo: time-out");
  end

  int resets_wr = 0, resets_rd = 0, resets_both = 0;

  // a reset of one side alone lasts three periods of the slowest clock, 42 ns, so that the other
  // side sees it (Resets); a reset of both may be of any length
  localparam int ONE_SIDED_PS = 42000;

  task automatic pulse_reset(input int side, input int length_ps);
    if (side != 2 && length_ps < ONE_SIDED_PS) length_ps = ONE_SIDED_PS;
    if (side != 1) wr_rst_req = 1'b1;
    if (side != 0) rd_rst_req = 1'b1;
    #(real'(length_ps) / 1000.0);
    wr_rst_req = 1'b0;
    rd_rst_req = 1'b0;
    force_cycles = 6;
  endtask

  always @(posedge wr_clk) if (force_cycles > 0) force_cycles <= force_cycles - 1;

  // clock drift
  initial begin
    forever begin
      #97.0005;
      wr_half = wr_half + $urandom_range(6) - 3;
      rd_half = rd_half + $urandom_range(6) - 3;
      if (wr_half < 2600) wr_half = 2600;
      if (wr_half > 7000) wr_half = 7000;
      if (rd_half < 2600) rd_half = 2600;
      if (rd_half > 7000) rd_half = 7000;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 14);

    #20.0005;
    wr_rst_req = 1'b0;
    rd_rst_req = 1'b0;
    #100.0;
    if ((^{wr_ready, wr_full, rd_valid, rd_ready, wr_ptr, wr_rd_ptr, rd_ptr, rd_wr_ptr}) === 1'bx) begin
      $display("FAIL: unknown control output after reset: %b %b %b %b %b %b %b %b", wr_ready, wr_full, rd_valid, rd_ready, wr_ptr, wr_rd_ptr, rd_ptr, rd_wr_ptr);
      errors++;
    end

    // the review's case: write pointer at 300 when the write side alone resets
    wr_busy = 100;
    rd_busy = 0;
    wait (wr_seq >= ((1 << DEPTH_LOG2) > 200 ? 200 : (1 << DEPTH_LOG2) - 2));
    rd_busy = 100;
    wait (wr_seq >= 300 && reads >= 150);
    @(posedge wr_clk);
    #0.0005;
    pulse_reset(0, 20000);
    #2000.0;

    // fill to full with the reader stopped, then drain
    rd_busy = 0;
    wait (full_cycles > 20);
    rd_busy = 100;
    #2000.0;

    // long random run: each side alone, both, short and long pulses, swapped rates
    while ($realtime < real'(run_us) * 1000.0) begin
      int side, length_ps;
      wr_busy = $urandom_range(100, 30);
      rd_busy = $urandom_range(100, 30);
      #(real'($urandom_range(3000, 200)));
      @(posedge wr_clk);
      #0.0005;
      side = $urandom_range(2);
      length_ps = ($urandom_range(3) == 0) ? $urandom_range(3000, 200) : $urandom_range(300000, 3000);
      case (side)
        0: resets_wr++;
        1: resets_rd++;
        default: resets_both++;
      endcase
      pulse_reset(side, length_ps);
      if ($urandom_range(3) == 0) begin
        int tmp;
        tmp = wr_half;
        wr_half = rd_half;
        rd_half = tmp;
      end
    end

    // drain and check the fifo still runs
    wr_busy = 100;
    rd_busy = 100;
    #3000.0;
    if (reads_since_reset < 50) begin
      $display("FAIL: only %0d words after the last reset", reads_since_reset);
      errors++;
    end
    if (full_cycles == 0) begin
      $display("FAIL: the fifo was never full");
      errors++;
    end
    if (resets_wr < 5 || resets_rd < 5 || resets_both < 5) begin
      $display("FAIL: too few resets (write %0d, read %0d, both %0d)", resets_wr, resets_rd, resets_both);
      errors++;
    end

    $display("tb_rx_fifo depth 2^%0d width %0d: %0d words read, %0d write-side, %0d read-side and %0d joint resets, full for %0d write cycles",
             DEPTH_LOG2, WIDTH, reads, resets_wr, resets_rd, resets_both, full_cycles);
    if (errors != 0) $fatal(1, "FAIL tb_rx_fifo: %0d errors", errors);
    $display("PASS tb_rx_fifo");
    $finish;
  end

endmodule
