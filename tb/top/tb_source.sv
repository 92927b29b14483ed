`timescale 1ps/1ps

// Words are held with octet 0 in bits 127:120, as they stand in a *.link file.
module tb_source (
  output logic        rx_clk,
  output logic [15:0] rx_data,
  input  logic        stop,
  input  logic        enable,
  output logic        done
);

  localparam int KIND_IDLE  = 0;
  localparam int KIND_FRAME = 1;
  localparam int KIND_RAW   = 2;
  localparam logic [31:0] SOF_SIGNATURE = 32'hD50FC639;
  localparam real BIT_PS = 1.0e6 / 600.0;

  // settings
  string link_path = "";
  string log_path = "";
  real ppm = 0.0;
  real drift_ppm = 0.0;
  real drift_us = 20.0;
  integer skew_seed;
  integer skew_max_ps = 0;
  integer skew_step_ps = 1;
  integer skew_fixed_ps = -1;
  logic [15:0] skew_fixed_mask = '0;
  integer allowance_words = 4096;
  integer start_ns = 0;

  // skew drift of the lanes in the mask, a triangle from 0 to its peak that starts with the
  // traffic, taken in steps so that the edge times per bit stay few
  integer drift_peak_ps = 0;
  real drift_period_us = 40.0;
  integer drift_step_ps = 10;
  logic [15:0] drift_mask = '0;
  integer drift_now_ps = 0;

  // one lane with no eye: held at 0 or 1, or a random bit every bit time, from the first IDLE
  // word at or after the given time, or from the first word with +lane_fault_in_frame
  integer fault_lane = -1;
  string fault_mode = "";
  integer fault_at_ns = 0;
  integer fault_ns = 0;
  bit fault_power_on = 1'b0;
  bit fault_in_frame = 1'b0;
  real fault_start = -1.0;
  real fault_end = -1.0;
  bit fault_active = 1'b0;
  integer fault_seed;

  // pulls of the forwarded clock, in order: +pullN=FRAME:WORD:BIT:NS:RUNTS (WORD may be the
  // frame's word count, for a pull after its EOF) or +pullN=atTIME:NS:RUNTS, TIME in ns
  // from the start of traffic
  localparam int PULLS = 8;
  integer pull_count = 0;
  integer pull_next = 0;
  integer pull_frame[PULLS];
  integer pull_word[PULLS];
  integer pull_bit[PULLS];
  integer pull_at_ns[PULLS];
  integer pull_ns[PULLS];
  integer pull_runts[PULLS];
  integer pull_seed;
  event runt_edge;

  // link records
  logic [127:0] words[$];
  int record_kind[$];
  int record_first[$];
  int record_count[$];
  int frame_total = 0;

  // lane skew, applied in order of increasing skew
  integer skew_ps[16];
  integer lane_order[16];

  // link state
  integer log_file = 0;
  longint word_count = 0;
  real bit_time = 0.0;
  real last_edge = 0.0;
  real enable_time = -1.0;
  bit stop_level;
  bit stop_before = 1'b1;
  bit fresh = 1'b1;
  integer allowance = 0;
  bit pulled = 1'b0;
  integer frames_started = 0;
  integer frames_cut = 0;

  function automatic bit hex_digit(input byte value);
    return (value >= "0" && value <= "9") || (value >= "a" && value <= "f") || (value >= "A" && value <= "F");
  endfunction

  function automatic int link_words(input int length);
    int data;
    data = (length + 15) / 16;
    return 2 + data + (data - 1) / 32;
  endfunction

  function automatic string trimmed(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" ||
                             text[last] == "\r"))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  function automatic real triangle(input real time_ps);
    real cycle;
    cycle = time_ps / (drift_us * 1.0e6);
    cycle = cycle - $floor(cycle);
    return (cycle < 0.5) ? 4.0 * cycle - 1.0 : 3.0 - 4.0 * cycle;
  endfunction

  function automatic real bit_period();
    return BIT_PS / (1.0 + (ppm + drift_ppm * triangle(bit_time)) * 1.0e-6);
  endfunction

  task automatic fail(input string message);
    $display("FATAL source: %s", message);
    if (log_file != 0)
      $fdisplay(log_file, "fatal %s", message);
    $finish;
  endtask

  // link file

  task automatic read_link();
    integer file;
    integer line_number;
    integer count;
    integer pending;
    string line;
    string text;
    logic [127:0] word;
    bit ok;

    file = $fopen(link_path, "r");
    if (file == 0)
      fail({"cannot read ", link_path});
    line_number = 0;
    pending = 0;
    line = "";
    while ($fgets(line, file) != 0) begin
      line_number++;
      text = trimmed(line);
      if (text.len() == 0 || text[0] == "#")
        continue;

      if (text.len() > 5 && text.substr(0, 4) == "idle ") begin
        if (pending != 0 || $sscanf(text, "idle %d", count) != 1 || count < 0)
          fail($sformatf("%s:%0d: bad idle line", link_path, line_number));
        record_kind.push_back(KIND_IDLE);
        record_first.push_back(0);
        record_count.push_back(count);
        continue;
      end

      ok = text.len() == 32;
      for (int i = 0; i < text.len() && ok; i++)
        ok = hex_digit(text[i]);
      if (!ok || $sscanf(text, "%h", word) != 1)
        fail($sformatf("%s:%0d: expected 32 hex digits or 'idle N'", link_path, line_number));

      // a frame record runs from its SOF for the word count of its length
      if (pending == 0) begin
        record_first.push_back(words.size());
        if (word[127:96] == SOF_SIGNATURE && word[95:80] >= 4 && word[95:80] <= 9216) begin
          record_kind.push_back(KIND_FRAME);
          record_count.push_back(link_words(int'(word[95:80])));
          pending = link_words(int'(word[95:80]));
          frame_total++;
        end else begin
          record_kind.push_back(KIND_RAW);
          record_count.push_back(1);
          pending = 1;
        end
      end
      words.push_back(word);
      pending--;
    end
    $fclose(file);
    if (pending != 0)
      fail($sformatf("%s: last frame is %0d words short", link_path, pending));
  endtask

  // bit timing

  task automatic wait_until(input real when);
    integer delay;
    delay = $rtoi(when - $realtime + 0.5);
    if (delay > 0)
      #(delay);
  endtask

  task automatic sort_lanes();
    integer swap;
    for (int k = 0; k < 16; k++)
      lane_order[k] = k;
    for (int i = 1; i < 16; i++)
      for (int j = i; j > 0 && lane_skew(lane_order[j]) < lane_skew(lane_order[j - 1]); j--) begin
        swap = lane_order[j];
        lane_order[j] = lane_order[j - 1];
        lane_order[j - 1] = swap;
      end
  endtask

  function automatic integer lane_skew(input int lane);
    return skew_ps[lane] + (drift_mask[lane] ? drift_now_ps : 0);
  endfunction

  task automatic follow_drift(input real now);
    real cycle;
    integer value;
    if (drift_peak_ps == 0 || enable_time < 0.0)
      return;
    cycle = (now - enable_time) / (drift_period_us * 1.0e6);
    cycle = cycle - $floor(cycle);
    value = $rtoi(drift_peak_ps * ((cycle < 0.5) ? 2.0 * cycle : 2.0 - 2.0 * cycle));
    value = value - value % drift_step_ps;
    if (value != drift_now_ps) begin
      drift_now_ps = value;
      sort_lanes();
    end
  endtask

  task automatic fault_lanes(inout logic [15:0] lanes, input real now);
    if (fault_lane < 0 || !fault_active)
      return;
    if (now >= fault_end) begin
      if (log_file != 0)
        $fdisplay(log_file, "lane %0d %s %0d %0d %0d", fault_lane, fault_mode, longint'(fault_start),
                  longint'(fault_end), fault_power_on);
      fault_lane = -1;
      return;
    end
    lanes[fault_lane] = (fault_mode == "noise") ? 1'($random(fault_seed)) : (fault_mode == "stuck1");
  endtask

  task automatic send_bit(input logic [15:0] lanes);
    real start;
    start = bit_time;
    follow_drift(start);
    fault_lanes(lanes, start);
    wait_until(start);
    rx_clk = ~rx_clk;
    last_edge = start;
    for (int i = 0; i < 16; i++) begin
      if (lane_skew(lane_order[i]) > 0)
        wait_until(start + lane_skew(lane_order[i]));
      rx_data[lane_order[i]] = lanes[lane_order[i]];
    end
    bit_time = start + bit_period();
  endtask

  function automatic logic [15:0] lane_bits(input logic [127:0] word, input int bit_index);
    logic [15:0] lanes;
    for (int k = 0; k < 16; k++)
      lanes[k] = word[120 - 8 * k + bit_index];
    return lanes;
  endfunction

  function automatic logic [127:0] idle_word();
    return (word_count % 4 == 0) ? {16{8'h2B}} : {16{8'h35}};
  endfunction

  // A pull holds the clock and the lanes where they are, with optional runt pulses
  // early in the pull, and then restarts the link as after a reset of the source.
  task automatic pull_clock();
    real first;
    real stop_at;
    integer gap;
    integer width;
    first = $realtime;
    stop_at = first + pull_ns[pull_next] * 1000.0;
    for (int r = 0; r < pull_runts[pull_next]; r++) begin
      gap = 20000 + ($unsigned($random(pull_seed)) % 100000);
      width = 200 + ($unsigned($random(pull_seed)) % 500);
      #(gap);
      rx_clk = ~rx_clk;
      rx_data = rx_data ^ 16'($random(pull_seed));
      -> runt_edge;
      #(width);
      rx_clk = ~rx_clk;
      last_edge = $realtime;
    end
    wait_until(stop_at);
    if (log_file != 0)
      $fdisplay(log_file, "pull %0d %0d %0d %0d %0d", pull_next, longint'(last_edge), longint'(first),
                longint'($realtime), pull_runts[pull_next]);
    $display("source: clock pulled at %0d ps for %0d ns with %0d runts", longint'(first), pull_ns[pull_next],
             pull_runts[pull_next]);
    bit_time = $realtime;
    pulled = 1'b1;
    fresh = 1'b1;
    allowance = 0;
    pull_next++;
  endtask

  function automatic bit pull_now(input int frame, input int word_index, input int bit_index);
    if (pull_next >= pull_count)
      return 1'b0;
    if (pull_frame[pull_next] >= 0)
      return frame == pull_frame[pull_next] && word_index == pull_word[pull_next] &&
             bit_index == 7 - pull_bit[pull_next];
    return enable_time >= 0.0 && $realtime >= enable_time + pull_at_ns[pull_next] * 1000.0;
  endfunction

  // one word, cut short when the pull point falls inside it
  task automatic send_word(input logic [127:0] word, input int frame, input int word_index);
    if (fault_lane >= 0 && !fault_active && fault_start >= 0.0 && bit_time >= fault_start &&
        (frame < 0 || fault_in_frame)) begin
      fault_active = 1'b1;
      fault_start = bit_time;
      fault_end = fault_start + fault_ns * 1000.0;
    end
    for (int b = 7; b >= 0; b--) begin
      if (pull_now(frame, word_index, b)) begin
        pull_clock();
        return;
      end
      send_bit(lane_bits(word, b));
    end
    word_count++;
  endtask

  task automatic watch_stop();
    stop_level = (stop !== 1'b0);
    if (stop_level && !stop_before && !fresh)
      allowance = allowance_words;
    if (!stop_level)
      fresh = 1'b0;
    stop_before = stop_level;
  endtask

  task automatic send_idle();
    watch_stop();
    send_word(idle_word(), -1, -1);
  endtask

  task automatic send_frame(input int record, input int ordinal);
    logic [127:0] word;
    real started;
    word = words[record_first[record]];
    started = bit_time;
    frames_started++;
    $fdisplay(log_file, "sof %0d %0d %0d %0d %0d", ordinal, int'(word[63:48]), record_count[record],
              longint'(started), stop_level);
    for (int i = 0; i < record_count[record]; i++) begin
      if (i > 0)
        watch_stop();
      if (stop_level)
        allowance--;
      pulled = 1'b0;
      send_word(words[record_first[record] + i], ordinal, i);
      if (pulled) begin
        frames_cut++;
        $fdisplay(log_file, "cut %0d %0d %0d", ordinal, i, longint'(last_edge));
        return;
      end
    end
    $fdisplay(log_file, "eof %0d %0d", ordinal, longint'(bit_time));
  endtask

  // frame of n words may start now
  function automatic bit may_start(input int count);
    if (!enable)
      return 1'b0;
    if (!stop_level)
      return 1'b1;
    return !fresh && count <= allowance;
  endfunction

  // stop record
  always @(stop)
    if (log_file != 0)
      $fdisplay(log_file, "stop %0d %0d", stop === 1'b1 ? 1 : (stop === 1'b0 ? 0 : 2), longint'($realtime));

  always @(posedge enable) begin
    enable_time = $realtime;
    if (fault_lane >= 0 && !fault_power_on)
      fault_start = enable_time + fault_at_ns * 1000.0;
  end

  initial begin
    integer record;
    integer ordinal;
    integer idle_left;

    rx_clk = 1'b0;
    rx_data = 16'h0000;
    done = 1'b0;

    // The seeds are set here and not where they are declared. Verilator 5.046 moves a variable
    // that only this process uses into the process and starts it at 0, dropping its declared
    // value, unless coverage is on, so the pulls of the two builds drew different runts.
    skew_seed = 0;
    fault_seed = 5;
    pull_seed = 1;

    void'($value$plusargs("link=%s", link_path));
    void'($value$plusargs("source_log=%s", log_path));
    void'($value$plusargs("rx_ppm=%f", ppm));
    void'($value$plusargs("rx_drift_ppm=%f", drift_ppm));
    void'($value$plusargs("rx_drift_us=%f", drift_us));
    void'($value$plusargs("skew_seed=%d", skew_seed));
    void'($value$plusargs("skew_max_ps=%d", skew_max_ps));
    void'($value$plusargs("skew_step_ps=%d", skew_step_ps));
    void'($value$plusargs("allowance_words=%d", allowance_words));
    void'($value$plusargs("rx_start_ns=%d", start_ns));
    void'($value$plusargs("pull_seed=%d", pull_seed));
    void'($value$plusargs("skew_fixed_ps=%d", skew_fixed_ps));
    void'($value$plusargs("skew_fixed_mask=%h", skew_fixed_mask));
    void'($value$plusargs("skew_drift_ps=%d", drift_peak_ps));
    void'($value$plusargs("skew_drift_us=%f", drift_period_us));
    void'($value$plusargs("skew_drift_step_ps=%d", drift_step_ps));
    void'($value$plusargs("skew_drift_mask=%h", drift_mask));
    void'($value$plusargs("lane_fault=%d", fault_lane));
    void'($value$plusargs("lane_fault_mode=%s", fault_mode));
    void'($value$plusargs("lane_fault_at_ns=%d", fault_at_ns));
    void'($value$plusargs("lane_fault_ns=%d", fault_ns));
    void'($value$plusargs("lane_fault_seed=%d", fault_seed));
    fault_power_on = $test$plusargs("lane_fault_power_on");
    fault_in_frame = $test$plusargs("lane_fault_in_frame");
    for (int i = 0; i < PULLS; i++) begin
      string text;
      if (!$value$plusargs($sformatf("pull%0d=%%s", i), text))
        break;
      pull_frame[i] = -1;
      pull_word[i] = 0;
      pull_bit[i] = 0;
      pull_at_ns[i] = 0;
      pull_runts[i] = 0;
      if ($sscanf(text, "at%d:%d:%d", pull_at_ns[i], pull_ns[i], pull_runts[i]) != 3 &&
          $sscanf(text, "%d:%d:%d:%d:%d", pull_frame[i], pull_word[i], pull_bit[i], pull_ns[i], pull_runts[i]) != 5)
        fail({"cannot read pull ", text});
      if (pull_bit[i] < 0 || pull_bit[i] > 7 || pull_ns[i] <= 0 || pull_runts[i] < 0)
        fail({"bad pull ", text});
      pull_count++;
    end

    if (log_path != "") begin
      log_file = $fopen(log_path, "w");
      if (log_file == 0)
        fail({"cannot write ", log_path});
    end
    if (ppm + drift_ppm > 100.0 || ppm - drift_ppm < -100.0 || drift_ppm < 0.0 || drift_us <= 0.0)
      fail("rx clock outside 100 ppm");
    if (skew_max_ps < 0 || skew_max_ps > 1666 || skew_step_ps < 1)
      fail("skew_max_ps must be 0 to 1666 and skew_step_ps at least 1");
    if (skew_fixed_ps > 1666)
      fail("skew_fixed_ps must be at most 1666");
    // the drift must stay inside one bit of skew and change no faster than 100 ppm of time
    if (drift_peak_ps < 0 || drift_step_ps < 1 || drift_period_us <= 0.0 ||
        2.0 * drift_peak_ps / (drift_period_us * 1.0e6) > 100.0e-6 + 1.0e-12)
      fail("skew drift faster than 100 ppm");
    if (fault_lane >= 16 || (fault_lane >= 0 && fault_mode != "stuck0" && fault_mode != "stuck1" && fault_mode != "noise") ||
        (fault_lane >= 0 && fault_ns <= 0))
      fail("lane_fault needs a lane 0 to 15, a mode stuck0, stuck1 or noise, and lane_fault_ns");
    if (fault_lane >= 0 && fault_power_on)
      fault_start = fault_at_ns * 1000.0;

    // skew draw
    for (int k = 0; k < 16; k++) begin
      // a coarse step keeps the number of distinct edge times per bit, and so the run time, down
      skew_ps[k] = (skew_max_ps == 0) ? 0 : $unsigned($random(skew_seed)) % (skew_max_ps + 1);
      skew_ps[k] = skew_ps[k] - skew_ps[k] % skew_step_ps;
      if (skew_fixed_ps >= 0)
        skew_ps[k] = skew_fixed_mask[k] ? skew_fixed_ps : 0;
    end
    for (int k = 0; k < 16; k++)
      if (drift_mask[k] && skew_ps[k] + drift_peak_ps > 1666)
        fail("skew with its drift exceeds one bit");
    sort_lanes();
    if (log_file != 0)
      for (int k = 0; k < 16; k++)
        $fdisplay(log_file, "skew %0d %0d", k, skew_ps[k]);

    if (link_path != "")
      read_link();
    $display("source: %0d records, %0d frames, %0d words from '%s'", record_kind.size(), frame_total, words.size(),
             link_path);

    if (start_ns > 0)
      #(longint'(start_ns) * 1000);
    bit_time = $realtime;

    record = 0;
    ordinal = 0;
    idle_left = 0;
    forever begin
      watch_stop();
      if (idle_left > 0) begin
        idle_left--;
        send_word(idle_word(), -1, -1);
      end else if (record >= record_kind.size()) begin
        if (!done && log_file != 0)
          $fdisplay(log_file, "done %0d", longint'($realtime));
        done = 1'b1;
        send_word(idle_word(), -1, -1);
      end else if (record_kind[record] == KIND_IDLE) begin
        idle_left = record_count[record];
        record++;
      end else if (!may_start(record_count[record])) begin
        send_word(idle_word(), -1, -1);
      end else if (record_kind[record] == KIND_RAW) begin
        if (stop_level)
          allowance--;
        $fdisplay(log_file, "raw %0d %0d", record, longint'(bit_time));
        send_word(words[record_first[record]], -1, 0);
        record++;
      end else begin
        send_frame(record, ordinal);
        ordinal++;
        record++;
        // a pull between frames comes after the last word of the frame before it
        if (pull_next < pull_count && pull_frame[pull_next] == ordinal - 1 &&
            pull_word[pull_next] >= record_count[record - 1])
          pull_clock();
      end
    end
  end

endmodule
