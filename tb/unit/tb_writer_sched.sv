`timescale 1ns / 1ps

module tb_writer_sched;
  import pos_pkg::*;

  localparam int READ_LATENCY = 6;
  localparam int PIPE_DELAY   = 20;
  localparam int PAD_DELAY    = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.555 clk = ~clk;

  // link FIFO read side
  logic         lf_valid = 1'b0;
  logic [2:0]   lf_type  = '0;
  logic [127:0] lf_word  = '0;
  logic         lf_pop;
  logic         trained = 1'b1;
  logic         hold    = 1'b0;
  logic [13:0]  stop_words    = 14'(STOP_DEFAULT);
  logic [13:0]  release_words = 14'(RELEASE_DEFAULT);
  logic         stop_force    = 1'b0;
  logic         fcs16         = 1'b0;

  // buffer write port and the direct path used by the length test
  logic         w_we, buf_we;
  logic [13:0]  w_waddr, buf_waddr;
  logic [143:0] w_wdata, buf_wdata;
  logic         direct = 1'b0;
  logic         d_we = 1'b0;
  logic [13:0]  d_waddr = '0;
  logic [143:0] d_wdata = '0;
  logic [14:0]  d_wr_ptr = '0;
  logic [15:0]  d_closed = '0;

  logic [14:0]  w_wr_ptr, wr_ptr, rd_ptr;
  logic [15:0]  w_closed, closed_count;
  logic         w_cut, cut;
  logic [15:0]  cut_frame;
  logic         sched_starved, stop;
  logic [13:0]  fill;
  logic         ev_frame_stored, ev_seq_error, ev_crc_error, ev_abort_closed, ev_overflow_drop;

  logic         rd_en;
  logic [13:0]  rd_addr;
  logic [143:0] rd_data;

  logic [9:0]   lead_words = 10'(LEAD_DEFAULT);
  logic [6:0]   fifo_rd_ptr = '0;
  logic         refund_valid = 1'b0;
  logic [4:0]   refund = '0;
  logic         charge_valid = 1'b0;
  logic [3:0]   charge = '0;
  logic         tx_stopped = 1'b0;
  logic         pipe_empty;
  logic         pipe_clear, tx_ready_for_fifo;
  logic         out_valid;
  core_word_t   out_word;
  logic [1:0]   ev_frame_sent, ev_abort_sent, ev_length_error;
  logic         ev_discard;

  assign buf_we       = direct ? d_we : w_we;
  assign buf_waddr    = direct ? d_waddr : w_waddr;
  assign buf_wdata    = direct ? d_wdata : w_wdata;
  assign wr_ptr       = direct ? d_wr_ptr : w_wr_ptr;
  assign closed_count = direct ? d_closed : w_closed;
  assign cut          = direct ? 1'b0 : w_cut;

  pos_writer u_writer (
    .clk, .rst,
    .lf_valid, .lf_type, .lf_word, .lf_pop,
    .trained, .hold, .stop_words, .release_words, .stop_force, .fcs16,
    .buf_we(w_we), .buf_waddr(w_waddr), .buf_wdata(w_wdata),
    .wr_ptr(w_wr_ptr), .closed_count(w_closed), .cut(w_cut), .cut_frame, .rd_ptr, .sched_starved,
    .stop, .fill,
    .ev_frame_stored, .ev_seq_error, .ev_crc_error, .ev_abort_closed, .ev_overflow_drop
  );

  pos_buffer #(.READ_LATENCY(READ_LATENCY)) u_buffer (
    .clk, .rst,
    .buf_we, .buf_waddr, .buf_wdata,
    .rd_en, .rd_addr, .rd_data
  );

  pos_scheduler #(.READ_LATENCY(READ_LATENCY)) u_sched (
    .clk, .rst,
    .rd_en, .rd_addr, .rd_data,
    .wr_ptr, .closed_count, .cut, .cut_frame, .rd_ptr, .sched_starved, .line_near(),
    .lead_words,
    .fifo_rd_ptr, .refund_valid, .refund, .charge_valid, .charge,
    .tx_stopped, .pipe_empty, .pipe_clear, .tx_ready_for_fifo,
    .out_valid, .out_word,
    .ev_frame_sent, .ev_abort_sent, .ev_length_error, .ev_discard
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endtask

  // link CRC, bit by bit
  function automatic logic [31:0] crc_octet(input logic [31:0] crc, input logic [7:0] value);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = crc;
    for (int b = 7; b >= 0; b--) begin
      if (c[31] ^ value[b])
        c = (c << 1) ^ 32'h04C11DB7;
      else
        c = c << 1;
    end
    return c;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [127:0] word);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < 16; k++)
      c = crc_octet(c, word[8*k +: 8]);
    return c;
  endfunction

  function automatic logic [127:0] put16(input logic [127:0] word, input int at, input logic [15:0] value);
    logic [127:0] w;
    w = word;
    w[8*at +: 8]     = value[15:8];
    w[8*(at+1) +: 8] = value[7:0];
    return w;
  endfunction

  function automatic logic [127:0] put32(input logic [127:0] word, input int at, input logic [31:0] value);
    return put16(put16(word, at, value[31:16]), at + 2, value[15:0]);
  endfunction

  // source items: link entries and IDLE slots
  typedef struct packed {
    logic         idle;
    logic [2:0]   kind;
    logic [127:0] word;
  } item_t;

  item_t        items[$];
  item_t        link_fifo[$];
  int           link_num = 5, link_den = 6, link_acc = 0;
  logic         source_hold = 1'b0;

  // expected frames
  typedef struct {
    logic [15:0] proto;
    int          offset;
    int          length;
    bit          may_good;
    bit          may_abort;
    bit          may_absent;
    int          id;
  } expect_t;

  expect_t      expected[$];
  logic [7:0]   payload_store[$];
  int           frame_id = 0;
  logic [15:0]  next_seq = 16'h1234;

  localparam int F_BAD_EOF   = 1;
  localparam int F_BAD_CHECK = 2;
  localparam int F_SEQ_JUMP  = 4;

  task automatic add_idle(input int n);
    item_t it;
    it = '0;
    it.idle = 1'b1;
    repeat (n) items.push_back(it);
  endtask

  task automatic add_entry(input logic [2:0] kind, input logic [127:0] word);
    item_t it;
    it.idle = 1'b0;
    it.kind = kind;
    it.word = word;
    items.push_back(it);
  endtask

  // link words of one frame: SOF, DATA with a CHECK after every 32nd DATA word, EOF
  function automatic void link_words(input logic [15:0] proto, input logic [7:0] payload[$],
                                     input logic [15:0] seq, input int flags, output item_t out[$]);
    /*verilator no_inline_task*/
    logic [127:0] w;
    logic [31:0]  crc;
    int           length, words, checks;

    out    = {};
    length = payload.size();
    words  = (length + 15) / 16;

    w = '0;
    w = put32(w, 0, SIG_SOF);
    w = put16(w, 4, 16'(length));
    w = put16(w, 6, proto);
    w = put16(w, 8, seq);
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < 12; k++)
      crc = crc_octet(crc, w[8*k +: 8]);
    w = put32(w, 12, crc);
    out.push_back({1'b0, LINK_SOF, w});
    crc = crc_word(32'hFFFFFFFF, w);

    checks = 0;
    for (int d = 0; d < words; d++) begin
      w = '0;
      for (int k = 0; k < 16; k++)
        if (16 * d + k < length)
          w[8*k +: 8] = payload[16 * d + k];
      out.push_back({1'b0, LINK_DATA, w});
      crc = crc_word(crc, w);
      if ((d + 1) % 32 == 0 && d + 1 < words) begin
        checks++;
        w = '0;
        w = put32(w, 0, SIG_CHECK);
        w = put16(w, 4, seq);
        w = put16(w, 6, 16'(checks));
        w = put32(w, 8, (checks == 1 && (flags & F_BAD_CHECK) != 0) ? crc ^ 32'h10 : crc);
        w = put32(w, 12, ~crc);
        out.push_back({1'b0, LINK_CHECK, w});
      end
    end

    w = '0;
    w = put32(w, 0, SIG_EOF);
    w = put16(w, 4, seq);
    w = put16(w, 6, 16'(length));
    w = put32(w, 8, (flags & F_BAD_EOF) != 0 ? crc ^ 32'h00010000 : crc);
    w = put32(w, 12, (flags & F_BAD_EOF) != 0 ? ~(crc ^ 32'h00010000) : ~crc);
    out.push_back({1'b0, LINK_EOF, w});
  endfunction

  task automatic add_frame(input logic [15:0] proto, input logic [7:0] payload[$], input int flags,
                           input int gap, input bit may_good, input bit may_abort,
                           input bit may_absent);
    item_t   words[$];
    expect_t e;

    if (flags & F_SEQ_JUMP)
      next_seq = next_seq + 16'd7;
    link_words(proto, payload, next_seq, flags, words);
    next_seq = next_seq + 16'd1;
    foreach (words[k])
      items.push_back(words[k]);
    add_idle(gap);

    e.proto      = proto;
    e.offset     = payload_store.size();
    e.length     = payload.size();
    e.may_good   = may_good;
    e.may_abort  = may_abort;
    e.may_absent = may_absent;
    e.id         = frame_id;
    frame_id++;
    expected.push_back(e);
    foreach (payload[k])
      payload_store.push_back(payload[k]);
  endtask

  // a frame whose payload starts with its own number, so no two frames look alike
  function automatic void make_payload(output logic [7:0] p[$], input int length, input int fill_mode);
    p = {};
    for (int k = 0; k < length; k++) begin
      if (k < 4)
        p.push_back(8'(frame_id >> (8 * (3 - k))));
      else if (fill_mode == 1)
        p.push_back(8'h7E);
      else if (fill_mode == 2)
        p.push_back(8'(k));
      else
        p.push_back(8'($urandom_range(0, 255)));
    end
  endfunction

  task automatic add_good(input int length, input int fill_mode, input int gap);
    logic [7:0] p[$];
    make_payload(p, length, fill_mode);
    add_frame(16'(16'h0021 + 2 * (frame_id % 5)), p, 0, gap, 1, 0, 0);
  endtask

  // The core stops reading after a LOSS word, so entries behind one are shown only after a
  // pause, and stand for the frames after retraining.
  int loss_pause_cycles = 2;
  int loss_pause;

  // source: one link word per 1.2 core cycles unless slowed
  always @(negedge clk) begin
    if (lf_valid) begin
      if (link_fifo[0].kind == LINK_LOSS)
        loss_pause = loss_pause_cycles;
      void'(link_fifo.pop_front());
    end else if (loss_pause > 0) begin
      loss_pause--;
    end
    link_acc = link_acc + link_num;
    if (link_acc >= link_den) begin
      link_acc = link_acc - link_den;
      if (items.size() > 0 && !source_hold) begin
        item_t it;
        it = items.pop_front();
        if (!it.idle)
          link_fifo.push_back(it);
      end
    end
    // reading stops on hold, and the rx reset that drops trained then empties the FIFO
    if (hold && !trained)
      link_fifo = {};
    lf_valid = link_fifo.size() > 0 && !hold && loss_pause == 0;
    if (lf_valid) begin
      lf_type = link_fifo[0].kind;
      lf_word = link_fifo[0].word;
    end
  end

  // entries taken by type while trained is low
  int taken_untrained[8];

  always @(posedge clk) begin
    if (!rst && lf_valid && !lf_pop)
      fail("writer did not take a link FIFO entry");
    if (!rst && lf_valid && !trained)
      taken_untrained[lf_type]++;
  end

  // egress model: pipeline delay, packer ring, FIFO read every 1.2 cycles
  typedef struct packed {
    int due;
    int octets;
    int refund;
  } flight_t;

  flight_t      flight[$];
  int           ring = 0, fifo_count = 0, egress_acc = 0;
  logic [6:0]   fifo_ptr = '0, fifo_ptr_d1 = '0;
  bit           egress_run = 1'b1;
  int           credit_model = 0, backlog_model = 0;
  int           prev_refund = 0, prev_charge = 0, return_prev = 0, return_last = 0;
  bit           credit_check = 1'b1, credit_reset = 1'b0;
  int           starve_events = 0, starve_window = 0;
  int           words_issued = 0, issue_window_cycles = 0, issue_window_words = 0;
  bit           measure = 1'b0;
  int           max_fifo = 0;

  function automatic int buffer_fill();
    int d;
    d = int'(w_wr_ptr[13:0]) - int'(rd_ptr[13:0]);
    if (w_wr_ptr[14] != rd_ptr[14])
      d = d + BUF_WORDS;
    return d;
  endfunction

  // a frame whole in the buffer before its first word must get its words back to back, so each
  // idle cycle inside it is kept with the credit the scheduler saw and checked against the next word
  typedef struct packed {
    int cycle;
    int credit;
    int backlog;
  } idle_t;

  int           mark_cycle[$];
  logic [15:0]  closed_last = '0;
  int           run_starts = 0;
  bit           run_open = 0, run_checked = 0;
  int           run_first = 0, run_words = 0;
  idle_t        run_idle[$];
  int           checked_frames = 0, checked_words = 0, credit_holds = 0, issue_gaps = 0;
  int           plant_gap = 0;
  string        run_trace;
  bit           trace_frames = 0;
  int           trace_max_span = 0;

  // closing write of every frame, in the order of the marks
  task automatic note_marks();
    for (logic [15:0] m = closed_last; m != closed_count; m++)
      mark_cycle.push_back(cycle);
    closed_last = closed_count;
  endtask

  task automatic check_issue_gaps(input int r, input int credit_seen);
    bit excused;
    if (!credit_check || tx_stopped || u_sched.tx_state != 6'b000001) begin
      run_open = 0;
      run_idle = {};
      // a word issued just before a halt still starts its frame, so the count of starts
      // keeps pace with the marks
      if (out_valid)
        for (int k = 0; k < 16; k++)
          if (out_word[k].valid && out_word[k].start && !out_word[k].last)
            run_starts++;
      return;
    end
    if (!out_valid) begin
      if (run_open && run_checked)
        run_idle.push_back('{cycle, credit_seen, backlog_model});
      return;
    end
    if (run_open && run_checked) begin
      foreach (run_idle[i]) begin
        // the planted fault ignores the window, so gaps held by credit are reported too
        excused = (plant_gap == 0 && run_idle[i].credit + r > CREDIT_WINDOW)
                  || run_idle[i].backlog + r > BACKLOG_LIMIT;
        if (excused) begin
          credit_holds++;
        end else begin
          issue_gaps++;
          fail($sformatf("gap in a frame whole in the buffer: no word at cycle %0d, next word (r=%0d) at %0d, C=%0d B=%0d",
                         run_idle[i].cycle, r, cycle, run_idle[i].credit, run_idle[i].backlog));
        end
      end
      checked_words++;
      run_words++;
      run_trace = {run_trace, $sformatf(" +%0d", cycle - run_first)};
      if (cycle - run_first > trace_max_span)
        trace_max_span = cycle - run_first;
    end
    run_idle = {};
    for (int k = 0; k < 16; k++) begin
      if (out_word[k].valid && out_word[k].start && !out_word[k].last) begin
        // whole when its closing write was at least 4 cycles earlier, the time closed_count
        // takes to reach the issue decision
        run_checked = mark_cycle.size() > run_starts && mark_cycle[run_starts] <= cycle - 4;
        if (run_checked) begin
          checked_frames++;
          run_first = cycle;
          run_words = 1;
          run_trace = $sformatf("closed at %0d, first word %0d cycles later, words at +0",
                                mark_cycle[run_starts], cycle - mark_cycle[run_starts]);
        end
        run_starts++;
        run_open = 1;
      end
      if (out_word[k].last) begin
        if (run_open && run_checked && trace_frames)
          $display("issue of frame %0d (%0d words): %s", run_starts - 1, run_words, run_trace);
        run_open = 0;
      end
    end
  endtask

  function automatic int reserve_of(input core_word_t w, output int ends, output int refund_octets);
    int r;
    r = 0;
    ends = 0;
    refund_octets = 0;
    for (int k = 0; k < 16; k++) begin
      // the abort word's end, marked by start and last together, has no octet of its own
      if (w[k].valid && !(w[k].start && w[k].last)) begin
        r++;
        if (w[k].data == 8'h7E || w[k].data == 8'h7D)
          r++;
      end
      if (w[k].valid && w[k].last) begin
        r += 9;
        ends++;
        refund_octets += w[k].abort ? 6 : 4;
      end
    end
    return r;
  endfunction

  assign pipe_empty = flight.size() == 0;

  always @(negedge clk) begin
    int r, ends, ret, pushed, reads;
    bit arrived;
    cycle++;

    // credit rules for the word issued in the last cycle
    reads = int'(7'(fifo_rd_ptr - fifo_ptr_d1));
    r = 0;
    note_marks();
    if (out_valid)
      r = reserve_of(out_word, ends, ret);
    check_issue_gaps(r, credit_model - return_last);
    if (out_valid) begin
      words_issued++;
      // the scheduler counts returns a cycle after they reach its counter
      if (credit_check && credit_model - return_last + r > CREDIT_WINDOW)
        fail($sformatf("credit window broken: C=%0d r=%0d", credit_model - return_last, r));
      if (backlog_model + r > BACKLOG_LIMIT)
        fail($sformatf("backlog limit broken: B=%0d r=%0d", backlog_model, r));
      flight.push_back('{cycle + PIPE_DELAY, r - ret, ret});
    end
    // the scheduler registers returns before it counts them
    credit_model  = credit_model + r + return_prev;
    return_last   = return_prev;
    return_prev   = prev_charge - prev_refund - 16 * reads;
    backlog_model = backlog_model + r - 32 < 0 ? 0 : backlog_model + r - 32;
    if (credit_check && credit_model < 0)
      fail($sformatf("credit counter below zero: %0d", credit_model));
    if (credit_reset) begin
      credit_model  = 0;
      backlog_model = 0;
      return_prev   = 0;
      return_last   = 0;
      credit_reset  = 1'b0;
    end

    // pipeline returns, packer and flush
    refund_valid = 1'b0;
    refund       = '0;
    charge_valid = 1'b0;
    charge       = '0;
    arrived      = 1'b0;
    if (flight.size() > 0 && flight[0].due <= cycle) begin
      flight_t f;
      f = flight.pop_front();
      ring = ring + f.octets;
      arrived = 1'b1;
      if (f.refund != 0) begin
        refund_valid = 1'b1;
        refund       = 5'(f.refund);
      end
    end
    if (ring > 64)
      fail($sformatf("packer ring overflow: %0d", ring));
    pushed = 0;
    while (ring >= 16 && pushed < 2) begin
      ring -= 16;
      if (!tx_stopped)
        fifo_count++;
      pushed++;
    end
    if (!arrived && ring > 0 && ring < 16 && fifo_count <= 1 && !tx_stopped) begin
      charge_valid = 1'b1;
      charge       = 4'(16 - ring);
      ring         = 0;
      fifo_count++;
    end
    if (pipe_clear)
      ring = 0;
    if (fifo_count > max_fifo)
      max_fifo = fifo_count;
    if (fifo_count > 64)
      fail($sformatf("egress FIFO overflow: %0d", fifo_count));

    // line reads
    egress_acc = egress_acc + 5;
    if (egress_acc >= 6) begin
      egress_acc -= 6;
      if (egress_run && !tx_stopped) begin
        if (fifo_count > 0) begin
          fifo_count--;
          fifo_ptr = fifo_ptr + 7'd1;
        end else if (starve_window != 0 && buffer_fill() >= 24) begin
          starve_events++;
          if (verbose > 0)
            $display("cycle %0d line starved with %0d words in the buffer", cycle, buffer_fill());
        end
      end
    end
    if (tx_stopped) begin
      fifo_count = 0;
      fifo_ptr   = '0;
    end
    if (measure) begin
      issue_window_cycles++;
      if (out_valid)
        issue_window_words++;
    end

    prev_refund = refund_valid ? int'(refund) : 0;
    prev_charge = charge_valid ? int'(charge) : 0;
    // the scheduler sees the pointer one cycle after it moves, like a synchronized copy
    fifo_ptr_d1 = fifo_rd_ptr;
    fifo_rd_ptr = fifo_ptr;
  end

  // frame checker
  logic [7:0]   rx[$];
  bit           rx_open = 0;
  logic [1:0]   rx_slot;
  int           slot_count = 0;
  int           frames_good = 0, frames_abort = 0;
  int           two_end_words = 0, three_frame_words = 0;
  int           plant = 0;
  int           short_aborts = 0;
  int           verbose = 0;

  // after the abort word of a tx stop, the next valid octet must be the 0xFF of the next frame,
  // and that frame must arrive whole
  bit           stop_armed = 0, stop_watch = 0, next_watch = 0;
  int           matched_id = -1, stop_aborted_id = -1, stops_checked = 0;

  function automatic bit frame_matches(input expect_t e, input bit aborted);
    logic [7:0] header[4];
    header = '{8'hFF, 8'h03, e.proto[15:8], e.proto[7:0]};
    if (aborted) begin
      if (!e.may_abort || rx.size() < 1)
        return 0;
      // A frame cut before its payload whose header starts late in a word shared with the frame
      // ahead goes out as the header octets of that word and the abort.
      for (int k = 0; k < rx.size() && k < 4; k++)
        if (rx[k] != header[k])
          return 0;
      for (int k = 4; k < rx.size(); k++)
        if (k - 4 >= e.length || (rx[k] != payload_store[e.offset + k - 4] && rx[k] != 8'h00))
          return 0;
      return 1;
    end
    if (!e.may_good || rx.size() != e.length + 4)
      return 0;
    if (rx[0] != 8'hFF || rx[1] != 8'h03 || rx[2] != e.proto[15:8] || rx[3] != e.proto[7:0])
      return 0;
    for (int k = 0; k < e.length; k++)
      if (rx[k + 4] != payload_store[e.offset + k])
        return 0;
    return 1;
  endfunction

  // each frame closed with an abort by the writer, and the abort of each on the scheduler's output
  int close_cycles[$], abort_delays[$], abort_sizes[$];
  // the first cut in the loss test waits for the 64-octet frame ahead of it
  int abort_limit = 30;

  always @(negedge clk)
    if (ev_abort_closed)
      close_cycles.push_back(cycle);

  task automatic close_frame(input bit aborted);
    bit found;
    found = 0;
    if (aborted && close_cycles.size() > 0) begin
      abort_delays.push_back(cycle - close_cycles.pop_front());
      abort_sizes.push_back(rx.size());
    end
    if (aborted && rx.size() < 4) begin
      short_aborts++;
      if (plant == 3 && rx.size() > 0)
        rx[rx.size() - 1] ^= 8'h01;
    end
    while (expected.size() > 0 && !found) begin
      if (frame_matches(expected[0], aborted)) begin
        found = 1;
        matched_id = expected[0].id;
        void'(expected.pop_front());
      end else if (expected[0].may_absent) begin
        if (verbose > 1)
          $display("cycle %0d frame id %0d absent", cycle, expected[0].id);
        void'(expected.pop_front());
      end else begin
        break;
      end
    end
    if (!found)
      matched_id = -1;
    if (next_watch) begin
      next_watch = 0;
      if (aborted || matched_id != stop_aborted_id + 1)
        fail($sformatf("frame after the one aborted by the tx stop (id %0d) not received whole", stop_aborted_id));
      else
        stops_checked++;
    end
    if (!found) begin
      fail($sformatf("frame of %0d octets (%s) matches no expected frame, next expected id %0d",
                     rx.size(), aborted ? "abort" : "good",
                     expected.size() > 0 ? expected[0].id : -1));
      if (verbose) begin
        string line;
        line = "";
        foreach (rx[k])
          line = {line, $sformatf("%02x", rx[k])};
        $display("  received %s", line);
        if (expected.size() > 0) begin
          line = "";
          for (int k = 0; k < expected[0].length; k++)
            line = {line, $sformatf("%02x", payload_store[expected[0].offset + k])};
          $display("  expected %04x %s", expected[0].proto, line);
        end
      end
    end
    if (verbose > 1)
      $display("cycle %0d frame %s of %0d octets, id %02x%02x%02x%02x", cycle, aborted ? "abort" : "good",
               rx.size(), rx.size() > 4 ? rx[4] : 8'h0, rx.size() > 5 ? rx[5] : 8'h0,
               rx.size() > 6 ? rx[6] : 8'h0, rx.size() > 7 ? rx[7] : 8'h0);
    if (aborted)
      frames_abort++;
    else
      frames_good++;
    rx = {};
    rx_open = 0;
  endtask

  always @(negedge clk) begin
    int starts, ends, frames;
    bit first;
    if (out_valid) begin
      starts = 0;
      ends   = 0;
      first  = 1;
      frames = 0;
      for (int k = 0; k < 16; k++) begin
        // an abort word: start, last and abort on octet 0, with no octet of its own
        if (out_word[k].valid && out_word[k].start && out_word[k].last) begin
          if (k != (plant == 2 ? 1 : 0) || !out_word[k].abort || !rx_open)
            fail($sformatf("end without an octet at octet %0d, abort %0d, frame open %0d", k,
                           out_word[k].abort, rx_open));
          ends++;
          close_frame(1'b1);
          if (stop_armed) begin
            stop_armed      = 0;
            stop_watch      = 1;
            stop_aborted_id = matched_id;
          end
        end else if (out_word[k].valid) begin
          if (stop_watch) begin
            if (!out_word[k].start) begin
              fail($sformatf("octet %0d (0x%02x) issued after the abort word of the tx stop, before the next frame",
                             k, out_word[k].data));
            end else begin
              if (out_word[k].data != 8'hFF)
                fail($sformatf("next frame after the tx stop starts with 0x%02x", out_word[k].data));
              stop_watch = 0;
              next_watch = 1;
            end
          end
          if (first && !out_word[k].start)
            frames++;
          first = 0;
          if (out_word[k].start) begin
            starts++;
            frames++;
            if (rx_open)
              fail("frame started inside an open frame");
            rx_open = 1;
            rx = {};
            rx_slot = 2'(slot_count % 3);
            slot_count++;
          end
          if (!rx_open) begin
            fail("octet outside a frame");
          end else begin
            if (out_word[k].slot != rx_slot)
              fail($sformatf("slot %0d, expected %0d", out_word[k].slot, rx_slot));
            rx.push_back(out_word[k].data ^ ((plant == 1 && rx.size() == 6) ? 8'h01 : 8'h00));
            if (out_word[k].last) begin
              ends++;
              close_frame(out_word[k].abort);
            end
          end
        end
      end
      if (ends > 2)
        fail($sformatf("core word with %0d ends", ends));
      if (frames > 3)
        fail($sformatf("core word with %0d frames", frames));
      if (ends == 2)
        two_end_words++;
      if (frames == 3)
        three_frame_words++;
    end
  end

  // events and buffer writes
  int n_stored = 0, n_seq = 0, n_crc = 0, n_abort_closed = 0, n_overflow = 0;
  int n_sent = 0, n_abort_sent = 0, n_length = 0, n_discard = 0;
  int pad_words = 0, pads_in_backlog = 0, max_fill = 0;
  int n_cut = 0;
  bit watch_pads = 0;
  bit stop_seen = 0;

  always @(negedge clk) begin
    n_stored       += int'(ev_frame_stored);
    n_seq          += int'(ev_seq_error);
    n_crc          += int'(ev_crc_error);
    n_abort_closed += int'(ev_abort_closed);
    n_overflow     += int'(ev_overflow_drop);
    n_sent         += int'(ev_frame_sent);
    n_abort_sent   += int'(ev_abort_sent);
    n_length       += int'(ev_length_error);
    n_discard      += int'(ev_discard);
    n_cut          += int'(w_cut);
    if (buffer_fill() > max_fill)
      max_fill = buffer_fill();
    if (stop)
      stop_seen = 1;
    if (verbose > 1 && buf_we)
      $display("cycle %0d write %0d mark %04x data %032x", cycle, buf_waddr, buf_wdata[143:128],
               {<<8{buf_wdata[127:0]}});
    if (verbose > 2)
      $display("cycle %0d st=%0d held=%0d fill=%0d sofok=%0d sofbad=%0d data=%0d n=%0d eofg=%0d eofb=%0d end=%0d wr=%0d wsel=%0d",
               cycle, u_writer.frame_state, u_writer.held, u_writer.part_fill, u_writer.e_sof_ok,
               u_writer.e_sof_bad, u_writer.e_data, u_writer.e_octets, u_writer.e_eof_good,
               u_writer.e_eof_bad, u_writer.e_end_link, u_writer.write_c, u_writer.wsel_c);
    if (verbose > 3)
      $display("cycle %0d tx=%0d stopped=%0d in_frame=%0d discard=%0d pos=%0d head=%0d take=%0d send=%0d abortw=%0d out=%0d",
               cycle, u_sched.tx_state, tx_stopped, u_sched.in_frame, u_sched.discard, u_sched.pos,
               u_sched.head_valid, u_sched.take, u_sched.send, u_sched.abort_word, out_valid);
    if (verbose > 3)
      $display("cycle %0d cut valid=%0d ahead=%0d ended=%0d here=%0d cutting=%0d force=%0d room=%0d",
               cycle, u_sched.cut_valid, u_sched.cut_ahead, u_sched.ended, u_sched.cut_here,
               u_sched.cutting, u_sched.cut_force, u_sched.room);
    if (verbose > 1 && lf_valid)
      $display("cycle %0d link %0d %032x", cycle, lf_type, {<<8{lf_word}});
    if (buf_we && buf_wdata[140]) begin
      pad_words++;
      if (watch_pads)
        pads_in_backlog++;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    for (int t = 0; t < limit && quiet < 300; t++) begin
      @(negedge clk);
      if (items.size() == 0 && link_fifo.size() == 0 && !out_valid && flight.size() == 0
          && fifo_count == 0 && ring == 0 && (direct || buffer_fill() == 0))
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 300)
      fail("traffic did not drain");
  endtask

  // tx stop in a frame: an abort within 5 cycles, no other word until the drain ends and the
  // FIFO may resume, then nothing for hold cycles more
  task automatic tx_stop(input int hold);
    bit aborted;
    credit_check = 1'b0;
    tx_stopped   = 1'b1;
    stop_armed   = 1'b1;
    aborted      = 0;
    repeat (5) begin
      @(negedge clk);
      if (out_valid && out_word[0].abort)
        aborted = 1;
    end
    if (!aborted)
      fail("current frame not aborted at once");
    if (tx_ready_for_fifo)
      fail("tx_ready_for_fifo stayed high after tx stop");
    while (!pipe_clear) begin
      @(negedge clk);
      if (out_valid && !out_word[0].abort)
        fail("word issued during the tx reset drain");
    end
    if (flight.size() != 0)
      fail("pipe_clear before the pipeline drained");
    wait_cycles(2);
    if (!tx_ready_for_fifo)
      fail("tx_ready_for_fifo not restored");
    repeat (hold) begin
      @(negedge clk);
      if (out_valid)
        fail("word issued while the tx side is stopped");
    end
    credit_reset = 1'b1;
    tx_stopped   = 1'b0;
    wait_cycles(2);
    credit_check = 1'b1;
  endtask

  task automatic final_checks();
    while (expected.size() > 0 && expected[0].may_absent)
      void'(expected.pop_front());
    if (expected.size() != 0)
      fail($sformatf("%0d expected frames never sent, first id %0d", expected.size(), expected[0].id));
    if (rx_open)
      fail("a frame was left open");
    if (credit_model != 0)
      fail($sformatf("credit counter ends at %0d", credit_model));
    if (u_sched.room != 12'sd768)
      fail($sformatf("scheduler credit room ends at %0d", u_sched.room));
  endtask

  // length test: stored octets written straight into the buffer
  logic [7:0]   stream[$];
  int           stream_ends[$];
  bit           stream_abort[$];

  task automatic stream_frame(input int length_field, input int stored, input bit abort_mark);
    stream.push_back(8'(length_field >> 8));
    stream.push_back(8'(length_field));
    stream.push_back(8'h00);
    stream.push_back(8'h21);
    for (int k = 0; k < stored - 4; k++)
      stream.push_back(8'(frame_id * 16 + k));
    stream_ends.push_back(stream.size() - 1);
    stream_abort.push_back(abort_mark);
  endtask

  task automatic write_stream();
    int words, e;
    mark_t m;
    words = (stream.size() + 15) / 16;
    e = 0;
    direct = 1'b1;
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      m = '0;
      while (e < stream_ends.size() && stream_ends[e] / 16 == w) begin
        if (!m.first_valid) begin
          m.first_valid = 1'b1;
          m.first_pos   = 4'(stream_ends[e] % 16);
          m.first_abort = stream_abort[e];
        end else begin
          m.second_valid = 1'b1;
          m.second_pos   = 4'(stream_ends[e] % 16);
          m.second_abort = stream_abort[e];
        end
        e++;
      end
      if (w == words - 1 && stream.size() % 16 != 0)
        m.pad = 1'b1;
      d_we    = 1'b1;
      d_waddr = 14'(w);
      for (int k = 0; k < 16; k++)
        d_wdata[8*k +: 8] = (16 * w + k < stream.size()) ? stream[16 * w + k] : 8'h00;
      d_wdata[143:128] = m;
      @(negedge clk);
      d_we     = 1'b0;
      d_wr_ptr = 15'(w + 1);
      d_closed = d_closed + 16'(m.first_valid) + 16'(m.second_valid);
    end
  endtask

  task automatic expect_stream(input int length, input int sent_payload, input bit good);
    expect_t e;
    e.proto      = 16'h0021;
    e.offset     = payload_store.size();
    e.length     = good ? length : sent_payload;
    e.may_good   = good;
    e.may_abort  = !good;
    e.may_absent = 0;
    e.id         = frame_id;
    for (int k = 0; k < e.length; k++)
      payload_store.push_back(8'(frame_id * 16 + k));
    expected.push_back(e);
    frame_id++;
  endtask

  // stored octets written from a given word on, for frames written after the line went idle
  task automatic write_stream_from(input int first);
    int words, e;
    mark_t m;
    words = (stream.size() + 15) / 16;
    e = 0;
    while (e < stream_ends.size() && stream_ends[e] / 16 < first)
      e++;
    direct = 1'b1;
    for (int w = first; w < words; w++) begin
      @(negedge clk);
      m = '0;
      while (e < stream_ends.size() && stream_ends[e] / 16 == w) begin
        if (!m.first_valid) begin
          m.first_valid = 1'b1;
          m.first_pos   = 4'(stream_ends[e] % 16);
          m.first_abort = stream_abort[e];
        end else begin
          m.second_valid = 1'b1;
          m.second_pos   = 4'(stream_ends[e] % 16);
          m.second_abort = stream_abort[e];
        end
        e++;
      end
      if (w == words - 1 && stream.size() % 16 != 0)
        m.pad = 1'b1;
      d_we    = 1'b1;
      d_waddr = 14'(w);
      for (int k = 0; k < 16; k++)
        d_wdata[8*k +: 8] = (16 * w + k < stream.size()) ? stream[16 * w + k] : 8'h00;
      d_wdata[143:128] = m;
      @(negedge clk);
      d_we     = 1'b0;
      d_wr_ptr = 15'(w + 1);
      d_closed = d_closed + 16'(m.first_valid) + 16'(m.second_valid);
    end
  endtask

  // issued words without a valid octet
  int empty_words = 0;

  always @(negedge clk) begin
    bit any;
    any = 1'b0;
    for (int k = 0; k < 16; k++)
      any |= out_word[k].valid;
    if (out_valid && !any)
      empty_words++;
  end

  // stop and the overflow drop against the fill, cycle by cycle: stop shows the comparison of the
  // fill two cycles before, and a drop ends only in the cycle after the fill is below the release
  // level
  bit      watch_stop = 1'b0;
  int      fill_back[3];
  bit      drop_back[3];
  int      stop_faults = 0, drop_faults = 0, stored_in_stop = 0;

  always @(posedge clk) begin
    if (watch_stop) begin
      bit level, expected;
      level = fill_back[1] > int'(stop_words);
      expected = level || drop_back[0] || stop_force;
      if (stop !== expected) begin
        stop_faults++;
        if (stop_faults <= 5)
          fail($sformatf("stop %b with the fill %0d two cycles before and the drop %b", stop, fill_back[1],
                         drop_back[0]));
      end
      if (drop_back[0] && !u_writer.drop_mode && fill_back[0] >= int'(release_words)) begin
        drop_faults++;
        fail($sformatf("drop ended with the fill at %0d", fill_back[0]));
      end
      if (drop_back[0] && u_writer.drop_mode && fill_back[0] < int'(release_words) && !ev_overflow_drop) begin
        drop_faults++;
        fail($sformatf("drop held with the fill at %0d", fill_back[0]));
      end
      if (ev_frame_stored && stop)
        stored_in_stop++;
    end
    fill_back[1] = fill_back[0];
    fill_back[0] = int'(u_writer.used);
    drop_back[0] = u_writer.drop_mode;
  end

  // The monitor's side of the link FIFO: hold and trained change just after a clock edge, so
  // the source sees them at the next falling edge.
  task automatic set_link(input bit new_hold, input bit new_trained);
    @(posedge clk);
    #1;
    hold    = new_hold;
    trained = new_trained;
  endtask

  // a frame cut after its SOF and 9 DATA words, with the decoder's LOSS word behind it or not
  task automatic add_cut_frame(input int length, input bit loss_word);
    logic [7:0] p[$];
    int         first;
    make_payload(p, length, 0);
    first = items.size();
    add_frame(16'h0021, p, 0, 0, 0, 1, 0);
    while (items.size() > first + 10)
      void'(items.pop_back());
    if (loss_word)
      add_entry(LINK_LOSS, '0);
  endtask

  // pad words and the unread words ahead of a given buffer word, from the read pointer
  task automatic watch_pad(input int first_word, input int limit, output int near_cycle,
                           output int pad_cycle, output int pad_ahead, output mark_t pad_mark);
    int ahead;
    near_cycle = -1;
    pad_cycle  = -1;
    for (int t = 0; t < limit && pad_cycle < 0; t++) begin
      @(negedge clk);
      ahead = first_word - int'(rd_ptr[13:0]);
      if (near_cycle < 0 && ahead < 32)
        near_cycle = cycle;
      if (buf_we && buf_wdata[140]) begin
        pad_cycle = cycle;
        pad_ahead = ahead;
        pad_mark  = buf_wdata[143:128];
      end
    end
  endtask

  // tests
  string test_name;
  int    seed;
  bit    stalls_done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("plant_gap=%d", plant_gap));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("abort_limit=%d", abort_limit));
    void'($urandom(seed));

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    case (test_name)
      "basic": begin
        // mixed lengths with escapes, then a backlog of long frames that must reach line rate
        for (int n = 0; n < 60; n++)
          add_good($urandom_range(4, 300), 0, $urandom_range(0, 2));
        drain(20000);
        egress_run = 1'b0;
        for (int n = 0; n < 30; n++)
          add_good(1500, 2, 0);
        wait_cycles(1500);
        egress_run    = 1'b1;
        starve_window = 1;
        measure       = 1'b1;
        wait_cycles(1200);
        measure = 1'b0;
        drain(40000);
        starve_window = 0;
        $display("backlog issue rate %0d words in %0d cycles", issue_window_words, issue_window_cycles);
        if (issue_window_words * 100 < issue_window_cycles * 80)
          fail("backlog of full words below line rate");
        if (starve_events != 0)
          fail($sformatf("egress FIFO ran dry %0d times with a backlog", starve_events));
        if (n_sent != 90)
          fail($sformatf("frame sent events %0d", n_sent));
        if (pad_words == 0)
          fail("no pad word was ever written");
      end

      "isolated": begin
        // frames of 20 to 300 octets, each alone on an idle line, every one whole in the buffer
        // before it starts, since none reaches the lead
        int count;
        trace_frames = 1;
        count = 0;
        for (int length = 20; length <= 300; length += 8) begin
          add_good(length, 0, 90);
          count++;
        end
        add_good(36, 0, 90);
        add_good(300, 2, 90);
        count += 2;
        drain(40000);
        if (frames_good != count)
          fail($sformatf("%0d good frames of %0d", frames_good, count));
        if (checked_frames != count)
          fail($sformatf("%0d of %0d frames checked for gaps", checked_frames, count));
      end

      "shortest": begin
        // shortest frames back to back: two ends a word, three frames a word
        egress_run = 1'b0;
        add_good(5, 0, 0);
        for (int n = 0; n < 400; n++)
          add_good(4, 0, 0);
        wait_cycles(1000);
        egress_run    = 1'b1;
        starve_window = 1;
        wait_cycles(300);
        starve_window = 0;
        drain(40000);
        if (two_end_words < 100)
          fail($sformatf("only %0d words with two ends", two_end_words));
        if (three_frame_words < 100)
          fail($sformatf("only %0d words with three frames", three_frame_words));
        if (starve_events != 0)
          fail($sformatf("egress FIFO ran dry %0d times with a backlog", starve_events));
        if (frames_good != 401)
          fail($sformatf("%0d good frames", frames_good));

        // a backlog of them behind a tx stop is then issued with full credit, so the backlog
        // limit and not the line holds the scheduler back
        tx_stopped = 1'b1;
        credit_check = 1'b0;
        wait_cycles(50);
        for (int n = 0; n < 300; n++)
          add_good(4, 0, 0);
        while (items.size() > 0)
          @(negedge clk);
        wait_cycles(100);
        credit_reset = 1'b1;
        tx_stopped   = 1'b0;
        wait_cycles(2);
        credit_check = 1'b1;
        drain(40000);
        if (frames_good != 701)
          fail($sformatf("%0d good frames after the tx stop", frames_good));
      end

      "badcrc": begin
        logic [7:0] p[$];
        for (int n = 0; n < 5; n++)
          add_good($urandom_range(4, 100), 0, 1);
        make_payload(p, 77, 0);
        add_frame(16'h0021, p, F_BAD_EOF, 1, 0, 1, 1);
        add_good(60, 0, 0);
        make_payload(p, 32, 0);
        add_frame(16'h0057, p, F_BAD_EOF, 0, 0, 1, 1);
        make_payload(p, 2000, 0);
        add_frame(16'h0021, p, F_BAD_CHECK, 0, 0, 1, 1);
        for (int n = 0; n < 5; n++)
          add_good($urandom_range(4, 100), 0, 0);
        drain(20000);
        if (n_crc != 3)
          fail($sformatf("%0d link CRC errors, expected 3", n_crc));
        if (frames_good != 11)
          fail($sformatf("%0d good frames, expected 11", frames_good));
      end

      "seqjump": begin
        logic [7:0] p[$];
        for (int n = 0; n < 4; n++)
          add_good(40, 0, 0);
        make_payload(p, 50, 0);
        add_frame(16'h0021, p, F_SEQ_JUMP, 0, 0, 0, 1);
        for (int n = 0; n < 4; n++)
          add_good(40, 0, 0);
        drain(20000);
        if (n_seq != 1)
          fail($sformatf("%0d sequence errors, expected 1", n_seq));
        if (frames_good != 8)
          fail($sformatf("%0d good frames, expected 8", frames_good));
      end

      "overflow": begin
        // the source ignores stop and the line is held, so the buffer overflows
        egress_run = 1'b0;
        for (int n = 0; n < 230; n++) begin
          logic [7:0] p[$];
          make_payload(p, 1000, 0);
          add_frame(16'h0021, p, 0, 0, 1, n >= 150, n >= 150);
        end
        while (items.size() > 0)
          @(negedge clk);
        wait_cycles(200);
        if (!stop_seen)
          fail("stop never asserted");
        if (n_overflow == 0)
          fail("no overflow drop");
        if (max_fill < BUF_WORDS - 1)
          fail($sformatf("buffer filled to %0d words only", max_fill));
        egress_run = 1'b1;
        while (stop)
          @(negedge clk);
        for (int n = 0; n < 20; n++)
          add_good(1000, 0, 0);
        drain(400000);
        if (frames_abort > 1)
          fail($sformatf("%0d aborted frames, at most one expected", frames_abort));
        $display("overflow drops %0d, frames good %0d, aborted %0d", n_overflow, frames_good,
                 frames_abort);
      end

      "cutthrough": begin
        // a long frame arriving slowly starts on the lead, well before its end is stored, and a lead
        // under the floor of 36 words is taken as 36
        int start_cycle, stored_cycle, base, written;
        int leads[2];
        leads[0] = LEAD_DEFAULT;
        leads[1] = 5;
        add_good(100, 0, 4);
        drain(20000);
        for (int i = 0; i < 2; i++) begin
          lead_words = 10'(leads[i]);
          base       = int'(w_wr_ptr[13:0]);
          link_num   = 1;
          link_den   = 3;
          add_good(3000, 0, 0);
          start_cycle  = -1;
          stored_cycle = -1;
          written      = 0;
          while (stored_cycle < 0) begin
            @(negedge clk);
            if (start_cycle < 0 && out_valid && out_word[0].start) begin
              start_cycle = cycle;
              written     = int'(w_wr_ptr[13:0]) - base;
            end
            if (ev_frame_stored)
              stored_cycle = cycle;
          end
          link_num = 5;
          link_den = 6;
          drain(20000);
          $display("long frame started at %0d with %0d words stored, stored at %0d", start_cycle,
                   written, stored_cycle);
          if (start_cycle < 0 || start_cycle >= stored_cycle - 100)
            fail("long frame did not start on the lead");
          if (written < (i == 0 ? LEAD_DEFAULT : LEAD_FLOOR) || written > (i == 0 ? LEAD_DEFAULT : LEAD_FLOOR) + 4)
            fail($sformatf("long frame started with %0d words stored", written));
        end
        if (frames_good != 3)
          fail($sformatf("%0d good frames", frames_good));
      end

      "dr3", "dr3gap": begin
        // 13-octet frames, each followed by one IDLE word (five for dr3gap, long enough for the
        // writer to see a quiet link), queued behind an all-escape jumbo
        add_good(9216, 1, 0);
        for (int n = 0; n < 300; n++)
          add_good(13, 0, test_name == "dr3" ? 1 : 5);
        watch_pads = 1;
        while (frames_good < 1)
          @(negedge clk);
        watch_pads = 0;
        starve_window = 1;
        drain(100000);
        starve_window = 0;
        $display("pad words %0d, during the jumbo %0d", pad_words, pads_in_backlog);
        if (pads_in_backlog != 0)
          fail($sformatf("%0d pad words written while a backlog existed", pads_in_backlog));
        if (starve_events != 0)
          fail($sformatf("egress FIFO ran dry %0d times with a backlog", starve_events));
        if (frames_good != 301)
          fail($sformatf("%0d good frames", frames_good));
      end

      "txreset": begin
        int target, stored;
        logic [7:0] p[$];

        // a long frame between 200-octet frames
        for (int n = 0; n < 5; n++)
          add_good(200, 0, 0);
        target = frame_id;
        make_payload(p, 4000, 0);
        add_frame(16'h0021, p, 0, 0, 0, 1, 0);
        for (int n = 0; n < 5; n++)
          add_good(200, 0, 0);
        while (slot_count < target + 1)
          @(negedge clk);
        wait_cycles(30);
        tx_stop(50);
        drain(40000);

        // Cut through: the long frame's later words still come from the writer during the stop.
        // It starts on a word, so it ends on octet 11 and the shortest frame behind it starts in
        // the same word.
        stored = n_stored;
        target = frame_id;
        make_payload(p, 9000, 0);
        add_frame(16'h0021, p, 0, 0, 0, 1, 0);
        for (int n = 0; n < 40; n++)
          add_good(4, 0, 0);
        while (slot_count < target + 1)
          @(negedge clk);
        wait_cycles(60);
        if (n_stored != stored)
          fail("cut-through frame stored whole before the tx stop");
        tx_stop(900);
        if (n_stored == stored)
          fail("cut-through frame not stored during the tx stop");
        drain(40000);

        // Whole in the buffer: the line is held until every frame is stored. The long frame ends
        // on octet 4, so the shortest frames behind it cross into the next word.
        stored     = n_stored;
        target     = frame_id;
        egress_run = 1'b0;
        make_payload(p, 4001, 0);
        add_frame(16'h0021, p, 0, 0, 0, 1, 0);
        for (int n = 0; n < 40; n++)
          add_good(4, 0, 0);
        while (n_stored < stored + 41)
          @(negedge clk);
        egress_run = 1'b1;
        while (slot_count < target + 1)
          @(negedge clk);
        wait_cycles(20);
        if (!rx_open)
          fail("stored frame ended before the tx stop");
        tx_stop(100);
        drain(40000);

        if (n_discard != 3)
          fail($sformatf("%0d discards", n_discard));
        if (stops_checked != 3)
          fail($sformatf("next frame checked after %0d of 3 tx stops", stops_checked));
        if (frames_abort != 3 || frames_good != 90)
          fail($sformatf("%0d aborted and %0d good frames", frames_abort, frames_good));
      end

      "loss": begin
        // LOSS and a lost clock both close the open frame, and the next SOF takes any number
        add_good(64, 0, 2);
        begin
          logic [7:0] p[$];
          int cut;
          make_payload(p, 500, 0);
          add_frame(16'h0021, p, 0, 0, 0, 1, 0);
          // keep the SOF and 9 DATA words, then the link is lost
          cut = items.size() - 24;
          while (items.size() > cut)
            void'(items.pop_back());
          add_entry(LINK_LOSS, '0);
        end
        next_seq = 16'hBEEF;
        add_good(80, 0, 0);
        add_good(81, 0, 0);
        begin
          logic [7:0] p[$];
          int cut;
          make_payload(p, 400, 0);
          add_frame(16'h0021, p, 0, 0, 0, 1, 0);
          cut = items.size() - 12;
          while (items.size() > cut)
            void'(items.pop_back());
        end
        // the clock is lost: reading stops, the rx reset drops trained, and the link retrains
        while (items.size() > 0)
          @(negedge clk);
        wait_cycles(20);
        hold = 1'b1;
        wait_cycles(3);
        trained = 1'b0;
        wait_cycles(10);
        hold = 1'b0;
        wait_cycles(5);
        trained  = 1'b1;
        next_seq = 16'h0005;
        add_good(90, 0, 0);
        add_good(91, 0, 0);
        drain(20000);
        if (n_abort_closed != 2)
          fail($sformatf("%0d frames closed with an abort", n_abort_closed));
        if (frames_good != 5 || frames_abort != 2)
          fail($sformatf("%0d good, %0d aborted", frames_good, frames_abort));
        // both frames are cut under the lead with 9 and 11 words stored, and go out as their first
        // buffer word and the abort, at once or right behind the frame ahead
        if (abort_delays.size() != 2)
          fail($sformatf("%0d aborts timed", abort_delays.size()));
        foreach (abort_delays[i]) begin
          $display("loss abort %0d: %0d cycles after the close, %0d octets", i, abort_delays[i],
                   abort_sizes[i]);
          if (abort_delays[i] > abort_limit)
            fail($sformatf("abort %0d cycles after the close, more than %0d", abort_delays[i],
                           abort_limit));
          if (abort_sizes[i] > 16)
            fail($sformatf("aborted frame of %0d octets, more than its first buffer word",
                           abort_sizes[i]));
        end
      end

      "loss_drain": begin
        // After a link error trained is low and reading goes on up to the decoder's LOSS word, so
        // the entries ahead of it are taken as they are: the frame whose EOF is there arrives
        // whole, and the frame after it ends with an abort and a cut. Reading stops in the cycle
        // after the LOSS word, and the link retrains.
        int ahead, rest;
        add_good(64, 0, 2);
        ahead = items.size();
        add_good(100, 0, 0);
        add_cut_frame(500, 1);
        rest = items.size() - ahead;
        // trained falls while the last IDLE slot behind the first frame is waiting
        while (items.size() > rest + 1)
          @(negedge clk);
        set_link(1'b0, 1'b0);
        while (!(lf_valid && lf_type == LINK_LOSS))
          @(negedge clk);
        set_link(1'b1, 1'b0);
        wait_cycles(20);
        set_link(1'b0, 1'b0);
        wait_cycles(10);
        set_link(1'b0, 1'b1);
        next_seq = 16'h7777;
        add_good(90, 0, 0);
        add_good(91, 0, 0);
        drain(20000);
        if (n_abort_closed != 1 || n_cut != 1 || n_seq != 0 || n_crc != 0)
          fail($sformatf("%0d frames closed with an abort, %0d cuts, %0d sequence and %0d CRC errors, expected 1, 1, 0, 0",
                         n_abort_closed, n_cut, n_seq, n_crc));
        if (frames_good != 4 || frames_abort != 1)
          fail($sformatf("%0d good, %0d aborted, expected 4 and 1", frames_good, frames_abort));
        $display("taken with trained low: %0d SOF, %0d DATA, %0d EOF, %0d LOSS", taken_untrained[LINK_SOF],
                 taken_untrained[LINK_DATA], taken_untrained[LINK_EOF], taken_untrained[LINK_LOSS]);
        if (taken_untrained[LINK_SOF] != 2 || taken_untrained[LINK_EOF] != 1 || taken_untrained[LINK_LOSS] != 1)
          fail("the drain did not take both frames' words and the LOSS word with trained low");
        foreach (abort_delays[i]) begin
          $display("drain abort: %0d cycles after the close, %0d octets", abort_delays[i], abort_sizes[i]);
          if (abort_delays[i] > abort_limit)
            fail($sformatf("abort %0d cycles after the close, more than %0d", abort_delays[i], abort_limit));
        end
      end

      "loss_hold": begin
        // A lost clock: reading stops with trained still high, and the writer waits. Once the rx
        // reset drops trained it takes a LOSS of its own, which closes the open frame with an
        // abort and a cut and lets the first SOF after training take any number.
        int closed_at, stops;
        add_good(64, 0, 2);
        add_cut_frame(500, 0);
        while (items.size() > 0)
          @(negedge clk);
        wait_cycles(20);
        set_link(1'b1, 1'b1);
        stops = n_abort_closed + n_cut;
        wait_cycles(12);
        if (n_abort_closed + n_cut != stops)
          fail("frame closed while reading is stopped and trained is high");
        set_link(1'b1, 1'b0);
        closed_at = -1;
        for (int t = 0; t < 12 && closed_at < 0; t++) begin
          @(negedge clk);
          if (ev_abort_closed)
            closed_at = t;
        end
        $display("lost clock: frame closed %0d cycles after trained fell", closed_at);
        if (closed_at < 0 || closed_at > 9)
          fail($sformatf("frame not closed within 9 cycles of trained falling with reading stopped (%0d)", closed_at));
        wait_cycles(60);
        if (n_abort_closed != 1 || n_cut != 1)
          fail($sformatf("%0d frames closed with an abort and %0d cuts after the lost clock, expected 1 and 1",
                         n_abort_closed, n_cut));
        set_link(1'b0, 1'b0);
        wait_cycles(10);
        set_link(1'b0, 1'b1);
        next_seq = 16'h4321;
        add_good(90, 0, 0);
        add_good(91, 0, 0);
        drain(20000);
        if (n_seq != 0)
          fail($sformatf("%0d sequence errors after the lost clock", n_seq));
        if (frames_good != 3 || frames_abort != 1)
          fail($sformatf("%0d good, %0d aborted, expected 3 and 1", frames_good, frames_abort));
      end

      "pad_first": begin
        // A backlog of four 94-word frames, then a 62-word frame and a shortest frame that both end
        // in one partial word (stored octets 996 and 8, so the word holds 12). The pad is due once
        // fewer than 32 unread words lie ahead of the first word of the long frame, word 376, and
        // never while 32 or more do. The writer takes 3 cycles from the read pointer to the pad
        // write, and PAD_DELAY allows one more, where the distance from the shortest frame, which
        // starts in the partial word 438, would hold the pad for another 62 words of reading.
        int near_cycle, pad_cycle, pad_ahead;
        mark_t pad_mark;
        egress_run = 1'b0;
        for (int n = 0; n < 4; n++)
          add_good(1500, 0, 0);
        add_good(992, 0, 0);
        add_good(4, 0, 0);
        while (items.size() > 0 || link_fifo.size() > 0)
          @(negedge clk);
        wait_cycles(100);
        if (pad_words != 0)
          fail($sformatf("%0d pad words with the reader at word %0d", pad_words, rd_ptr));
        egress_run = 1'b1;
        watch_pad(376, 2000, near_cycle, pad_cycle, pad_ahead, pad_mark);
        $display("pad: fewer than 32 words ahead at cycle %0d, pad written at %0d with %0d words ahead",
                 near_cycle, pad_cycle, pad_ahead);
        if (pad_cycle < 0)
          fail("no pad word written");
        else if (pad_ahead >= 32)
          fail($sformatf("pad written with %0d unread words ahead of the first frame", pad_ahead));
        else if (pad_cycle - near_cycle > PAD_DELAY)
          fail($sformatf("pad written %0d cycles after fewer than 32 words lay ahead, more than %0d",
                         pad_cycle - near_cycle, PAD_DELAY));
        if (pad_cycle >= 0 && (!pad_mark.first_valid || !pad_mark.second_valid || pad_mark.first_pos != 4'd3
                               || pad_mark.second_pos != 4'd11))
          fail($sformatf("pad word marks %04x, expected ends on octets 3 and 11", pad_mark));
        drain(40000);
        if (frames_good != 6 || pad_words != 1)
          fail($sformatf("%0d good frames and %0d pad words, expected 6 and 1", frames_good, pad_words));
      end

      "cut_header": begin
        // a 43-octet payload leaves the next frame's prefix on octet 15 of a word, and that frame
        // is cut, so only its 0xFF is issued ahead of the abort word
        logic [7:0] p[$];
        int cut;
        add_good(43, 0, 0);
        make_payload(p, 200, 0);
        add_frame(16'h0021, p, 0, 0, 0, 1, 0);
        cut = items.size() - 9;
        while (items.size() > cut)
          void'(items.pop_back());
        add_entry(LINK_LOSS, '0);
        next_seq = 16'h0100;
        add_good(40, 0, 0);
        drain(20000);
        if (frames_good != 2 || frames_abort != 1)
          fail($sformatf("%0d good, %0d aborted", frames_good, frames_abort));
        if (short_aborts != 1 || abort_sizes.size() != 1 || abort_sizes[0] != 1)
          fail($sformatf("%0d aborted frames shorter than the header, expected the 0xFF alone",
                         short_aborts));
      end

      "length": begin
        // prefix lengths that disagree with the end marks
        stream_frame(20, 14, 0);
        expect_stream(20, 10, 0);
        stream_frame(8, 30, 0);
        expect_stream(8, 8, 0);
        stream_frame(5, 9, 0);
        expect_stream(5, 5, 1);
        stream_frame(12, 16, 0);
        expect_stream(12, 12, 1);
        // the next frame starts on the last octet of a word, and its length runs past a word
        stream_frame(6, 10, 0);
        expect_stream(6, 6, 1);
        stream_frame(40, 80, 0);
        expect_stream(40, 40, 0);
        stream_frame(60, 30, 0);
        expect_stream(60, 26, 0);
        stream_frame(20, 24, 0);
        expect_stream(20, 20, 1);
        write_stream();
        drain(20000);
        if (n_length != 4)
          fail($sformatf("%0d length errors, expected 4", n_length));
        if (frames_good != 4 || frames_abort != 4)
          fail($sformatf("%0d good, %0d aborted", frames_good, frames_abort));
      end

      "overflow_inverted": begin
        // RELEASE_LEVEL above STOP_LEVEL: stop follows the stop level alone, and after an overflow
        // the writer drops frames until the fill is below the release level, while stop holds
        int stored_before;
        stop_words    = 14'd256;
        release_words = 14'd8000;
        watch_stop    = 1'b1;
        egress_run    = 1'b0;
        for (int n = 0; n < 230; n++) begin
          logic [7:0] p[$];
          make_payload(p, 1000, 0);
          add_frame(16'h0021, p, 0, 0, 1, n >= 150, n >= 150);
        end
        while (items.size() > 0)
          @(negedge clk);
        wait_cycles(200);
        if (n_overflow == 0)
          fail("no overflow drop");
        // the line drains the buffer, and frames sent once the fill is under the release level but
        // over the stop level are stored
        egress_run = 1'b1;
        while (u_writer.used >= 14'd7000)
          @(negedge clk);
        if (u_writer.drop_mode)
          fail("still dropping with the fill under the release level");
        stored_before  = n_stored;
        stored_in_stop = 0;
        for (int n = 0; n < 20; n++)
          add_good(1000, 0, 0);
        drain(400000);
        $display("overflow drops %0d, frames stored after the drop %0d, %0d of them with stop asserted, %s %0d, %s %0d",
                 n_overflow, n_stored - stored_before, stored_in_stop, "frames good", frames_good, "aborted",
                 frames_abort);
        if (n_stored - stored_before != 20)
          fail($sformatf("%0d of 20 frames stored after the drop ended", n_stored - stored_before));
        if (stored_in_stop == 0)
          fail("no frame stored with the fill between the two levels");
        if (stop_faults != 0 || drop_faults != 0)
          fail($sformatf("%0d stop and %0d drop cycles off the rule", stop_faults, drop_faults));
      end

      "length_after_short": begin
        // a 3-word frame alone on an idle line, then a frame with a length error, once with the
        // end mark past the prefix length and once short of it; no word goes out without a valid octet
        stream_frame(44, 48, 0);
        expect_stream(44, 44, 1);
        write_stream_from(0);
        drain(20000);
        stream_frame(20, 80, 0);
        expect_stream(20, 20, 0);
        write_stream_from(3);
        drain(20000);
        stream_frame(44, 48, 0);
        expect_stream(44, 44, 1);
        write_stream_from(8);
        drain(20000);
        stream_frame(60, 30, 0);
        expect_stream(60, 26, 0);
        write_stream_from(11);
        drain(20000);
        $display("length errors %0d, words with no valid octet %0d", n_length, empty_words);
        if (n_length != 2)
          fail($sformatf("%0d length errors, expected 2", n_length));
        if (frames_good != 2 || frames_abort != 2)
          fail($sformatf("%0d good, %0d aborted", frames_good, frames_abort));
        if (empty_words != 0)
          fail($sformatf("%0d words issued without a valid octet", empty_words));
      end

      "mix": begin
        // random lengths, escapes, gaps, bad CRCs, sequence jumps, link losses and line stalls
        bit after_loss;
        after_loss = 1;
        for (int n = 0; n < 500; n++) begin
          logic [7:0] p[$];
          int kind, length, gap, first_item, keep;
          kind   = $urandom_range(0, 99);
          length = $urandom_range(0, 9) == 0 ? $urandom_range(600, 3000) : $urandom_range(4, 120);
          gap    = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
          make_payload(p, length, $urandom_range(0, 9) == 0 ? 1 : 0);
          if (kind < 3) begin
            add_frame(16'h0021, p, F_BAD_EOF, gap, 0, 1, 1);
            after_loss = 0;
          end else if (kind < 5 && !after_loss) begin
            add_frame(16'h0021, p, F_SEQ_JUMP, gap, 0, 0, 1);
            after_loss = 0;
          end else if (kind < 8 && length > 40) begin
            first_item = items.size();
            add_frame(16'h0021, p, 0, 0, 0, 1, 0);
            keep = 1 + $urandom_range(1, (length + 15) / 16 - 1);
            while (items.size() > first_item + keep)
              void'(items.pop_back());
            add_entry(LINK_LOSS, '0);
            add_idle(gap);
            // the first SOF after a loss takes any number, so a jump there is no error
            next_seq   = 16'($urandom);
            after_loss = 1;
          end else begin
            add_frame(16'h0021, p, 0, gap, 1, 0, 0);
            after_loss = 0;
          end
        end
        fork
          while (!stalls_done) begin
            wait_cycles($urandom_range(100, 3000));
            if (!stalls_done)
              egress_run = !egress_run;
          end
        join_none
        while (items.size() > 0)
          @(negedge clk);
        stalls_done = 1'b1;
        egress_run  = 1'b1;
        drain(200000);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("issue gaps: %0d frames whole at their start, %0d later words, %0d idle cycles held by credit, %0d gaps, longest frame %0d cycles",
             checked_frames, checked_words, credit_holds, issue_gaps, trace_max_span);
    $display("test %s: %0d good frames, %0d aborted, %0d slots, %0d pad words, max fill %0d words, max FIFO %0d",
             test_name, frames_good, frames_abort, slot_count, pad_words, max_fill, max_fifo);
    $display("words with two ends %0d, with three frames %0d", two_end_words, three_frame_words);
    $display("aborted frames shorter than the header %0d", short_aborts);
    if (errors == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
