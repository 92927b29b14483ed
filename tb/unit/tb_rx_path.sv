`timescale 1ps / 1ps

// Bit-level run of the ingress path with the ECP5 models: the source sends a
// 300 MHz DDR forwarded clock and 16 lanes at 600 Mb/s, each lane with its own
// phase and a skew of 0 to 12 bits. ECLKSYNCB, CLKDIVF and the rx reset are
// wired as at the top level and driven by the monitor.
module tb_rx_path;

  localparam int  LANES = 16;
  localparam real UI    = 1666.667;
  localparam int  MAX_WORDS  = 400000;
  localparam int  MAX_EXPECT = 100000;

  localparam logic [2:0] T_SOF = 3'd1, T_DATA = 3'd2, T_CHECK = 3'd3, T_EOF = 3'd4, T_LOSS = 3'd5;

  int errors = 0;

  // core clock and resets
  logic clk_core = 1'b0;
  always #5556 clk_core = ~clk_core;

  logic board_reset = 1'b1;
  logic rst_core;
  pos_reset_sync core_reset (.clk(clk_core), .rst_in(board_reset), .rst_out(rst_core));

  // forwarded clock, gated by the source
  logic   source_on = 1'b1;
  logic   fwd_clk = 1'b0;
  longint bit_count = 0;
  event   bit_edge;

  initial begin
    realtime next;
    next = 1000.0;
    forever begin
      #(next - $realtime);
      next = next + UI;
      if (source_on) begin
        fwd_clk = ~fwd_clk;
        if (bit_count % 8 == 0 && bit_count / 8 < MAX_WORDS) word_time[bit_count / 8] = $realtime;
        bit_count++;
        -> bit_edge;
      end
    end
  end

  // gearing as at the top level
  logic clk_rx_eclk, clk_rx, rst_rx;
  logic lf_hold, rx_rst_req, eclk_stop, clkdiv_rst, clock_present;
  logic retrain = 1'b0;

  ECLKSYNCB rx_eclk_sync (.ECLKI(fwd_clk), .STOP(eclk_stop), .ECLKO(clk_rx_eclk));
  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(clk_rx_eclk), .RST(clkdiv_rst), .ALIGNWD(1'b0), .CDIVX(clk_rx));
  pos_reset_sync rx_reset (.clk(clk_rx), .rst_in(board_reset || rx_rst_req), .rst_out(rst_rx));

  logic [LANES-1:0] rx_data = '0;
  logic             lf_pop, lf_valid, trained, link_lost;
  logic [2:0]       lf_type;
  logic [127:0]     lf_word;

  pos_rx_path dut (
    .clk_rx_eclk(clk_rx_eclk),
    .clk_rx     (clk_rx),
    .rst_rx     (rst_rx),
    .gear_rst   (clkdiv_rst),
    .rx_data    (rx_data),
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .lf_hold    (lf_hold),
    .lf_pop     (lf_pop),
    .lf_valid   (lf_valid),
    .lf_type    (lf_type),
    .lf_word    (lf_word),
    .trained    (trained),
    .link_lost  (link_lost)
  );

  // registered as in the writer
  logic loss_read;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) loss_read <= 1'b0;
    else          loss_read <= lf_valid && lf_type == T_LOSS;
  end

  pos_rx_monitor monitor (
    .clk_rx       (clk_rx),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .link_lost    (link_lost),
    .loss_read    (loss_read),
    .retrain      (retrain),
    .clock_present(clock_present),
    .lf_hold      (lf_hold),
    .rx_rst_req   (rx_rst_req),
    .eclk_stop    (eclk_stop),
    .clkdiv_rst   (clkdiv_rst)
  );

  // testbench's own link crc
  logic [31:0] crc_table [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      logic [31:0] c;
      c = 32'(i) << 24;
      for (int b = 0; b < 8; b++) c = c[31] ? (c << 1) ^ 32'h04C1_1DB7 : c << 1;
      crc_table[i] = c;
    end
  end

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [127:0] w, input int octets);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < octets; k++) c = (c << 8) ^ crc_table[c[31:24] ^ w[8*k +: 8]];
    return c;
  endfunction

  // PPP FCS-16 over the address, control, protocol and payload octets
  function automatic logic [15:0] fcs16_octet(input logic [15:0] fcs, input logic [7:0] value);
    logic [15:0] c;
    c = fcs;
    for (int b = 0; b < 8; b++) c = {1'b0, c[15:1]} ^ ((c[0] ^ value[b]) ? 16'h8408 : 16'h0);
    return c;
  endfunction

  function automatic logic [127:0] put32(input logic [127:0] w, input int k, input logic [31:0] value);
    logic [127:0] r;
    r = w;
    for (int i = 0; i < 4; i++) r[8*(k+i) +: 8] = value[31-8*i -: 8];
    return r;
  endfunction

  function automatic logic [127:0] put16(input logic [127:0] w, input int k, input logic [15:0] value);
    logic [127:0] r;
    r = w;
    r[8*k +: 8]     = value[15:8];
    r[8*(k+1) +: 8] = value[7:0];
    return r;
  endfunction

  // source: IDLE by its word counter while the link is not trained, frames
  // otherwise; every frame's entries are expected in the current epoch

  logic [127:0] line_word [MAX_WORDS];
  int           words_made = 0;
  logic [130:0] expected [MAX_EXPECT];
  int           expected_word [MAX_EXPECT];
  realtime      word_time [MAX_WORDS];
  int           expect_start = 0, expect_count = 0, read_count = 0;
  bit           frames_on = 1'b0, corrupt_next = 1'b0, loss_allowed = 1'b0;
  int           error_expect = -1;
  bit           loss_seen = 1'b0;
  int           frames_made = 0;
  logic [15:0]  seq = 16'd7;
  localparam logic [7:0] FCS_HEADER [4] = '{8'hFF, 8'h03, 8'h00, 8'h21};

  function automatic void make_frame(input int length, input bit corrupt);
    logic [127:0] w;
    logic [31:0]  crc;
    logic [15:0]  fcs;
    int           data_words, since, checks;
    bit           corrupted;
    data_words = (length + 15) / 16;
    corrupted  = 1'b0;
    fcs        = 16'hFFFF;
    foreach (FCS_HEADER[i]) fcs = fcs16_octet(fcs, FCS_HEADER[i]);

    w = '0;
    w = put32(w, 0, 32'hD50F_C639);
    w = put16(w, 4, 16'(length));
    w = put16(w, 6, 16'h0021);
    w = put16(w, 8, seq);
    w = put32(w, 12, crc_word(32'hFFFF_FFFF, w, 12));
    crc = crc_word(32'hFFFF_FFFF, w, 16);
    line_word[words_made++] = w;
    expected[expect_count] = {T_SOF, w};
    expected_word[expect_count++] = words_made - 1;

    since  = 0;
    checks = 0;
    for (int d = 1; d <= data_words; d++) begin
      w = {$urandom, $urandom, $urandom, $urandom};
      if (d == data_words)
        for (int k = 0; k < 16; k++) if (16 * (d - 1) + k >= length) w[8*k +: 8] = 8'h00;
      for (int k = 0; k < 16; k++) if (16 * (d - 1) + k < length) fcs = fcs16_octet(fcs, w[8*k +: 8]);
      crc = crc_word(crc, w, 16);
      line_word[words_made++] = w;
      if (!corrupted) begin
        expected[expect_count] = {T_DATA, w};
        expected_word[expect_count++] = words_made - 1;
      end
      since++;
      if (since == 32 && d < data_words) begin
        checks++;
        since = 0;
        w = '0;
        w = put32(w, 0, 32'hE31C_9A65);
        w = put16(w, 4, seq);
        w = put16(w, 6, 16'(checks));
        w = put32(w, 8, crc);
        w = put32(w, 12, ~crc);
        if (corrupt && checks == 1) begin
          w[8 * 9 + 3] = ~w[8 * 9 + 3];
          corrupted = 1'b1;
        end
        line_word[words_made++] = w;
        if (!corrupted) begin
          expected[expect_count] = {T_CHECK, w};
          expected_word[expect_count++] = words_made - 1;
        end
      end
    end

    w = '0;
    w = put32(w, 0, 32'hB847_2DD2);
    w = put16(w, 4, seq);
    w = put16(w, 6, 16'(length));
    w = put32(w, 8, crc);
    w = put32(w, 12, ~crc);
    line_word[words_made++] = w;
    // the link FIFO holds the FCS-16 as sent in octets 0 and 1 of the EOF entry, its complement in 2 and 3
    w[31:0] = {fcs, ~fcs};
    if (!corrupted) begin
      expected[expect_count] = {T_EOF, w};
      expected_word[expect_count++] = words_made - 1;
    end
    seq++;
    frames_made++;
  endfunction

  function automatic void make_words(input longint upto);
    while (longint'(words_made) <= upto) begin
      if (frames_on && trained) begin
        if (corrupt_next) begin
          make_frame($urandom_range(2000, 600), 1'b1);
          corrupt_next = 1'b0;
          loss_allowed = 1'b1;
          error_expect = expect_count;
        end else begin
          make_frame($urandom_range(1200, 4), 1'b0);
        end
        for (int g = $urandom_range(3); g > 0; g--) begin
          line_word[words_made] = (words_made % 4 == 0) ? {16{8'h2B}} : {16{8'h35}};
          words_made++;
        end
      end else begin
        line_word[words_made] = (words_made % 4 == 0) ? {16{8'h2B}} : {16{8'h35}};
        words_made++;
      end
    end
  endfunction

  // lanes: bit n of the line leaves lane k at its own phase, n - skew[k]
  // being the bit it carries
  int          skew [LANES];
  int          phase_ps [LANES];
  longint      lane_bit [LANES];

  function automatic logic line_bit(input int k, input longint n);
    if (n < 0) return 1'b0;
    make_words(n / 8);
    return line_word[n / 8][8*k + 7 - int'(n % 8)];
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : lane
    initial begin
      forever begin
        @(bit_edge);
        lane_bit[k] = bit_count - 1;
        #(phase_ps[k]);
        rx_data[k] = line_bit(k, lane_bit[k] - skew[k]);
      end
    end
  end

  // stage times of every word, by its contents
  realtime deskew_time [logic [127:0]];
  realtime write_time [logic [127:0]];
  realtime link_time [logic [127:0]];

  always @(posedge clk_rx) begin
    if (dut.word_valid) deskew_time[dut.word] = $realtime;
    if (dut.fifo_write && dut.fifo_ready && !dut.fifo_full) write_time[dut.fifo_data[127:0]] = $realtime;
    if (dut.link_write && dut.link_ready && !dut.link_full) link_time[dut.link_data[127:0]] = $realtime;
  end

  // The FCS-16 unit takes a word in halves over two cycles, so the decoder's words must be at
  // least two cycles apart (a LOSS may follow a word at once), and its delayed writes must
  // find room in the FIFO.
  longint rx_cycle = 0, last_word_write = -10;

  always @(posedge clk_rx) begin
    rx_cycle++;
    if (dut.fifo_write && dut.fifo_ready && !dut.fifo_full && dut.fifo_data[130:128] != T_LOSS) begin
      if (rx_cycle - last_word_write < 2) begin
        $display("FAIL %t: decoder words %0d cycles apart", $time, rx_cycle - last_word_write);
        errors++;
      end
      last_word_write = rx_cycle;
    end
    if (dut.link_write && dut.link_ready && dut.link_full) begin
      $display("FAIL %t: link FIFO write while full", $time);
      errors++;
    end
  end

  // core-side reader, as the buffer writer: takes every entry shown. The budget rows are
  // the pins to the decoder's write, the CRC-16 unit and the FIFO write to the core, the first
  // with one bit of skew.
  realtime latency_min = 1.0e12, latency_max = 0.0;
  realtime stage_min [4] = '{1.0e12, 1.0e12, 1.0e12, 1.0e12};
  realtime stage_max [4] = '{0.0, 0.0, 0.0, 0.0};
  real     ingress_budget_ns = 100.0;
  real     unit_budget_ns = 14.0;
  real     fifo_budget_ns = 60.0;

  function automatic void note_stage(input int stage, input realtime value);
    if (value < stage_min[stage]) stage_min[stage] = value;
    if (value > stage_max[stage]) stage_max[stage] = value;
  endfunction

  assign lf_pop = lf_valid;

  always @(posedge clk_core) begin
    if (lf_valid) begin
      if (lf_type == T_LOSS) begin
        if (!loss_allowed) begin
          $display("FAIL %t: LOSS entry without a fault", $time);
          errors++;
        end
      end else if (expect_start + read_count >= expect_count) begin
        $display("FAIL %t: entry type %0d beyond the %0d expected", $time, lf_type, expect_count - expect_start);
        errors++;
      end else if ({lf_type, lf_word} !== expected[expect_start + read_count]) begin
        $display("FAIL %t: entry %0d is type %0d %h, expected type %0d %h", $time, read_count, lf_type,
                 lf_word, expected[expect_start + read_count][130:128], expected[expect_start + read_count][127:0]);
        errors++;
        read_count++;
      end else begin
        realtime      latency, first_bit;
        logic [127:0] sent;
        first_bit = word_time[expected_word[expect_start + read_count]];
        sent      = line_word[expected_word[expect_start + read_count]];
        latency   = $realtime - first_bit;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (deskew_time.exists(sent) && write_time.exists(sent) && link_time.exists(lf_word)) begin
          note_stage(0, deskew_time[sent] - first_bit);
          note_stage(1, write_time[sent] - first_bit);
          note_stage(2, link_time[lf_word] - write_time[sent]);
          note_stage(3, $realtime - link_time[lf_word]);
        end else begin
          $display("FAIL %t: entry %0d has no stage times", $time, read_count);
          errors++;
        end
        read_count++;
      end
    end
  end

  int drain_edges = -1;

  always @(posedge clk_core) begin
    if (!link_lost)      drain_edges = -1;
    else if (!loss_seen) drain_edges++;
    if (lf_valid && lf_type == T_LOSS && !loss_seen) begin
      loss_seen = 1'b1;
      $display("link error: LOSS word read %0d edges after the first that saw the error", drain_edges);
    end
  end

  // After a link error the reader goes on up to the decoder's LOSS word, so every entry ahead of
  // the bad word is read before the rx reset. An rx reset starts a new epoch, and what was not read
  // is flushed.
  always @(posedge rx_rst_req) begin
    if (error_expect >= 0) begin
      if (expect_start + read_count != error_expect || !loss_seen) begin
        $display("FAIL %t: link error: %0d of %0d entries ahead of the bad word read, LOSS word read %0d",
                 $time, read_count, error_expect - expect_start, loss_seen);
        errors++;
      end else begin
        $display("link error: every entry ahead of the bad word and the LOSS word read before the rx reset");
      end
      error_expect = -1;
    end
    loss_seen    = 1'b0;
    expect_start = expect_count;
    read_count   = 0;
  end

  task automatic run_traffic(input string what, input int frames);
    int first, waited;
    waited = 0;
    while (!trained && waited < 600) begin
      #1000000;
      waited++;
    end
    if (!trained) $fatal(1, "FAIL %s: link not trained after %0d us", what, waited);
    $display("%s: trained %0.1f us after the start of the sequence", what, real'(waited));
    first = frames_made;
    frames_on = 1'b1;
    wait (frames_made >= first + frames);
    frames_on = 1'b0;
    #20000000;
    if (expect_start + read_count != expect_count || !trained || link_lost) begin
      $display("FAIL %s: %0d of %0d entries read, trained %0d, lost %0d", what, read_count,
               expect_count - expect_start, trained, link_lost);
      errors++;
    end
  endtask

  int unsigned seed = 1;
  int          skew_bits = 12;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew_bits=%d", skew_bits));
    void'($value$plusargs("ingress_budget_ns=%f", ingress_budget_ns));
    void'($value$plusargs("unit_budget_ns=%f", unit_budget_ns));
    void'($value$plusargs("fifo_budget_ns=%f", fifo_budget_ns));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    for (int k = 0; k < LANES; k++) begin
      skew[k]     = (k == 3) ? skew_bits : (k == 9) ? 0 : $urandom_range(skew_bits);
      phase_ps[k] = 25 * $urandom_range(63) + 3;
    end

    #100000 board_reset = 1'b0;
    #50000;
    if ((^{lf_valid, trained, link_lost, lf_hold, rx_rst_req, eclk_stop, clkdiv_rst}) === 1'bx) begin
      $display("FAIL: unknown control output after reset");
      errors++;
    end

    run_traffic("start", 40);

    // link error inside a frame
    corrupt_next = 1'b1;
    frames_on = 1'b1;
    wait (link_lost);
    frames_on = 1'b0;
    $display("link error: link lost at %t", $time);
    wait (rx_rst_req);
    loss_allowed = 1'b0;
    run_traffic("after a link error", 20);

    // pulled clock inside a frame, back after 50 us
    frames_on = 1'b1;
    wait (frames_made >= 70);
    #(1000 * $urandom_range(3000, 500));
    source_on = 1'b0;
    $display("clock pulled at %t", $time);
    #1000000;
    if (!lf_hold || !rx_rst_req) begin
      $display("FAIL: rx not held 1 us after the clock was pulled");
      errors++;
    end
    frames_on = 1'b0;
    #49000000;
    source_on = 1'b1;
    run_traffic("after a pulled clock", 20);

    $display("tb_rx_path: %0d frames, skew 0 to %0d bits, first-word latency from the pins to the link FIFO output %0.1f to %0.1f ns",
             frames_made, skew_bits, latency_min / 1000.0, latency_max / 1000.0);
    $display("tb_rx_path: pins to the decoder %0.1f to %0.1f ns, pins to the decoder's write %0.1f to %0.1f ns, CRC-16 unit %0.1f to %0.1f ns, FIFO write to the core %0.1f to %0.1f ns",
             stage_min[0] / 1000.0, stage_max[0] / 1000.0, stage_min[1] / 1000.0, stage_max[1] / 1000.0,
             stage_min[2] / 1000.0, stage_max[2] / 1000.0, stage_min[3] / 1000.0, stage_max[3] / 1000.0);
    // each bit of skew beyond the one of the budget delays the latest lane by a bit time
    if (stage_max[1] > 1000.0 * ingress_budget_ns + (skew_bits > 1 ? (skew_bits - 1) * UI : 0.0)) begin
      $display("FAIL tb_rx_path: pins to the decoder's write %0.1f ns over the %0.1f ns budget and %0d bits of skew",
               stage_max[1] / 1000.0, ingress_budget_ns, skew_bits);
      errors++;
    end
    if (stage_max[2] > 1000.0 * unit_budget_ns) begin
      $display("FAIL tb_rx_path: CRC-16 unit %0.1f ns over the %0.1f ns budget", stage_max[2] / 1000.0,
               unit_budget_ns);
      errors++;
    end
    if (stage_max[3] > 1000.0 * fifo_budget_ns) begin
      $display("FAIL tb_rx_path: FIFO write to the core %0.1f ns over the %0.1f ns budget", stage_max[3] / 1000.0,
               fifo_budget_ns);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL tb_rx_path: %0d errors", errors);
    $display("PASS tb_rx_path");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "FAIL tb_rx_path: time-out");
  end

endmodule
