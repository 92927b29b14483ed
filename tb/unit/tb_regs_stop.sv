`timescale 1ps/1ps

module tb_regs_stop;
  import pos_pkg::*;

  localparam logic [6:0] SOFT_RESET    = 7'h03;
  localparam logic [6:0] STOP_LEVEL    = 7'h05;
  localparam logic [6:0] RELEASE_LEVEL = 7'h06;

  // clocks
  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;

  always #10000 clk_reg = !clk_reg;
  always #5555 clk_core = !clk_core;

  // resets as the top level makes them
  logic       board_reset = 1'b1;
  logic       rst_reg, rst_core;
  logic [2:0] soft_reset;

  pos_reset_sync reg_reset (.clk(clk_reg), .rst_in(board_reset), .rst_out(rst_reg));
  pos_reset_sync core_reset (.clk(clk_core), .rst_in(board_reset || soft_reset[1] === 1'b1), .rst_out(rst_core));

  // register block and the core
  logic        spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic        settings_toggle, stop_force, scramble, rx_retrain_toggle, tx_retrain_toggle;
  logic [9:0]  lead_words;
  logic [13:0] stop_words, release_words;
  logic        snapshot_toggle, clear_toggle;
  logic [4:0]  clear_index;

  pos_regs dut (
    .clk(clk_reg), .rst(rst_reg),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .status(7'd0),
    .settings_toggle(settings_toggle), .lead_words(lead_words), .stop_words(stop_words),
    .release_words(release_words), .stop_force(stop_force), .scramble(scramble),
    .rx_retrain_toggle(rx_retrain_toggle), .tx_retrain_toggle(tx_retrain_toggle), .soft_reset(soft_reset),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(clear_index),
    .core_snapshot('0), .fill_snapshot('0), .core_ready_toggle(1'b0),
    .tx_snapshot('0), .tx_ready_toggle(1'b0), .tx_locked(1'b1));

  logic         lf_valid = 1'b0;
  logic [2:0]   lf_type = '0;
  logic [127:0] lf_word = '0;
  logic         lf_pop;
  logic [1:0]   fifo_wr_count;
  logic [128:0] fifo_wr_data0, fifo_wr_data1;
  logic [6:0]   fifo_rd_ptr = '0;
  logic         fifo_resume, core_stop, overflow;
  logic [13:0]  fill;
  logic         ev_frame_stored, ev_seq_error, ev_crc_error, ev_overflow_drop;
  logic [1:0]   ev_frame_sent, ev_abort_sent, ev_length_error;

  pos_core core (
    .clk(clk_core), .rst(rst_core),
    .lf_valid(lf_valid), .lf_type(lf_type), .lf_word(lf_word), .lf_pop(lf_pop), .trained(1'b1), .lf_hold(1'b0),
    .settings_toggle(settings_toggle), .lead_words_in(lead_words), .stop_words_in(stop_words),
    .release_words_in(release_words), .stop_force_in(stop_force),
    .fifo_wr_count(fifo_wr_count), .fifo_wr_data0(fifo_wr_data0), .fifo_wr_data1(fifo_wr_data1),
    .fifo_rd_ptr(fifo_rd_ptr), .fifo_stopped(1'b0), .fifo_resume(fifo_resume),
    .stop(core_stop), .overflow(overflow), .fill(fill),
    .ev_frame_stored(ev_frame_stored), .ev_seq_error(ev_seq_error), .ev_crc_error(ev_crc_error),
    .ev_overflow_drop(ev_overflow_drop), .ev_frame_sent(ev_frame_sent), .ev_abort_sent(ev_abort_sent),
    .ev_length_error(ev_length_error));

  tb_regs_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // link CRC, bit by bit
  function automatic logic [31:0] crc_octet(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc;
    for (int b = 7; b >= 0; b--)
      c = (c[31] ^ value[b]) ? (c << 1) ^ 32'h04C11DB7 : c << 1;
    return c;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [127:0] word);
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

  // link entries of one jumbo frame, and DATA words let through one at a time
  logic [2:0]   entry_kind[$];
  logic [127:0] entry_word[$];
  int           data_allowed = 0;
  logic [15:0]  sequence_number = 16'h0100;

  task automatic queue_jumbo();
    logic [127:0] w;
    logic [31:0]  crc;
    int           checks_sent;
    w = '0;
    w = put32(w, 0, SIG_SOF);
    w = put16(w, 4, 16'd9216);
    w = put16(w, 6, 16'h0021);
    w = put16(w, 8, sequence_number);
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < 12; k++)
      crc = crc_octet(crc, w[8*k +: 8]);
    w = put32(w, 12, crc);
    entry_kind.push_back(LINK_SOF);
    entry_word.push_back(w);
    crc = crc_word(32'hFFFFFFFF, w);
    checks_sent = 0;
    for (int d = 0; d < 576; d++) begin
      for (int k = 0; k < 16; k++)
        w[8*k +: 8] = 8'(d + 3 * k);
      entry_kind.push_back(LINK_DATA);
      entry_word.push_back(w);
      crc = crc_word(crc, w);
      if ((d + 1) % 32 == 0 && d + 1 < 576) begin
        checks_sent++;
        w = '0;
        w = put32(w, 0, SIG_CHECK);
        w = put16(w, 4, sequence_number);
        w = put16(w, 6, 16'(checks_sent));
        w = put32(w, 8, crc);
        w = put32(w, 12, ~crc);
        entry_kind.push_back(LINK_CHECK);
        entry_word.push_back(w);
      end
    end
    sequence_number++;
  endtask

  always @(negedge clk_core) begin
    if (rst_core) begin
      lf_valid = 1'b0;
    end else begin
      if (lf_valid && !lf_pop)
        fail("writer did not take a link FIFO entry");
      lf_valid = 1'b0;
      if (entry_kind.size() > 0 && (entry_kind[0] != LINK_DATA || data_allowed > 0)) begin
        if (entry_kind[0] == LINK_DATA)
          data_allowed--;
        lf_valid = 1'b1;
        lf_type  = entry_kind.pop_front();
        lf_word  = entry_word.pop_front();
      end
    end
  end

  // egress FIFO read back at once while draining, so the credit returns and the scheduler reads
  bit draining = 1'b0;
  logic [6:0] fifo_written = '0;
  always @(posedge clk_core)
    if (rst_core) begin
      fifo_written <= '0;
      fifo_rd_ptr  <= '0;
    end else begin
      fifo_written <= fifo_written + 7'(fifo_wr_count);
      if (draining)
        fifo_rd_ptr <= fifo_written;
    end

  // core samples, one per cycle: the fill, the thresholds the writer holds and the stop output
  localparam int HISTORY = 8;
  longint cycle = 0;
  int     used_at[HISTORY];
  int     stop_at[HISTORY];
  int     release_at[HISTORY];
  bit     pin_at[HISTORY];
  bit     level_model = 1'b0;
  bit     model_at[HISTORY];
  bit     watching = 1'b0;
  int     mismatches = 0;
  int     old_stop = -1, new_stop = -1, old_release = -1;
  int     mixed_values = 0;
  longint captured_cycle = -1, crossed_cycle = -1;
  int     cross_level = -1;

  always @(posedge clk_core) begin
    int slot;
    cycle++;
    slot = int'(cycle % HISTORY);
    // the fill counter itself, since the writer registers its fill output
    used_at[slot]    = int'(core.writer.used);
    stop_at[slot]    = int'(core.stop_words);
    release_at[slot] = int'(core.release_words);
    pin_at[slot]     = core_stop;
    if (rst_core) begin
      level_model = 1'b0;
      model_at[slot] = 1'b0;
    end else begin
      // stop level after this cycle's comparison; the pin shows it three cycles on
      if (used_at[slot] > stop_at[slot])
        level_model = 1'b1;
      else if (used_at[slot] < release_at[slot])
        level_model = 1'b0;
      model_at[slot] = level_model;
      if (watching && cycle > HISTORY) begin
        checks++;
        if (pin_at[slot] !== model_at[int'((cycle - 3) % HISTORY)]) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("stop %b at cycle %0d, fill %0d three cycles before against levels %0d and %0d",
                           pin_at[slot], cycle, used_at[int'((cycle - 3) % HISTORY)],
                           stop_at[int'((cycle - 3) % HISTORY)], release_at[int'((cycle - 3) % HISTORY)]));
        end
        if (old_stop >= 0 && stop_at[slot] != old_stop && stop_at[slot] != new_stop)
          mixed_values++;
        if (old_release >= 0 && release_at[slot] != old_release)
          mixed_values++;
        if (new_stop >= 0 && captured_cycle < 0 && stop_at[slot] == new_stop)
          captured_cycle = cycle;
        if (cross_level >= 0 && crossed_cycle < 0 && used_at[slot] > cross_level)
          crossed_cycle = cycle;
      end
    end
  end

  // wait for the fill the core shows to reach a value, letting DATA words through one at a time
  task automatic fill_to(input int words);
    while (int'(fill) < words) begin
      if (data_allowed == 0)
        data_allowed = int'(fill) < words - 16 ? words - 16 - int'(fill) : 1;
      repeat (12) @(posedge clk_core);
    end
    checks++;
    if (int'(fill) != words)
      fail($sformatf("fill stepped to %0d, not %0d", fill, words));
  endtask

  task automatic wait_core_settings(input int stop, input int release_level);
    int waited;
    waited = 0;
    while ((int'(core.stop_words) != stop || int'(core.release_words) != release_level) && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    checks++;
    if (waited >= 200)
      fail($sformatf("core holds stop level %0d and release level %0d, not %0d and %0d", core.stop_words,
                     core.release_words, stop, release_level));
  endtask

  // a fresh core with an empty buffer and the given levels, and a jumbo frame ready on the link
  task automatic restart(input int stop, input int release_level);
    watching = 1'b0;
    draining = 1'b0;
    entry_kind = {};
    entry_word = {};
    data_allowed = 0;
    host.write(SOFT_RESET, 32'h2);
    host.write(STOP_LEVEL, 32'(stop));
    host.write(RELEASE_LEVEL, 32'(release_level));
    host.write(SOFT_RESET, 32'h0);
    wait (!rst_core);
    wait_core_settings(stop, release_level);
    repeat (20) @(posedge clk_core);
    queue_jumbo();
  endtask

  // stop follows the fill three cycles later, both ways
  task automatic lag_case();
    longint rise_fill, rise_pin, fall_fill, fall_pin;
    restart(100, 60);
    watching = 1'b1;
    fill_to(100);
    repeat (20) @(posedge clk_core);
    checks++;
    if (core_stop !== 1'b0)
      fail("stop asserted with the fill at the stop level");
    data_allowed = 1;
    rise_fill = -1;
    rise_pin = -1;
    while (rise_pin < 0) begin
      @(posedge clk_core);
      #1;
      if (rise_fill < 0 && core.writer.used > 14'd100)
        rise_fill = cycle;
      if (rise_fill >= 0 && core_stop === 1'b1)
        rise_pin = cycle;
    end
    // the scheduler reads the buffer down once the credit returns
    draining = 1'b1;
    fall_fill = -1;
    fall_pin = -1;
    while (fall_pin < 0) begin
      @(posedge clk_core);
      #1;
      if (fall_fill < 0 && core.writer.used < 14'd60)
        fall_fill = cycle;
      if (fall_fill >= 0 && core_stop === 1'b0)
        fall_pin = cycle;
    end
    $display("stop rose %0d cycles after the fill passed the stop level and fell %0d cycles after it went below %s",
             rise_pin - rise_fill, fall_pin - fall_fill, "the release level");
    checks++;
    if (rise_pin - rise_fill != 3 || fall_pin - fall_fill != 3)
      fail($sformatf("stop lag %0d and %0d cycles, 3 expected", rise_pin - rise_fill, fall_pin - fall_fill));
  endtask

  // STOP_LEVEL written from 200 to 300 while the fill steps from 200 to 201, the step placed
  // delay core cycles after the register block's resend count reaches 13 with the new value held,
  // two register cycles before it sends the bundle, so that over the trials the step falls before,
  // in and after the cycle in which the core captures it
  int offsets[$];

  task automatic write_case(input int delay);
    restart(200, 100);
    old_stop = 200;
    new_stop = 300;
    old_release = 100;
    captured_cycle = -1;
    crossed_cycle = -1;
    cross_level = 200;
    watching = 1'b1;
    fill_to(200);
    repeat (20) @(posedge clk_core);
    fork
      host.write(STOP_LEVEL, 32'd300);
      begin
        wait (dut.stop_reg == 14'd300 && dut.resend == 4'd13);
        @(posedge clk_core);
        repeat (delay) @(posedge clk_core);
        data_allowed = 1;
      end
    join
    repeat (60) @(posedge clk_core);
    checks++;
    if (captured_cycle < 0 || crossed_cycle < 0)
      fail($sformatf("delay %0d: new level seen at cycle %0d, fill over 200 at cycle %0d", delay, captured_cycle,
                     crossed_cycle));
    else
      offsets.push_back(int'(crossed_cycle - captured_cycle));
    watching = 1'b0;
    old_stop = -1;
    new_stop = -1;
    old_release = -1;
    cross_level = -1;
  endtask

  string test = "all";

  initial begin
    void'($value$plusargs("test=%s", test));
    #(1000000);
    board_reset = 1'b0;
    wait (!rst_reg && !rst_core);
    #(1000000);

    if (test == "lag" || test == "all")
      lag_case();

    if (test == "write" || test == "all") begin
      for (int trial = 0; trial < 24; trial++)
        write_case(trial % 8);
      begin
        string listed;
        listed = "";
        foreach (offsets[i])
          listed = {listed, $sformatf(" %0d", offsets[i])};
        $display("fill crossed the old stop level%s cycles after the new level reached the writer", listed);
      end
      checks++;
      if (!(0 inside {offsets}) || !(-1 inside {offsets}) || !(1 inside {offsets}))
        fail("the fill step did not meet the arrival of the new level in the same cycle and on both sides of it");
    end

    checks++;
    if (mixed_values != 0)
      fail($sformatf("%0d cycles with a threshold that is neither the old nor the new value", mixed_values));
    errors += host.errors;
    $display("%0d checks, %0d stop comparisons off the model, %0d transactions, %0d errors", checks, mismatches,
             host.transfers, errors);
    if (errors == 0 && checks > 0) $display("PASS %s", test);
    else $display("FAIL %s", test);
    $finish;
  end

  initial begin
    #(64'd10_000_000_000);
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
