`timescale 1ps/1ps

module tb_regs_settings;

  localparam logic [6:0] CONTROL       = 7'h02;
  localparam logic [6:0] SOFT_RESET    = 7'h03;
  localparam logic [6:0] LEAD          = 7'h04;
  localparam logic [6:0] STOP_LEVEL    = 7'h05;
  localparam logic [6:0] RELEASE_LEVEL = 7'h06;

  // clocks
  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;

  always #10000 clk_reg = !clk_reg;
  always #5555 clk_core = !clk_core;
  always #3333 clk_tx = !clk_tx;

  // resets as the top level makes them, except that the tx soft reset skips the gearing sequence
  logic       board_reset = 1'b1;
  logic       rst_reg, rst_core, rst_tx;
  logic [2:0] soft_reset;

  pos_reset_sync reg_reset (.clk(clk_reg), .rst_in(board_reset), .rst_out(rst_reg));
  pos_reset_sync core_reset (.clk(clk_core), .rst_in(board_reset || soft_reset[1] === 1'b1), .rst_out(rst_core));
  pos_reset_sync tx_reset (.clk(clk_tx), .rst_in(board_reset || soft_reset[2] === 1'b1), .rst_out(rst_tx));

  // register block and the two domains that take its settings
  logic        spi_sck, spi_cs_n, spi_mosi, spi_miso;
  logic        settings_toggle, stop_force, fcs16, scramble, rx_retrain_toggle, tx_retrain_toggle;
  logic [9:0]  lead_words;
  logic [13:0] stop_words, release_words;
  logic        snapshot_toggle, clear_toggle;
  logic [4:0]  clear_index;

  pos_regs dut (
    .clk(clk_reg), .rst(rst_reg),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .status(7'd0),
    .settings_toggle(settings_toggle), .lead_words(lead_words), .stop_words(stop_words),
    .release_words(release_words), .stop_force(stop_force), .fcs16(fcs16), .scramble(scramble),
    .rx_retrain_toggle(rx_retrain_toggle), .tx_retrain_toggle(tx_retrain_toggle), .soft_reset(soft_reset),
    .snapshot_toggle(snapshot_toggle), .clear_toggle(clear_toggle), .clear_index(clear_index),
    .core_snapshot('0), .fill_snapshot('0), .core_ready_toggle(1'b0),
    .tx_snapshot('0), .tx_ready_toggle(1'b0), .tx_locked(1'b1));

  logic [1:0]   fifo_wr_count;
  logic [128:0] fifo_wr_data0, fifo_wr_data1;
  logic         lf_pop, fifo_resume, core_stop, overflow;
  logic [13:0]  fill;
  logic         ev_frame_stored, ev_seq_error, ev_crc_error, ev_overflow_drop;
  logic [1:0]   ev_frame_sent, ev_abort_sent, ev_length_error;

  pos_core core (
    .clk(clk_core), .rst(rst_core),
    .lf_valid(1'b0), .lf_type(3'd0), .lf_word(128'd0), .lf_pop(lf_pop), .trained(1'b0), .lf_hold(1'b1),
    .settings_toggle(settings_toggle), .lead_words_in(lead_words), .stop_words_in(stop_words),
    .release_words_in(release_words), .stop_force_in(stop_force), .fcs16_in(fcs16),
    .fifo_wr_count(fifo_wr_count), .fifo_wr_data0(fifo_wr_data0), .fifo_wr_data1(fifo_wr_data1),
    .fifo_rd_ptr(7'd0), .fifo_stopped(1'b0), .fifo_resume(fifo_resume),
    .stop(core_stop), .overflow(overflow), .fill(fill),
    .ev_frame_stored(ev_frame_stored), .ev_seq_error(ev_seq_error), .ev_crc_error(ev_crc_error),
    .ev_overflow_drop(ev_overflow_drop), .ev_frame_sent(ev_frame_sent), .ev_abort_sent(ev_abort_sent),
    .ev_length_error(ev_length_error));

  logic         fifo_read, word_load, word_plain, training, frame_open, ev_underrun, ev_training;
  logic [127:0] word;

  pos_egress_line line (
    .clk(clk_tx), .rst(rst_tx),
    .fifo_valid(1'b0), .fifo_data('0), .fifo_flag_seen('0), .fifo_count(2'd0), .fifo_flushed(1'b0),
    .fifo_read(fifo_read),
    .settings_toggle(settings_toggle), .scramble(scramble), .retrain_toggle(tx_retrain_toggle),
    .word_load(word_load), .word(word), .word_plain(word_plain),
    .training(training), .train_hold(), .frame_open(frame_open), .ev_underrun(ev_underrun), .ev_training(ev_training));

  tb_regs_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  int errors = 0;
  int checks = 0;
  longint core_latency_max = 0;
  longint tx_latency_max = 0;
  longint core_released = 0;
  longint tx_released = 0;

  always @(negedge rst_core) core_released = $time;
  always @(negedge rst_tx) tx_released = $time;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // settings held in each domain
  function automatic bit core_holds(input int lead, input int stop, input int release_level, input bit force_stop);
    return core.lead_words === 10'(lead) && core.stop_words === 14'(stop) &&
           core.release_words === 14'(release_level) && core.stop_force === force_stop;
  endfunction

  // the domain leaves reset, then its settings must match the registers within 1 us
  task automatic expect_core(input int lead, input int stop, input int release_level, input bit force_stop,
                             input string name);
    wait (!rst_core);
    while (!core_holds(lead, stop, release_level, force_stop) && $time - core_released < 1000000) #(1000);
    checks++;
    if (!core_holds(lead, stop, release_level, force_stop))
      fail($sformatf("%s: core holds lead %0d, stop %0d, release %0d, stop force %0d 1 us after its release",
                     name, core.lead_words, core.stop_words, core.release_words, core.stop_force));
    else if ($time - core_released > core_latency_max) core_latency_max = $time - core_released;
  endtask

  task automatic expect_tx(input bit scramble_on, input string name);
    wait (!rst_tx);
    while (line.scramble_on !== scramble_on && $time - tx_released < 1000000) #(1000);
    checks++;
    if (line.scramble_on !== scramble_on)
      fail($sformatf("%s: egress line scrambler enable %0d 1 us after its release", name, line.scramble_on));
    else if ($time - tx_released > tx_latency_max) tx_latency_max = $time - tx_released;
  endtask

  // settings written while the domain alone is in reset
  task automatic core_case(input int lead, input int stop, input int release_level, input bit force_stop,
                           input bit scramble_on, input string name);
    host.write(SOFT_RESET, 32'h2);
    host.write(LEAD, 32'(lead));
    host.write(STOP_LEVEL, 32'(stop));
    host.write(RELEASE_LEVEL, 32'(release_level));
    host.write(CONTROL, {30'd0, force_stop, scramble_on});
    checks++;
    if (!rst_core) fail($sformatf("%s: core not in reset", name));
    host.write(SOFT_RESET, 32'h0);
    expect_core(lead < 36 ? 36 : lead, stop, release_level, force_stop, name);
    // the tx domain ran throughout and follows within 1 us as well
    #(1000000);
    checks++;
    if (line.scramble_on !== scramble_on) fail($sformatf("%s: scrambler enable not followed by tx", name));
  endtask

  task automatic tx_case(input bit scramble_on, input int lead, input string name);
    host.write(SOFT_RESET, 32'h4);
    host.write(CONTROL, {31'd0, scramble_on});
    host.write(LEAD, 32'(lead));
    checks++;
    if (!rst_tx) fail($sformatf("%s: tx not in reset", name));
    host.write(SOFT_RESET, 32'h0);
    expect_tx(scramble_on, name);
  endtask

  string test = "all";

  initial begin
    void'($value$plusargs("test=%s", test));
    #(1000000);
    board_reset = 1'b0;
    wait (!rst_reg && !rst_core && !rst_tx);
    #(1000000);

    if (test == "core" || test == "all") begin
      core_case(100, 5000, 3000, 1'b1, 1'b1, "core 1");
      if (!$test$plusargs("short")) begin
        core_case(10, 12000, 100, 1'b0, 1'b0, "core 2");
      end
    end

    if (test == "tx" || test == "all") begin
      tx_case(1'b0, 40, "tx 1");
      tx_case(1'b1, 41, "tx 2");
    end

    if (test == "both" || test == "all") begin
      // both domains held together, released by one write
      host.write(SOFT_RESET, 32'h6);
      host.write(CONTROL, 32'h2);
      host.write(LEAD, 32'd300);
      host.write(STOP_LEVEL, 32'd6000);
      host.write(RELEASE_LEVEL, 32'd2000);
      host.write(SOFT_RESET, 32'h0);
      fork
        expect_core(300, 6000, 2000, 1'b1, "both");
        expect_tx(1'b0, "both");
      join
    end

    errors += host.errors;
    $display("settings reached the core %0d ns and the egress line %0d ns after their release at most",
             core_latency_max / 1000, tx_latency_max / 1000);
    $display("%0d checks, %0d transactions, %0d errors", checks, host.transfers, errors);
    if (errors == 0 && checks > 0) $display("PASS %s", test);
    else $display("FAIL %s", test);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
