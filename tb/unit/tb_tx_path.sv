`timescale 1ps/1ps

module tb_tx_path;

  // clocks: 300 MHz edge clock divided by the CLKDIVF model, core clock apart;
  // the divider and the gearboxes leave reset while the edge clock is stopped
  logic eclk_in = 1'b0;
  logic clk_core = 1'b0;
  logic eclk_stop = 1'b1;
  logic gear_rst = 1'b1;
  logic clk_tx_eclk, clk_tx;

  initial forever #1667 eclk_in = ~eclk_in;
  initial forever #5537 clk_core = ~clk_core;

  initial begin
    #6000 gear_rst = 1'b0;
    #4000 eclk_stop = 1'b0;
  end

  ECLKSYNCB eclk_sync (.ECLKI(eclk_in), .STOP(eclk_stop), .ECLKO(clk_tx_eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_tx_eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  logic rst_core_in = 1'b1;
  logic rst_tx_in = 1'b1;
  logic rst_core, rst_tx;

  pos_reset_sync core_reset (.clk(clk_core), .rst_in(rst_core_in), .rst_out(rst_core));
  pos_reset_sync tx_reset (.clk(clk_tx), .rst_in(rst_tx_in), .rst_out(rst_tx));

  logic [1:0]   wr_count = '0;
  logic [128:0] wr_data0 = '0;
  logic [128:0] wr_data1 = '0;
  logic [6:0]   level, rd_ptr_core;
  logic         stopped;
  logic         training, frame_open, ev_underrun, ev_training;
  logic [15:0]  tx_data;
  logic         tx_clk_out;

  pos_tx_path dut (
    .clk_core(clk_core), .rst_core(rst_core), .wr_count(wr_count), .wr_data0(wr_data0),
    .wr_data1(wr_data1), .level(level), .rd_ptr_core(rd_ptr_core), .stopped(stopped),
    .core_resume(1'b1),
    .clk_tx(clk_tx), .clk_tx_eclk(clk_tx_eclk), .rst_tx(rst_tx), .gear_rst(gear_rst),
    .settings_toggle(1'b0), .scramble(1'b1), .retrain_toggle(1'b0),
    .training(training), .train_hold(), .frame_open(frame_open), .ev_underrun(ev_underrun), .ev_training(ev_training),
    .tx_data(tx_data), .tx_clk_out(tx_clk_out));

  int errors = 0;
  int checks = 0;
  string negative = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t ps: %s", $time, message);
  endtask

  logic [31:0] seed = 32'h6A09E667;

  function automatic int below(input int n);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(n));
  endfunction


  // frames, escaped, and the words that carry them
  byte unsigned frame_bytes[$];
  int           frame_start[$];
  int           frame_length[$];
  logic [128:0] source[$];

  // Icarus cannot size a queue declared inside an automatic task, so the
  // working queues live here
  byte unsigned stream[$];
  byte unsigned segment[$];
  bit           history[$];

  task automatic add_frames(input int count);
    logic [127:0] word;
    byte unsigned value;
    for (int f = 0; f < count; f++) begin
      frame_start.push_back(frame_bytes.size());
      for (int i = 0; i < 8 + below(90); i++) begin
        value = i < 2 ? (i == 0 ? 8'hFF : 8'h03) : (below(100) < 10 ? 8'h7D + 8'(below(2)) : 8'(below(256)));
        if (value == 8'h7E || value == 8'h7D) begin
          frame_bytes.push_back(8'h7D);
          frame_bytes.push_back(value ^ 8'h20);
        end else begin
          frame_bytes.push_back(value);
        end
      end
      frame_length.push_back(frame_bytes.size() - frame_start[frame_start.size() - 1]);
      for (int i = 0; i < frame_length[frame_length.size() - 1]; i++)
        stream.push_back(frame_bytes[frame_start[frame_start.size() - 1] + i]);
      stream.push_back(8'h7E);
    end
    while (stream.size() % 16 != 0) stream.push_back(8'h7E);
    for (int w = 0; w < stream.size() / 16; w++) begin
      for (int k = 0; k < 16; k++) word[8*k +: 8] = stream[16*w + k];
      source.push_back({word[127:120] != 8'h7E, word});
    end
    stream.delete();
  endtask

  // core side: 0, 1 or 2 words a cycle, inside a 48-word window, or one word a
  // cycle for the frame whose latency is measured
  bit  one_per_cycle = 1'b0;
  real first_write = 0.0;

  always @(negedge clk_core) begin
    int n;
    wr_count = 2'd0;
    if (!rst_core && !stopped && source.size() > 0) begin
      n = one_per_cycle ? 1 : below(3);
      if (one_per_cycle && first_write == 0.0) first_write = $realtime + 5537.0;
      if (n > source.size()) n = source.size();
      if (int'(level) + n > 48) n = 0;
      if (n > 0) wr_data0 = source.pop_front();
      if (n > 1) wr_data1 = source.pop_front();
      wr_count = 2'(n);
    end
  end


  // framer: samples every lane a quarter bit after each forwarded clock edge
  logic [15:0] samples[$];
  real         sample_times[$];
  real         last_clock_edge = 0.0;
  real         last_data_edge = 0.0;
  int          clock_edges = 0;

  always @(tx_clk_out) begin
    if (clock_edges > 4 && ($realtime - last_clock_edge < 1600.0 || $realtime - last_clock_edge > 1740.0))
      fail($sformatf("forwarded clock edge %0.0f ps after the last", $realtime - last_clock_edge));
    last_clock_edge = $realtime;
    clock_edges++;
    #833;
    sample_times.push_back($realtime);
    samples.push_back(negative == "lane_swap" ? {tx_data[15:2], tx_data[0], tx_data[1]} : tx_data);
  end

  // edge-aligned: data moves only on forwarded clock edges
  always @(tx_data) begin
    real moved;
    moved = $realtime;
    #1;
    if (clock_edges > 4 && moved != last_clock_edge)
      fail($sformatf("lane data moved %0.0f ps after a clock edge", moved - last_clock_edge));
  end

  function automatic logic [7:0] lane_octet(input int start, input int lane);
    logic [7:0]  value;
    logic [15:0] sample;
    for (int b = 0; b < 8; b++) begin
      sample = samples[start + b];
      value[7 - b] = sample[lane];
    end
    return value;
  endfunction

  // rebuilds line words from the pins, checks training, descrambles and decodes
  task automatic check_pins;
    int start, words, training_words, next_frame, frames_ok, segment_word;
    real latency;
    logic [127:0] word;
    bit raw, bit_value;
    byte unsigned octet_value;
    bit same;

    start = -1;
    for (int i = 0; i + 40 < samples.size() && start < 0; i++)
      if (lane_octet(i, 0) == 8'h7D && lane_octet(i + 8, 0) == 8'h3A && lane_octet(i + 32, 0) == 8'h7D) start = i;
    checks++;
    if (start < 0) begin
      fail("no word marker at the pins");
      return;
    end
    for (int i = 0; i < start; i++) if (samples[i] != 16'h0000) fail("lanes not low before training");
    for (int i = 0; i < 43; i++) history.push_back(1'b0);

    words = (samples.size() - start) / 8;
    training_words = 0;
    next_frame = 0;
    frames_ok = 0;
    for (int n = 0; n < words; n++) begin
      for (int k = 0; k < 16; k++) word[8*k +: 8] = lane_octet(start + 8 * n, k);

      if (n < 1024) begin
        checks++;
        if (word != (n % 4 == 0 ? {{8{8'h3A}}, {8{8'h7D}}} : {{8{8'h7D}}, {8{8'h3A}}})) fail($sformatf("word %0d at the pins: %032h", n, word));
      end

      // octet 0 first, msb first, each bit against the one sent 43 bits before
      for (int k = 0; k < 16; k++) begin
        for (int b = 7; b >= 0; b--) begin
          raw = word[8*k + b];
          bit_value = raw ^ history[0];
          void'(history.pop_front());
          history.push_back(raw);
          octet_value[b] = bit_value;
        end
        if (n == 1024) begin
          checks++;
          if (octet_value != 8'h7E) fail("no flag word after training");
        end
        if (n >= 1024) begin
          if (octet_value == 8'h7E) begin
            if (segment.size() > 0) begin
              checks++;
              same = next_frame < frame_start.size() && segment.size() == frame_length[next_frame];
              for (int i = 0; same && i < segment.size(); i++)
                same = segment[i] == frame_bytes[frame_start[next_frame] + i];
              if (same) frames_ok++;
              else fail($sformatf("frame %0d differs at the pins", next_frame));
              if (next_frame == frame_start.size() - 1 && first_write > 0.0) begin
                // the sample sits a quarter bit after the start of the octet's first bit
                latency = sample_times[start + 8 * segment_word] - 833.0 - first_write;
                $display("latency: %0.1f ns from the core write of a frame's first word to its first bit",
                         latency / 1000.0);
                checks++;
                if (latency > 115000.0) fail("latency above the specification's 115 ns");
              end
              next_frame++;
              segment.delete();
            end
          end else begin
            if (segment.size() == 0) segment_word = n;
            segment.push_back(octet_value);
          end
        end
      end
    end
    checks++;
    if (next_frame != frame_start.size() || frames_ok != frame_start.size())
      fail($sformatf("%0d of %0d frames decoded at the pins", frames_ok, frame_start.size()));
    $display("pins: %0d words after the marker, %0d frames decoded", words, frames_ok);
  endtask

  // no unknown control output once the resets have ended (a reduction, because
  // Icarus misreads $isunknown of a concatenation)
  always @(posedge clk_tx)
    if (!rst_tx && (^{training, frame_open, ev_underrun, ev_training, tx_data, tx_clk_out}) === 1'bx)
      fail($sformatf("unknown tx output after reset: %b %b %b %b %b %b", training, frame_open, ev_underrun,
                     ev_training, tx_data, tx_clk_out));

  always @(posedge clk_core)
    if (!rst_core && (^{level, rd_ptr_core, stopped}) === 1'bx)
      fail($sformatf("unknown core output after reset: %b %b %b", level, rd_ptr_core, stopped));

  int underruns = 0;
  always @(posedge clk_tx) if (ev_underrun) underruns++;

  initial begin
    void'($value$plusargs("negative=%s", negative));
    add_frames($test$plusargs("short") ? 20 : 120);
    #20000;
    rst_tx_in = 1'b0;
    #7000;
    rst_core_in = 1'b0;
    while (source.size() > 0 || level != 7'd0) #10000;
    #1000000;

    // a frame of two words on an idle line
    one_per_cycle = 1'b1;
    frame_start.push_back(frame_bytes.size());
    for (int i = 0; i < 24; i++) frame_bytes.push_back(i == 0 ? 8'hFF : 8'(i));
    frame_length.push_back(24);
    for (int i = 0; i < 24; i++) stream.push_back(frame_bytes[frame_start[frame_start.size() - 1] + i]);
    stream.push_back(8'h7E);
    while (stream.size() % 16 != 0) stream.push_back(8'h7E);
    source.push_back({1'b1, stream[15], stream[14], stream[13], stream[12], stream[11], stream[10], stream[9],
                      stream[8], stream[7], stream[6], stream[5], stream[4], stream[3], stream[2], stream[1],
                      stream[0]});
    source.push_back({1'b0, stream[31], stream[30], stream[29], stream[28], stream[27], stream[26], stream[25],
                      stream[24], stream[23], stream[22], stream[21], stream[20], stream[19], stream[18], stream[17],
                      stream[16]});
    stream.delete();
    #1000000;
    check_pins();
    checks++;
    if (underruns != 0) fail($sformatf("%0d underruns", underruns));
    $display("%0d checks", checks);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
