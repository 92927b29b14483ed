`timescale 1ps/1ps

module tb_tx_line;
  import pos_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #3333 clk = ~clk;

  // training words, octet 0 in bits 7:0
  localparam logic [127:0] MARKER_WORD = 128'h3A3A3A3A3A3A3A3A_7D7D7D7D7D7D7D7D;
  localparam logic [127:0] FILLER_WORD = 128'h7D7D7D7D7D7D7D7D_3A3A3A3A3A3A3A3A;

  // fifo model: a view of the head and one of the word behind it, for a read
  // that arrives from the line's register in this cycle
  logic         fifo_valid, fifo_read;
  logic [128:0] fifo_data;
  logic [14:0]  fifo_flag_seen;
  logic [1:0]   fifo_count;
  logic         fifo_flushed = 1'b0;
  logic [1:0]   view_valid = '0;
  logic [1:0][128:0] view_data = '0;
  logic [1:0][14:0]  view_flag_seen = '0;
  logic [1:0][1:0]   view_count = '0;
  logic         shown = 1'b0;

  assign fifo_valid     = view_valid[fifo_read];
  assign fifo_data      = view_data[fifo_read];
  assign fifo_flag_seen = view_flag_seen[fifo_read];
  assign fifo_count     = view_count[fifo_read];

  logic settings_toggle = 1'b0;
  logic scramble = 1'b1;
  logic retrain_toggle = 1'b0;

  logic         plain_load, plain, line_load;
  logic [127:0] plain_word, line_word;
  logic         training, frame_open, ev_underrun, ev_training;

  pos_egress_line line (
    .clk(clk), .rst(rst),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_flag_seen(fifo_flag_seen),
    .fifo_count(fifo_count), .fifo_flushed(fifo_flushed), .fifo_read(fifo_read),
    .settings_toggle(settings_toggle), .scramble(scramble), .retrain_toggle(retrain_toggle),
    .word_load(plain_load), .word(plain_word), .word_plain(plain),
    .training(training), .train_hold(), .frame_open(frame_open), .ev_underrun(ev_underrun), .ev_training(ev_training));

  pos_scrambler scrambler (
    .clk(clk), .rst(rst),
    .in_load(plain_load), .in_word(plain_word), .in_plain(plain),
    .out_load(line_load), .out_word(line_word));

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t ps: %s", $time, message);
  endtask

  logic [31:0] seed = 32'h2545F491;

  function automatic int below(input int n);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(n));
  endfunction

  function automatic logic [7:0] octet_of(input logic [127:0] word, input int k);
    return word[8*k +: 8];
  endfunction

  // what the fifo stores with each word: bit k set when one of octets 0 to k is 0x7E
  function automatic logic [14:0] flags_before(input logic [128:0] word);
    logic [14:0] seen;
    for (int k = 0; k < 15; k++) seen[k] = (k > 0 && seen[k - 1]) || word[8*k +: 8] == 8'h7E;
    return seen;
  endfunction

  // planted checker faults, to show that each check can fail
  string negative = "";


  // frames, stored escaped and flat, in the order they are queued
  byte unsigned frame_bytes[$];
  int           frame_start[$];
  int           frame_length[$];
  bit           frame_cuttable[$];

  // words waiting to enter the fifo model, and the model itself
  logic [128:0] source[$];
  logic [128:0] model[$];

  // Icarus cannot size a queue declared inside an automatic task, so the
  // working queues live here
  byte unsigned raw[$];
  byte unsigned stream[$];

  function automatic int new_frame(input int length, input int special_percent);
    raw.delete();
    raw.push_back(8'hFF);
    raw.push_back(8'h03);
    raw.push_back(8'h00);
    raw.push_back(8'h21);
    while (raw.size() < length) begin
      if (below(100) < special_percent) raw.push_back(below(2) != 0 ? 8'h7E : 8'h7D);
      else raw.push_back(8'(below(256)));
    end
    frame_start.push_back(frame_bytes.size());
    foreach (raw[i]) begin
      if (raw[i] == 8'h7E || raw[i] == 8'h7D) begin
        frame_bytes.push_back(8'h7D);
        frame_bytes.push_back(raw[i] ^ 8'h20);
      end else begin
        frame_bytes.push_back(raw[i]);
      end
    end
    frame_length.push_back(frame_bytes.size() - frame_start[frame_start.size() - 1]);
    frame_cuttable.push_back(1'b0);
    return frame_start.size() - 1;
  endfunction

  // a frame whose escaped octets put 0x7D (or not) at the end of its second word
  function automatic int split_frame(input bit escape_at_end, input int length);
    int index;
    raw.delete();
    raw.push_back(8'hFF);
    raw.push_back(8'h03);
    raw.push_back(8'h00);
    raw.push_back(8'h21);
    while (raw.size() < 31) raw.push_back(8'(8'h40 + raw.size()));
    raw.push_back(escape_at_end ? 8'h7E : 8'h5E);
    while (raw.size() < length) raw.push_back(8'(below(256)) & 8'h3F);
    frame_start.push_back(frame_bytes.size());
    foreach (raw[i]) begin
      if (raw[i] == 8'h7E || raw[i] == 8'h7D) begin
        frame_bytes.push_back(8'h7D);
        frame_bytes.push_back(raw[i] ^ 8'h20);
      end else begin
        frame_bytes.push_back(raw[i]);
      end
    end
    index = frame_start.size() - 1;
    frame_length.push_back(frame_bytes.size() - frame_start[index]);
    frame_cuttable.push_back(1'b0);
    return index;
  endfunction

  // packs frames first to last back to back, each closed by one flag, and fills
  // the last word with flags
  task automatic pack(input int first, input int last);
    logic [127:0] word;
    stream.delete();
    for (int f = first; f <= last; f++) begin
      for (int i = 0; i < frame_length[f]; i++) stream.push_back(frame_bytes[frame_start[f] + i]);
      stream.push_back(8'h7E);
    end
    while (stream.size() % 16 != 0) stream.push_back(8'h7E);
    for (int w = 0; w < stream.size() / 16; w++) begin
      for (int k = 0; k < 16; k++) word[8*k +: 8] = stream[16*w + k];
      source.push_back({word[127:120] != 8'h7E, word});
    end
  endtask


  // fifo model: moves up to "feed" words a cycle from the source, pops on a read
  int  feed = 0;
  int  feed_percent = 100;
  int  model_limit = 64;
  int  reads = 0;
  int  flush_window = 0;
  bit  hold_source = 1'b0;

  // A read takes the head shown in the cycle before. One decided just before a
  // flush meets an empty fifo and is ignored, as the real fifo ignores a read
  // of a head that was not valid.
  always @(posedge clk) begin
    if (flush_window > 0) flush_window--;
    if (fifo_read && shown && model.size() > 0) begin
      void'(model.pop_front());
      reads++;
    end else if (fifo_read && flush_window == 0) begin
      fail("read with no word valid");
    end
    shown <= fifo_valid;
    if (!hold_source && below(100) < feed_percent)
      for (int i = 0; i < feed && source.size() > 0 && model.size() < model_limit; i++)
        model.push_back(source.pop_front());
    for (int v = 0; v < 2; v++) begin
      view_valid[v]     <= model.size() > v;
      view_data[v]      <= model.size() > v ? model[v] : 129'd0;
      view_flag_seen[v] <= model.size() > v ? flags_before(model[v]) : 15'd0;
      view_count[v]     <= model.size() - v > 3 ? 2'd3 : model.size() > v ? 2'(model.size() - v) : 2'd0;
    end
  end


  // scrambler check: the output against a bitwise scrambler, and the descrambled
  // output against the plain words
  logic [127:0] plain_pending[$];
  bit           plain_flag_pending[$];
  bit           history[$];
  int           line_words = 0;

  always @(posedge clk) begin
    logic [127:0] data;
    bit           bypass, sent, expected, descrambled;
    int           tap;
    if (plain_load) begin
      plain_pending.push_back(plain_word);
      plain_flag_pending.push_back(plain);
    end
    if (line_load) begin
      if (plain_pending.size() == 0) begin
        fail("line word without a plain word");
      end else begin
        data = plain_pending.pop_front();
        bypass = plain_flag_pending.pop_front();
        checks++;
        for (int j = 0; j < 128; j++) begin
          // the checker's own fault takes the tap one bit late
          tap = negative == "scrambler_tap" ? 42 : 43;
          sent = line_word[8*(j/8) + 7 - j%8];
          expected = data[8*(j/8) + 7 - j%8] ^ (bypass ? 1'b0 : history[history.size() - tap]);
          descrambled = sent ^ history[history.size() - 43];
          if (sent != expected) begin
            fail($sformatf("line word %0d bit %0d differs from the bitwise scrambler", line_words, j));
            break;
          end
          if (!bypass && descrambled != data[8*(j/8) + 7 - j%8]) begin
            fail($sformatf("line word %0d bit %0d does not descramble", line_words, j));
            break;
          end
          history.push_back(sent);
          void'(history.pop_front());
        end
        line_words++;
      end
    end
  end

  initial for (int i = 0; i < 43; i++) history.push_back(1'b0);


  // line check on the plain words: training, flag word, frames and aborts
  int  word_index = 0;
  int  training_run = 0;
  int  training_runs = 0;
  bit  after_training = 1'b0;
  bit  seen_first_frame = 1'b0;
  byte unsigned segment[$];
  int  next_frame = 0;
  int  frames_ok = 0;
  int  frames_cut = 0;
  int  underruns = 0;
  int  trainings = 0;
  bit  scramble_expected = 1'b1;
  int  scramble_grace = 0;
  int  frames_aborted = 0;
  logic [127:0] watch_word = '0;
  logic [127:0] after_watch = '0;
  bit           watch_armed = 1'b0;
  bit           watch_next = 1'b0;

  task automatic close_segment(input bit training_cut);
    int f;
    bit same, prefix;
    if (segment.size() == 0) return;
    checks++;
    if (next_frame >= frame_start.size()) begin
      fail($sformatf("frame of %0d octets on the line, none expected", segment.size()));
      segment.delete();
      return;
    end
    f = next_frame;
    same = !training_cut && segment.size() == frame_length[f];
    for (int i = 0; same && i < segment.size(); i++) same = segment[i] == frame_bytes[frame_start[f] + i];
    // an abort: the octets sent so far and a 0x7D, or the octets sent so far
    // when the last of them was the 0x7D of a split escape pair
    prefix = training_cut || segment[segment.size() - 1] == 8'h7D;
    for (int i = 0; prefix && i < segment.size() - (training_cut ? 0 : 1); i++)
      prefix = i < frame_length[f] && segment[i] == frame_bytes[frame_start[f] + i];
    if (same) begin
      frames_ok++;
    end else if (frame_cuttable[f] && prefix) begin
      frames_cut++;
      if (!training_cut) frames_aborted++;
    end else begin
      fail($sformatf("frame %0d: %0d octets on the line match neither its %0d octets nor an allowed abort",
                     f, segment.size(), frame_length[f]));
    end
    next_frame++;
    segment.delete();
  endtask

  always @(posedge clk) begin
    bit is_training, all_flags;
    logic [127:0] pattern;
    if (rst) begin
      word_index = 0;
    end else begin
      if (ev_underrun) underruns++;
      if (ev_training) trainings++;
      if (plain_load) begin
        pattern = word_index % 4 == 0 ? MARKER_WORD : FILLER_WORD;
        is_training = plain_word == MARKER_WORD || plain_word == FILLER_WORD;
        all_flags = plain_word == {16{FLAG}};

        if (is_training) begin
          checks++;
          if (plain_word != pattern) fail($sformatf("training word %0d has the wrong phase", word_index));
          if (!plain) fail("training word scrambled");
          if (!training) fail("training status low during training");
          if (training_run == 0) close_segment(1'b1);
          training_run++;
        end else begin
          if (training_run > 0) begin
            checks++;
            training_runs++;
            if (training_run < 1024) fail($sformatf("%0d training words, at least 1024 expected", training_run));
            if (!all_flags) fail("training not followed by a word of flags");
            if (plain) fail("flag word after training not scrambled");
            after_training = 1'b1;
          end
          training_run = 0;
          if (training) fail("training status high outside training");
          if (frame_open != (octet_of(plain_word, 15) != 8'h7E))
            fail($sformatf("frame_open %0d after a word ending in %02h", frame_open, octet_of(plain_word, 15)));

          // scrambler setting, checked once the change has had time to cross
          if (scramble_grace > 0) scramble_grace--;
          else if (plain == scramble_expected) fail("scrambler setting not followed");

          if (after_training) begin
            for (int k = 0; k < 16; k++) begin
              if (octet_of(plain_word, k) == 8'h7E) close_segment(1'b0);
              else segment.push_back(octet_of(plain_word, k));
            end
          end
        end
        if (watch_next) after_watch = plain_word;
        watch_next = watch_armed && plain_word == watch_word;
        if (watch_next) watch_armed = 1'b0;
        word_index++;
      end
    end
  end

  // training never reads the fifo
  always @(posedge clk) if (!rst && training && fifo_read) fail("fifo read during training");


  // scenario tasks
  task automatic words(input int n);
    repeat (2 * n) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int n;
    n = 0;
    while ((source.size() > 0 || model.size() > 0) && n < limit) begin
      words(1);
      n++;
    end
    words(8);
  endtask

  task automatic traffic(input int frames, input int max_length, input int special);
    int first, last;
    first = frame_start.size();
    for (int i = 0; i < frames; i++) last = new_frame(8 + below(max_length - 7), special);
    pack(first, last);
  endtask

  task automatic expect_events(input string where, input int underrun_count, input int training_count);
    checks++;
    if (underruns != underrun_count || trainings != training_count)
      fail($sformatf("%s: %0d underruns and %0d trainings, expected %0d and %0d", where, underruns, trainings,
                     underrun_count, training_count));
    if (errors == 0) $display("%s: %0d frames good, %0d cut, %0d words", where, frames_ok, frames_cut, word_index);
  endtask

  // starves the line after the second word of a frame that ends there with or
  // without a 0x7D, then sends the rest of it and two more frames
  task automatic underrun_case(input bit escape_at_end);
    int f, h;
    logic [127:0] abort_word;
    logic [128:0] second;
    drain(200);
    f = split_frame(escape_at_end, 70);
    void'(new_frame(20, 5));
    h = new_frame(30, 5);
    frame_cuttable[f] = 1'b1;
    pack(f, h);
    feed = 0;
    after_watch = '0;
    model.push_back(source.pop_front());
    model.push_back(source.pop_front());
    second = model[1];
    watch_word = second[127:0];
    watch_armed = 1'b1;
    words(8);
    checks++;
    abort_word = escape_at_end ? {16{8'h7E}} : {{15{8'h7E}}, 8'h7D};
    if (watch_armed || octet_of(watch_word, 15) != (escape_at_end ? 8'h7D : 8'h5E) || after_watch != abort_word)
      fail($sformatf("underrun after %s: word %032h after %032h", escape_at_end ? "0x7D" : "0x5E", after_watch,
                     watch_word));
    feed = 1;
    drain(100);
  endtask

  task automatic flush;
    @(negedge clk);
    fifo_flushed = 1'b1;
    view_valid = '0;
    view_count = '0;
    view_flag_seen = '0;
    flush_window = 3;
    model.delete();
    source.delete();
    @(negedge clk);
    fifo_flushed = 1'b0;
  endtask

  initial begin
    int seed_arg, f, g, expected_underruns, expected_trainings;
    if ($value$plusargs("seed=%d", seed_arg)) seed = seed ^ 32'(seed_arg);
    void'($value$plusargs("negative=%s", negative));

    // frames queued during training leave after it, behind a flag word
    repeat (5) @(posedge clk);
    rst = 1'b0;
    feed = 2;
    traffic(6, 40, 10);
    words(1100);
    expect_events("training", 0, 1);
    checks++;
    if (training_runs != 1) fail("no training after reset");

    // a fifo that never runs dry
    traffic(200, 120, 8);
    drain(4000);
    expect_events("traffic", 0, 1);

    // start rule: one open word waits for a second, one closed word leaves at once
    feed = 0;
    f = new_frame(40, 0);
    pack(f, f);
    model.push_back(source.pop_front());
    words(12);
    checks++;
    if (model.size() != 1) fail("a single word of an open frame was sent");
    feed = 1;
    drain(20);
    g = new_frame(9, 0);
    pack(g, g);
    feed = 0;
    model.push_back(source.pop_front());
    words(3);
    checks++;
    if (model.size() != 0) fail("a word that closes its frame was held");
    feed = 2;
    drain(20);
    expect_events("start rule", 0, 1);

    // underruns, after a 0x7D and after another octet, and the drop to the next flag
    underrun_case(1'b1);
    underrun_case(1'b0);
    expected_underruns = 2;
    expect_events("underrun", expected_underruns, 1);

    // a flush inside a frame: abort, then the next frame whole
    feed = 1;
    f = new_frame(200, 5);
    frame_cuttable[f] = 1'b1;
    pack(f, f);
    words(6);
    flush();
    words(10);
    expected_underruns++;
    traffic(10, 60, 10);
    feed = 2;
    drain(400);
    expect_events("flush", expected_underruns, 1);

    // scrambler off and on at word boundaries
    @(negedge clk);
    scramble = 1'b0;
    @(negedge clk);
    settings_toggle = !settings_toggle;
    scramble_grace = 6;
    scramble_expected = 1'b0;
    traffic(40, 60, 10);
    drain(1000);
    @(negedge clk);
    scramble = 1'b1;
    @(negedge clk);
    settings_toggle = !settings_toggle;
    scramble_grace = 6;
    scramble_expected = 1'b1;
    traffic(40, 60, 10);
    drain(1000);
    expect_events("scrambler setting", expected_underruns, 1);

    // retrain inside a frame: training words cut it, the rest of it is dropped
    feed = 1;
    f = new_frame(300, 3);
    g = new_frame(20, 3);
    frame_cuttable[f] = 1'b1;
    pack(f, g);
    words(8);
    @(negedge clk);
    retrain_toggle = !retrain_toggle;
    words(1100);
    drain(400);
    expected_trainings = 2;
    expect_events("retrain", expected_underruns, expected_trainings);
    checks++;
    if (training_runs != 2) fail("retrain request sent no training");

    // random traffic with starved stretches
    model_limit = 3;
    for (int i = 0; i < 40; i++) begin
      feed = 1;
      feed_percent = 35 + 5 * below(14);
      f = frame_start.size();
      traffic(5, 100, 10);
      for (int j = f; j < frame_start.size(); j++) frame_cuttable[j] = 1'b1;
      words(20 + below(60));
    end
    feed = 2;
    feed_percent = 100;
    drain(4000);

    checks++;
    if (next_frame != frame_start.size()) fail($sformatf("%0d frames never seen", frame_start.size() - next_frame));
    if (underruns != frames_aborted)
      fail($sformatf("%0d underrun events for %0d aborted frames", underruns, frames_aborted));
    $display("%0d checks, %0d frames good, %0d cut, %0d underrun events, %0d line words", checks, frames_ok,
             frames_cut, underruns, line_words);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd3_000_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
