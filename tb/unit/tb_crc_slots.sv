module tb_crc_slots;
  import pos_pkg::*;

  localparam int MAX_FRAME = 9300;
  localparam int RING = 64;

  logic        clk;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  core_word_t  in_word = '0;
  logic        out_valid;
  core_word_t  out_word;
  logic [31:0] out_fcs_first;
  logic [31:0] out_fcs_second;

  pos_crc_slots dut (
    .clk(clk), .rst(rst), .in_valid(in_valid), .in_word(in_word), .out_valid(out_valid),
    .out_word(out_word), .out_fcs_first(out_fcs_first), .out_fcs_second(out_fcs_second)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int latency;
  int errors = 0;

  // xorshift, so that every simulator sees the same traffic
  logic [31:0] seed = 32'h2545F491;

  function automatic int below(input int n);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(n));
  endfunction

  function automatic core_word_t random_word();
    logic [239:0] bits;
    for (int i = 0; i < 15; i++)
      bits[16*i +: 16] = 16'(below(1 << 16));
    return bits;
  endfunction

  function automatic logic chance(input int percent);
    return below(100) < percent;
  endfunction

  // reference fcs, one bit at a time

  logic [7:0] frame [0:MAX_FRAME-1];

  function automatic logic [31:0] fcs32(input int length);
    logic [31:0] r;
    r = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      r = r ^ {24'h0, frame[i]};
      for (int b = 0; b < 8; b++)
        r = r[0] ? (r >> 1) ^ 32'hEDB88320 : r >> 1;
    end
    return ~r;
  endfunction

  // traffic profile

  int min_length, max_length;
  int abort_percent, pad_percent, max_pad, idle_percent, empty_percent, split_percent;

  task automatic profile(input int shortest, input int longest, input int aborts, input int pads,
                         input int pad_size, input int idles, input int empties, input int splits);
    min_length    = shortest;
    max_length    = longest;
    abort_percent = aborts;
    pad_percent   = pads;
    max_pad       = pad_size;
    idle_percent  = idles;
    empty_percent = empties;
    split_percent = splits;
  endtask

  // scheduler model: octets never move, so the next octet goes to the next position

  int          position = 0;
  int          pad_left = 0;
  int          frame_count = 0;
  int          frame_budget = 0;
  logic        frame_open = 1'b0;
  int          frame_length;
  int          frame_next;
  logic        frame_aborted;
  logic [1:0]  frame_slot;
  logic [31:0] frame_fcs;
  logic        frame_jumbo;

  int frames_sent = 0, ends_checked = 0, second_checked = 0, two_end_words = 0;
  int three_frame_words = 0, split_words = 0, skipped_abort_words = 0, jumbo_checked = 0;
  int gaps_inside = 0, aborted_ends = 0;

  task automatic new_frame(input int length);
    frame_length = length;
    frame[0] = 8'hFF;
    frame[1] = 8'h03;
    for (int i = 2; i < length; i++)
      frame[i] = 8'(below(256));
    frame_aborted = chance(abort_percent);
    if (frame_aborted)
      frame_length = 1 + below(length);
    frame_fcs   = fcs32(frame_length);
    frame_slot  = 2'(frame_count % 3);
    frame_count = frame_count + 1;
    frame_next  = 0;
    frame_open  = 1'b1;
    frame_jumbo = length > 4096;
    frames_sent = frames_sent + 1;
  endtask

  function automatic core_octet_t garbage();
    core_octet_t o;
    o = core_octet_t'(15'(below(1 << 15)));
    o.valid = 1'b0;
    return o;
  endfunction

  // expected results, by input cycle

  logic        ring_full [0:RING-1];
  logic        ring_valid [0:RING-1];
  core_word_t  ring_word [0:RING-1];
  int          ring_ends [0:RING-1];
  logic [31:0] ring_fcs_a [0:RING-1];
  logic [31:0] ring_fcs_b [0:RING-1];
  logic        ring_abort_a [0:RING-1];
  logic        ring_abort_b [0:RING-1];
  logic        ring_jumbo [0:RING-1];
  int          cycle = 0;
  logic        reset_next = 1'b1;

  // octet k of a word is bits 15k+14 to 15k, valid at bit 15k+6
  function automatic logic [111:0] flags_of(input core_word_t w);
    logic [239:0] bits;
    logic [111:0] f;
    bits = w;
    for (int k = 0; k < 16; k++)
      f[7*k +: 7] = bits[15*k +: 7];
    return f;
  endfunction

  function automatic core_word_t put(input core_word_t w, input int k, input core_octet_t o);
    logic [239:0] bits;
    bits = w;
    bits[15*k +: 15] = o;
    return bits;
  endfunction

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic check_outputs();
    logic [5:0] r;
    r = cycle < latency ? 6'd0 : 6'(cycle - latency);
    if (cycle < latency || !ring_full[r]) begin
      if (out_valid !== 1'b0)
        fail("out_valid not low after reset");
      if (flags_of(out_word) !== 112'h0)
        fail("octet flags not clear after reset");
      if ($isunknown(out_fcs_first) || $isunknown(out_fcs_second))
        fail("unknown fcs after reset");
      return;
    end
    if (out_valid !== ring_valid[r])
      fail($sformatf("out_valid %b, expected %b", out_valid, ring_valid[r]));
    if (out_word !== ring_word[r])
      fail("out_word differs from the delayed input word");
    if (ring_ends[r] >= 1 && !ring_abort_a[r]) begin
      if (out_fcs_first !== ring_fcs_a[r])
        fail($sformatf("first fcs %h, expected %h", out_fcs_first, ring_fcs_a[r]));
      ends_checked = ends_checked + 1;
      if (ring_jumbo[r])
        jumbo_checked = jumbo_checked + 1;
    end
    if (ring_ends[r] == 2 && !ring_abort_b[r]) begin
      if (out_fcs_second !== ring_fcs_b[r])
        fail($sformatf("second fcs %h, expected %h", out_fcs_second, ring_fcs_b[r]));
      // an aborted first end leaves the good second fcs on the first output too
      if (ring_abort_a[r] && out_fcs_first !== ring_fcs_b[r])
        fail($sformatf("first fcs %h after aborted end, expected %h", out_fcs_first,
                       ring_fcs_b[r]));
      if (ring_abort_a[r])
        skipped_abort_words = skipped_abort_words + 1;
      ends_checked   = ends_checked + 1;
      second_checked = second_checked + 1;
    end
  endtask

  task automatic step(input logic valid, input core_word_t word, input int ends,
                      input logic [31:0] fcs_a, input logic abort_a,
                      input logic [31:0] fcs_b, input logic abort_b, input logic jumbo);
    logic [5:0] r;
    @(negedge clk);
    check_outputs();
    if (reset_next && !rst)
      for (int i = 0; i < RING; i++)
        ring_full[i] = 1'b0;
    rst = reset_next;
    r = 6'(cycle);
    ring_full[r]    = !rst;
    ring_valid[r]   = valid;
    ring_word[r]    = word;
    ring_ends[r]    = ends;
    ring_fcs_a[r]   = fcs_a;
    ring_fcs_b[r]   = fcs_b;
    ring_abort_a[r] = abort_a;
    ring_abort_b[r] = abort_b;
    ring_jumbo[r]   = jumbo;
    in_valid = valid;
    in_word  = word;
    cycle = cycle + 1;
  endtask

  // one cycle of traffic: idle, a word of invalid octets or a word of frame octets

  task automatic send_word();
    core_word_t  w;
    core_octet_t next_octet;
    int          k, ends, frames_here;
    logic        counted, placed, jumbo;
    logic [31:0] fcs [0:1];
    logic        aborted [0:1];

    for (int i = 0; i < 16; i++)
      w = put(w, i, garbage());

    if (chance(idle_percent)) begin
      w = random_word();
      if (frame_open && frame_next > 0) begin
        gaps_inside = gaps_inside + 1;
      end
      step(1'b0, w, 0, 32'h0, 1'b0, 32'h0, 1'b0, 1'b0);
      return;
    end
    if (chance(empty_percent)) begin
      if (frame_open && frame_next > 0)
        gaps_inside = gaps_inside + 1;
      step(1'b1, w, 0, 32'h0, 1'b0, 32'h0, 1'b0, 1'b0);
      return;
    end

    k           = position;
    ends        = 0;
    frames_here = 0;
    counted     = 1'b0;
    placed      = 1'b0;
    jumbo       = 1'b0;
    fcs[0]      = '0;
    fcs[1]      = '0;
    aborted[0]  = 1'b0;
    aborted[1]  = 1'b0;
    if (frame_open && frame_next > 0 && position > 0)
      split_words = split_words + 1;

    while (k < 16) begin
      if (!frame_open) begin
        if (pad_left > 0) begin
          pad_left = pad_left - 1;
          k = k + 1;
          continue;
        end
        if (frame_budget == 0)
          break;
        frame_budget = frame_budget - 1;
        new_frame(min_length + below(max_length - min_length + 1));
        counted = 1'b0;
      end
      if (!counted && frames_here == 3)
        break;
      if (frame_next == frame_length - 1 && ends == 2)
        break;
      if (placed && chance(split_percent))
        break;
      if (!counted) begin
        frames_here = frames_here + 1;
        counted = 1'b1;
      end
      next_octet.data  = frame[frame_next];
      next_octet.valid = 1'b1;
      next_octet.start = frame_next == 0;
      next_octet.last  = frame_next == frame_length - 1;
      next_octet.fcs16 = 1'b0;
      next_octet.abort = frame_next == frame_length - 1 && frame_aborted;
      next_octet.slot  = frame_slot;
      w = put(w, k, next_octet);
      placed = 1'b1;
      frame_next = frame_next + 1;
      k = k + 1;
      if (frame_next == frame_length) begin
        fcs[ends]     = frame_fcs;
        aborted[ends] = frame_aborted;
        if (frame_aborted)
          aborted_ends = aborted_ends + 1;
        jumbo = jumbo | frame_jumbo;
        ends = ends + 1;
        frame_open = 1'b0;
        counted = 1'b0;
        if (chance(pad_percent))
          pad_left = 1 + below(max_pad);
      end
    end
    position = k % 16;

    if (ends == 2)
      two_end_words = two_end_words + 1;
    if (frames_here == 3)
      three_frame_words = three_frame_words + 1;
    step(1'b1, w, ends, fcs[0], aborted[0], fcs[1], aborted[1], jumbo);
  endtask

  task automatic run_frames(input int count);
    frame_budget = count;
    while (frame_budget > 0 || frame_open)
      send_word();
  endtask

  task automatic idle(input int cycles);
    core_word_t w;
    for (int c = 0; c < cycles; c++) begin
      w = random_word();
      step(1'b0, w, 0, 32'h0, 1'b0, 32'h0, 1'b0, 1'b0);
    end
  endtask

  // reset in the middle of a frame: the frame is lost and numbering starts again
  task automatic reset_pulse();
    reset_next = 1'b1;
    idle(4);
    reset_next = 1'b0;
    frame_open  = 1'b0;
    pad_left    = 0;
    frame_count = 0;
    position    = below(16);
  endtask

  int   scale;
  logic short_run;

  initial begin
    short_run = $test$plusargs("short");
    if (!$value$plusargs("scale=%d", scale))
      scale = short_run ? 1 : 20;
    if ($value$plusargs("seed=%h", seed) && seed == 0)
      fail("seed must not be zero");
    latency = dut.LATENCY;
    for (int r = 0; r < RING; r++)
      ring_full[r] = 1'b0;

    // the reference against the known check values
    frame[0] = 8'h00;
    if (fcs32(1) !== 32'hD202EF8D)
      fail("reference fcs of 00");
    for (int i = 0; i < 9; i++)
      frame[i] = 8'h31 + 8'(i);
    if (fcs32(9) !== 32'hCBF43926)
      fail("reference fcs of 123456789");

    profile(8, 8, 0, 0, 1, 0, 0, 0);
    idle(8);
    reset_next = 1'b0;

    // back-to-back shortest frames, two ends in every word
    run_frames(50 * scale);
    // then shifted by four octets, three frames in a word
    pad_left = 4;
    run_frames(50 * scale);
    profile(8, 12, 0, 0, 1, 0, 0, 0);
    run_frames(50 * scale);

    // mixed traffic with gaps, pads, aborts and splits
    profile(8, 300, 10, 10, 20, 5, 3, 1);
    run_frames(150 * scale);

    // short aborted frames force split words
    profile(8, 16, 40, 5, 3, 2, 2, 5);
    run_frames(100 * scale);

    // a jumbo frame with gaps inside
    if (!short_run) begin
      profile(9220, 9220, 0, 0, 1, 5, 5, 1);
      run_frames(1);
      profile(8, 40, 5, 10, 4, 2, 2, 2);
      run_frames(20);
    end

    reset_pulse();
    profile(8, 300, 10, 10, 20, 5, 3, 1);
    run_frames(50 * scale);
    idle(latency + 2);

    $display("frames %0d, ends checked %0d (second %0d, after an aborted first %0d)",
             frames_sent, ends_checked, second_checked, skipped_abort_words);
    $display("words with two ends %0d, with three frames %0d, split continuations %0d",
             two_end_words, three_frame_words, split_words);
    $display("gaps inside frames %0d, aborted ends %0d, jumbo ends checked %0d, latency %0d",
             gaps_inside, aborted_ends, jumbo_checked, latency);

    // the traffic must have reached every case it is meant to cover
    if (two_end_words == 0 || three_frame_words == 0 || split_words == 0 ||
        gaps_inside == 0 || second_checked == 0 || aborted_ends == 0)
      fail("traffic missed a case");
    if (!short_run && (skipped_abort_words == 0 || jumbo_checked == 0))
      fail("traffic missed a case");

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
