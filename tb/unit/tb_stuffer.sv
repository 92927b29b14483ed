module tb_stuffer;
  import pos_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic         in_valid;
  core_word_t   in_word;
  logic [31:0]  in_fcs_first, in_fcs_second;
  logic         refund_valid;
  logic [4:0]   refund;
  logic         charge_valid;
  logic [3:0]   charge;
  logic         near;
  logic [6:0]   fifo_rd_ptr = '0;
  logic         fifo_enable;
  logic         clear;
  logic         empty;
  logic [1:0]   fifo_wr_count;
  logic [128:0] fifo_wr_data0, fifo_wr_data1;

  pos_stuffer dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .in_fcs_first  (in_fcs_first),
    .in_fcs_second (in_fcs_second),
    .refund_valid  (refund_valid),
    .refund        (refund),
    .charge_valid  (charge_valid),
    .charge        (charge),
    .near          (near),
    .fifo_rd_ptr   (fifo_rd_ptr),
    .line_training (1'b0),
    .fifo_enable   (fifo_enable),
    .clear         (clear),
    .empty         (empty),
    .fifo_wr_count (fifo_wr_count),
    .fifo_wr_data0 (fifo_wr_data0),
    .fifo_wr_data1 (fifo_wr_data1)
  );

  // stimulus: core octets in order, the FCS of each end octet, idle gaps
  logic [$bits(core_octet_t)-1:0] stream[$];
  logic [31:0] stream_fcs[$];
  int          gap_position[$];
  int          gap_cycles[$];

  // expected line octets; flush flags may come before an octet marked open
  logic [7:0]  expected[$];
  bit          expected_open[$];

  logic [7:0]  actual[$];
  logic [7:0]  frame[$];

  int     errors = 0;
  int     frames = 0;
  int     position = 0;
  int     gap_left = 0;
  int     backlog = 0;
  int     backlog_limit = 49;
  int     credit = 0;
  int     phase_frames = 0;
  longint reserved = 0;
  longint refunded = 0;
  longint charged = 0;
  longint written = 0;
  int     level = 0;
  int     cycle = 0;
  int     flushes = 0;
  int     double_writes = 0;
  int     two_end_words = 0;
  bit     drop_phase = 1'b0;
  int     probe_issue = -1;
  int     probe_write = -1;
  int     probe_end = -1;
  int     probe_refund = -1;

  // issuer state as the scheduler registers it: near while fewer than 560 octets of credit are
  // in use (the scheduler's fill limit), held when a word waits for credit or the backlog rule,
  // and a fill is a fault only while a word waits for credit
  bit     held_next = 1'b0;
  bit     held = 1'b0;
  bit     credit_held_next = 1'b0;
  bit     credit_held = 1'b0;
  bit     near_seen = 1'b0;
  bit     held_seen = 1'b0;
  int     force_near = -1;
  int     credit_holds = 0;
  int     backlog_holds = 0;

  // directed phases
  bit     isolated_phase = 1'b0;
  bit     backlog_phase = 1'b0;
  int     frame_end[$];
  int     end_count = 0;
  bit     end_pending = 1'b0;
  int     end_ring = 0;
  int     end_target = 0;
  int     end_deadline = 0;
  int     end_delays[4];
  int     end_deep = 0;
  int     backlog_flushes = 0;
  int     ramp_flushes = 0;
  bit     backlog_steady = 1'b0;

  localparam int PLAIN = 0, ESCAPES = 1, MIXED = 2;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
    if (errors > 10) $fatal(1, "too many errors");
  endtask

  // FCS-32 of PPP in HDLC-like Framing
  function automatic logic [31:0] crc_octet(input logic [31:0] crc, input logic [7:0] octet);
    crc = crc ^ {24'd0, octet};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // undo 32 register steps with zero input
  function automatic logic [31:0] crc_unshift(input logic [31:0] crc);
    for (int i = 0; i < 32; i++)
      crc = crc[31] ? ((crc ^ 32'hEDB88320) << 1) | 32'd1 : crc << 1;
    return crc;
  endfunction

  function automatic logic [7:0] escape_octet();
    return ($urandom_range(1) == 0) ? FLAG : ESCAPE;
  endfunction

  task automatic push_line(input logic [7:0] octet, input bit open, input bit stuff);
    if (stuff && (octet == FLAG || octet == ESCAPE)) begin
      expected.push_back(ESCAPE);
      expected_open.push_back(open);
      expected.push_back(octet ^ 8'h20);
      expected_open.push_back(1'b0);
    end else begin
      expected.push_back(octet);
      expected_open.push_back(open);
    end
  endtask

  task automatic push_core(input logic [7:0] data, input bit start, input bit last, input bit abort,
                           input logic [31:0] fcs);
    core_octet_t octet;
    octet.data  = data;
    octet.valid = 1'b1;
    octet.start = start;
    octet.last  = last;
    octet.fcs16 = 1'b0;
    octet.abort = abort;
    octet.slot  = 2'(frames % 3);
    stream.push_back(octet);
    stream_fcs.push_back(fcs);
  endtask

  // octets with valid clear carry junk in every other field
  task automatic add_pad(input int count);
    core_octet_t octet;
    for (int i = 0; i < count; i++) begin
      octet.data  = 8'($urandom);
      octet.valid = 1'b0;
      octet.start = 1'($urandom);
      octet.last  = 1'($urandom);
      octet.fcs16 = 1'($urandom);
      octet.abort = 1'($urandom);
      octet.slot  = 2'($urandom);
      stream.push_back(octet);
      stream_fcs.push_back($urandom);
    end
  endtask

  task automatic add_gap(input int cycles);
    gap_position.push_back(stream.size());
    gap_cycles.push_back(cycles);
  endtask

  // cut < 0: a good frame; fcs_style 1 to 3 forces escapes into the FCS
  task automatic add_frame(input int length, input int style, input int cut, input int fcs_style,
                           input int inner_pad);
    logic [31:0] crc, fcs, want;
    int          size;

    frame.delete();
    frame.push_back(8'hFF);
    frame.push_back(8'h03);
    if (style == ESCAPES) begin
      frame.push_back(escape_octet());
      frame.push_back(escape_octet());
    end else begin
      frame.push_back(8'($urandom));
      frame.push_back(8'($urandom));
    end
    for (int i = 0; i < length; i++) begin
      case (style)
        ESCAPES: frame.push_back(escape_octet());
        MIXED:   frame.push_back(($urandom_range(3) == 0) ? escape_octet() : 8'($urandom));
        default: frame.push_back(8'($urandom));
      endcase
    end

    if (cut >= 0) begin
      // the writer fills an aborted frame to 8 octets
      while (frame.size() > 4 + cut) void'(frame.pop_back());
      while (frame.size() < 8) frame.push_back(8'h00);
    end else if (fcs_style != 0) begin
      for (int j = 0; j < 4; j++) begin
        case (fcs_style)
          1:       want[8*j +: 8] = FLAG;
          2:       want[8*j +: 8] = ESCAPE;
          default: want[8*j +: 8] = ($urandom_range(2) == 0) ? 8'($urandom) : escape_octet();
        endcase
      end
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < frame.size() - 4; i++) crc = crc_octet(crc, frame[i]);
      crc = crc ^ crc_unshift(~want);
      for (int j = 0; j < 4; j++) frame[frame.size() - 4 + j] = crc[8*j +: 8];
    end

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < frame.size(); i++) crc = crc_octet(crc, frame[i]);
    fcs = ~crc;
    if (cut < 0 && fcs_style != 0 && fcs != want) fail("testbench FCS forcing");

    size = frame.size();
    for (int i = 0; i < size; i++) begin
      if (inner_pad != 0 && i == size / 2) add_pad(inner_pad);
      push_core(frame[i], i == 0, i == size - 1, (cut >= 0) && (i == size - 1), fcs);
      push_line(frame[i], i == 0, 1'b1);
    end
    if (cut >= 0) begin
      push_line(ESCAPE, 1'b0, 1'b0);
      push_line(FLAG, 1'b0, 1'b0);
    end else begin
      for (int j = 0; j < 4; j++) push_line(fcs[8*j +: 8], 1'b0, 1'b1);
    end
    push_line(FLAG, 1'b0, 1'b0);
    frames++;
  endtask

  // scheduler model: one word a cycle against the backlog counter
  task automatic issue_word();
    core_word_t  word;
    logic [31:0] fcs_first, fcs_second;
    int          reserve, ends, fcs_count;

    if (gap_left == 0 && gap_position.size() != 0 && gap_position[0] <= position) begin
      gap_left = gap_cycles[0];
      void'(gap_position.pop_front());
      void'(gap_cycles.pop_front());
    end
    if (gap_left > 0) begin
      gap_left--;
      in_valid  = 1'b0;
      held_next = 1'b0;
      credit_held_next = 1'b0;
      backlog = (backlog > 32) ? backlog - 32 : 0;
      return;
    end

    fcs_first  = $urandom;
    fcs_second = $urandom;
    fcs_count  = 0;
    reserve    = 0;
    ends       = 0;
    for (int k = 0; k < 16; k++) begin
      core_octet_t octet;
      if (position + k < stream.size()) begin
        octet = stream[position + k];
      end else begin
        octet      = '0;
        octet.data = FLAG;
        octet.last = 1'b1;
      end
      word[k] = octet;
      if (octet.valid) begin
        reserve += (octet.data == FLAG || octet.data == ESCAPE) ? 2 : 1;
        if (octet.last) begin
          reserve += END_RESERVE;
          ends++;
          if (!octet.abort) begin
            if (fcs_count == 0) fcs_first = stream_fcs[position + k];
            else                fcs_second = stream_fcs[position + k];
            fcs_count++;
          end
        end
      end
    end

    held_next    = !(backlog + reserve <= backlog_limit && credit + reserve <= CREDIT_WINDOW);
    credit_held_next = credit + reserve > CREDIT_WINDOW;
    if (!held_next) begin
      in_valid      =  1'b1;
      in_word       =  word;
      in_fcs_first  =  fcs_first;
      in_fcs_second =  fcs_second;
      position += 16;
      reserved += reserve;
      credit   += reserve;
      if (ends == 2) two_end_words++;
      backlog = (backlog + reserve > 32) ? backlog + reserve - 32 : 0;
    end else begin
      in_valid = 1'b0;
      if (credit + reserve > CREDIT_WINDOW) credit_holds++;
      else                                  backlog_holds++;
      backlog = (backlog > 32) ? backlog - 32 : 0;
    end
  endtask

  always @(posedge clk or posedge rst)
    if (rst) begin
      near <= 1'b1;
      held <= 1'b0;
      credit_held <= 1'b0;
    end else begin
      near <= (force_near >= 0) ? 1'(force_near) : credit < 560;
      held <= held_next;
      credit_held <= credit_held_next;
    end

  task automatic drive();
    while (position < stream.size() || gap_left != 0) begin
      @(negedge clk);
      issue_word();
    end
    @(negedge clk);
    in_valid  = 1'b0;
    held_next = 1'b0;
    credit_held_next = 1'b0;
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    for (int i = 0; i < 2000 && quiet < 8; i++) begin
      @(posedge clk);
      quiet = (empty && level == 0) ? quiet + 1 : 0;
    end
    if (!empty) fail("stuffer not empty after the traffic");
  endtask

  // concatenated FIFO words against the expected stream, flush flags allowed between frames
  task automatic compare(input string phase);
    int j;
    j = 0;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected_open[i])
        while (j < actual.size() && actual[j] == FLAG) j++;
      if (j >= actual.size()) begin
        fail($sformatf("%s: output ends at expected octet %0d of %0d", phase, i, expected.size()));
        break;
      end
      if (actual[j] != expected[i]) begin
        fail($sformatf("%s: octet %0d is %02x, expected %02x", phase, i, actual[j], expected[i]));
        break;
      end
      j++;
    end
    for (; j < actual.size(); j++)
      if (actual[j] != FLAG) begin
        fail($sformatf("%s: octet %02x after the last frame", phase, actual[j]));
        break;
      end

    if (reserved - refunded + charged != 16 * written)
      fail($sformatf("%s: reserved %0d - refunded %0d + charged %0d != 16 x %0d words", phase,
                     reserved, refunded, charged, written));

    $display("%s: %0d frames, %0d octets, %0d words, %0d flushes, %0d double writes, %0d words with two ends",
             phase, frames - phase_frames, expected.size(), written, flushes, double_writes, two_end_words);
    phase_frames  = frames;
    flushes       = 0;
    double_writes = 0;
    two_end_words = 0;
    expected.delete();
    expected_open.delete();
    actual.delete();
    stream.delete();
    stream_fcs.delete();
    gap_position.delete();
    gap_cycles.delete();
    position = 0;
    reserved = 0;
    refunded = 0;
    charged  = 0;
    written  = 0;
  endtask

  // egress FIFO and line model: the line takes 5 words in 6 core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if ($isunknown(refund_valid) || $isunknown(charge_valid) || $isunknown(fifo_wr_count)
          || $isunknown(empty))
        fail("unknown control output");
      if (refund_valid) begin
        refunded += refund;
        credit   -= refund;
      end
      if (charge_valid) begin
        if (held_seen) fail("flush in a backlog");
        else if (!near_seen) fail("flush while the line is not near");
        if (backlog_phase && backlog_steady) backlog_flushes++;
        else if (backlog_phase)             ramp_flushes++;
        charged += charge;
        credit  += charge;
        flushes++;
      end
      if (fifo_wr_count == 2'd3) fail("write count 3");
      if (drop_phase && fifo_wr_count != 2'd0) fail("write while the FIFO is disabled");
      for (int w = 0; w < 2; w++) begin
        logic [128:0] entry;
        entry = (w == 0) ? fifo_wr_data0 : fifo_wr_data1;
        if (fifo_wr_count > 2'(w)) begin
          if (entry[128] != (entry[127:120] != FLAG)) fail("open mark");
          for (int k = 0; k < 16; k++) actual.push_back(entry[8*k +: 8]);
          written++;
          level++;
        end
      end
      if (fifo_wr_count == 2'd2) double_writes++;

      // an isolated frame's last word goes out in the cycle after its last octets enter the ring
      // when at most one full word is left ahead of it, and otherwise in the cycle after its last
      // full word, because the packer writes at most two words a cycle
      if (end_pending) begin
        if (cycle == end_ring + 1) begin
          int full;
          full = (end_target - (16 * int'(written) - int'(charged))) / 16;
          if (full > 2) end_deep++;
          end_deadline = end_ring + 2 + (full > 1 ? (full + 1) / 2 : 0);
        end
        if (16 * written - charged >= end_target) begin
          if (end_deadline <= 3 + end_ring) end_delays[cycle - end_ring - 1]++;
          end_pending = 1'b0;
        end else if (cycle >= end_deadline) begin
          fail($sformatf("isolated frame %0d: last word not written within %0d cycles of its last octets entering the ring",
                         end_count - 1, end_deadline - end_ring - 1));
          end_pending = 1'b0;
        end
      end
      if (isolated_phase && dut.packer.in_count != 6'd0 && dut.packer.in_last_flag) begin
        if (end_pending || end_count >= frame_end.size()) begin
          fail("isolated: frame end out of turn");
        end else begin
          end_pending  = 1'b1;
          end_ring     = cycle;
          end_target   = frame_end[end_count];
          end_count++;
        end
      end

      // cycles from the edge that takes the first probed word to the edge that takes its write
      if (probe_issue == -2 && in_valid) probe_issue = cycle;
      if (fifo_wr_count != 2'd0 && probe_issue >= 0 && probe_write < 0) probe_write = cycle;
      if (probe_issue >= 0 && probe_end < 0 && in_valid)
        for (int k = 0; k < 16; k++) begin
          core_octet_t octet;
          octet = in_word[k];
          if (octet.valid && octet.last) probe_end = cycle;
        end
      if (refund_valid && probe_end >= 0 && probe_refund < 0) probe_refund = cycle;
      if (level > 0 && cycle % 6 != 5) begin
        level--;
        credit -= 16;
        fifo_rd_ptr <= fifo_rd_ptr + 7'd1;
      end
      if (clear) fifo_rd_ptr <= '0;
    end
    if (backlog_phase && !near_seen) backlog_steady = 1'b1;
    near_seen    = near;
    held_seen    = credit_held;
  end

  // isolated frames on an idle line, each issued alone up to a word boundary
  task automatic isolated_frames();
    frame_end.delete();
    end_count     = 0;
    end_deep      = 0;
    foreach (end_delays[k]) end_delays[k] = 0;
    for (int i = 0; i < 80; i++) begin
      int length;
      length = ($urandom_range(3) == 0) ? $urandom_range(40, 200) : $urandom_range(4, 30);
      case (i % 4)
        0: add_frame(length, PLAIN, -1, 0, 0);
        1: add_frame(length, ESCAPES, -1, $urandom_range(0, 3), 0);
        2: add_frame(length, MIXED, $urandom_range(0, length - 1), 0, 0);
        default: add_frame(length, MIXED, -1, 0, $urandom_range(0, 3));
      endcase
      frame_end.push_back(expected.size());
      add_pad((16 - stream.size() % 16) % 16);
      add_gap($urandom_range(30, 60));
    end
    isolated_phase = 1'b1;
    drive();
    settle();
    isolated_phase = 1'b0;
    if (end_count != frame_end.size())
      fail($sformatf("isolated: %0d frame ends reached the packer, %0d expected", end_count, frame_end.size()));
    $display("isolated: last word out 1 cycle after the last octets entered the ring %0d times, 2 cycles %0d times, after three full words %0d times",
             end_delays[1], end_delays[2], end_deep);
    compare("isolated");
  endtask

  // back-to-back shortest frames with the issuer held for credit. Fills are allowed only while the
  // backlog builds up, until C first reaches the scheduler's fill limit of 560 octets.
  task automatic backlog_frames();
    int holds, rule_holds;
    holds      = credit_holds;
    rule_holds = backlog_holds;
    for (int i = 0; i < 800; i++) add_frame(4, PLAIN, -1, 0, 0);
    backlog_flushes = 0;
    ramp_flushes    = 0;
    backlog_steady  = 1'b0;
    backlog_phase   = 1'b1;
    drive();
    backlog_phase   = 1'b0;
    settle();
    if (credit_holds - holds < 50)
      fail($sformatf("backlog: only %0d cycles held for credit", credit_holds - holds));
    if (backlog_flushes != 0) fail($sformatf("backlog: %0d flushes", backlog_flushes));
    $display("backlog: %0d cycles held for credit, %0d for the backlog rule, %0d flushes while C rose to 560, %0d after",
             credit_holds - holds, backlog_holds - rule_holds, ramp_flushes, backlog_flushes);
    compare("backlog");
  endtask

  initial begin
    int seed, oversize, quick;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    oversize = $test$plusargs("oversize");
    quick    = $test$plusargs("quick");
    if (!$value$plusargs("force_near=%d", force_near)) force_near = -1;
    if (!$value$plusargs("backlog_limit=%d", backlog_limit))
      backlog_limit = (oversize != 0) ? 64 : BACKLOG_LIMIT;
    void'($urandom(seed));

    rst           = 1'b1;
    in_valid      = 1'b0;
    in_word       = '0;
    in_fcs_first  = '0;
    in_fcs_second = '0;
    fifo_enable   = 1'b1;
    clear         = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // a word of two all-escape frames, which the scheduler never issues
    if (oversize) begin
      for (int i = 0; i < 16; i++) push_core(FLAG, i == 0 || i == 8, i == 7 || i == 15, 1'b0, 32'h7E7E7E7E);
      for (int i = 0; i < 16; i++) push_line(FLAG, i == 0 || i == 8, 1'b1);
    end

    // a short mix for the four-state simulator
    if (quick) begin
      for (int i = 0; i < 12; i++) add_frame(4, PLAIN, -1, (i % 4 == 1) ? 3 : 0, 0);
      for (int i = 0; i < 6; i++) add_frame($urandom_range(4, 12), ESCAPES, -1, 1 + i % 3, 0);
      add_frame(20, MIXED, 7, 0, 2);
      add_gap(30);
      add_pad(5);
      add_frame(60, MIXED, -1, 0, 0);
      drive();
      settle();
      compare("quick");
      if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
      $display("PASS");
      $finish;
    end

    // directed flush cases alone
    if ($test$plusargs("directed")) begin
      isolated_frames();
      backlog_frames();
      if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
      $display("PASS");
      $finish;
    end

    // back-to-back shortest frames, two ends in most words
    add_pad(5);
    for (int i = 0; i < 300; i++) add_frame(4, PLAIN, -1, (i % 7 == 3) ? 1 + i % 3 : 0, 0);
    drive();
    settle();
    compare("shortest");

    // all-escape payloads and FCS, shortest frames first
    for (int i = 0; i < 80; i++) begin
      if (i % 10 == 0) add_pad($urandom_range(1, 7));
      add_frame(4, ESCAPES, -1, (i % 2 == 0) ? $urandom_range(1, 3) : 0, 0);
    end
    for (int i = 0; i < 200; i++)
      add_frame($urandom_range(4, 40), ESCAPES, -1, (i % 2 == 0) ? $urandom_range(1, 3) : 0, 0);
    drive();
    settle();
    compare("all-escape");

    // long frames
    add_frame(1500, PLAIN, -1, 0, 0);
    add_frame(9216, MIXED, -1, 3, 0);
    add_frame(1499, MIXED, -1, 0, 0);
    add_frame(4, PLAIN, -1, 0, 0);
    add_frame(2000, ESCAPES, -1, 1, 0);
    drive();
    settle();
    compare("long");

    // aborts among short frames
    for (int i = 0; i < 200; i++) begin
      int length;
      length = $urandom_range(4, 30);
      if ($urandom_range(2) == 0)
        add_frame(length, (i % 2 == 0) ? MIXED : ESCAPES, $urandom_range(0, length - 1), 0, 0);
      else
        add_frame(length, MIXED, -1, (i % 5 == 0) ? 3 : 0, 0);
    end
    drive();
    settle();
    compare("aborts");

    // idle gaps, pad octets and idle words
    for (int i = 0; i < 300; i++) begin
      int length;
      length = ($urandom_range(9) == 0) ? $urandom_range(40, 300) : $urandom_range(4, 24);
      case ($urandom_range(5))
        0: add_frame(length, MIXED, $urandom_range(0, length - 1), 0, $urandom_range(0, 3));
        1: add_frame(length, ESCAPES, -1, $urandom_range(0, 3), 0);
        default: add_frame(length, MIXED, -1, ($urandom_range(3) == 0) ? 3 : 0, $urandom_range(0, 2));
      endcase
      case ($urandom_range(9))
        0: add_gap($urandom_range(1, 4));
        1: add_gap($urandom_range(10, 40));
        2: add_gap($urandom_range(60, 120));
        3: add_pad($urandom_range(1, 20));
        4: add_pad(16 * $urandom_range(1, 2));
        default: ;
      endcase
    end
    drive();
    settle();
    compare("gaps");

    isolated_frames();
    backlog_frames();

    // a disabled FIFO drops words, and clear empties the ring
    @(negedge clk);
    drop_phase  = 1'b1;
    fifo_enable = 1'b0;
    for (int i = 0; i < 20; i++) add_frame($urandom_range(4, 20), MIXED, -1, 0, 0);
    add_pad(3);
    for (int i = 0; i < 5; i++) push_core(8'h55, i == 0, 1'b0, 1'b0, 32'd0);
    drive();
    repeat (20) @(posedge clk);
    if (empty == ((expected.size() + 5) % 16 != 0)) fail("empty with octets held in the ring");
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    if (!empty) fail("not empty after clear");
    drop_phase = 1'b0;
    phase_frames = frames;
    fifo_enable  = 1'b1;
    expected.delete();
    expected_open.delete();
    actual.delete();
    stream.delete();
    stream_fcs.delete();
    position = 0;
    reserved = 0;
    refunded = 0;
    charged = 0;
    written = 0;
    credit = 0;
    backlog = 0;
    repeat (4) @(posedge clk);

    // the first word gives 16 octets or more, so its write shows the latency
    probe_issue = -2;
    add_frame(40, PLAIN, -1, 0, 0);
    for (int i = 0; i < 50; i++) add_frame($urandom_range(4, 60), MIXED, -1, 0, 0);
    drive();
    settle();
    compare("after clear");
    $display("latency: %0d cycles from a core word to its FIFO write, %0d to its refund",
             probe_write - probe_issue, probe_refund - probe_end);

    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  always @(posedge clk)
    if (cycle > 400000) $fatal(1, "timeout");

endmodule
