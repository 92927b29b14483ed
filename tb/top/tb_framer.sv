`timescale 1ps/1ps

module tb_framer (
  input logic        tx_clk,
  input logic [15:0] tx_data
);

  localparam int RING = 64;
  localparam int LOCK_OCTETS = 16;
  localparam int DELAY_WORDS = 32;
  localparam real WORD_PS = 1.0e6 / 75.0;

  // training words, octet 0 in the top bits as in a words file
  localparam logic [127:0] MARKER_WORD = 128'h7D7D7D7D7D7D7D7D_3A3A3A3A3A3A3A3A;
  localparam logic [127:0] FILLER_WORD = 128'h3A3A3A3A3A3A3A3A_7D7D7D7D7D7D7D7D;

  string words_path = "";
  string times_path = "";
  integer words_file = 0;
  integer times_file = 0;
  bit descramble = 1'b1;

  // per-lane octet alignment
  logic [7:0] shift[16];
  integer run[16][8];
  bit locked[16];
  integer phase[16];
  longint bit_count = 0;
  real edge_time[16];

  // per-lane octet rings
  logic [7:0] ring[16][RING];
  real ring_time[16][RING];
  integer head[16];
  integer tail[16];

  // word alignment
  localparam int WAIT_LOCK = 0;
  localparam int COLLECT = 1;
  localparam int DATA = 2;
  integer state = WAIT_LOCK;

  // output delay line, dropped on a realignment
  logic [127:0] delay_word[DELAY_WORDS];
  real delay_time[DELAY_WORDS];
  integer delay_count = 0;
  integer delay_head = 0;

  // results seen by the testbench
  bit aligned = 1'b0;
  longint words_seen = 0;
  longint words_written = 0;
  longint training_words = 0;
  integer idle_run = 0;
  integer realigns = 0;
  integer dropped_words = 0;
  integer unknown_samples = 0;
  bit seen_training = 1'b0;
  bit last_training = 1'b0;
  bit clock_restarted = 1'b0;
  real last_word_time = 0.0;
  logic [42:0] history = '0;

  function automatic integer level(input integer lane);
    return (tail[lane] - head[lane] + RING) % RING;
  endfunction

  function automatic bit training_octet(input logic [7:0] value);
    return value == 8'h7D || value == 8'h3A;
  endfunction

  function automatic logic [7:0] marker_octet(input integer lane);
    return lane < 8 ? 8'h7D : 8'h3A;
  endfunction

  task automatic restart(input string reason);
    for (int k = 0; k < 16; k++) begin
      head[k] = 0;
      tail[k] = 0;
    end
    if (state == DATA) begin
      realigns++;
      dropped_words += delay_count;
      $display("framer: realign at %0d ps (%s), %0d delayed words dropped", longint'($realtime), reason,
               delay_count);
    end
    delay_count = 0;
    delay_head = 0;
    last_training = 1'b0;
    aligned = 1'b0;
    state = WAIT_LOCK;
  endtask

  task automatic emit(input logic [127:0] word, input real when);
    if (delay_count == DELAY_WORDS) begin
      if (words_file != 0) begin
        $fdisplay(words_file, "%032h", delay_word[delay_head]);
        $fdisplay(times_file, "%0d", longint'(delay_time[delay_head]));
      end
      words_written++;
      delay_head = (delay_head + 1) % DELAY_WORDS;
      delay_count--;
    end
    delay_word[(delay_head + delay_count) % DELAY_WORDS] = word;
    delay_time[(delay_head + delay_count) % DELAY_WORDS] = when;
    delay_count++;
  endtask

  task automatic flush();
    while (delay_count > 0) begin
      if (words_file != 0) begin
        $fdisplay(words_file, "%032h", delay_word[delay_head]);
        $fdisplay(times_file, "%0d", longint'(delay_time[delay_head]));
      end
      words_written++;
      delay_head = (delay_head + 1) % DELAY_WORDS;
      delay_count--;
    end
  endtask

  task automatic close();
    flush();
    if (words_file != 0) begin
      $fclose(words_file);
      $fclose(times_file);
      words_file = 0;
      times_file = 0;
    end
  endtask

  // descrambled flags count as idle
  task automatic watch_idle(input logic [127:0] word, input bit training);
    logic [127:0] data;
    logic received;
    for (int i = 127; i >= 0; i--) begin
      received = word[i];
      data[i] = descramble ? received ^ history[42] : received;
      history = {history[41:0], received};
    end
    if (!training && data == {16{8'h7E}})
      idle_run++;
    else
      idle_run = 0;
  endtask

  // Lane 0 gives the reference marker. Every other lane takes the marker nearest to
  // it in time, which is unique while the skew stays under two words.
  task automatic align();
    integer first;
    integer best;
    real reference;
    real distance;
    first = -1;
    for (int i = 2; i < 8 && first < 0; i++)
      if (ring[0][(head[0] + i) % RING] == marker_octet(0))
        first = i;
    if (first < 0) begin
      restart("no marker on lane 0");
      return;
    end
    reference = ring_time[0][(head[0] + first) % RING];
    for (int k = 0; k < 16; k++) begin
      best = -1;
      for (int i = 0; i < level(k); i++)
        if (ring[k][(head[k] + i) % RING] == marker_octet(k)) begin
          distance = ring_time[k][(head[k] + i) % RING] - reference;
          if (distance < 0.0)
            distance = -distance;
          if (distance < 2.0 * WORD_PS && best < 0)
            best = i;
        end
      if (best < 0) begin
        restart($sformatf("no marker on lane %0d near lane 0", k));
        return;
      end
      head[k] = (head[k] + best) % RING;
    end
    state = DATA;
    aligned = 1'b1;
  endtask

  task automatic assemble();
    logic [127:0] word;
    bit ready;
    bit training;
    bit pattern;
    forever begin
      ready = 1'b1;
      for (int k = 0; k < 16; k++)
        ready &= level(k) > 0;
      if (!ready)
        return;
      for (int k = 0; k < 16; k++)
        word[127 - 8 * k -: 8] = ring[k][head[k]];
      // After a training word the line sends training or flags, so a word of
      // training octets that is neither training word there means lanes out of step.
      training = word == MARKER_WORD || word == FILLER_WORD;
      pattern = 1'b1;
      for (int k = 0; k < 16; k++)
        pattern &= training_octet(word[127 - 8 * k -: 8]);
      if (pattern && !training && last_training) begin
        restart("lanes out of step on training words");
        return;
      end
      last_training = training;
      if (training)
        clock_restarted = 1'b0;
      last_word_time = ring_time[0][head[0]];
      emit(word, last_word_time);
      for (int k = 0; k < 16; k++)
        head[k] = (head[k] + 1) % RING;
      words_seen++;
      if (training)
        training_words++;
      watch_idle(word, training);
    end
  endtask

  task automatic take_bit(input logic [15:0] sample, input real when);
    integer position;
    bit all_locked;
    bit relock;

    edge_time[int'(bit_count % 16)] = when;
    position = int'(bit_count % 8);
    relock = 1'b0;
    for (int k = 0; k < 16; k++) begin
      shift[k] = {shift[k][6:0], sample[k] === 1'b1};
      if (!training_octet(shift[k]))
        run[k][position] = 0;
      else if (run[k][position] < 1 << 20)
        run[k][position]++;
      if (run[k][position] >= 2)
        seen_training = 1'b1;
      // Once aligned, a lane moves only after the forwarded clock has stopped, as
      // on every gearing restart, because payload can copy the lane pattern.
      if (run[k][position] >= LOCK_OCTETS && (!locked[k] || phase[k] != position) &&
          (state != DATA || clock_restarted)) begin
        locked[k] = 1'b1;
        phase[k] = position;
        relock = 1'b1;
      end
    end
    if (relock) begin
      restart("lane octet boundary moved");
      return;
    end

    for (int k = 0; k < 16; k++)
      if (locked[k] && phase[k] == position) begin
        ring[k][tail[k]] = shift[k];
        ring_time[k][tail[k]] = edge_time[int'((bit_count + 9) % 16)];
        tail[k] = (tail[k] + 1) % RING;
        if (tail[k] == head[k])
          head[k] = (head[k] + 1) % RING;
      end

    all_locked = 1'b1;
    for (int k = 0; k < 16; k++)
      all_locked &= locked[k];
    case (state)
      WAIT_LOCK:
        if (all_locked) begin
          for (int k = 0; k < 16; k++) begin
            head[k] = 0;
            tail[k] = 0;
          end
          state = COLLECT;
        end
      COLLECT:
        ready_to_align();
      default:
        assemble();
    endcase
  endtask

  task automatic ready_to_align();
    bit ready;
    ready = 1'b1;
    for (int k = 0; k < 16; k++)
      ready &= level(k) >= 12;
    if (ready) begin
      align();
      if (state == DATA)
        assemble();
    end
  endtask

  initial begin
    real previous;
    real now;
    real half;
    void'($value$plusargs("words=%s", words_path));
    void'($value$plusargs("times=%s", times_path));
    if ($test$plusargs("no_scramble"))
      descramble = 1'b0;
    if (words_path != "") begin
      if (times_path == "")
        times_path = {words_path, ".times"};
      words_file = $fopen(words_path, "w");
      times_file = $fopen(times_path, "w");
      if (words_file == 0 || times_file == 0) begin
        $display("FATAL framer: cannot write '%s' or '%s'", words_path, times_path);
        $finish;
      end
    end
    for (int k = 0; k < 16; k++) begin
      shift[k] = 8'h00;
      locked[k] = 1'b0;
      phase[k] = 0;
      head[k] = 0;
      tail[k] = 0;
      for (int p = 0; p < 8; p++)
        run[k][p] = 0;
    end

    // sample a quarter clock period after every edge
    previous = -1.0;
    half = 1.0e6 / 600.0;
    forever begin
      @(tx_clk);
      if (tx_clk !== 1'b0 && tx_clk !== 1'b1)
        continue;
      now = $realtime;
      if (previous >= 0.0 && now - previous > 1000.0 && now - previous < 2500.0)
        half = now - previous;
      if (previous >= 0.0 && now - previous >= 2500.0)
        clock_restarted = 1'b1;
      previous = now;
      #($rtoi(half / 2.0 + 0.5));
      if (seen_training && $isunknown(tx_data))
        unknown_samples++;
      take_bit(tx_data, now);
      bit_count++;
    end
  end

endmodule
